// Two-entry result buffer; the head drives the result port straight from registers
module vfe_result_buffer
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [RESULT_BITS-1:0] push_data,
  input  logic [TAG_BITS-1:0]    push_tag,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [TAG_BITS-1:0]    res_tag,
  input  logic                   res_ready
);

  logic                   spare_valid;
  logic [RESULT_BITS-1:0] spare_data;
  logic [TAG_BITS-1:0]    spare_tag;
  logic                   pop;
  logic                   head_load;
  logic                   spare_load;
  logic                   gclk_head;
  logic                   gclk_spare;

  assign pop        = res_valid & res_ready;
  assign head_load  = !res_valid || pop;
  assign spare_load = push && (spare_valid ? head_load : !head_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!res_valid || pop) begin
        res_valid   <= spare_valid | push;
        spare_valid <= spare_valid & push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Head takes the spare entry first, then a new result
  vfe_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    res_data <= spare_valid ? spare_data : push_data;
    res_tag  <= spare_valid ? spare_tag : push_tag;
  end

  vfe_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (gclk_spare)
  );

  always_ff @(posedge gclk_spare) begin
    spare_data <= push_data;
    spare_tag  <= push_tag;
  end

  // The top opens no more work than two outstanding results
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!(spare_valid && res_valid && !pop)) else $error("vfe_result_buffer overflow");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
