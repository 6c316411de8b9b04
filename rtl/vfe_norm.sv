// Block-float normalizer in two stages. The first stage finds the leading bit of the value
// (the highest bit that differs from its sign, or of an extra mask) and holds the value; the
// solver turns the lead into a registered shift. The second stage can add a term at bit 16
// of the held value and shifts it right into an 18-bit mantissa.
module vfe_norm (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [51:0] value,
  input  logic [51:0]        lead_mask,
  output logic [5:0]         lead,
  output logic               found,
  input  logic               add,
  input  logic signed [19:0] addend,
  input  logic [5:0]         shift,
  output logic signed [17:0] mantissa
);

  // Leading bit by a tree of pairs: the upper half wins when it has a set bit
  logic [63:0] bits;

  assign bits = {12'd0, (value ^ {52{value[51]}}) | lead_mask};

  for (genvar l = 0; l <= 6; l++) begin : g_level
    localparam int NODES = 64 >> l;
    logic [NODES-1:0] any;
    if (l == 0) begin : g_pairs
      assign any = bits;
    end else begin : g_pairs
      logic [NODES*l-1:0] index;
      for (genvar j = 0; j < NODES; j++) begin : g_node
        logic upper;
        assign upper  = g_level[l-1].any[2*j+1];
        assign any[j] = upper | g_level[l-1].any[2*j];
        if (l == 1) begin : g_first
          assign index[j] = upper;
        end else begin : g_next
          assign index[l*j +: l] = upper ? {1'b1, g_level[l-1].g_pairs.index[(l-1)*(2*j+1) +: l-1]}
                                         : {1'b0, g_level[l-1].g_pairs.index[(l-1)*(2*j) +: l-1]};
        end
      end
    end
  end

  assign lead  = g_level[6].g_pairs.index;
  assign found = g_level[6].any[0];

  // Held value
  logic               gclk_hold;
  logic signed [51:0] held;

  vfe_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    held <= value;
  end

  // The added term only meets values below 2^37, so its sum keeps bits 37:16
  logic signed [21:0] upper;
  logic signed [51:0] total;

  // A prefix adder, because the ripple sum left the mantissa registers 0.4 ns short at sign-off
  vfe_adder #(.WIDTH(22)) u_add (
    .a        (held[37:16]),
    .b        (22'(addend)),
    .carry_in (1'b0),
    .sum      (upper)
  );

  assign total    = add ? {{14{upper[21]}}, upper, held[15:0]} : held;
  assign mantissa = 18'(total >>> shift);

endmodule
