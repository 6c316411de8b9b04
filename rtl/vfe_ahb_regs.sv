// AHB-Lite register file and the AHB side of the clock-domain handshakes
//
// Transfers are decoded in the address phase straight into the response registers, and writes
// load from ahb_hwdata at the end of their single data phase. An update request copies the
// configuration into the transfer register and holds it there, with its request up, until the
// core has acknowledged and dropped its acknowledge again. After a reset we wait out the
// synchronizers' round trip and the core's busy level first, since the core may still be
// completing a request that the reset took away.
module vfe_ahb_regs
  import vfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // Configuration update
  output logic                    update_req,
  output logic                    transfer_enable,
  output logic                    transfer_alias_en,
  output logic                    transfer_parity_inject,
  output logic [COH_MIN_BITS-1:0] transfer_coh_min,
  output logic [GEOM_BITS-1:0]    transfer_geom,

  // Core side, not yet synchronized
  input  logic                    update_ack,
  input  logic                    core_busy,
  input  logic                    load_request,
  input  logic [1:0]              error_req,
  output logic [1:0]              error_ack,
  input  logic [31:0]             snapshot_tiles,
  input  logic [31:0]             snapshot_parity
);

  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_CTRL = 10'h001;
  localparam logic [9:0]  WORD_THRESH = 10'h002;
  localparam logic [7:0]  WORD_GEOM = 8'h01;
  localparam logic [9:0]  WORD_ERROR = 10'h008;
  localparam logic [9:0]  WORD_TILES = 10'h009;
  localparam logic [9:0]  WORD_PARITY_COUNT = 10'h00A;
  localparam logic [31:0] ID_VALUE = 32'h5646_4502;
  localparam int          CONFIG_BITS = 3 + COH_MIN_BITS + GEOM_BITS;

  // Address phase
  logic       transfer_taken;
  logic       read_only_write;
  logic       transfer_illegal;
  logic       access_valid;
  logic       access_write;
  logic [9:0] access_word;

  assign transfer_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_only_write = ahb_hwrite & ((ahb_haddr[11:2] == WORD_ID) | (ahb_haddr[11:2] == WORD_TILES) |
                                         (ahb_haddr[11:2] == WORD_PARITY_COUNT));
  assign transfer_illegal = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | read_only_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      access_valid <= transfer_taken & ~transfer_illegal;
      ahb_hreadyout <= ~(transfer_taken & transfer_illegal);
      ahb_hresp <= (transfer_taken & transfer_illegal) | (ahb_hresp & ~ahb_hreadyout);
    end
  end

  always_ff @(posedge clk) begin
    access_write <= ahb_hwrite;
    access_word <= ahb_haddr[11:2];
  end

  // Data phase writes
  logic       write_strobe;
  logic       ctrl_write;
  logic       thresh_write;
  logic       error_write;
  logic [3:0] geom_write;

  assign write_strobe = access_valid & access_write;
  assign ctrl_write = write_strobe & (access_word == WORD_CTRL);
  assign thresh_write = write_strobe & (access_word == WORD_THRESH);
  assign error_write = write_strobe & (access_word == WORD_ERROR);

  always_comb begin
    for (int angle = 0; angle < ANGLES; angle++) begin
      geom_write[angle] = write_strobe & (access_word == {WORD_GEOM, 2'(angle)});
    end
  end

  // Configuration registers
  logic [2:0]              ctrl_fields;
  logic [COH_MIN_BITS-1:0] coh_min;
  logic [ANGLES-1:0][31:0] geom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_fields <= '0;
      coh_min <= '0;
    end else begin
      if (ctrl_write) begin
        ctrl_fields <= ahb_hwdata[2:0];
      end
      if (thresh_write) begin
        coh_min <= ahb_hwdata[COH_MIN_BITS-1:0];
      end
    end
  end

  for (genvar angle = 0; angle < ANGLES; angle++) begin : gen_geom
    logic        geom_clk;
    logic [31:0] value;

    vfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (geom_write[angle]),
      .test_enable (scan_en),
      .gated_clk   (geom_clk)
    );

    always_ff @(posedge geom_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= ahb_hwdata;
      end
    end

    assign geom[angle] = value;
  end

  // Core synchronizers
  logic       ack_sync;
  logic       busy_sync;
  logic       request_sync;
  logic [1:0] error_req_sync;

  vfe_sync #(
    .WIDTH (5)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({error_req, load_request, core_busy, update_ack}),
    .sync_out ({error_req_sync, request_sync, busy_sync, ack_sync})
  );

  // Hold-off after reset
  logic [3:0] holdoff;
  logic       holdoff_done;

  assign holdoff_done = holdoff[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else begin
      holdoff <= holdoff + {3'b000, ~holdoff_done};
    end
  end

  // Update handshake
  // A core that has not loaded since its reset asks for the last software configuration, or for
  // the reset values when software has committed nothing since our own reset.
  logic update_write;
  logic update_wait;
  logic update_queued;
  logic committed;
  logic handshake_idle;
  logic software_start;
  logic load_start;
  logic reset_values;
  logic transfer_load;
  logic ack_seen;

  assign update_write = ctrl_write & ahb_hwdata[3];
  assign handshake_idle = ~update_req & ~update_wait & holdoff_done & ~busy_sync & ~ack_sync;
  assign software_start = handshake_idle & (update_write | update_queued);
  assign load_start = handshake_idle & request_sync;
  assign reset_values = load_start & ~software_start & ~committed;
  assign transfer_load = software_start | reset_values;
  assign ack_seen = update_req & ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_req <= 1'b0;
      update_wait <= 1'b0;
      update_queued <= 1'b0;
      committed <= 1'b0;
    end else begin
      update_req <= (update_req & ~ack_sync) | software_start | load_start;
      update_wait <= (update_wait & ack_sync) | ack_seen;
      update_queued <= (update_queued | update_write) & ~software_start;
      committed <= committed | software_start;
    end
  end

  // Transfer register
  // No reset, so that a request which the core has already seen survives our reset.
  logic [2:0]             transfer_ctrl;
  logic [CONFIG_BITS-1:0] transfer_next;
  logic                   transfer_clk;

  assign transfer_ctrl = update_write ? ahb_hwdata[2:0] : ctrl_fields;
  assign transfer_next = reset_values ? '0 : {transfer_ctrl, coh_min, geom};

  vfe_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    {transfer_parity_inject, transfer_alias_en, transfer_enable, transfer_coh_min, transfer_geom} <=
      transfer_next;
  end

  // Status snapshots
  logic        snapshot_clk;
  logic [31:0] tiles_snapshot;
  logic [31:0] parity_snapshot;

  vfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (ack_seen),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_snapshot <= '0;
      parity_snapshot <= '0;
    end else begin
      tiles_snapshot <= snapshot_tiles;
      parity_snapshot <= snapshot_parity;
    end
  end

  // Sticky errors
  // An arriving error wins over a write-one-to-clear in the same cycle.
  logic [1:0] error_sticky;
  logic [1:0] error_set;
  logic [1:0] error_clear;

  assign error_set = error_req_sync & ~error_ack;
  assign error_clear = error_write ? ahb_hwdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ack <= '0;
      error_sticky <= '0;
    end else begin
      error_ack <= error_req_sync;
      error_sticky <= error_set | (error_sticky & ~error_clear);
    end
  end

  // Read multiplexer
  // The word is decoded in the address phase into one select per readable register, so the data
  // phase holds only the AND-OR in front of ahb_hrdata. Words that are not listed select nothing
  // and read 0.
  localparam int READ_WORDS = 10;
  localparam logic [READ_WORDS-1:0][9:0] READ_WORD = {
    WORD_PARITY_COUNT, WORD_TILES, WORD_ERROR, {WORD_GEOM, 2'd3}, {WORD_GEOM, 2'd2}, {WORD_GEOM, 2'd1},
    {WORD_GEOM, 2'd0}, WORD_THRESH, WORD_CTRL, WORD_ID
  };

  logic                        update_status;
  logic [READ_WORDS-1:0]       read_select;
  logic [READ_WORDS-1:0][31:0] read_value;

  assign update_status = update_req | update_wait | update_queued;

  always_ff @(posedge clk) begin
    for (int word = 0; word < READ_WORDS; word++) begin
      read_select[word] <= ahb_haddr[11:2] == READ_WORD[word];
    end
  end

  assign read_value = {
    parity_snapshot, tiles_snapshot, 30'd0, error_sticky, geom[3], geom[2], geom[1], geom[0],
    22'd0, coh_min, 27'd0, update_queued, update_status, ctrl_fields, ID_VALUE
  };

  always_comb begin
    ahb_hrdata = '0;
    for (int word = 0; word < READ_WORDS; word++) begin
      ahb_hrdata = ahb_hrdata | (read_value[word] & {32{read_select[word]}});
    end
  end

endmodule
