`timescale 1ns / 1ps

// Reset of vfe_top (TOP_LEVEL defined) or vfe_slice with idle inputs, watched for X and Z on the control outputs
module four_state_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 48;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #4.34 clk_core = ~clk_core;

`ifdef TOP_LEVEL
  localparam int CONTROLS = 17;

  logic clk_ahb = 1'b0;
  logic rst_ahb_n = 1'b0;

  initial begin
    #1.7;
    forever #5.0 clk_ahb = ~clk_ahb;
  end

  logic         fill_ready;
  logic [63:0]  vec_data;
  logic         vec_valid;
  logic         vec_last;
  logic [127:0] bmode_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [11:0]  scan_out;

  vfe_top dut (
    .fill_data     ('0),
    .fill_valid    (1'b0),
    .fill_last     (1'b0),
    .fill_ready    (fill_ready),
    .vec_data      (vec_data),
    .vec_valid     (vec_valid),
    .vec_last      (vec_last),
    .vec_ready     (1'b1),
    .bmode_in      ('0),
    .bmode_out     (bmode_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  wire [CONTROLS-1:0] controls = {scan_out[11:0], ahb_hresp, ahb_hreadyout, vec_last, vec_valid, fill_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "fill_ready";
      1: return "vec_valid";
      2: return "vec_last";
      3: return "ahb_hreadyout";
      4: return "ahb_hresp";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  task automatic report_data();
    $display("data outputs still X or Z: vec_data %0d of 64, ahb_hrdata %0d of 32, bmode_out %0d of 128 bits",
             unknown_bits(vec_data), unknown_bits(ahb_hrdata), unknown_bits(bmode_out));
  endtask

  // AHB reset is released just after a clk_ahb edge, as the bus does
  task automatic release_resets();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_ahb);
    #1.0;
    rst_ahb_n = 1'b1;
  endtask
`else
  localparam int CONTROLS = 3;

  logic [63:0] res_data;
  logic [7:0]  res_tag;
  logic        res_valid;
  logic [1:0]  scan_out;

  vfe_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .lane_data    ('0),
    .lane_valid   ('0),
    .lane_start   ('0),
    .lane_tag     ('0),
    .cfg_geom     ('0),
    .cfg_coh_min  ('0),
    .cfg_alias_en (1'b0),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  wire [CONTROLS-1:0] controls = {scan_out, res_valid};

  function automatic string control_name(int index);
    if (index == 0) return "res_valid";
    return $sformatf("scan_out[%0d]", index - 1);
  endfunction

  task automatic report_data();
    $display("data outputs still X or Z: res_data %0d of 64, res_tag %0d of 8 bits",
             unknown_bits(res_data), unknown_bits(res_tag));
  endtask

  task automatic release_resets();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask
`endif

  function automatic int unknown_bits(logic [127:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) count++;
    end
    return count;
  endfunction

  // Sampling
  // Outputs are sampled in the middle of every core cycle from the first one after the core reset is
  // released, that is also while the reset synchronizer still holds the core for two cycles.
  int unknown_samples[CONTROLS];
  int first_unknown[CONTROLS];
  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
      first_unknown[index] = -1;
    end

    repeat (RESET_CYCLES) @(negedge clk_core);
    release_resets();

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("PASS %-14s defined in all %0d samples", control_name(index), RUN_CYCLES);
      end else begin
        failures++;
        $display("FAIL %-14s X or Z in %0d of %0d samples, first at cycle %0d, last value %b", control_name(index),
                 unknown_samples[index], RUN_CYCLES, first_unknown[index], controls[index]);
      end
    end
    report_data();
    $display("four-state result: %0d of %0d control outputs defined after reset, %s", CONTROLS - failures,
             CONTROLS, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
