`timescale 1ns / 1ps

// Self-checking testbench of vfe_top
module vfe_top_tb;

  localparam int POOL_TILES = 23;
  localparam int CONFIGS = 9;
  localparam int BEATS = 512;
  localparam int PIXELS = 64;
  localparam int MAX_EPOCHS = 32;
  localparam int NO_PAUSE = 1023;

  // The case file's header is the identifier of revision 1, while ID reads revision 2
  localparam logic [31:0] MAGIC = 32'h5646_4501;
  localparam logic [31:0] ID_VALUE = 32'h5646_4502;

  localparam logic [63:0] PARITY_FLAG = 64'h4000_0000_0000_0000;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_THRESH = 12'h008;
  localparam logic [11:0] REG_GEOM0 = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_TILES = 12'h024;
  localparam logic [11:0] REG_PARITY_COUNT = 12'h028;

  localparam logic [11:0] READ_ONLY[3] = '{REG_ID, REG_TILES, REG_PARITY_COUNT};
  localparam logic [11:0] UNMAPPED[9] = '{12'h00c, 12'h02c, 12'h030, 12'h040, 12'h104, 12'h408, 12'h410, 12'h804,
                                          12'hffc};

  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_INJECT = 32'h04;
  localparam logic [31:0] CTRL_UPDATE = 32'h08;
  localparam logic [31:0] CTRL_QUEUED = 32'h10;
  localparam logic [31:0] ERROR_PARITY = 32'h1;
  localparam logic [31:0] ERROR_FRAMING = 32'h2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_STALL = 3;

  // Read schedule, in clk_core cycles
  localparam int SLOT_CYCLES = 64;
  localparam int TILE_SLOTS = 16;
  localparam int TILE_READ_CYCLES = SLOT_CYCLES * TILE_SLOTS;
  localparam int READ_PATH_CYCLES = 4;
  localparam int SLICE_CYCLES = 237;
  localparam int TURN_CYCLES = 3;
  localparam real MAX_CYCLES_PER_VECTOR = 16.0;

  // The specification names the writer's stage, the reorder write, the present lookup, the skid
  // buffer and the output register without their cycles. We allow 16 for all.
  localparam int OUTPUT_CYCLES = 16;

  // One round trip through the synchronizers of a handshake takes at most eight clk_ahb cycles
  localparam real ROUND_TRIP_NS = 80.0;

  // Clocks
  real core_period_ns = 8.68;
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.68;
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #5.0 clk_ahb = ~clk_ahb;
  end

  // Bounds from the schedule
  function automatic int core_cycles(real ns);
    return int'($ceil(ns / core_period_ns));
  endfunction

  // A pixel is collected at most this many cycles after the scheduler issues its first read
  function automatic int pixel_cycles();
    return READ_PATH_CYCLES + SLICE_CYCLES + TURN_CYCLES;
  endfunction

  // The longest the sink can wait for a vector while a complete tile is outstanding: the next slot
  // boundary, one pixel and the output, plus two update handshakes in a row
  function automatic int vector_gap_cycles();
    return SLOT_CYCLES + pixel_cycles() + OUTPUT_CYCLES + core_cycles(4.0 * ROUND_TRIP_NS);
  endfunction

  // An idle core loads at once, so the update takes two round trips and the poll that sees it
  function automatic real idle_update_ns();
    return 2.0 * ROUND_TRIP_NS + 40.0 + 4.0 * core_period_ns;
  endfunction

  // In traffic the open tile is read to its end and its last pixels collected before the load
  function automatic real update_bound_ns();
    return real'(TILE_READ_CYCLES + pixel_cycles()) * core_period_ns + idle_update_ns();
  endfunction

  // Design ports
  logic rst_core_n = 1'b1;
  logic rst_ahb_n = 1'b1;
  logic [191:0] fill_data = '0;
  logic fill_valid = 1'b0;
  logic fill_last = 1'b0;
  logic fill_ready;
  logic [63:0] vec_data;
  logic vec_valid;
  logic vec_last;
  logic vec_ready = 1'b0;
  logic [127:0] bmode_in = '0;
  logic [127:0] bmode_out;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [11:0] scan_out;
  logic test_mode = 1'b0;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  vfe_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Cases from tests/gen_cases.py
  logic [191:0] pool_beats[POOL_TILES * BEATS];
  logic [63:0] pool_vectors[CONFIGS * POOL_TILES * PIXELS];
  logic [31:0] config_words[3 + 6 * CONFIGS];

  initial begin
    $readmemh("tests/cases/beats.hex", pool_beats);
    $readmemh("tests/cases/vectors.hex", pool_vectors);
    $readmemh("tests/cases/configs.hex", config_words);
  end

  function automatic logic [63:0] expected_vector(int config_index, int pool, int pixel);
    return pool_vectors[(config_index * POOL_TILES + pool) * PIXELS + pixel];
  endfunction

  function automatic string config_name(int config_index);
    case (config_index)
      0: return "A";
      1: return "B";
      2: return "C";
      3: return "D";
      4: return "E";
      5: return "F";
      6: return "G";
      7: return "H";
      8: return "I";
      default: return "reset";
    endcase
  endfunction

  function automatic logic [31:0] config_ctrl(int config_index);
    return config_words[3 + 6 * config_index];
  endfunction

  function automatic logic [31:0] config_thresh(int config_index);
    return config_words[4 + 6 * config_index];
  endfunction

  function automatic logic [31:0] config_geom(int config_index, int angle);
    return config_words[5 + 6 * config_index + angle];
  endfunction

  // Test selection
  string test_name = "workload";
  int seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Random numbers, one generator per process so that runs repeat exactly
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic chance(inout logic [31:0] state, input int permille);
    return int'(next_random(state) % 1000) < permille;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  logic [31:0] fill_seed = 32'h1234_5678;
  logic [31:0] ready_seed = 32'h9abc_def1;
  logic [31:0] bmode_seed = 32'h0f1e_2d3c;
  logic [31:0] test_seed = 32'h7a6b_5c4d;

  // Configuration epochs: one per software update request
  int epoch_config[MAX_EPOCHS];
  logic epoch_inject[MAX_EPOCHS];
  int epoch_requested = 0;
  int epoch_confirmed = 0;

  // What the AHB side holds, as far as the bench knows it
  logic update_pending = 1'b0;
  logic committed_enable = 1'b0;
  logic snapshot_known = 1'b0;
  logic [31:0] snapshot_tiles = '0;
  int ahb_high_cycles = 0;

  always @(posedge clk_ahb) ahb_high_cycles = rst_ahb_n ? ahb_high_cycles + 1 : 0;

  initial begin
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      epoch_config[e] = -1;
      epoch_inject[e] = 1'b0;
    end
  end

  // B-mode pass-through
  logic [127:0] bmode_previous = '0;
  logic [127:0] bmode_before = '0;
  int bmode_cycles = 0;

  always @(posedge clk_core) begin
    if (bmode_cycles >= 2 && bmode_out !== bmode_before) begin
      fail($sformatf("bmode_out %h, expected %h", bmode_out, bmode_before));
    end
    bmode_before = bmode_previous;
    bmode_previous = bmode_in;
    bmode_cycles++;
    bmode_in <= {next_random(bmode_seed), next_random(bmode_seed), next_random(bmode_seed), next_random(bmode_seed)};
  end

  // Vector sink
  int ready_mode = READY_ALWAYS;
  int ready_permille = 1000;
  int ready_phase = 0;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: vec_ready <= 1'b1;
      READY_RANDOM: vec_ready <= chance(ready_seed, ready_permille);
      READY_PATTERN: vec_ready <= (ready_phase % 4) != 1;
      default: vec_ready <= 1'b0;
    endcase
    ready_phase++;
  end

  // Core reset tracking
  logic fill_reset_seen = 1'b0;
  logic output_reset_seen = 1'b0;
  logic core_awaiting_load = 1'b1;
  int core_cycle = 0;

  always @(negedge rst_core_n) begin
    fill_reset_seen = 1'b1;
    output_reset_seen = 1'b1;
  end

  // Fill framing as the block counts it
  // A tile may be solved under any configuration epoch from lower to upper
  typedef struct packed {
    logic [7:0] pool;
    logic [5:0] lower;
    logic [5:0] upper;
    logic [1:0] inject;
    logic [15:0] number;
  } tile_t;

  tile_t expect_tiles[$];
  int block_beat = 0;
  logic discarding = 1'b0;
  logic open_consistent = 1'b0;
  tile_t open_tile;
  int tiles_written = 0;
  int tiles_dropped = 0;
  int framing_events = 0;
  event framing_seen;

  function automatic logic [1:0] inject_choices(int lower, int upper);
    logic [1:0] choices = 2'b00;
    for (int e = lower; e <= upper; e++) choices[epoch_inject[e]] = 1'b1;
    return choices;
  endfunction

  function automatic void framing_error();
    tiles_dropped++;
    framing_events++;
    ->framing_seen;
  endfunction

  function automatic void fill_accept(logic [7:0] pool, int index, logic last);
    if (discarding) begin
      if (last) discarding = 1'b0;
      return;
    end

    if (block_beat == 0) begin
      open_consistent = 1'b1;
      open_tile.pool = pool;
      open_tile.lower = 6'(epoch_confirmed);
      open_tile.upper = 6'(MAX_EPOCHS - 1);
      open_tile.inject = inject_choices(epoch_confirmed, epoch_requested);
      open_tile.number = 16'(tiles_written + tiles_dropped);
    end
    if (pool != open_tile.pool || index != block_beat) open_consistent = 1'b0;

    if (last && block_beat < BEATS - 1) begin
      framing_error();
      block_beat = 0;
    end else if (!last && block_beat == BEATS - 1) begin
      framing_error();
      discarding = 1'b1;
      block_beat = 0;
    end else if (last) begin
      if (!open_consistent) fail("bench schedule error: a complete tile mixes two sources");
      expect_tiles.push_back(open_tile);
      tiles_written++;
      block_beat = 0;
    end else begin
      block_beat++;
    end
  endfunction

  // Fill sender
  typedef struct packed {
    logic [7:0] pool;
    logic [9:0] length;
    logic last;
    logic [9:0] gap;
    logic [9:0] pause_at;
  } fill_job_t;

  fill_job_t fill_jobs[$];
  fill_job_t fill_job;
  logic fill_active = 1'b0;
  int fill_index = 0;
  logic fill_paused = 1'b0;
  logic fill_resume = 1'b0;
  int fill_beats = 0;
  int last_region_waits = 0;
  int fill_waits = 0;
  event last_region_free;

  always @(posedge clk_core) begin
    core_cycle++;
    if (fill_reset_seen || !rst_core_n) begin
      fill_reset_seen = 1'b0;
      block_beat = 0;
      discarding = 1'b0;
    end

    // The writer waiting at the first beat of a tile's last region
    if (!discarding && block_beat == BEATS - 64 && fill_valid) begin
      if (!fill_ready) begin
        last_region_waits++;
      end else if (last_region_waits > 0) begin
        ->last_region_free;
        last_region_waits = 0;
      end
    end else begin
      last_region_waits = 0;
    end

    if (fill_valid && !fill_ready) fill_waits++;
    if (fill_valid && fill_ready) begin
      fill_accept(fill_job.pool, fill_index, fill_last);
      fill_beats++;
      fill_index++;
      if (fill_index == int'(fill_job.length)) fill_active = 1'b0;
    end

    // A beat on offer stays until it is taken
    if (!(fill_valid && !fill_ready)) begin
      if (!fill_active && fill_jobs.size() > 0) begin
        fill_job = fill_jobs.pop_front();
        fill_active = 1'b1;
        fill_index = 0;
      end
      if (fill_active && fill_index == int'(fill_job.pause_at) && !fill_resume) begin
        fill_paused = 1'b1;
        fill_valid <= 1'b0;
      end else if (fill_active && !chance(fill_seed, int'(fill_job.gap))) begin
        if (fill_index == int'(fill_job.pause_at)) begin
          fill_job.pause_at = 10'(NO_PAUSE);
          fill_resume = 1'b0;
          fill_paused = 1'b0;
        end
        fill_valid <= 1'b1;
        fill_data <= pool_beats[int'(fill_job.pool) * BEATS + fill_index];
        fill_last <= fill_job.last && fill_index == int'(fill_job.length) - 1;
      end else begin
        fill_valid <= 1'b0;
        fill_last <= 1'b0;
      end
    end
  end

  function automatic fill_job_t make_job(int pool, int length = BEATS, logic last = 1'b1, int gap = 0,
                                         int pause_at = NO_PAUSE);
    return {8'(pool % POOL_TILES), 10'(length), last, 10'(gap), 10'(pause_at)};
  endfunction

  task automatic send_tiles(int first_pool, int count, int gap = 0);
    for (int t = 0; t < count; t++) fill_jobs.push_back(make_job(first_pool + t, BEATS, 1'b1, gap));
  endtask

  // Vector checker
  int out_pixel = 0;
  logic [63:0] out_viable = '0;
  int out_floor = 0;
  logic held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int vectors_compared = 0;
  int tiles_output = 0;
  int tiles_since_reset = 0;
  int parity_since_reset = 0;
  int parity_vectors = 0;
  int coherence_above_one = 0;
  int alias_plus = 0;
  int alias_minus = 0;
  int low_coherence = 0;
  int epoch_tiles[MAX_EPOCHS];
  int tile_end_cycle[$];
  int tile_end_waits[$];
  event parity_seen;

  initial for (int e = 0; e < MAX_EPOCHS; e++) epoch_tiles[e] = 0;

  function automatic logic [63:0] candidate_vector(int epoch, int inject, tile_t tile, int pixel);
    logic [63:0] word = expected_vector(epoch_config[epoch], int'(tile.pool), pixel);
    if (inject != 0 && pixel < 16) word |= PARITY_FLAG;
    return word;
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (vx %0d, vz %0d, power %0d, coherence %0d, hypothesis %b, parity %b, low %b)", word,
                     $signed(word[15:0]), $signed(word[31:16]), word[47:32], word[59:48], word[61:60], word[62],
                     word[63]);
  endfunction

  function automatic void open_output_tile(tile_t tile);
    int lower = int'(tile.lower) > out_floor ? int'(tile.lower) : out_floor;
    int upper = int'(tile.upper) < epoch_requested ? int'(tile.upper) : epoch_requested;
    out_viable = '0;
    for (int e = lower; e <= upper; e++) begin
      if (epoch_config[e] >= 0) begin
        for (int i = 0; i < 2; i++) if (tile.inject[i]) out_viable[2 * e + i] = 1'b1;
      end
    end
    if (out_viable == '0) fail($sformatf("tile %0d (pool %0d) has no configuration to be solved with", tile.number,
                                         tile.pool));
  endfunction

  function automatic void check_vector(logic [63:0] data, logic last);
    tile_t tile = expect_tiles[0];
    logic [63:0] viable_before;
    if (out_pixel == 0) open_output_tile(tile);
    viable_before = out_viable;
    for (int c = 0; c < 2 * MAX_EPOCHS; c++) begin
      if (out_viable[c] && candidate_vector(c / 2, c % 2, tile, out_pixel) !== data) out_viable[c] = 1'b0;
    end
    if (out_viable == '0 && viable_before != '0) begin
      for (int c = 0; c < 2 * MAX_EPOCHS; c++) begin
        if (viable_before[c]) begin
          string injection = "";
          if (c % 2 != 0) injection = " with parity injection";
          fail($sformatf("tile %0d (pool %0d), pixel %0d: seen %s, expected %s under configuration %s%s", tile.number,
                         tile.pool, out_pixel, describe(data), describe(candidate_vector(c / 2, c % 2, tile, out_pixel)),
                         config_name(epoch_config[c / 2]), injection));
          break;
        end
      end
    end
    if (last != (out_pixel == PIXELS - 1)) fail($sformatf("vec_last %b on pixel %0d", last, out_pixel));

    vectors_compared++;
    if (data[62]) begin
      parity_vectors++;
      parity_since_reset++;
      ->parity_seen;
    end
    if (data[59:48] > 12'd2048) coherence_above_one++;
    if (data[61:60] == 2'b01) alias_plus++;
    if (data[61:60] == 2'b11) alias_minus++;
    if (data[63]) low_coherence++;

    if (out_pixel == PIXELS - 1) begin
      for (int c = 0; c < 2 * MAX_EPOCHS; c++) begin
        if (out_viable[c]) begin
          out_floor = c / 2;
          break;
        end
      end
      epoch_tiles[out_floor]++;
      void'(expect_tiles.pop_front());
      tiles_output++;
      tiles_since_reset++;
      tile_end_cycle.push_back(core_cycle);
      tile_end_waits.push_back(fill_waits);
      out_pixel = 0;
    end else begin
      out_pixel++;
    end
  endfunction

  // Gate-level runs start every flop at a random value, and a flop whose reset net starts low and never
  // falls is cleared only at its first clock edge. The outputs are therefore checked from the second edge
  // of each core reset on.
  int core_reset_edges = 0;
  int vector_wait = 0;
  int vector_wait_longest = 0;

  always @(posedge clk_core) begin
    if (output_reset_seen || !rst_core_n) begin
      output_reset_seen = 1'b0;
      core_awaiting_load = 1'b1;
      expect_tiles.delete();
      out_pixel = 0;
      held = 1'b0;
      vector_wait = 0;
      tiles_since_reset = 0;
      parity_since_reset = 0;
      if (!rst_core_n && core_reset_edges > 0 && (fill_ready || vec_valid)) begin
        fail("fill_ready or vec_valid during the core reset");
      end
    end else begin
      if (fill_ready) core_awaiting_load = 1'b0;
      if (held && (!vec_valid || vec_data !== held_data || vec_last !== held_last)) begin
        fail($sformatf("vector changed before its transfer: %b %h %b, held %h %b", vec_valid, vec_data, vec_last,
                       held_data, held_last));
      end
      if (core_awaiting_load && vec_valid) fail("vec_valid before the first configuration load");

      // Sink ready and a complete tile outstanding, yet nothing offered
      if (expect_tiles.size() == 0 || vec_valid) begin
        vector_wait = 0;
      end else if (vec_ready) begin
        vector_wait++;
        if (vector_wait > vector_wait_longest) vector_wait_longest = vector_wait;
        if (vector_wait == vector_gap_cycles() + 1) begin
          fail($sformatf("no vector offered for %0d ready cycles with %0d complete tiles outstanding", vector_wait,
                         expect_tiles.size()));
        end
      end

      if (vec_valid && expect_tiles.size() == 0) begin
        fail($sformatf("vector offered with no complete tile outstanding: %h", vec_data));
      end else if (vec_valid && vec_ready) begin
        check_vector(vec_data, vec_last);
      end
      held = vec_valid && !vec_ready;
      held_data = vec_data;
      held_last = vec_last;
    end
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  // AHB-Lite master
  localparam int AHB_LIST = 16;
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic okay;
  } ahb_transfer_t;

  ahb_transfer_t xfer_list[AHB_LIST];
  logic [31:0] xfer_rdata[AHB_LIST];
  logic xfer_error[AHB_LIST];
  int xfer_count = 0;

  // Transfers with okay set must not get an ERROR response
  task automatic ahb_add(logic [11:0] addr, logic write, logic [31:0] wdata = '0, logic [2:0] size = HSIZE_WORD,
                         logic [1:0] trans = HTRANS_NONSEQ, logic select = 1'b1, logic okay = 1'b0);
    xfer_list[xfer_count] = {select, trans, write, size, addr, wdata, okay};
    xfer_count++;
  endtask

  // Runs the listed transfers back to back, each address phase in the previous data phase
  logic bfm_busy = 1'b0;
  logic bfm_release = 1'b0;
  int bfm_next = 0;
  int bfm_address = -1;
  int bfm_data = -1;
  int bfm_waits = 0;
  logic [31:0] bfm_seed = 32'h3c6e_f372;
  ahb_transfer_t transfer;
  int ahb_write_cycles[$];

  always @(posedge clk_ahb) begin
    if (bfm_busy && !ahb_hreadyout) begin
      bfm_waits++;
      if (bfm_waits > 4) fail("AHB data phase does not complete");
    end else if (bfm_busy) begin
      if (bfm_data >= 0) begin
        transfer = xfer_list[bfm_data];
        xfer_rdata[bfm_data] = ahb_hrdata;
        xfer_error[bfm_data] = ahb_hresp;
        if (ahb_hresp && bfm_waits != 1) fail($sformatf("ERROR response at %h after %0d wait cycles", transfer.addr, bfm_waits));
        if (!ahb_hresp && bfm_waits != 0) fail($sformatf("OKAY response at %h after %0d wait cycles", transfer.addr, bfm_waits));
        if (ahb_hresp && transfer.okay) fail($sformatf("%s of %h got ERROR", transfer.write ? "write" : "read", transfer.addr));
        if (transfer.select && transfer.trans[1] && transfer.write) ahb_write_cycles.push_back(core_cycle);
      end
      bfm_data = bfm_address;
      bfm_waits = 0;
      if (bfm_data >= 0) ahb_hwdata <= xfer_list[bfm_data].write ? xfer_list[bfm_data].wdata : next_random(bfm_seed);
      if (bfm_next < xfer_count) begin
        transfer = xfer_list[bfm_next];
        ahb_hsel <= transfer.select;
        ahb_haddr <= transfer.addr;
        ahb_htrans <= transfer.trans;
        ahb_hwrite <= transfer.write;
        ahb_hsize <= transfer.size;
        bfm_address = bfm_next;
        bfm_next++;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        ahb_hwrite <= 1'b0;
        bfm_address = -1;
        if (bfm_data < 0) bfm_busy = 1'b0;
      end
    end

    // HRESETn is released on a clock edge, together with the first address phase if a list waits
    if (bfm_release) begin
      rst_ahb_n <= 1'b1;
      bfm_release = 1'b0;
    end
  end

  task automatic ahb_run();
    bfm_next = 0;
    bfm_address = -1;
    bfm_data = -1;
    bfm_waits = 0;
    bfm_busy = 1'b1;
    wait (!bfm_busy);
    xfer_count = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_add(addr, 1'b1, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_add(addr, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    ahb_run();
    data = xfer_rdata[0];
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic expect_write_error(logic [11:0] addr, logic [31:0] data, string what);
    ahb_add(addr, 1'b1, data);
    ahb_run();
    if (!xfer_error[0]) fail($sformatf("%s: write of %h to %h got OKAY", what, data, addr));
  endtask

  function automatic logic read_only(logic [11:0] addr);
    return addr inside {READ_ONLY};
  endfunction

  function automatic logic listed(logic [11:0] addr);
    return addr inside {REG_ID, REG_CTRL, REG_THRESH, [REG_GEOM0 : REG_GEOM0 + 12'h00c], REG_ERROR, REG_TILES,
                        REG_PARITY_COUNT};
  endfunction

  // Bus checks
  logic ahb_reset_acted = 1'b0;
  logic ahb_error_first = 1'b0;

  always @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      if (ahb_reset_acted && (!ahb_hreadyout || ahb_hresp)) fail("HREADYOUT low or HRESP high during the AHB reset");
      ahb_reset_acted = 1'b1;
      ahb_error_first = 1'b0;
    end else if (ahb_reset_acted) begin
      if (!ahb_hreadyout && !ahb_hresp) fail("wait state without ERROR");
      if (ahb_error_first && !(ahb_hreadyout && ahb_hresp)) fail("ERROR response shorter than two cycles");
      if (!ahb_error_first && ahb_hreadyout && ahb_hresp) fail("ERROR response without its first cycle");
      ahb_error_first = !ahb_hreadyout && ahb_hresp;
    end
  end

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ahb(int cycles);
    repeat (cycles) @(posedge clk_ahb);
  endtask

  function automatic logic fill_idle();
    return fill_jobs.size() == 0 && !fill_active && !fill_valid;
  endfunction

  // Time-outs of the waits below
  // Each tile takes one tile's read, or the sender's time at its gap rate with a quarter more for its
  // random draws, and the last tile is read after it has been sent. The last slot of a tile finishes
  // the last offset of all four groups, so most of the tile's vectors leave after it, one a cycle.
  // Only hangs trip these limits, because the vector monitor bounds every wait for a vector.
  function automatic int job_cycles(int beats, int gap);
    int sending = beats * 1250 / (1000 - gap);
    return sending > TILE_READ_CYCLES ? sending : TILE_READ_CYCLES;
  endfunction

  function automatic int drain_limit();
    int cycles = vector_gap_cycles() + PIXELS + TILE_READ_CYCLES * (expect_tiles.size() + 1);
    if (fill_active) cycles += job_cycles(int'(fill_job.length) - fill_index, int'(fill_job.gap));
    foreach (fill_jobs[i]) cycles += job_cycles(int'(fill_jobs[i].length), int'(fill_jobs[i].gap));
    return cycles;
  endfunction

  task automatic wait_drain();
    int limit = drain_limit();
    int cycles = 0;
    while (!(fill_idle() && expect_tiles.size() == 0)) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == limit) begin
        fail($sformatf("no drain after %0d cycles: %0d jobs, %0d tiles outstanding, fill_ready %b, vec_valid %b",
                       limit, fill_jobs.size(), expect_tiles.size(), fill_ready, vec_valid));
        break;
      end
    end
  endtask

  task automatic wait_output_empty();
    int limit = vector_gap_cycles() + PIXELS + TILE_READ_CYCLES * expect_tiles.size();
    int cycles = 0;
    while (expect_tiles.size() != 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == limit) begin
        fail("complete tiles not output");
        break;
      end
    end
  endtask

  task automatic wait_paused();
    int limit = drain_limit();
    int cycles = 0;
    while (!fill_paused) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == limit) begin
        fail("fill sender never reached its pause");
        break;
      end
    end
  endtask

  task automatic resume_fill();
    fill_resume = 1'b1;
    while (fill_paused) @(posedge clk_core);
  endtask

  // The first tile to come may need the rest of a cut tile and a whole fill before it
  task automatic wait_tiles_output(int count);
    int limit = vector_gap_cycles() + 2 * BEATS + PIXELS + TILE_READ_CYCLES * (count - tiles_output);
    int cycles = 0;
    while (tiles_output < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == limit) begin
        fail($sformatf("only %0d of %0d tiles output", tiles_output, count));
        break;
      end
    end
  endtask

  // Configuration
  task automatic write_config(int config_index);
    ahb_add(REG_THRESH, 1'b1, config_thresh(config_index));
    for (int a = 0; a < 4; a++) ahb_add(REG_GEOM0 + 12'(4 * a), 1'b1, config_geom(config_index, a));
    ahb_run();
  endtask

  function automatic logic [31:0] ctrl_value(int config_index, logic inject, logic enable);
    logic [31:0] value = config_ctrl(config_index) & ~(CTRL_ENABLE | CTRL_INJECT);
    if (enable) value |= CTRL_ENABLE;
    if (inject) value |= CTRL_INJECT;
    return value;
  endfunction

  function automatic void note_request(int config_index, logic inject);
    epoch_requested++;
    if (epoch_requested >= MAX_EPOCHS) $fatal(1, "too many configuration updates in one run");
    epoch_config[epoch_requested] = config_index;
    epoch_inject[epoch_requested] = inject;
  endfunction

  // The last update request: its time, and whether the core may have had a tile to finish
  real update_requested_ns = 0.0;
  logic update_in_traffic = 1'b0;
  real update_took_ns = 0.0;

  function automatic void mark_request();
    update_pending = 1'b1;
    snapshot_known = 1'b0;
    update_requested_ns = $realtime;
    update_in_traffic = expect_tiles.size() != 0 || block_beat >= BEATS - 16;
  endfunction

  task automatic request_update(int config_index, logic inject = 1'b0, logic enable = 1'b1);
    note_request(config_index, inject);
    ahb_write(REG_CTRL, ctrl_value(config_index, inject, enable) | CTRL_UPDATE);
    mark_request();
    committed_enable = enable;
  endtask

  // Polls CTRL until the update, and the queued ones behind it, have completed. A queued update in
  // traffic may find a tile opened in the few cycles between two handshakes, so each update counts
  // in full.
  task automatic wait_update(int queued = 0, real extra_ns = 0.0);
    logic [31:0] ctrl;
    real limit_ns = real'(1 + queued) * (update_in_traffic ? update_bound_ns() : idle_update_ns()) + extra_ns;
    do begin
      ahb_read(REG_CTRL, ctrl);
    end while ((ctrl[3] || ctrl[4]) && $realtime - update_requested_ns <= limit_ns);
    update_took_ns = $realtime - update_requested_ns;
    if (update_took_ns > limit_ns) begin
      fail($sformatf("configuration update took %0.1f ns, more than %0.1f ns%s", update_took_ns, limit_ns,
                     update_in_traffic ? " in traffic" : " with the core idle"));
    end
    epoch_confirmed = epoch_requested;
    update_pending = 1'b0;
  endtask

  task automatic load_config(int config_index, logic inject = 1'b0, logic enable = 1'b1);
    write_config(config_index);
    request_update(config_index, inject, enable);
    wait_update();
  endtask

  task automatic expect_snapshots(string what);
    expect_register(REG_TILES, tiles_since_reset, {what, ", TILES"});
    expect_register(REG_PARITY_COUNT, parity_since_reset, {what, ", PARITY_COUNT"});
    snapshot_tiles = 32'(tiles_since_reset);
    snapshot_known = !update_pending;
  endtask

  task automatic expect_error_bit(logic [31:0] error_bit, string what);
    wait_ahb(16);
    expect_register(REG_ERROR, error_bit, what, error_bit);
  endtask

  // Resets
  // Every reset ends with an access in the first cycle after it: a register access on the AHB side,
  // and for the core reset also a fill beat on offer where the test sends one.
  task automatic power_up();
    #2.0;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    committed_enable = 1'b0;
    snapshot_known = 1'b1;
    wait_ahb(6);
    release_ahb_reset();
    wait_ahb(17);
    #1.9;
    release_core_reset();
    wait_core(8);
  endtask

  // A read of TILES in the first clk_ahb cycle after rst_core_n rises. The core reset leaves the
  // snapshot alone until the load that follows it.
  task automatic release_core_reset();
    rst_core_n = 1'b1;
    ahb_add(REG_TILES, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    ahb_run();
    if (snapshot_known && xfer_rdata[0] !== snapshot_tiles) begin
      fail($sformatf("TILES reads %h in the first cycle after the core reset, expected %h", xfer_rdata[0],
                     snapshot_tiles));
    end
    snapshot_known = 1'b0;
  endtask

  // The bound on fill_ready holds with the AHB side out of reset for 16 cycles, no update in progress
  // and enable in the configuration that the core will load
  function automatic logic ready_bound_applies();
    return ahb_high_cycles >= 16 && !update_pending && committed_enable;
  endfunction

  // Asserts and releases rst_core_n off both clock edges and returns the cycles until fill_ready. A
  // tile from offer_pool is offered from inside the reset, so that its first beat waits through the
  // release.
  task automatic pulse_core_reset(int hold_cycles, output int cycles_to_ready, input int offer_pool = -1);
    logic bound = ready_bound_applies();
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    if (offer_pool >= 0) fill_jobs.push_back(make_job(offer_pool));
    wait_core(hold_cycles);
    #(core_period_ns * 0.61);
    cycles_to_ready = 0;
    fork
      release_core_reset();
      do begin
        @(posedge clk_core);
        cycles_to_ready++;
      end while (!fill_ready && cycles_to_ready < 1000);
    join
    if (fill_ready && !update_pending) begin
      snapshot_tiles = '0;
      snapshot_known = 1'b1;
    end
    if (bound && cycles_to_ready > 40) fail($sformatf("fill_ready rose %0d cycles after the core reset", cycles_to_ready));
    $display("fill_ready rose %0d clk_core cycles after rst_core_n%s", cycles_to_ready, bound ? "" : " (no bound applies)");
  endtask

  // In test mode rst_core_n bypasses the synchronizer, so a pulse between two clock edges must reset
  // the core on its own. The synchronizer's stages are cleared as well, and we leave test mode only
  // after they have filled again, so that no second reset follows.
  task automatic pulse_test_mode_reset(int offer_pool = -1);
    @(posedge clk_core);
    test_mode = 1'b1;
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    if (offer_pool >= 0) fill_jobs.push_back(make_job(offer_pool));
    #(core_period_ns * 0.3);
    fork
      release_core_reset();
      begin
        wait_core(3);
        test_mode = 1'b0;
      end
    join
  endtask

  task automatic assert_ahb_reset();
    #2.3;
    rst_ahb_n = 1'b0;
    committed_enable = 1'b0;
    snapshot_tiles = '0;
    snapshot_known = !update_pending;
  endtask

  // The BFM releases HRESETn on the clock edge that starts the address phase of this access, and a
  // write is read back. A write to a read-only register must get ERROR, and the snapshots still read
  // 0 then because no handshake has run since the reset.
  task automatic release_ahb_reset(logic [11:0] addr = REG_ID, logic write = 1'b0, logic [31:0] data = ID_VALUE);
    logic refused = write && read_only(addr);
    ahb_add(addr, write, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, !refused);
    bfm_release = 1'b1;
    ahb_run();
    if (refused) begin
      if (!xfer_error[0]) fail($sformatf("write to %h got OKAY in the first cycle after the AHB reset", addr));
      expect_register(addr, addr == REG_ID ? ID_VALUE : 32'h0,
                      "read-only write in the first cycle after the AHB reset");
    end else if (write) begin
      expect_register(addr, data, "write in the first cycle after the AHB reset");
    end else if (xfer_rdata[0] !== data) begin
      fail($sformatf("register %h reads %h in the first cycle after the AHB reset, expected %h", addr, xfer_rdata[0], data));
    end
  endtask

  // Reads CTRL in every cycle for a while: with no request since the reset it stays at its reset value
  task automatic expect_ctrl_idle(int cycles);
    repeat ((cycles + AHB_LIST - 1) / AHB_LIST) begin
      for (int i = 0; i < AHB_LIST; i++) ahb_add(REG_CTRL, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_run();
      for (int i = 0; i < AHB_LIST; i++) begin
        if (xfer_rdata[i] !== 32'h0) begin
          fail($sformatf("CTRL reads %h after the AHB reset with no request since", xfer_rdata[i]));
          return;
        end
      end
    end
  endtask

  task automatic expect_register_defaults(string what);
    expect_register(REG_ID, ID_VALUE, what);
    expect_register(REG_CTRL, 32'h0, what);
    expect_register(REG_THRESH, 32'h0, what);
    for (int a = 0; a < 4; a++) expect_register(REG_GEOM0 + 12'(4 * a), 32'h0, what);
    expect_register(REG_ERROR, 32'h0, what);
    expect_register(REG_TILES, 32'h0, what);
    expect_register(REG_PARITY_COUNT, 32'h0, what);
  endtask

  task automatic bring_up(int config_index, logic inject = 1'b0);
    power_up();

    // The reset configuration has enable at 0
    wait_core(60);
    if (fill_ready) fail("fill_ready with the reset configuration loaded");

    load_config(config_index, inject);
    wait_core(8);
    if (!fill_ready) fail("fill_ready low with an idle core and enable set");
  endtask

  // Sustained workload
  // The figure runs from the end of tile 1 to the end of the second-last tile, so the first tile's fill
  // and the last one's drain stay outside, and no register is written in between.
  task automatic test_workload();
    int tiles = 19;
    int first = 1;
    int last = tiles - 2;
    real cycles_per_vector;
    bring_up(0);
    ready_mode = READY_ALWAYS;
    send_tiles(0, tiles);
    wait_drain();
    if (tile_end_cycle.size() <= last) begin
      fail($sformatf("only %0d tiles output, no figure", tile_end_cycle.size()));
      return;
    end

    cycles_per_vector = real'(tile_end_cycle[last] - tile_end_cycle[first]) / real'(PIXELS * (last - first));
    $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
    $display("fill port waiting with a beat on offer in %0d of the window's %0d cycles",
             tile_end_waits[last] - tile_end_waits[first], tile_end_cycle[last] - tile_end_cycle[first]);
    if (cycles_per_vector > MAX_CYCLES_PER_VECTOR) begin
      fail($sformatf("%0.3f cycles per vector, more than %0.1f", cycles_per_vector, MAX_CYCLES_PER_VECTOR));
    end
    foreach (ahb_write_cycles[i]) begin
      if (ahb_write_cycles[i] > tile_end_cycle[first] && ahb_write_cycles[i] <= tile_end_cycle[last]) begin
        fail($sformatf("register written at cycle %0d, inside the window of the figure", ahb_write_cycles[i]));
      end
    end
    if (fill_beats != tiles * BEATS) fail($sformatf("%0d fill beats taken", fill_beats));

    request_update(0);
    wait_update();
    expect_snapshots("workload");
    expect_register(REG_ERROR, 32'h0, "workload");
    if (coherence_above_one == 0) fail("no vector with coherence above 1 compared");
  endtask

  // Random back-pressure and long stalls
  task automatic test_backpressure();
    int blocked;
    int longest;
    bring_up(4);
    send_tiles(3, 14);

    ready_mode = READY_RANDOM;
    ready_permille = 500;
    wait_core(1500);
    ready_mode = READY_PATTERN;
    wait_core(1500);

    // In traffic the writer waits for regions half the time, but never for longer than a tile's read.
    // With the sink stalled the four reorder places fill, the reader stops and the writer must wait
    // for good.
    ready_mode = READY_STALL;
    blocked = 0;
    longest = 0;
    repeat (6000) begin
      @(posedge clk_core);
      blocked = fill_valid && !fill_ready ? blocked + 1 : 0;
      if (blocked > longest) longest = blocked;
    end
    if (longest <= TILE_READ_CYCLES) fail($sformatf("fill_ready low for at most %0d cycles in a 6000-cycle output stall", longest));

    ready_mode = READY_RANDOM;
    ready_permille = 900;
    wait_core(1500);
    ready_permille = 100;
    wait_core(2500);
    for (int burst = 0; burst < 20; burst++) begin
      ready_mode = READY_STALL;
      wait_core(pick(test_seed, 1, 300));
      ready_mode = READY_RANDOM;
      ready_permille = pick(test_seed, 50, 1000);
      wait_core(pick(test_seed, 1, 300));
    end
    ready_mode = READY_PATTERN;
    wait_drain();

    request_update(4);
    wait_update();
    expect_snapshots("back-pressure");
  endtask

  // Gaps on the fill port
  task automatic test_fill_gaps();
    bring_up(2);
    ready_mode = READY_RANDOM;
    ready_permille = 850;
    fill_jobs.push_back(make_job(0, BEATS, 1'b1, 700));
    fill_jobs.push_back(make_job(1, BEATS, 1'b1, 300, 170));
    fill_jobs.push_back(make_job(2, BEATS, 1'b1, 50));
    fill_jobs.push_back(make_job(3, BEATS, 1'b1, 0, 511));
    fill_jobs.push_back(make_job(4, BEATS, 1'b1, 500));
    fill_jobs.push_back(make_job(5, BEATS, 1'b1, 950));
    fill_jobs.push_back(make_job(6, BEATS, 1'b1, 0, 1));
    fill_jobs.push_back(make_job(7, BEATS, 1'b1, 200));
    fill_jobs.push_back(make_job(8, BEATS, 1'b1, 0));
    for (int pause = 0; pause < 3; pause++) begin
      wait_paused();
      wait_core(pick(test_seed, 1, 700));
      resume_fill();
    end
    wait_drain();
    request_update(2);
    wait_update();
    expect_snapshots("fill gaps");
    if (alias_plus == 0) fail("no vector with alias hypothesis +1 compared");
  endtask

  // Parity injection and the parity snapshot
  task automatic test_parity();
    bring_up(0);
    send_tiles(0, 2);
    wait_drain();
    expect_register(REG_ERROR, 32'h0, "before injection");

    load_config(0, 1'b1);
    send_tiles(2, 3);
    @(parity_seen);
    expect_error_bit(ERROR_PARITY, "parity error within 16 clk_ahb cycles");
    wait_drain();
    if (parity_vectors != 48) fail($sformatf("%0d vectors with the parity flag, expected 48", parity_vectors));
    request_update(0, 1'b1);
    wait_update();
    expect_snapshots("after injection");

    // Injection switched off while a tile is being written
    ready_mode = READY_RANDOM;
    ready_permille = 700;
    fill_jobs.push_back(make_job(5));
    fill_jobs.push_back(make_job(6, BEATS, 1'b1, 0, 300));
    fill_jobs.push_back(make_job(7));
    wait_paused();
    wait_output_empty();
    load_config(0, 1'b0);
    resume_fill();
    wait_drain();
    if (parity_vectors != 80) fail($sformatf("%0d vectors with the parity flag, expected 80", parity_vectors));

    // And on again
    fill_jobs.push_back(make_job(8, BEATS, 1'b1, 0, 2));
    fill_jobs.push_back(make_job(9));
    wait_paused();
    wait_output_empty();
    load_config(0, 1'b1);
    resume_fill();
    wait_drain();
    if (parity_vectors != 96) fail($sformatf("%0d vectors with the parity flag, expected 96", parity_vectors));

    // Clear the sticky bit, then a snapshot handshake must not bring it back
    load_config(0, 1'b0);
    expect_snapshots("after the second injection");
    send_tiles(10, 2);
    wait_drain();
    ahb_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, ERROR_PARITY, "write of 0 to ERROR");
    ahb_write(REG_ERROR, ERROR_FRAMING);
    expect_register(REG_ERROR, ERROR_PARITY, "write of 1 to a clear ERROR bit");
    ahb_write(REG_ERROR, ERROR_PARITY);
    expect_register(REG_ERROR, 32'h0, "write one to clear");
    request_update(0);
    wait_update();
    wait_ahb(40);
    expect_register(REG_ERROR, 32'h0, "cleared parity bit after an update");
    expect_snapshots("after clearing");
  endtask

  // Early and missing fill_last
  task automatic test_framing();
    int written;
    int dropped;
    int blocked;
    bring_up(0);
    ready_mode = READY_RANDOM;
    ready_permille = 700;
    expect_register(REG_ERROR, 32'h0, "before framing faults");

    fill_jobs.push_back(make_job(0));
    fill_jobs.push_back(make_job(1, 101));
    fill_jobs.push_back(make_job(2));
    @(framing_seen);
    expect_error_bit(ERROR_FRAMING, "framing error within 16 clk_ahb cycles");
    wait_drain();

    fill_jobs.push_back(make_job(3, 1));
    fill_jobs.push_back(make_job(4, BEATS, 1'b1, 100));
    fill_jobs.push_back(make_job(5, BEATS, 1'b0));
    fill_jobs.push_back(make_job(6, 37, 1'b1, 300));
    fill_jobs.push_back(make_job(7));
    fill_jobs.push_back(make_job(8, BEATS, 1'b0, 50));
    fill_jobs.push_back(make_job(9));
    fill_jobs.push_back(make_job(10));
    fill_jobs.push_back(make_job(11, 511));
    fill_jobs.push_back(make_job(12));
    fill_jobs.push_back(make_job(13, BEATS, 1'b0));
    fill_jobs.push_back(make_job(14, 1));
    fill_jobs.push_back(make_job(15));
    wait_drain();
    if (tiles_dropped != 6) fail($sformatf("%0d tiles dropped by the bench's framing, expected 6", tiles_dropped));
    if (tiles_written != 7) fail($sformatf("%0d tiles written, expected 7", tiles_written));

    // Sticky until written with one, and not brought back by an update
    expect_register(REG_ERROR, ERROR_FRAMING, "framing error sticky");
    ahb_write(REG_ERROR, ERROR_PARITY);
    expect_register(REG_ERROR, ERROR_FRAMING, "write of 1 to the parity bit");
    ahb_write(REG_ERROR, ERROR_FRAMING);
    expect_register(REG_ERROR, 32'h0, "write one to clear");
    request_update(0);
    wait_update();
    wait_ahb(40);
    expect_register(REG_ERROR, 32'h0, "cleared framing bit after an update");
    expect_snapshots("after framing faults");

    // A new fault sets it again
    fill_jobs.push_back(make_job(16, 300));
    fill_jobs.push_back(make_job(17));
    @(framing_seen);
    expect_error_bit(ERROR_FRAMING, "second framing error");
    wait_drain();

    // Drop right behind the reader
    // In steady traffic the writer trails the reader in the same half. A one-beat tile is taken as
    // soon as the reader frees region 0, and the restart must then wait again for each region that
    // the reader has yet to read.
    ready_mode = READY_ALWAYS;
    send_tiles(3, 3);
    fill_jobs.push_back(make_job(6, 1));
    send_tiles(7, 2);
    while (!(fill_active && fill_job.length == 1)) @(posedge clk_core);
    blocked = 0;
    while (fill_active && fill_job.length == 1) begin
      @(posedge clk_core);
      if (fill_valid && !fill_ready) blocked++;
    end
    if (blocked == 0) fail("the one-beat tile was taken without waiting for the reader");
    wait_drain();

    // Drops while the reader stands still
    // With vec_ready low the four reorder places fill and no tile is opened, so one half keeps a
    // complete unread tile while the writer drops two tiles in the other half and then fills it.
    ready_mode = READY_STALL;
    written = tiles_written;
    dropped = tiles_dropped;
    send_tiles(0, 5);
    fill_jobs.push_back(make_job(5, 100));
    fill_jobs.push_back(make_job(6, 1));
    send_tiles(7, 3);
    blocked = 0;
    for (int cycle = 0; cycle < 20000 && blocked < 600; cycle++) begin
      @(posedge clk_core);
      blocked = fill_valid && !fill_ready ? blocked + 1 : 0;
    end
    if (blocked < 600) fail("fill_ready never stayed low while the reader stood still");
    if (tiles_written != written + 6 || tiles_dropped != dropped + 2) begin
      fail($sformatf("%0d tiles written and %0d dropped before the writer waited, expected 6 and 2",
                     tiles_written - written, tiles_dropped - dropped));
    end
    ready_mode = READY_RANDOM;
    wait_drain();
  endtask

  // Update at the first slot of a tile
  // From an idle block, tile a is read while b fills the other half and c follows a's reads into the
  // first half. The writer waits at beat 448 of c for a's last region, which is freed when a's 16th
  // slot ends and b is opened, so the request lands in b's first slot. b must finish under the old
  // configuration and c be solved under the new one, and the update must wait for b's 15 remaining
  // slots.
  task automatic update_at_first_slot(int config_index, int first_pool);
    int opened;
    int old_epoch = epoch_confirmed;
    real least_ns;
    wait_output_empty();
    ready_mode = READY_ALWAYS;
    write_config(config_index);
    send_tiles(first_pool, 4);

    fork
      @(last_region_free);
      wait_tiles_output(tiles_output + 2);
    join_any
    disable fork;
    if (expect_tiles.size() == 0 || int'(open_tile.number) != int'(expect_tiles[expect_tiles.size() - 1].number) + 1) begin
      fail("the writer did not wait for the last region of the third tile");
    end
    opened = int'(expect_tiles[expect_tiles.size() - 1].number);

    request_update(config_index);
    expect_tiles[expect_tiles.size() - 1].upper = 6'(old_epoch);
    open_tile.lower = 6'(epoch_requested);
    wait_update();
    least_ns = real'((TILE_SLOTS - 1) * SLOT_CYCLES) * core_period_ns;
    $display("update requested in the first slot of tile %0d completed after %0.1f ns (at least %0.1f ns, at most %0.1f ns)",
             opened, update_took_ns, least_ns, update_bound_ns());
    if (update_took_ns < least_ns) fail("update completed before the open tile was read to its end");
    wait_drain();
  endtask

  // Updates idle and in traffic, queued requests, enable
  task automatic test_config();
    int distinct;
    int first_epoch;
    int written;
    bring_up(0);
    send_tiles(0, 2);
    wait_drain();

    load_config(1);
    send_tiles(3, 3);
    wait_drain();

    // Second request while the first runs is queued
    write_config(0);
    note_request(0, 1'b0);
    ahb_add(REG_CTRL, 1'b1, ctrl_value(0, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_add(REG_CTRL, 1'b1, ctrl_value(0, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_add(REG_CTRL, 1'b0);
    ahb_add(REG_CTRL, 1'b1, ctrl_value(0, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_add(REG_CTRL, 1'b0);
    mark_request();
    committed_enable = 1'b1;
    ahb_run();
    if ((xfer_rdata[2] & (CTRL_UPDATE | CTRL_QUEUED)) != (CTRL_UPDATE | CTRL_QUEUED)) begin
      fail($sformatf("CTRL reads %h after a second request, expected update and queued", xfer_rdata[2]));
    end
    if (!xfer_rdata[4][3]) fail($sformatf("CTRL reads %h after a third request", xfer_rdata[4]));
    wait_update(1);
    expect_register(REG_CTRL, ctrl_value(0, 1'b0, 1'b1), "CTRL after the queued update");
    send_tiles(6, 1);
    wait_drain();

    // The last requested configuration takes effect
    note_request(0, 1'b0);
    ahb_add(REG_CTRL, 1'b1, ctrl_value(0, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_add(REG_THRESH, 1'b1, config_thresh(2));
    for (int a = 0; a < 4; a++) ahb_add(REG_GEOM0 + 12'(4 * a), 1'b1, config_geom(2, a));
    ahb_add(REG_CTRL, 1'b1, ctrl_value(2, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_add(REG_CTRL, 1'b0);
    mark_request();
    committed_enable = 1'b1;
    ahb_run();
    note_request(2, 1'b0);
    wait_update(1);
    send_tiles(8, 1);
    wait_drain();

    update_at_first_slot(4, 10);

    // Updates while tiles are written, read and output
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    first_epoch = epoch_requested;
    send_tiles(14, 8);
    for (int update = 0; update < 5; update++) begin
      wait_core(pick(test_seed, 100, 1200));
      load_config(update % CONFIGS);
    end
    wait_drain();
    distinct = 0;
    for (int e = first_epoch; e < MAX_EPOCHS; e++) if (epoch_tiles[e] != 0) distinct++;
    $display("configurations used by the tiles output during updates: %0d", distinct);
    if (distinct < 3) fail($sformatf("only %0d configurations seen at the output during updates", distinct));

    // Enable off at a tile boundary
    ready_mode = READY_ALWAYS;
    load_config(1, 1'b0, 1'b0);
    send_tiles(0, 1);
    repeat (500) begin
      @(posedge clk_core);
      if (fill_ready) begin
        fail("fill_ready with enable off");
        break;
      end
    end
    load_config(1);
    wait_drain();

    // Enable off in mid-tile: the tile finishes, the next one waits
    written = tiles_written;
    fill_jobs.push_back(make_job(1, BEATS, 1'b1, 0, 300));
    fill_jobs.push_back(make_job(2));
    wait_paused();
    wait_output_empty();
    load_config(1, 1'b0, 1'b0);
    resume_fill();
    wait_tiles_output(tiles_output + 1);
    repeat (500) begin
      @(posedge clk_core);
      if (fill_ready) begin
        fail("fill_ready with enable off after the tile in progress");
        break;
      end
    end
    if (tiles_written != written + 1) fail("tile written with enable off");
    load_config(1);
    wait_drain();
  endtask

  // Register file and bus protocol
  task automatic test_registers();
    logic [31:0] data;
    power_up();
    wait_ahb(50);
    expect_register_defaults("after reset");

    // Masks and read-only registers
    ahb_write(REG_THRESH, 32'hffff_ffff);
    expect_register(REG_THRESH, 32'h0000_03ff, "THRESH mask");
    ahb_write(REG_CTRL, 32'hffff_fff7);
    expect_register(REG_CTRL, 32'h0000_0007, "CTRL mask");
    ahb_write(REG_CTRL, 32'h0);
    for (int a = 0; a < 4; a++) begin
      ahb_write(REG_GEOM0 + 12'(4 * a), 32'ha5c3_5a3c ^ (32'h1111_1111 << a));
      ahb_write(REG_GEOM0 + 12'(4 * a), 32'h5a3c_a5c3 ^ (32'h0101_0101 << a));
    end
    for (int a = 0; a < 4; a++) expect_register(REG_GEOM0 + 12'(4 * a), 32'h5a3c_a5c3 ^ (32'h0101_0101 << a), "GEOM");
    ahb_write(REG_ERROR, 32'hffff_ffff);
    expect_write_error(REG_ID, 32'h0, "ID");
    expect_write_error(REG_TILES, 32'hffff_ffff, "TILES");
    expect_write_error(REG_PARITY_COUNT, 32'hffff_ffff, "PARITY_COUNT");
    expect_register(REG_ERROR, 32'h0, "ERROR");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_TILES, 32'h0, "TILES after a write");
    expect_register(REG_PARITY_COUNT, 32'h0, "PARITY_COUNT after a write");

    // Unmapped offsets
    foreach (UNMAPPED[i]) begin
      ahb_write(UNMAPPED[i], 32'hffff_ffff);
      expect_register(UNMAPPED[i], 32'h0, "unmapped offset");
    end
    expect_register(REG_THRESH, 32'h0000_03ff, "THRESH after unmapped writes");
    expect_register(REG_GEOM0, 32'h5b3d_a4c2, "GEOM0 after unmapped writes");
    expect_register(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // ERROR responses, each followed at once by a legal access
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_add(REG_THRESH, 1'b1, 32'h0000_0055, 3'(size));
      ahb_add(REG_THRESH, 1'b0);
      ahb_add(REG_THRESH, 1'b0, '0, 3'(size));
      ahb_add(REG_GEOM0 + 12'h004, 1'b1, 32'h1234_0000 + 32'(size));
      ahb_run();
      if (!xfer_error[0] || xfer_error[1] || !xfer_error[2] || xfer_error[3]) begin
        fail($sformatf("HSIZE %b: responses %b %b %b %b, expected ERROR OKAY ERROR OKAY", 3'(size), xfer_error[0],
                       xfer_error[1], xfer_error[2], xfer_error[3]));
      end
      if (xfer_rdata[1] !== 32'h0000_03ff) fail($sformatf("HSIZE %b write changed THRESH to %h", 3'(size), xfer_rdata[1]));
      expect_register(REG_GEOM0 + 12'h004, 32'h1234_0000 + 32'(size), "write after an ERROR response");
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_add(REG_THRESH + 12'(offset), 1'b1, 32'h0000_0011);
      ahb_add(REG_THRESH, 1'b0);
      ahb_add(REG_ID + 12'(offset), 1'b0);
      ahb_add(REG_ID, 1'b0);
      ahb_run();
      if (!xfer_error[0] || xfer_error[1] || !xfer_error[2] || xfer_error[3]) begin
        fail($sformatf("address offset %0d: responses %b %b %b %b", offset, xfer_error[0], xfer_error[1], xfer_error[2],
                       xfer_error[3]));
      end
      if (xfer_rdata[1] !== 32'h0000_03ff) fail($sformatf("unaligned write changed THRESH to %h", xfer_rdata[1]));
      if (xfer_rdata[3] !== ID_VALUE) fail($sformatf("ID reads %h after an ERROR response", xfer_rdata[3]));
    end

    // Write then read back to back
    ahb_add(REG_GEOM0 + 12'h008, 1'b1, 32'hdead_beef);
    ahb_add(REG_GEOM0 + 12'h008, 1'b0);
    ahb_add(REG_THRESH, 1'b1, 32'h0000_0123);
    ahb_add(REG_THRESH, 1'b0);
    ahb_add(REG_GEOM0 + 12'h008, 1'b1, 32'h0bad_f00d);
    ahb_add(REG_GEOM0 + 12'h00c, 1'b1, 32'h7654_3210);
    ahb_add(REG_GEOM0 + 12'h008, 1'b0);
    ahb_add(REG_GEOM0 + 12'h00c, 1'b0);
    ahb_run();
    if (xfer_rdata[1] !== 32'hdead_beef || xfer_rdata[3] !== 32'h0000_0123 || xfer_rdata[6] !== 32'h0bad_f00d ||
        xfer_rdata[7] !== 32'h7654_3210) begin
      fail($sformatf("back-to-back reads %h %h %h %h", xfer_rdata[1], xfer_rdata[3], xfer_rdata[6], xfer_rdata[7]));
    end

    // IDLE, BUSY and deselected transfers change nothing
    ahb_add(REG_THRESH, 1'b1, 32'h0000_0001, HSIZE_WORD, HTRANS_IDLE);
    ahb_add(REG_THRESH, 1'b1, 32'h0000_0003, HSIZE_WORD, HTRANS_NONSEQ, 1'b0);
    ahb_add(REG_THRESH, 1'b1, 32'h0000_0004, 3'b000, HTRANS_IDLE);
    ahb_add(REG_GEOM0 + 12'h008, 1'b1, 32'h0000_0005);
    ahb_add(REG_GEOM0 + 12'h00c, 1'b1, 32'h0000_0006, HSIZE_WORD, HTRANS_BUSY);
    ahb_add(REG_GEOM0 + 12'h00c, 1'b1, 32'h0000_0007, HSIZE_WORD, HTRANS_SEQ);
    ahb_add(REG_CTRL, 1'b0);
    ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_BUSY);
    ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_SEQ);
    ahb_add(REG_GEOM0 + 12'h00c, 1'b0);
    ahb_run();
    for (int i = 0; i < 10; i++) if (xfer_error[i]) fail($sformatf("transfer %0d of the IDLE and BUSY list got ERROR", i));
    if (xfer_rdata[8] !== 32'h0000_0123) fail($sformatf("THRESH reads %h after IDLE and deselected writes", xfer_rdata[8]));
    if (xfer_rdata[9] !== 32'h0000_0007) fail($sformatf("GEOM3 reads %h after a BUSY cycle in a burst", xfer_rdata[9]));

    // Update with the reset configuration: nothing is taken
    for (int a = 0; a < 4; a++) ahb_write(REG_GEOM0 + 12'(4 * a), 32'h0);
    ahb_write(REG_THRESH, 32'h0);
    ahb_write(REG_CTRL, CTRL_UPDATE);
    mark_request();
    committed_enable = 1'b0;
    wait_update();
    expect_register(REG_CTRL, 32'h0, "CTRL after an update with enable off");
    send_tiles(0, 1);
    wait_core(200);
    if (fill_beats != 0) fail("fill beats taken with enable off");

    // The reset geometry with enable set: every system is singular
    load_config(3);
    send_tiles(1, 2);
    wait_drain();
    load_config(1);
    send_tiles(3, 2);
    wait_drain();

    // Threshold 0: the small right-hand sides of tile 19 reach the velocities
    load_config(5);
    send_tiles(19, 1);
    wait_drain();

    // Decoupled geometry: A01 and its mantissa are 0, and the faint lateral echoes of tile 20 keep the
    // lateral system small, so the off-diagonal products reach vx
    load_config(6);
    send_tiles(20, 1);
    wait_drain();
    ahb_read(REG_ID, data);

    read_only_writes();
  endtask

  // Writes to the read-only registers
  // A tile with parity injection is output first, so that both snapshots hold counts other than 0
  // and a write that took effect would show.
  task automatic read_only_writes();
    logic [31:0] values[3];
    load_config(0, 1'b1);
    send_tiles(0, 1);
    wait_drain();
    request_update(0, 1'b1);
    wait_update();
    expect_snapshots("before the read-only writes");
    values = '{ID_VALUE, 32'(tiles_since_reset), 32'(parity_since_reset)};

    // Each alone, then read
    foreach (READ_ONLY[i]) begin
      expect_write_error(READ_ONLY[i], ~values[i], "read-only write alone");
      expect_register(READ_ONLY[i], values[i], "read-only register after its write");
    end

    // Each between legal transfers
    foreach (READ_ONLY[i]) begin
      ahb_add(REG_THRESH, 1'b1, 32'h0000_0150 + 32'(i), HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
      ahb_add(REG_GEOM0 + 12'(4 * i), 1'b1, 32'h6b1d_0e00 + 32'(i), HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
      ahb_add(REG_GEOM0 + 12'(4 * i), 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_run();
      if (!xfer_error[1] || !xfer_error[4]) begin
        fail($sformatf("writes to %h between legal transfers: responses %b %b, expected ERROR ERROR", READ_ONLY[i],
                       xfer_error[1], xfer_error[4]));
      end
      if (xfer_rdata[3] !== 32'h0000_0150 + 32'(i)) begin
        fail($sformatf("THRESH reads %h around writes to %h", xfer_rdata[3], READ_ONLY[i]));
      end
      if (xfer_rdata[5] !== 32'h6b1d_0e00 + 32'(i)) begin
        fail($sformatf("GEOM%0d reads %h around writes to %h", i, xfer_rdata[5], READ_ONLY[i]));
      end
      if (xfer_rdata[6] !== values[i]) begin
        fail($sformatf("register %h reads %h after writes between legal transfers", READ_ONLY[i], xfer_rdata[6]));
      end
    end

    // All three in a row, then read
    foreach (READ_ONLY[i]) ahb_add(READ_ONLY[i], 1'b1, ~values[i]);
    foreach (READ_ONLY[i]) ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    ahb_run();
    foreach (READ_ONLY[i]) begin
      if (!xfer_error[i]) fail($sformatf("write to %h in a row of read-only writes got OKAY", READ_ONLY[i]));
      if (xfer_rdata[3 + i] !== values[i]) begin
        fail($sformatf("register %h reads %h after a row of read-only writes", READ_ONLY[i], xfer_rdata[3 + i]));
      end
    end

    // Non-word and misaligned
    foreach (READ_ONLY[i]) begin
      for (int size = 0; size < 8; size++) if (size != 2) ahb_add(READ_ONLY[i], 1'b1, ~values[i], 3'(size));
      for (int offset = 1; offset < 4; offset++) ahb_add(READ_ONLY[i] + 12'(offset), 1'b1, ~values[i]);
      ahb_add(READ_ONLY[i], 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      ahb_run();
      for (int t = 0; t < 10; t++) begin
        if (!xfer_error[t]) fail($sformatf("non-word or misaligned write %0d to %h got OKAY", t, READ_ONLY[i]));
      end
      if (xfer_rdata[10] !== values[i]) begin
        fail($sformatf("register %h reads %h after non-word and misaligned writes", READ_ONLY[i], xfer_rdata[10]));
      end
    end

    // IDLE and deselected writes
    foreach (READ_ONLY[i]) begin
      ahb_add(READ_ONLY[i], 1'b1, ~values[i], HSIZE_WORD, HTRANS_IDLE, 1'b1, 1'b1);
      ahb_add(READ_ONLY[i], 1'b1, ~values[i], HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 1'b1);
    end
    ahb_add(REG_THRESH, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    ahb_run();

    // Unlisted offsets one address bit away
    foreach (READ_ONLY[i]) begin
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        logic [11:0] offset = READ_ONLY[i] ^ (12'h001 << bit_index);
        if (listed(offset)) continue;
        ahb_add(offset, 1'b1, 32'hffff_ffff, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
        ahb_add(offset, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
        ahb_run();
        if (xfer_rdata[1] !== 32'h0) fail($sformatf("unlisted offset %h reads %h", offset, xfer_rdata[1]));
      end
      expect_register(READ_ONLY[i], values[i], "read-only register after writes to unlisted offsets");
    end

    // In the first cycle after the AHB reset
    foreach (READ_ONLY[i]) begin
      assert_ahb_reset();
      wait_ahb(4);
      release_ahb_reset(READ_ONLY[i], 1'b1, 32'hffff_ffff);
    end
  endtask

  // Core reset alone in traffic
  task automatic test_core_reset();
    int cycles_to_ready;
    int dropped_before;
    logic [31:0] tiles_snapshot;
    bring_up(0, 1'b1);
    send_tiles(0, 2);
    wait_drain();
    load_config(0);
    expect_snapshots("before the core reset");
    tiles_snapshot = 32'(tiles_since_reset);

    // Mid-tile, with vectors being output
    ready_mode = READY_RANDOM;
    ready_permille = 700;
    send_tiles(2, 8);
    wait_tiles_output(3);
    while (fill_index < 137) @(posedge clk_core);
    dropped_before = tiles_dropped;
    fork
      begin
        wait (!rst_core_n);
        wait_ahb(3);
        ahb_add(REG_TILES, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
        ahb_add(REG_PARITY_COUNT, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
        ahb_run();
        if (xfer_rdata[0] !== tiles_snapshot) fail($sformatf("TILES reads %h during the core reset", xfer_rdata[0]));
        if (xfer_rdata[1] !== 32'd32) fail($sformatf("PARITY_COUNT reads %h during the core reset", xfer_rdata[1]));
      end
      pulse_core_reset(12, cycles_to_ready);
    join
    wait_ahb(30);
    expect_snapshots("after the load that follows a core reset");
    wait_tiles_output(tiles_output + 1);
    if (tiles_dropped != dropped_before + 1) fail("the tile cut by the core reset was not dropped by the bench framing");
    expect_register(REG_ERROR, ERROR_FRAMING, "framing error from the tile cut by the core reset", ERROR_FRAMING);

    // While a vector is held by the sink
    ready_mode = READY_STALL;
    while (!vec_valid) @(posedge clk_core);
    wait_core(5);
    pulse_core_reset(3, cycles_to_ready);
    ready_mode = READY_RANDOM;
    wait_drain();

    // At a tile boundary no tile is lost, and the beat on offer through the release waits for fill_ready
    dropped_before = tiles_dropped;
    fill_jobs.push_back(make_job(12));
    fill_jobs.push_back(make_job(13, BEATS, 1'b1, 0, 0));
    fill_jobs.push_back(make_job(14));
    wait_paused();
    wait_output_empty();
    fork
      begin
        wait (!rst_core_n);
        resume_fill();
      end
      pulse_core_reset(4, cycles_to_ready);
    join
    wait_drain();
    if (tiles_dropped != dropped_before) fail("tile dropped after a core reset at a tile boundary");
    request_update(0);
    wait_update();
    expect_snapshots("after the core resets");

    // Test-mode resets at each cycle of an update handshake
    // Every pulse is followed by the core's own load, which must replace the snapshots with zeros.
    // The tile for the next round is offered from inside the pulse.
    ready_mode = READY_ALWAYS;
    send_tiles(0, 1);
    for (int delay = 0; delay < 12; delay++) begin
      wait_drain();
      request_update(0);
      wait_core(delay);
      pulse_test_mode_reset(delay < 11 ? delay + 1 : -1);
      wait_update(1, ROUND_TRIP_NS);
      wait_ahb(40);
      expect_snapshots($sformatf("test-mode reset %0d cycles after an update request", delay));
    end

    // Test-mode resets over one slot of a tile's read
    // Each pulse falls one cycle later in the solvers' 64-cycle grid than the one before, so one of
    // them meets the cycle in which a slice pushes its result. A push that outlives the pulse would
    // leave an entry present in a reorder place, and the tiles after the sweep come from other
    // pools so that its stale vector cannot match.
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      wait_drain();
      send_tiles(15, 1);
      while (!fill_idle()) @(posedge clk_core);
      wait_core(400 + phase);
      pulse_test_mode_reset();
      wait_core(8);
    end
    send_tiles(16, 4);
    wait_drain();
    request_update(0);
    wait_update();
    expect_snapshots("after the test-mode resets in the tile's read");
  endtask

  // AHB reset alone in traffic
  task automatic test_ahb_reset();
    int framing_before;
    bring_up(1);
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    fill_jobs.push_back(make_job(0, 200));
    send_tiles(1, 12);
    @(framing_seen);
    wait_ahb(20);
    expect_register(REG_ERROR, ERROR_FRAMING, "framing error before the AHB reset");
    write_config(2);
    wait_core(700);

    // Registers return to defaults, the core keeps its configuration
    assert_ahb_reset();
    wait_ahb(5);
    ahb_add(REG_THRESH, 1'b1, 32'h0000_0155);
    ahb_add(REG_CTRL, 1'b1, ctrl_value(2, 1'b0, 1'b1) | CTRL_UPDATE);
    ahb_run();
    wait_ahb(20);
    release_ahb_reset(REG_GEOM0 + 12'h008, 1'b1, 32'h2468_ace0);
    expect_register(REG_ID, ID_VALUE, "after the AHB reset");
    expect_register(REG_CTRL, 32'h0, "after the AHB reset");
    expect_register(REG_THRESH, 32'h0, "after the AHB reset");
    expect_register(REG_GEOM0, 32'h0, "after the AHB reset");
    expect_register(REG_GEOM0 + 12'h004, 32'h0, "after the AHB reset");
    expect_register(REG_GEOM0 + 12'h00c, 32'h0, "after the AHB reset");
    expect_register(REG_ERROR, 32'h0, "after the AHB reset");
    expect_register(REG_TILES, 32'h0, "after the AHB reset");
    expect_register(REG_PARITY_COUNT, 32'h0, "after the AHB reset");
    wait_tiles_output(6);

    // A framing error during the AHB reset is reported after it
    assert_ahb_reset();
    framing_before = framing_events;
    fill_jobs.push_back(make_job(13, 77));
    fill_jobs.push_back(make_job(14));
    while (framing_events == framing_before) @(posedge clk_core);
    wait_ahb(30);
    release_ahb_reset(REG_THRESH, 1'b1, 32'h0000_0155);
    expect_error_bit(ERROR_FRAMING, "framing error during the AHB reset");
    wait_drain();

    // New update after the reset
    load_config(1);
    send_tiles(15, 2);
    wait_drain();
    request_update(1);
    wait_update();
    expect_snapshots("after the AHB reset");
  endtask

  // AHB reset between an update request and its load
  task automatic test_ahb_reset_update();
    int delays[2] = '{1, 24};
    int interrupted[2] = '{1, 0};
    int following[2] = '{2, 1};
    bring_up(0);
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    send_tiles(0, 16);
    for (int round = 0; round < 2; round++) begin
      wait_core(900);
      write_config(interrupted[round]);
      request_update(interrupted[round]);
      wait_ahb(delays[round]);
      assert_ahb_reset();
      wait_ahb(12);
      release_ahb_reset(REG_THRESH, 1'b1, 32'h0000_0066);
      expect_ctrl_idle(int'(update_bound_ns() / 10.0) + AHB_LIST);
      expect_register(REG_GEOM0, 32'h0, "GEOM0 after the AHB reset");

      // A new request after the reset must complete, after any update that the core had seen
      wait_core(1200);
      write_config(following[round]);
      request_update(following[round]);
      wait_update(1);
    end
    wait_drain();
    for (int e = 1; e <= epoch_requested; e++) begin
      $display("update %0d, configuration %0d: %0d tiles", e, epoch_config[e], epoch_tiles[e]);
    end
    request_update(1);
    wait_update();
    expect_snapshots("after the interrupted updates");
  endtask

  // Core reset while a new geometry is half written
  task automatic test_half_written();
    int cycles_to_ready;
    bring_up(0);
    ready_mode = READY_RANDOM;
    ready_permille = 750;
    send_tiles(4, 10);
    wait_core(1500);
    ahb_write(REG_GEOM0, config_geom(1, 0));
    ahb_write(REG_GEOM0 + 12'h004, config_geom(1, 1));
    ahb_write(REG_THRESH, config_thresh(1));
    while (fill_index < 300) @(posedge clk_core);
    pulse_core_reset(7, cycles_to_ready);
    wait_ahb(30);
    expect_snapshots("after the core reset");
    wait_tiles_output(tiles_output + 3);

    // Now complete the geometry and commit it
    ahb_write(REG_GEOM0 + 12'h008, config_geom(1, 2));
    ahb_write(REG_GEOM0 + 12'h00c, config_geom(1, 3));
    request_update(1);
    wait_update();
    send_tiles(14, 3);
    wait_drain();
    request_update(1);
    wait_update();
    expect_snapshots("after the half-written geometry");

    // Core reset just after a software request: one update serves both, no bound applies
    write_config(2);
    request_update(2);
    pulse_core_reset(5, cycles_to_ready, 17);
    wait_update(1, 8.0 * core_period_ns);
    send_tiles(18, 1);
    wait_drain();
    request_update(2);
    wait_update();
    expect_snapshots("after a core reset during an update");

    // Software request while the core is in reset: the core's own load after the release takes that
    // configuration, so with enable at 0 in it no beat is taken, and the tile on offer waits for the
    // next configuration with enable at 1
    load_config(2);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    wait_core(3);
    write_config(1);
    request_update(1, 1'b0, 1'b0);
    wait_core(3);
    #(core_period_ns * 0.61);
    fill_jobs.push_back(make_job(19));
    fork
      release_core_reset();
      begin
        repeat (400) begin
          @(posedge clk_core);
          if (fill_ready) begin
            fail("fill_ready rose after a core reset, although software requested enable at 0 during the reset");
            break;
          end
        end
      end
    join
    wait_update(1, $realtime - update_requested_ns);
    wait_core(100);
    if (fill_ready) fail("fill_ready with enable at 0 requested during a core reset");
    load_config(1);
    wait_drain();
    request_update(1);
    wait_update();
    expect_snapshots("after a configuration requested during a core reset");
  endtask

  // Residual reference
  // Under H the reference tile holds pixels whose hypothesis depends on the lateral term of -1 in
  // the solver's residual reference, and the decoupled tile follows under the same configuration.
  // Under I the second reference tile holds pixels that depend on dS and on nx of hypothesis 0.
  task automatic test_reference();
    bring_up(7);
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    send_tiles(21, 1);
    send_tiles(20, 1);
    send_tiles(21, 1);
    wait_drain();
    load_config(8);
    send_tiles(22, 2);
    wait_drain();
    request_update(8);
    wait_update();
    expect_snapshots("reference");
    if (alias_plus == 0 || alias_minus == 0) fail("hypotheses +1 and -1 not both compared");
  endtask

  // Run control
  // Each run's watchdog is about one and a half times its length. The waits inside a run have their
  // own limits from the schedule, so the watchdog only catches a run that hangs between them.
  int watchdog_us = 0;
  logic test_started = 1'b0;
  logic test_done = 1'b0;

  function automatic int run_length_us(string name);
    case (name)
      "workload": return 180;
      "backpressure": return 170;
      "fill_gaps": return 180;
      "parity": return 160;
      "framing": return 250;
      "config": return 290;
      "registers": return 120;
      "core_reset": return 900;
      "ahb_reset": return 160;
      "ahb_reset_update": return 160;
      "half_written": return 170;
      "reference": return 100;
      default: return 0;
    endcase
  endfunction

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    fill_seed ^= 32'(seed) * 32'h9e37_79b9;
    ready_seed ^= 32'(seed) * 32'h85eb_ca6b;
    test_seed ^= 32'(seed) * 32'hc2b2_ae35;
    #0.1;
    if (config_words[0] !== MAGIC || config_words[1] !== POOL_TILES || config_words[2] !== CONFIGS) begin
      $display("BENCH FAIL: tests/cases/configs.hex does not match this testbench");
      $finish;
    end
    if (run_length_us(test_name) == 0) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);
    test_started = 1'b1;
    wait (test_done);

    wait_drain();
    wait_core(50);
    if (expect_tiles.size() != 0 || out_pixel != 0) fail("vectors missing at the end of the run");
    $display("tiles written %0d, dropped %0d, output %0d; vectors compared %0d, parity flagged %0d, low coherence %0d, coherence above 1 %0d, hypothesis +1 %0d, -1 %0d",
             tiles_written, tiles_dropped, tiles_output, vectors_compared, parity_vectors, low_coherence,
             coherence_above_one, alias_plus, alias_minus);
    $display("longest wait for a vector %0d of %0d ready cycles; run length %0.1f us", vector_wait_longest,
             vector_gap_cycles(), $realtime / 1000.0);
    if (vectors_compared == 0) fail("no vector compared");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // One process for each test keeps the simulator's functions small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fill_gaps") begin
      test_fill_gaps();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "parity") begin
      test_parity();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset_update") begin
      test_ahb_reset_update();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "half_written") begin
      test_half_written();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reference") begin
      test_reference();
      test_done = 1'b1;
    end
  end

  initial begin
    #1.0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = run_length_us(test_name) * 3 / 2;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
    $finish;
  end

endmodule
