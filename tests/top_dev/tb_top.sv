// Development test of vfe_top with the stand-in slice
//
// The stand-in slice returns a hash of each pixel's 64 samples in arrival order, the
// configuration it saw and the parity flag, so we can check the routing from fill beats to
// lanes, the output order, configuration updates, framing drops and both resets. Monitors on the
// top's own nets hold the schedule to its cycle-level rules.
`timescale 1ns / 1ps

module tb_top;

  import vfe_pkg::*;

  localparam realtime CORE_HALF = 4.34ns;
  localparam realtime AHB_HALF = 5ns;

  // Stand-in slice, lane_start to res_valid
  localparam int SLICE_LATENCY = 110;

  // Update seen at the first slot of a tile: the last slot begins 15 slots later, then the read
  // path, the slice, the result's eight bytes, the turn, the result register and the pixel count
  localparam int DRAIN_BOUND = 15 * 64 + 4 + SLICE_LATENCY + RESULT_BEATS + 3 + 2;

  // Ports
  logic [191:0] fill_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_last = 1'b0;
  logic         fill_ready;
  logic [63:0]  vec_data;
  logic         vec_valid;
  logic         vec_last;
  logic         vec_ready = 1'b0;
  logic [127:0] bmode_in = '0;
  logic [127:0] bmode_out;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_ahb_n = 1'b0;
  logic [11:0]  scan_out;

  vfe_top dut (
    .fill_data     (fill_data),
    .fill_valid    (fill_valid),
    .fill_last     (fill_last),
    .fill_ready    (fill_ready),
    .vec_data      (vec_data),
    .vec_valid     (vec_valid),
    .vec_last      (vec_last),
    .vec_ready     (vec_ready),
    .bmode_in      (bmode_in),
    .bmode_out     (bmode_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #3.3ns;
    forever #(AHB_HALF) clk_ahb = ~clk_ahb;
  end

  int errors = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("too many failures");
      $finish;
    end
  endtask

  // B-mode: out is in two cycles later, through both resets
  logic [127:0] bmode_history [3];
  int           bmode_cycles = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      #0.5ns;
      bmode_history[2] = bmode_history[1];
      bmode_history[1] = bmode_history[0];
      bmode_in = {$urandom, $urandom, $urandom, $urandom};
      bmode_history[0] = bmode_in;
      bmode_cycles++;
    end
  end

  always @(negedge clk_core) begin
    if (bmode_cycles > 3 && bmode_out !== bmode_history[2]) begin
      fail("bmode_out is not bmode_in of two cycles before");
    end
  end

  // AHB master
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    error = 1'b0;
    @(negedge clk_ahb);
    while (!ahb_hreadyout) begin
      error = ahb_hresp;
      @(negedge clk_ahb);
    end
    error = error | ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_access(1'b1, addr, data, 3'b010, unused, error);
    if (error) fail($sformatf("write to 0x%03x answered ERROR", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, addr, 32'd0, 3'b010, data, error);
    if (error) fail($sformatf("read of 0x%03x answered ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) fail($sformatf("0x%03x reads 0x%08x, expected 0x%08x", addr, data, expected));
  endtask

  // Configurations, each with its own stand-in fingerprint
  typedef struct {
    logic [2:0]   ctrl;
    logic [9:0]   coh_min;
    logic [127:0] geom;
  } config_t;

  config_t configs [$];

  function automatic logic [29:0] fingerprint(input config_t cfg);
    return {cfg.geom[18:0], cfg.ctrl[1], cfg.coh_min};
  endfunction

  task automatic write_config(input config_t cfg);
    ahb_write(12'h008, {22'd0, cfg.coh_min});
    for (int angle = 0; angle < 4; angle++) begin
      ahb_write(12'h010 + 12'(4 * angle), cfg.geom[32*angle +: 32]);
    end
  endtask

  task automatic wait_update;
    logic [31:0] ctrl;
    int          polls = 0;
    do begin
      ahb_read(12'h004, ctrl);
      polls++;
      if (polls > 2000) begin
        fail("update never completed");
        return;
      end
    end while (ctrl[3]);
  endtask

  task automatic update_config(input config_t cfg);
    write_config(cfg);
    configs.push_back(cfg);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    wait_update();
  endtask

  function automatic config_t make_config(input logic enable, input logic alias_en, input logic inject,
                                          input int seed);
    config_t cfg;
    cfg.ctrl = {inject, alias_en, enable};
    cfg.coh_min = 10'(seed * 37 + 5);
    cfg.geom = {$urandom, $urandom, $urandom, $urandom};
    cfg.geom[18:0] = 19'(seed * 4099 + 17);
    return cfg;
  endfunction

  // Fill driver
  typedef struct {
    logic [191:0] data;
    logic         last;
  } beat_t;

  beat_t beats [$];
  int    fill_gaps = 0;
  logic  fill_fire;
  int    beats_accepted = 0;

  always @(negedge clk_core) fill_fire = fill_valid & fill_ready;

  // Block framing and expected vectors
  typedef struct {
    logic [31:0] hash;
    logic        parity;
    logic        last;
  } vector_t;

  logic [191:0] tile_beats [$];
  logic         discarding = 1'b0;
  int           framing_expected = 0;
  vector_t      expected [$];
  int           tiles_expected = 0;
  logic         inject_now = 1'b0;
  logic         tile_inject = 1'b0;

  function automatic logic [31:0] pixel_hash(input int pixel);
    logic [31:0] hash = 32'd5381;
    int          group = pixel / 16;
    int          offset = pixel % 16;
    for (int angle = 0; angle < 4; angle++) begin
      for (int firing = 0; firing < 16; firing++) begin
        int beat = offset * 32 + firing * 2 + angle / 2;
        int sample = 4 * (angle % 2) + group;
        hash = hash * 32'd33 + {8'd0, tile_beats[beat][24*sample +: 24]};
      end
    end
    return hash;
  endfunction

  task automatic accept_beat(input beat_t beat);
    int index;
    if (discarding) begin
      if (beat.last) discarding = 1'b0;
      return;
    end
    if (tile_beats.size() == 0) tile_inject = inject_now;
    tile_beats.push_back(beat.data);
    index = tile_beats.size() - 1;
    if (beat.last && index == 511) begin
      for (int pixel = 0; pixel < 64; pixel++) begin
        vector_t vector;
        vector.hash = pixel_hash(pixel);
        vector.parity = tile_inject && pixel < 16;
        vector.last = pixel == 63;
        expected.push_back(vector);
      end
      tiles_expected++;
      tile_beats.delete();
    end else if (beat.last || index == 511) begin
      framing_expected++;
      discarding = !beat.last;
      tile_beats.delete();
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      if (fill_fire) begin
        accept_beat(beats.pop_front());
        beats_accepted++;
      end
      #0.5ns;
      if (beats.size() != 0 && (fill_gaps == 0 || $urandom_range(99) >= fill_gaps)) begin
        fill_valid = 1'b1;
        fill_data = beats[0].data;
        fill_last = beats[0].last;
      end else begin
        fill_valid = 1'b0;
        fill_data = {6{$urandom}};
        fill_last = $urandom_range(1);
      end
    end
  end

  task automatic queue_tile(input int length, input logic last_at_end);
    for (int index = 0; index < length; index++) begin
      beat_t beat;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.last = last_at_end && index == length - 1;
      beats.push_back(beat);
    end
  endtask

  // Vector sink
  int          ready_percent = 100;
  logic        vec_fire;
  logic [63:0] vec_seen;
  logic        last_seen;
  int          vectors_seen = 0;
  int          parity_vectors = 0;
  int          tiles_seen = 0;
  int          tile_generation = -1;
  int          last_generation = -1;
  int          pixel_in_tile = 0;
  int          tile_generations [$];
  longint      tile_end_cycle [$];
  longint      tile_end_ready [$];
  longint      tile_end_offered [$];
  longint      ready_count = 0;
  longint      offered_count = 0;

  always @(negedge clk_core) begin
    if (fill_valid) begin
      offered_count++;
      if (fill_ready) ready_count++;
    end
  end

  always @(negedge clk_core) begin
    vec_fire = vec_valid & vec_ready;
    vec_seen = vec_data;
    last_seen = vec_last;
  end

  function automatic int generation_of(input logic [29:0] print);
    for (int index = configs.size() - 1; index >= 0; index--) begin
      if (fingerprint(configs[index]) == print) return index;
    end
    return -1;
  endfunction

  task automatic check_vector(input logic [63:0] data, input logic last);
    vector_t want;
    int      generation;
    vectors_seen++;
    if (data[62]) parity_vectors++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected vector 0x%016x", data));
      return;
    end
    want = expected.pop_front();
    if (data[31:0] !== want.hash) fail($sformatf("pixel %0d hash 0x%08x, expected 0x%08x", pixel_in_tile, data[31:0], want.hash));
    if (data[62] !== want.parity) fail($sformatf("pixel %0d parity flag %0b, expected %0b", pixel_in_tile, data[62], want.parity));
    if (last !== want.last) fail($sformatf("pixel %0d vec_last %0b", pixel_in_tile, last));
    generation = generation_of(data[61:32]);
    if (generation < 0) fail("vector with an unknown configuration");
    if (pixel_in_tile == 0) begin
      if (generation < last_generation) fail($sformatf("configuration went back from %0d to %0d", last_generation, generation));
      tile_generation = generation;
      last_generation = generation;
    end else if (generation != tile_generation) begin
      fail("tile mixes two configurations");
    end
    pixel_in_tile = last ? 0 : pixel_in_tile + 1;
    if (last) begin
      tiles_seen++;
      tile_generations.push_back(tile_generation);
      tile_end_cycle.push_back(core_cycle);
      tile_end_ready.push_back(ready_count);
      tile_end_offered.push_back(offered_count);
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      if (vec_fire) check_vector(vec_seen, last_seen);
      #0.5ns;
      vec_ready = $urandom_range(99) < ready_percent;
    end
  end

  // Schedule monitors
  // Every lane_start reaches the four slices together in slot cycle 4. A tile written while the
  // reader is idle starts within one slot, and a region is released in exactly the cycle in which
  // the last read of its odd offset (row 3, firing 15) is at the bank pins.
  longint written_cycle = -1;
  int     start_latency_min = 1000;
  int     start_latency_max = 0;
  int     start_latency_count = 0;
  int     result_wait [4] = '{0, 0, 0, 0};
  int     longest_result_wait = 0;
  int     releases = 0;
  int     tiles_opened = 0;
  longint open_cycle = -1;
  longint busy_cycle = -1;
  longint load_cycle = -1;
  logic   busy_seen = 1'b0;
  longint start_cycles [$];
  logic   valid_seen = 1'b0;
  logic   last_read;

  always @(negedge clk_core) begin
    if (!dut.rst_core_sync_n) begin
      written_cycle = -1;
      start_cycles.delete();
      valid_seen = 1'b0;
    end else begin
      if (dut.slice_lane_start[0]) begin
        if (dut.slice_lane_start !== 4'hf) fail("lane_start not at all four slices at once");
        if (dut.u_sched.slot_cycle != 6'd4) fail($sformatf("lane_start in slot cycle %0d", dut.u_sched.slot_cycle));
        if (written_cycle >= 0) begin
          int latency;
          latency = int'(core_cycle - written_cycle);
          if (latency < start_latency_min) start_latency_min = latency;
          if (latency > start_latency_max) start_latency_max = latency;
          start_latency_count++;
          if (latency < 6 || latency > 69) fail($sformatf("first lane_start %0d cycles after tile_written", latency));
          written_cycle = -1;
        end
      end
      if (dut.core_busy) written_cycle = -1;
      if (dut.tile_written && !dut.u_sched.active && dut.u_sched.tiles_waiting == 2'd0
          && dut.u_sched.places_used != 3'd4 && !dut.core_busy) begin
        written_cycle = core_cycle;
      end

      if (dut.slice_lane_start[0]) start_cycles.push_back(core_cycle);
      if (dut.res_valid[0] && !valid_seen && start_cycles.size() != 0) begin
        longint start_cycle;
        start_cycle = start_cycles.pop_front();
        if (core_cycle - start_cycle != SLICE_LATENCY) begin
          fail($sformatf("stand-in result %0d cycles after its lane_start", core_cycle - start_cycle));
        end
      end
      valid_seen = dut.res_valid[0];

      for (int slice = 0; slice < 4; slice++) begin
        if (dut.res_valid[slice] && !dut.res_ready[slice]) begin
          result_wait[slice]++;
          if (result_wait[slice] > longest_result_wait) longest_result_wait = result_wait[slice];
        end else begin
          result_wait[slice] = 0;
        end
      end

      last_read = dut.bank_read_enable[1] == 2'b10 && dut.bank_read_addr[1][4:0] == 5'h1f;
      if (dut.region_release !== last_read) fail("region released off the last read of its second slot");
      if (last_read && dut.region_release_index !== {dut.bank_read_addr[1][8], dut.bank_read_addr[1][7:5]}) begin
        fail("region released with the wrong index");
      end
      if (last_read) releases++;

      if (dut.u_sched.tile_open) begin
        tiles_opened++;
        open_cycle = core_cycle + 1;
      end
      if (dut.core_busy && !busy_seen) busy_cycle = core_cycle;
      busy_seen = dut.core_busy;
      if (dut.u_cfg.shadow_load) load_cycle = core_cycle;
    end
  end

  // Helpers
  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((beats.size() != 0 || expected.size() != 0) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (beats.size() != 0 || expected.size() != 0) begin
      fail($sformatf("not drained: %0d beats and %0d vectors left", beats.size(), expected.size()));
    end
    repeat (20) @(posedge clk_core);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #1ns;
    rst_core_n = 1'b0;
    expected.delete();
    tile_beats.delete();
    discarding = 1'b0;
    pixel_in_tile = 0;
    repeat (cycles) @(posedge clk_core);
    #2ns;
    rst_core_n = 1'b1;
  endtask

  // Sequence
  initial begin
    config_t     cfg;
    logic [31:0] data;
    logic        error;
    longint      start;
    int          ready_cycles;

    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (5) @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1ns;
    rst_core_n = 1'b1;

    // Reset values and the load after reset
    $display("reset values");
    ahb_expect(12'h000, 32'h5646_4502);
    configs.push_back('{ctrl: 3'b000, coh_min: 10'd0, geom: 128'd0});
    wait_update();
    ahb_expect(12'h004, 32'd0);
    ahb_expect(12'h024, 32'd0);
    ahb_expect(12'h00c, 32'd0);
    ahb_expect(12'h100, 32'd0);
    if (fill_ready !== 1'b0) fail("fill_ready with enable = 0");

    // Sustained workload
    $display("workload");
    cfg = make_config(1'b1, 1'b1, 1'b0, 1);
    update_config(cfg);
    for (int angle = 0; angle < 4; angle++) ahb_expect(12'h010 + 12'(4 * angle), cfg.geom[32*angle +: 32]);
    ahb_expect(12'h008, {22'd0, cfg.coh_min});
    for (int tile = 0; tile < 12; tile++) queue_tile(512, 1'b1);
    wait_drained(20000);
    if (tile_end_cycle.size() == 12) begin
      real cycles_per_vector;
      real ready_share;
      cycles_per_vector = real'(tile_end_cycle[7] - tile_end_cycle[3]) / (4.0 * 64.0);
      ready_share = real'(tile_end_ready[7] - tile_end_ready[3]) / real'(tile_end_cycle[7] - tile_end_cycle[3]);
      $display("cycles per vector between the ends of tiles 3 and 7: %0.3f", cycles_per_vector);
      $display("fill_ready high in %0.1f%% of those cycles", 100.0 * ready_share);
      if (cycles_per_vector > 16.0) fail("more than 16 cycles per vector in the workload");
      if (tile_end_offered[7] - tile_end_offered[3] != tile_end_cycle[7] - tile_end_cycle[3]) begin
        fail("the fill port ran dry inside the throughput window");
      end
      if (ready_share < 0.45 || ready_share > 0.55) fail("fill_ready not low about half the time");
    end else begin
      fail($sformatf("%0d tiles in the workload", tile_end_cycle.size()));
    end

    // Stalls at both ports
    $display("stalls");
    fill_gaps = 30;
    ready_percent = 40;
    for (int tile = 0; tile < 4; tile++) queue_tile(512, 1'b1);
    #(20us);
    ready_percent = 0;
    #(10us);
    ready_percent = 60;
    wait_drained(60000);
    fill_gaps = 0;

    // A stalled sink fills the reorder places, so the writer waits on each region behind the reader
    $display("writer behind the reader");
    ready_percent = 0;
    for (int tile = 0; tile < 9; tile++) queue_tile(512, 1'b1);
    #(60us);
    if (beats.size() != 3 * 512) fail($sformatf("%0d beats taken with the sink stalled", 9 * 512 - beats.size()));
    ready_percent = 100;
    wait_drained(60000);

    // Framing faults
    $display("framing");
    ahb_expect(12'h020, 32'd0);
    queue_tile(512, 1'b1);
    queue_tile(100, 1'b1);
    queue_tile(512, 1'b0);
    queue_tile(20, 1'b1);
    queue_tile(512, 1'b1);
    wait_drained(20000);
    if (framing_expected != 2) fail("framing model");
    ahb_expect(12'h020, 32'd2);
    ahb_write(12'h020, 32'd2);
    ahb_expect(12'h020, 32'd0);

    // Parity inject, counted at the vector port
    $display("parity inject");
    parity_vectors = 0;
    cfg = make_config(1'b1, 1'b0, 1'b1, 2);
    update_config(cfg);
    inject_now = 1'b1;
    queue_tile(512, 1'b1);
    wait_drained(20000);
    cfg = make_config(1'b1, 1'b1, 1'b0, 3);
    update_config(cfg);
    inject_now = 1'b0;
    queue_tile(512, 1'b1);
    wait_drained(20000);
    if (parity_vectors != 16) fail($sformatf("%0d vectors flagged", parity_vectors));
    ahb_expect(12'h020, 32'd1);
    ahb_expect(12'h028, 32'd16);
    ahb_read(12'h024, data);
    if (data != 32'(tiles_seen) - 32'd1) fail($sformatf("TILES %0d, %0d seen before the update", data, tiles_seen - 1));
    ahb_write(12'h020, 32'd1);
    ahb_expect(12'h020, 32'd0);

    // Enable off in mid-tile: the tile is finished and the next one refused
    $display("enable off");
    queue_tile(512, 1'b1);
    queue_tile(512, 1'b1);
    start = beats_accepted;
    while (beats_accepted - start < 300) @(posedge clk_core);
    cfg = make_config(1'b0, 1'b1, 1'b0, 8);
    update_config(cfg);
    repeat (2000) @(posedge clk_core);
    if (beats.size() != 512) fail($sformatf("%0d beats left with enable = 0, expected 512", beats.size()));
    if (fill_ready !== 1'b0) fail("fill_ready with enable = 0 at a tile boundary");
    cfg = make_config(1'b1, 1'b1, 1'b0, 9);
    update_config(cfg);
    wait_drained(20000);

    // Enable off during a discard: the discard is finished
    cfg = make_config(1'b0, 1'b0, 1'b0, 10);
    write_config(cfg);
    configs.push_back(cfg);
    fill_gaps = 95;
    queue_tile(512, 1'b0);
    queue_tile(20, 1'b1);
    queue_tile(512, 1'b1);
    start = beats_accepted;
    while (beats_accepted - start < 514) @(posedge clk_core);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    wait_update();
    if (!discarding) fail("the update was not loaded during the discard");
    repeat (3000) @(posedge clk_core);
    if (beats.size() != 512) fail($sformatf("%0d beats left after the discard with enable = 0", beats.size()));
    fill_gaps = 0;
    cfg = make_config(1'b1, 1'b1, 1'b0, 11);
    update_config(cfg);
    wait_drained(20000);
    if (framing_expected != 3) fail("framing model");
    ahb_expect(12'h020, 32'd2);
    ahb_write(12'h020, 32'd2);
    cfg = make_config(1'b1, 1'b1, 1'b0, 12);
    update_config(cfg);
    ahb_expect(12'h020, 32'd0);

    // Updates in traffic, one of them queued
    $display("updates in traffic");
    for (int tile = 0; tile < 6; tile++) queue_tile(512, 1'b1);
    #(6us);
    cfg = make_config(1'b1, 1'b0, 1'b0, 4);
    write_config(cfg);
    configs.push_back(cfg);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    cfg = make_config(1'b1, 1'b1, 1'b0, 5);
    write_config(cfg);
    configs.push_back(cfg);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    ahb_read(12'h004, data);
    if (data[4:3] != 2'b11) fail($sformatf("CTRL 0x%08x while an update is queued", data));
    wait_update();
    wait_drained(40000);
    if (last_generation != configs.size() - 1) fail("the last requested configuration did not take effect");

    // Update at the first slot of a tile: that tile runs to its end under the old configuration
    $display("update at the first slot of a tile");
    begin
      int     first_tile;
      int     opened;
      longint tile_start;
      longint busy_delay;
      longint load_delay;
      first_tile = tiles_seen;
      cfg = make_config(1'b1, 1'b0, 1'b0, 16);
      write_config(cfg);
      configs.push_back(cfg);
      for (int tile = 0; tile < 3; tile++) queue_tile(512, 1'b1);
      opened = tiles_opened;
      while (tiles_opened < opened + 2) @(posedge clk_core);
      tile_start = open_cycle;
      ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
      wait_update();
      busy_delay = busy_cycle - tile_start;
      load_delay = load_cycle - tile_start;
      wait_drained(20000);
      $display("busy %0d cycles into the tile, shadows loaded %0d cycles after its first slot began",
               busy_delay, load_delay);
      if (busy_delay < 0 || busy_delay > 63) fail("the request was not seen in the first slot of the tile");
      if (load_delay > DRAIN_BOUND) fail($sformatf("the drain took longer than %0d cycles", DRAIN_BOUND));
      if (tile_generations.size() != first_tile + 3) begin
        fail($sformatf("%0d tiles in the drain test", tile_generations.size() - first_tile));
      end else if (tile_generations[first_tile + 1] != configs.size() - 2
                   || tile_generations[first_tile + 2] != configs.size() - 1) begin
        fail($sformatf("drain test tiles under configurations %0d, %0d and %0d of %0d", tile_generations[first_tile],
                       tile_generations[first_tile + 1], tile_generations[first_tile + 2], configs.size()));
      end
    end

    // AHB responses
    $display("AHB responses");
    ahb_access(1'b1, 12'h008, 32'h3ff, 3'b000, data, error);
    if (!error) fail("byte write not answered ERROR");
    ahb_access(1'b0, 12'h00a, 32'h0, 3'b010, data, error);
    if (!error) fail("unaligned read not answered ERROR");
    ahb_expect(12'h008, {22'd0, cfg.coh_min});
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h014;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge clk_ahb);
    #1ns;
    ahb_hwdata = 32'hcafe_f00d;
    ahb_hwrite = 1'b0;
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge clk_ahb);
    if (ahb_hrdata !== 32'hcafe_f00d) fail("read right after a write returns the old value");

    // Core reset in mid-tile with a half-written configuration: the sender carries on
    $display("core reset");
    cfg = make_config(1'b1, 1'b1, 1'b0, 6);
    update_config(cfg);
    for (int tile = 0; tile < 4; tile++) queue_tile(512, 1'b1);
    #(9us);
    ahb_write(12'h008, 32'h2aa);
    ahb_write(12'h010, 32'h1234_5678);
    core_reset(3);
    start = core_cycle;
    while (!fill_ready && core_cycle - start < 200) @(posedge clk_core);
    ready_cycles = int'(core_cycle - start);
    $display("fill_ready rose %0d core cycles after the reset release", ready_cycles);
    if (ready_cycles > 40) fail("fill_ready later than 40 cycles after the core reset");
    wait_drained(40000);
    ahb_expect(12'h024, 32'd0);
    ahb_expect(12'h028, 32'd0);
    ahb_expect(12'h020, 32'd2);
    ahb_write(12'h020, 32'd3);

    // AHB reset in traffic: the core keeps its configuration
    $display("AHB reset");
    for (int tile = 0; tile < 3; tile++) queue_tile(512, 1'b1);
    #(3us);
    @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b0;
    repeat (2) @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b1;
    ahb_write(12'h008, 32'h155);
    ahb_expect(12'h008, 32'h155);
    ahb_expect(12'h024, 32'd0);
    ahb_expect(12'h010, 32'd0);
    wait_drained(40000);

    // AHB reset between a request and its load: either outcome, then a new request completes
    $display("AHB reset during an update");
    for (int tile = 0; tile < 3; tile++) queue_tile(512, 1'b1);
    #(4us);
    cfg = make_config(1'b1, 1'b0, 1'b0, 13);
    write_config(cfg);
    configs.push_back(cfg);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    repeat (2) @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b0;
    @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b1;
    cfg = make_config(1'b1, 1'b1, 1'b0, 14);
    write_config(cfg);
    configs.push_back(cfg);
    ahb_write(12'h004, {28'd0, 1'b1, cfg.ctrl});
    ahb_read(12'h004, data);
    if (data[3] !== 1'b1) fail("update does not read 1 after a request in the hold-off");
    wait_update();
    wait_drained(40000);
    if (last_generation != configs.size() - 1) fail("the request after the AHB reset did not take effect");
    ahb_expect(12'h008, {22'd0, cfg.coh_min});

    // Core reset with no software update since the AHB reset loads the reset values
    $display("core reset after AHB reset");
    @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b0;
    @(posedge clk_ahb);
    #1ns;
    rst_ahb_n = 1'b1;
    repeat (20) @(posedge clk_ahb);
    ahb_write(12'h008, 32'h0ff);
    configs.push_back(configs[0]);
    core_reset(5);
    repeat (100) @(posedge clk_core);
    if (fill_ready !== 1'b0) fail("fill_ready after a load of the reset values");
    cfg = make_config(1'b1, 1'b0, 1'b0, 15);
    update_config(cfg);
    queue_tile(512, 1'b1);
    wait_drained(20000);

    $display("%0d vectors, %0d tiles compared, %0d regions released after their second slot", vectors_seen,
             tiles_seen, releases);
    $display("first lane_start %0d to %0d cycles after tile_written, over %0d starts of an idle reader",
             start_latency_min, start_latency_max, start_latency_count);
    $display("longest offer of a slice result: %0d cycles", longest_result_wait);
    if (longest_result_wait > RESULT_BEATS + 3) begin
      fail($sformatf("a slice result was offered for more than %0d cycles", RESULT_BEATS + 3));
    end
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(3ms);
    fail("watchdog");
    $finish;
  end

endmodule
