`timescale 1ns / 1ps

// Scan shift of a routed netlist, vfe_top with TOP_LEVEL defined, vfe_slice otherwise
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam real HALF_PERIOD_NS = 25.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

`ifdef TOP_LEVEL
  vfe_top dut (
    .fill_data     ('0),
    .fill_valid    (1'b0),
    .fill_last     (1'b0),
    .fill_ready    (),
    .vec_data      (),
    .vec_valid     (),
    .vec_last      (),
    .vec_ready     (1'b0),
    .bmode_in      ('0),
    .bmode_out     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .clk_ahb       (clk),
    .rst_ahb_n     (rst_n),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  vfe_slice dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .lane_data    ('0),
    .lane_valid   ('0),
    .lane_start   ('0),
    .lane_tag     ('0),
    .cfg_geom     ('0),
    .cfg_coh_min  ('0),
    .cfg_alias_en (1'b0),
    .res_data     (),
    .res_tag      (),
    .res_valid    (),
    .res_ready    (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Shift
  // Each line of the trace holds the scan_in value shifted at the next rising edge and scan_out as it
  // stands before that edge, so a chain of n flops shows scan_in again n lines later.
  int    cycles;
  int    seed;
  string trace_path;
  int    trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "+cycles= is missing");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "+trace= is missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_path);
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
