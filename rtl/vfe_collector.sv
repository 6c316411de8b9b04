// Result collector: a rotating turn over the four slices, one result a cycle at most
//
// Slice s may hand over a result only in its turn, one cycle in four. The turn and the one-hot
// res_ready come from flops alone, so a slice's outputs see one plain multiplexer with a registered
// select before the result register, and res_valid never steers the data. A result waits at most
// three cycles for its turn, while a slice finishes a pixel at most once every 64 cycles.
module vfe_collector
  import vfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Slice result buffers
  input  logic [SLICES-1:0]                     res_valid,
  input  logic [SLICES-1:0][RESULT_BITS-1:0]    res_data,
  input  logic [SLICES-1:0][TAG_BITS-1:0]       res_tag,
  output logic [SLICES-1:0]                     res_ready,

  // Collected result, written to the reorder buffers
  output logic                                  result_valid,
  output logic [RESULT_BITS-1:0]                result_data,
  output logic [TAG_BITS-1:0]                   result_tag
);

  // Turn
  logic [1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      res_ready <= SLICES'(1);
    end else begin
      turn <= turn + 2'd1;
      res_ready <= {res_ready[SLICES-2:0], res_ready[SLICES-1]};
    end
  end

  // Result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid[turn];
    end
  end

  always_ff @(posedge clk) begin
    result_data <= res_data[turn];
    result_tag <= res_tag[turn];
  end

  ready_in_turn: assert property (@(posedge clk) disable iff (!rst_n)
    res_ready == SLICES'(1) << turn);

endmodule
