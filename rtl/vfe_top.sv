// Ortler-VFE top level
module vfe_top
  import vfe_pkg::*;
(
  // Fill port
  input  logic [FILL_BITS-1:0]   fill_data,
  input  logic                   fill_valid,
  input  logic                   fill_last,
  output logic                   fill_ready,

  // Vector port
  output logic [RESULT_BITS-1:0] vec_data,
  output logic                   vec_valid,
  output logic                   vec_last,
  input  logic                   vec_ready,

  // B-mode pass-through
  input  logic [BMODE_BITS-1:0]  bmode_in,
  output logic [BMODE_BITS-1:0]  bmode_out,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_ahb,
  input  logic                   rst_ahb_n,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BEAT_WORD_BITS = BEAT_SAMPLES * LANE_WORD_BITS;
  localparam int LANE_BITS = LANES_PER_SLICE * LANE_WORD_BITS;

  // Core reset
  logic rst_core_sync_n;

  vfe_reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // B-mode pass-through
  logic [BMODE_BITS-1:0] bmode_mid;

  vfe_bmode_stage u_bmode_west (
    .clk      (clk_core),
    .data_in  (bmode_in),
    .data_out (bmode_mid)
  );

  vfe_bmode_stage u_bmode_east (
    .clk      (clk_core),
    .data_in  (bmode_mid),
    .data_out (bmode_out)
  );

  // Configuration shadows
  logic                    cfg_enable;
  logic                    cfg_alias_en;
  logic                    cfg_parity_inject;
  logic [COH_MIN_BITS-1:0] cfg_coh_min;
  logic [GEOM_BITS-1:0]    cfg_geom;

  // Fill writer
  logic                      write_valid;
  logic                      write_pair;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [BEAT_WORD_BITS-1:0] write_data;
  logic                      tile_written;
  logic                      framing_event;
  logic                      region_release;
  logic [3:0]                region_release_index;

  vfe_fill_writer u_fill (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .fill_data            (fill_data),
    .fill_valid           (fill_valid),
    .fill_last            (fill_last),
    .fill_ready           (fill_ready),
    .cfg_enable           (cfg_enable),
    .cfg_parity_inject    (cfg_parity_inject),
    .region_release       (region_release),
    .region_release_index (region_release_index),
    .write_valid          (write_valid),
    .write_pair           (write_pair),
    .write_addr           (write_addr),
    .write_data           (write_data),
    .tile_written         (tile_written),
    .framing_error        (framing_event)
  );

  // Scheduler
  logic                      place_release;
  logic                      core_busy;
  logic                      result_valid;
  logic                      drained;
  logic [BANK_ADDR_BITS-1:0] read_addr;
  logic [1:0]                chan1_read_enable;
  logic [1:0]                chan2_read_enable;
  logic                      row_select;
  logic                      lane_valid;
  logic                      lane_start;
  logic [3:0]                lane_offset;
  logic [1:0]                lane_place;
  logic                      lane_channel;

  vfe_scheduler u_sched (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .tile_written         (tile_written),
    .place_release        (place_release),
    .hold                 (core_busy),
    .result_taken         (result_valid),
    .idle                 (drained),
    .region_release       (region_release),
    .region_release_index (region_release_index),
    .read_addr            (read_addr),
    .chan1_read_enable    (chan1_read_enable),
    .chan2_read_enable    (chan2_read_enable),
    .row_select           (row_select),
    .lane_valid           (lane_valid),
    .lane_start           (lane_start),
    .lane_offset          (lane_offset),
    .lane_place           (lane_place),
    .lane_channel         (lane_channel)
  );

  // Bank channels, C1 for rows 0 and 1, C2 for rows 2 and 3
  logic [1:0]                                     bank_write_enable;
  logic [1:0][BANK_ADDR_BITS-1:0]                 bank_write_addr;
  logic [1:0][BEAT_WORD_BITS-1:0]                 bank_write_data;
  logic [1:0][BANK_ADDR_BITS-1:0]                 bank_read_addr;
  logic [1:0][1:0]                                bank_read_enable;
  logic [1:0][BEAT_WORD_BITS-1:0]                 bank_read_data;
  logic [1:0][GROUPS-1:0][LANE_WORD_BITS-1:0]     row_data;

  vfe_bank_channel #(
    .PAIR (1'b0)
  ) u_chan1 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .read_addr         (read_addr),
    .read_enable       (chan1_read_enable),
    .row_select        (row_select),
    .bank_write_enable (bank_write_enable[0]),
    .bank_write_addr   (bank_write_addr[0]),
    .bank_write_data   (bank_write_data[0]),
    .bank_read_addr    (bank_read_addr[0]),
    .bank_read_enable  (bank_read_enable[0]),
    .bank_read_data    (bank_read_data[0]),
    .row_data          (row_data[0])
  );

  vfe_bank_channel #(
    .PAIR (1'b1)
  ) u_chan2 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .read_addr         (read_addr),
    .read_enable       (chan2_read_enable),
    .row_select        (row_select),
    .bank_write_enable (bank_write_enable[1]),
    .bank_write_addr   (bank_write_addr[1]),
    .bank_write_data   (bank_write_data[1]),
    .bank_read_addr    (bank_read_addr[1]),
    .bank_read_enable  (bank_read_enable[1]),
    .bank_read_data    (bank_read_data[1]),
    .row_data          (row_data[1])
  );

  // Banks, row a holds angle a and column g holds group g
  // Only bits 24:0 are stored, so bits 31:25 are written as zero and never read.
  for (genvar a = 0; a < ANGLES; a++) begin : gen_row
    for (genvar g = 0; g < GROUPS; g++) begin : gen_col
      localparam int CHANNEL = a / 2;
      localparam int WORD = (a % 2) * GROUPS + g;

      logic [31:0] read_data;

      vfe_bank_ram u_bank (
        .clk          (clk_core),
        .scan_en      (scan_en),
        .write_enable (bank_write_enable[CHANNEL]),
        .write_addr   (bank_write_addr[CHANNEL]),
        .write_data   ({7'd0, bank_write_data[CHANNEL][WORD*LANE_WORD_BITS +: LANE_WORD_BITS]}),
        .read_enable  (bank_read_enable[CHANNEL][a % 2]),
        .read_addr    (bank_read_addr[CHANNEL]),
        .read_data    (read_data)
      );

      assign bank_read_data[CHANNEL][WORD*LANE_WORD_BITS +: LANE_WORD_BITS] =
        read_data[LANE_WORD_BITS-1:0];
    end
  end

  // Crossbar
  logic [SLICES-1:0][LANE_BITS-1:0]                slice_lane_data;
  logic [SLICES-1:0][LANES_PER_SLICE-1:0]          slice_lane_valid;
  logic [SLICES-1:0][LANES_PER_SLICE-1:0]          slice_lane_start;
  logic [SLICES-1:0][LANES_PER_SLICE*TAG_BITS-1:0] slice_lane_tag;

  vfe_crossbar u_xbar (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .lane_valid       (lane_valid),
    .lane_start       (lane_start),
    .lane_offset      (lane_offset),
    .lane_place       (lane_place),
    .lane_channel     (lane_channel),
    .chan1_data       (row_data[0]),
    .chan2_data       (row_data[1]),
    .slice_lane_data  (slice_lane_data),
    .slice_lane_valid (slice_lane_valid),
    .slice_lane_start (slice_lane_start),
    .slice_lane_tag   (slice_lane_tag)
  );

  // Slices
  logic [SLICES-1:0]                       res_valid;
  logic [SLICES-1:0][RESULT_BEAT_BITS-1:0] res_data;
  logic [SLICES-1:0][TAG_BITS-1:0]         res_tag;
  logic [SLICES-1:0]                       res_ready;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    vfe_slice u_slice (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_sync_n),
      .lane_data    (slice_lane_data[s]),
      .lane_valid   (slice_lane_valid[s]),
      .lane_start   (slice_lane_start[s]),
      .lane_tag     (slice_lane_tag[s]),
      .cfg_geom     (cfg_geom),
      .cfg_coh_min  (cfg_coh_min),
      .cfg_alias_en (cfg_alias_en),
      .res_data     (res_data[s]),
      .res_tag      (res_tag[s]),
      .res_valid    (res_valid[s]),
      .res_ready    (res_ready[s]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[2*s +: 2]),
      .scan_out     (scan_out[2*s +: 2])
    );
  end

  // The top's own chains are inserted with scan
  assign scan_out[SCAN_CHAINS-1:2*SLICES] = '0;

  // Collector
  logic [RESULT_BITS-1:0] result_data;
  logic [TAG_BITS-1:0]    result_tag;

  vfe_collector u_collector (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .res_ready    (res_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_tag   (result_tag)
  );

  // Reorder buffers
  logic                       order_read_enable;
  logic [ORDER_ADDR_BITS-1:0] order_read_addr;
  logic [1:0][31:0]           order_read_data;
  logic [1:0]                 skid_count;
  logic                       fetch_valid;
  logic                       fetch_last;

  vfe_reorder u_reorder (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .read_enable   (order_read_enable),
    .read_addr     (order_read_addr),
    .skid_count    (skid_count),
    .fetch_valid   (fetch_valid),
    .fetch_last    (fetch_last),
    .place_release (place_release)
  );

  vfe_order_ram u_order_ram0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (result_valid),
    .write_addr   (result_tag),
    .write_data   (result_data[31:0]),
    .read_enable  (order_read_enable),
    .read_addr    (order_read_addr),
    .read_data    (order_read_data[0])
  );

  vfe_order_ram u_order_ram1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (result_valid),
    .write_addr   (result_tag),
    .write_data   (result_data[63:32]),
    .read_enable  (order_read_enable),
    .read_addr    (order_read_addr),
    .read_data    (order_read_data[1])
  );

  // Vector output
  logic tile_event;
  logic parity_event;

  vfe_vec_out u_vec_out (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .read_data_low  (order_read_data[0]),
    .read_data_high (order_read_data[1]),
    .fetch_valid    (fetch_valid),
    .fetch_last     (fetch_last),
    .skid_count     (skid_count),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_last       (vec_last),
    .vec_ready      (vec_ready),
    .tile_event     (tile_event),
    .parity_event   (parity_event)
  );

  // Configuration, AHB side
  logic                    update_req;
  logic                    update_ack;
  logic                    load_request;
  logic                    transfer_enable;
  logic                    transfer_alias_en;
  logic                    transfer_parity_inject;
  logic [COH_MIN_BITS-1:0] transfer_coh_min;
  logic [GEOM_BITS-1:0]    transfer_geom;
  logic [1:0]              error_req;
  logic [1:0]              error_ack;
  logic [31:0]             snapshot_tiles;
  logic [31:0]             snapshot_parity;

  vfe_ahb_regs u_ahb (
    .clk                    (clk_ahb),
    .rst_n                  (rst_ahb_n),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .update_req             (update_req),
    .transfer_enable        (transfer_enable),
    .transfer_alias_en      (transfer_alias_en),
    .transfer_parity_inject (transfer_parity_inject),
    .transfer_coh_min       (transfer_coh_min),
    .transfer_geom          (transfer_geom),
    .update_ack             (update_ack),
    .core_busy              (core_busy),
    .load_request           (load_request),
    .error_req              (error_req),
    .error_ack              (error_ack),
    .snapshot_tiles         (snapshot_tiles),
    .snapshot_parity        (snapshot_parity)
  );

  // Configuration, core side
  vfe_cfg_core u_cfg (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .scan_en                (scan_en),
    .update_req             (update_req),
    .transfer_enable        (transfer_enable),
    .transfer_alias_en      (transfer_alias_en),
    .transfer_parity_inject (transfer_parity_inject),
    .transfer_coh_min       (transfer_coh_min),
    .transfer_geom          (transfer_geom),
    .update_ack             (update_ack),
    .core_busy              (core_busy),
    .load_request           (load_request),
    .drained                (drained),
    .cfg_enable             (cfg_enable),
    .cfg_alias_en           (cfg_alias_en),
    .cfg_parity_inject      (cfg_parity_inject),
    .cfg_coh_min            (cfg_coh_min),
    .cfg_geom               (cfg_geom),
    .framing_event          (framing_event),
    .parity_event           (parity_event),
    .tile_event             (tile_event),
    .error_req              (error_req),
    .error_ack              (error_ack),
    .snapshot_tiles         (snapshot_tiles),
    .snapshot_parity        (snapshot_parity)
  );

endmodule
