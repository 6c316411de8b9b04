// Vector output: two-entry skid buffer behind the order RAMs and the vector output register
module vfe_vec_out
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Order RAM data, one cycle after the read
  input  logic [31:0]            read_data_low,
  input  logic [31:0]            read_data_high,
  input  logic                   fetch_valid,
  input  logic                   fetch_last,
  output logic [1:0]             skid_count,

  // Vector port
  output logic [RESULT_BITS-1:0] vec_data,
  output logic                   vec_valid,
  output logic                   vec_last,
  input  logic                   vec_ready,

  // Port events
  output logic                   tile_event,
  output logic                   parity_event
);

  // Skid entries
  // Each entry has its own clock gate, so DOUT reaches the entry flops with no multiplexer.
  logic                   write_pointer;
  logic                   read_pointer;
  logic [RESULT_BITS-1:0] entry_data [2];
  logic [1:0]             entry_last;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic                   load;
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] data;
    logic                   last;

    assign load = fetch_valid & (write_pointer == 1'(entry));

    vfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {read_data_high, read_data_low};
      last <= fetch_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  // Output register
  // vec_ready is the only input that reaches here without a register, and it does no more than
  // decide whether the output register loads.
  logic load;
  logic pop;
  logic output_clk;

  assign load = ~vec_valid | vec_ready;
  assign pop = load & (skid_count != 2'd0);

  vfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vec_data <= entry_data[read_pointer];
  end

  // vec_last is reset, unlike the data, so that this control output is never unknown
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_last <= 1'b0;
    end else begin
      vec_last <= entry_last[read_pointer];
    end
  end

  skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_valid && skid_count == 2'd2 && !pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_count <= '0;
      vec_valid <= 1'b0;
      tile_event <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ fetch_valid;
      read_pointer <= read_pointer ^ pop;
      skid_count <= skid_count + 2'(fetch_valid) - 2'(pop);
      vec_valid <= (skid_count != 2'd0) | (vec_valid & ~vec_ready);
      tile_event <= vec_valid & vec_ready & vec_last;
      parity_event <= vec_valid & vec_ready & vec_data[62];
    end
  end

endmodule
