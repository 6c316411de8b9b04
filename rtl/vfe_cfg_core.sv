// Core configuration: shadows, the core side of the handshakes and the status counters
//
// A synchronized update request raises busy, which stops the scheduler from opening tiles. The
// open tile still runs to its end, up to 16 slots, and once its results are collected and the
// slices are empty we load the shadows and the status snapshot together and acknowledge, and we
// drop the acknowledge and busy when the request has gone. A detected request is always
// completed, even when the AHB side loses it to its own reset. Error events wait in a pending
// register until their own handshake carries them to the sticky bits.
module vfe_cfg_core
  import vfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Configuration update, AHB side not yet synchronized
  input  logic                    update_req,
  input  logic                    transfer_enable,
  input  logic                    transfer_alias_en,
  input  logic                    transfer_parity_inject,
  input  logic [COH_MIN_BITS-1:0] transfer_coh_min,
  input  logic [GEOM_BITS-1:0]    transfer_geom,
  output logic                    update_ack,
  output logic                    core_busy,
  output logic                    load_request,

  // Datapath
  input  logic                    drained,
  output logic                    cfg_enable,
  output logic                    cfg_alias_en,
  output logic                    cfg_parity_inject,
  output logic [COH_MIN_BITS-1:0] cfg_coh_min,
  output logic [GEOM_BITS-1:0]    cfg_geom,

  // Events
  input  logic                    framing_event,
  input  logic                    parity_event,
  input  logic                    tile_event,
  output logic [1:0]              error_req,
  input  logic [1:0]              error_ack,

  // Status snapshot
  output logic [31:0]             snapshot_tiles,
  output logic [31:0]             snapshot_parity
);

  // AHB synchronizers
  logic       req_sync;
  logic [1:0] error_ack_sync;

  vfe_sync #(
    .WIDTH (3)
  ) u_ahb_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({error_ack, update_req}),
    .sync_out ({error_ack_sync, req_sync})
  );

  // Update handshake
  // The core's own load request is a level from the first cycle after the reset's release to the load, so
  // the AHB side starts no handshake while the core is held in reset, and a software request made then
  // serves the load after the release. It crosses into clk_ahb straight from its flop, which the reset
  // clears, so no inverter stands between the flop and the synchronizer.
  logic shadow_load;
  logic request_gone;
  logic released;

  assign shadow_load = core_busy & ~update_ack & drained;
  assign request_gone = update_ack & ~req_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      update_ack <= 1'b0;
      load_request <= 1'b0;
      released <= 1'b0;
    end else begin
      core_busy <= (core_busy | req_sync) & ~request_gone;
      update_ack <= (update_ack | shadow_load) & ~request_gone;
      load_request <= (load_request | ~released) & ~shadow_load;
      released <= 1'b1;
    end
  end

  // Shadows
  logic shadow_clk;

  vfe_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      {cfg_parity_inject, cfg_alias_en, cfg_enable, cfg_coh_min, cfg_geom} <= '0;
    end else begin
      {cfg_parity_inject, cfg_alias_en, cfg_enable, cfg_coh_min, cfg_geom} <= {
        transfer_parity_inject, transfer_alias_en, transfer_enable, transfer_coh_min, transfer_geom
      };
    end
  end

  // Status counters
  // The increments use the prefix adder, because a rippled 32-bit increment missed setup by 0.69 ns after
  // the top's global route.
  logic [31:0] tiles_count;
  logic [31:0] parity_count;
  logic [31:0] tiles_next;
  logic [31:0] parity_next;

  vfe_adder #(.WIDTH(32)) u_tiles_add (
    .a        (tiles_count),
    .b        ('0),
    .carry_in (tile_event),
    .sum      (tiles_next)
  );

  vfe_adder #(.WIDTH(32)) u_parity_add (
    .a        (parity_count),
    .b        ('0),
    .carry_in (parity_event),
    .sum      (parity_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_count <= '0;
      parity_count <= '0;
    end else begin
      tiles_count <= tiles_next;
      parity_count <= parity_next;
    end
  end

  // Snapshot, held for the AHB side while the acknowledge is up
  always_ff @(posedge shadow_clk) begin
    snapshot_tiles <= tiles_count;
    snapshot_parity <= parity_count;
  end

  // Error events, bit 0 parity and bit 1 framing
  // Each kind has its own handshake, so an event never waits behind one of the other kind.
  logic [1:0] events;
  logic [1:0] error_pending;
  logic [1:0] error_start;

  assign events = {framing_event, parity_event};
  assign error_start = ~error_req & ~error_ack_sync & (error_pending | events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_req <= '0;
      error_pending <= '0;
    end else begin
      error_req <= (error_req & ~error_ack_sync) | error_start;
      error_pending <= (error_pending | events) & ~error_start;
    end
  end

endmodule
