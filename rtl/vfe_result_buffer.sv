// Two-entry result buffer that offers its head a byte at a time
//
// The head register doubles as the shift register of the result port. While a result is offered
// the head rotates right by one byte every cycle, so res_data shows byte k mod 8 in the k-th cycle
// of the offer and the bytes repeat until the top takes the result. A take reloads the head from
// the spare entry or the solver, so the slice needs no beat count of its own. The top counts the
// bytes and takes a result only once it has all eight.
module vfe_result_buffer
  import vfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [RESULT_BITS-1:0]      push_data,
  input  logic [TAG_BITS-1:0]         push_tag,
  output logic                        res_valid,
  output logic [RESULT_BEAT_BITS-1:0] res_data,
  output logic [TAG_BITS-1:0]         res_tag,
  input  logic                        res_ready
);

  logic [RESULT_BITS-1:0] head_data;
  logic                   spare_valid;
  logic [RESULT_BITS-1:0] spare_data;
  logic [TAG_BITS-1:0]    spare_tag;
  logic                   pop;
  logic                   head_load;
  logic                   head_enable;
  logic                   spare_load;
  logic                   gclk_head;
  logic                   gclk_spare;

  assign pop         = res_valid & res_ready;
  assign head_load   = !res_valid || pop;
  assign head_enable = res_valid | push;
  assign spare_load  = push && (spare_valid ? head_load : !head_load);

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

  // Head: load from the spare entry first, else rotate while offered
  vfe_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : push_data;
      res_tag   <= spare_valid ? spare_tag : push_tag;
    end else begin
      head_data <= {head_data[RESULT_BEAT_BITS-1:0], head_data[RESULT_BITS-1:RESULT_BEAT_BITS]};
    end
  end

  assign res_data = head_data[RESULT_BEAT_BITS-1:0];

  // Spare entry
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

`ifndef SYNTHESIS
  // The top takes a result only once it has seen all eight bytes
  int offer_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_cycles <= 0;
    end else begin
      offer_cycles <= res_valid && !pop ? offer_cycles + 1 : 0;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n && pop) begin
      assert (offer_cycles >= RESULT_BEATS) else $error("vfe_result_buffer result taken early");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
