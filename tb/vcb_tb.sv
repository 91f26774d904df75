module vcb_tb;

  import vcb_pkg::*;
  import b2s_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ROWS = 1024;
  localparam int MAX_BEATS = MAX_ROWS * 8;
  localparam int MAX_DIGESTS = 2 * MAX_ROWS;
  localparam int MAX_LEVELS = 21;
  localparam real RING_PERIOD = 4.0;

  // ring positions: host, two nodes, the block, two nodes, host
  localparam int DUT_POSITION = 3;
  localparam int RING_NODES = 5;

  localparam int REG_HEIGHT = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_ERRORS = 3;

  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_ELEMENT = 2;
  localparam int ST_HEIGHT = 3;
  localparam int ST_IGNORED = 4;
  localparam int ST_TLAST = 5;
  localparam int ST_FRAME = 6;
  localparam int ST_FRESH = 7;

  // a snapshot is at most 16 ring cycles old, and a read returns three cycles after it executes
  localparam real STALE_LIMIT = 21.0 * RING_PERIOD;

  // a read executed this many ring cycles after a snapshot-changing event sees a snapshot taken after it
  localparam int SNAPSHOT_AGE = 17;

  // a ring reset may leave the old snapshot for 5 ring cycles, and its release inside takes a few more
  localparam int RING_RESET_SETTLE = 5 + SNAPSHOT_AGE + 3;

  // no start is taken in the first 15 core cycles after a core reset, and no beat in the cycle a start is handled
  localparam int START_HOLDOFF = 16;

  localparam int LEAF_LATENCY = 100;
  localparam int NODE_LATENCY = 83;

  // clocks

  real core_period = 0.888;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.888;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // block under test

  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic node_rst_n = 1'b1;

  logic [63:0] lde_tdata = 64'd0;
  logic lde_tvalid = 1'b0;
  logic lde_tlast = 1'b0;
  wire lde_tready;

  wire [255:0] dig_tdata;
  wire [24:0] dig_tuser;
  wire dig_tvalid;
  wire dig_tlast;
  logic dready_random = 1'b1;
  logic dready_force_low = 1'b0;
  wire dig_tready = dready_random & ~dready_force_low;

  wire [15:0] n2_data;
  wire n2_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire done;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  vcb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lde_tdata(lde_tdata),
    .lde_tvalid(lde_tvalid),
    .lde_tlast(lde_tlast),
    .lde_tready(lde_tready),
    .dig_tdata(dig_tdata),
    .dig_tuser(dig_tuser),
    .dig_tvalid(dig_tvalid),
    .dig_tlast(dig_tlast),
    .dig_tready(dig_tready),
    .ring_in_data(n2_data),
    .ring_in_valid(n2_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .done(done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results

  int passes = 0;
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    end
    if (first_failure == "") begin
      first_failure = message;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passes++;
    end else begin
      fail(message);
    end
  endfunction

  function automatic void finish_run();
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("BENCH PASS");
    end else if (failures == 0) begin
      $display("BENCH FAIL: no check ran");
    end else begin
      $display("BENCH FAIL: %s", first_failure);
    end
    $finish;
  endfunction

  // plusargs

  string test_name = "";
  int seed = 1;
  int corrupt = 0;
  int verbose = 0;
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // batch data and reference digests

  logic [63:0] lde_mem [MAX_BEATS];
  logic lde_last_mem [MAX_BEATS];
  logic [255:0] expected [MAX_DIGESTS];
  int level_base [MAX_LEVELS];
  int expected_k = 7;
  int expected_errors = 0;
  bit expected_element_error = 1'b0;

  function automatic void expect_batch(input int k);
    logic [511:0] block;
    logic [31:0] element;
    int rows;
    int base;
    int tile;
    int row;
    int position;
    int beat;
    int tally;

    rows = 1 << k;
    base = 0;
    for (int level = 0; level <= k; level++) begin
      level_base[level] = base;
      base += rows >> level;
    end

    // leaves in natural row order, column c in message word c
    for (int leaf = 0; leaf < rows; leaf++) begin
      tile = leaf / TILE_ROWS;
      row = leaf % TILE_ROWS;
      position = bitrev(row, 7);
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        beat = tile * 1024 + column * 64 + position / 2;
        element = (position % 2 == 1) ? lde_mem[beat][63:32] : lde_mem[beat][31:0];
        block[32 * column +: 32] = leaf_element(element);
      end
      expected[leaf] = b2s_block(block);
    end

    for (int level = 1; level <= k; level++) begin
      for (int index = 0; index < (rows >> level); index++) begin
        expected[level_base[level] + index] = b2s_block(node_block(
          expected[level_base[level - 1] + 2 * index],
          expected[level_base[level - 1] + 2 * index + 1]));
      end
    end

    tally = 0;
    for (int i = 0; i < rows * 8; i++) begin
      tally += int'(lde_mem[i][31]) + int'(lde_mem[i][63]);
    end
    expected_k = k;
    expected_errors = (tally > 65535) ? 65535 : tally;
    expected_element_error = (tally > 0);
  endfunction

  // random batch, bad elements in parts per thousand
  function automatic void load_random(input int k, input int bad_per_mille);
    logic [31:0] lane [2];
    for (int i = 0; i < (1 << k) * 8; i++) begin
      for (int j = 0; j < 2; j++) begin
        lane[j] = $urandom() & 32'h7FFF_FFFF;
        if ($urandom_range(63) == 0) begin
          lane[j] = 32'h7FFF_FFFF;
        end
        if ($urandom_range(999) < bad_per_mille) begin
          lane[j][31] = 1'b1;
        end
      end
      lde_mem[i] = {lane[1], lane[0]};
      lde_last_mem[i] = (i % 64 == 63);
    end
  endfunction

  // model vectors

  logic [67:0] case_lde [MAX_BEATS];
  logic [283:0] case_dig [MAX_DIGESTS];
  logic [31:0] case_info [4];
  int case_k = 0;
  string case_name = "";

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit read_case(input string name);
    string stem;
    int beats;
    bit good;

    stem = {"tests/cases/", name};
    case_name = name;
    if (!file_present({stem, ".lde.hex"}) || !file_present({stem, ".dig.hex"}) || !file_present({stem, ".info.hex"})) begin
      fail($sformatf("vectors of case %s are missing under tests/cases", name));
      return 1'b0;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_lde[i] = '1;
    end
    for (int i = 0; i < MAX_DIGESTS; i++) begin
      case_dig[i] = '1;
    end
    for (int i = 0; i < 4; i++) begin
      case_info[i] = '1;
    end
    $readmemh({stem, ".info.hex"}, case_info);
    $readmemh({stem, ".lde.hex"}, case_lde);
    $readmemh({stem, ".dig.hex"}, case_dig);

    case_k = int'(case_info[0]);
    beats = int'(case_info[1]);
    good = (case_k >= HEIGHT_MIN) && ((1 << case_k) <= MAX_ROWS) && (beats == (1 << case_k) * 8);
    if (!good) begin
      fail($sformatf("case %s: info gives log2 height %0d and %0d beats", name, case_k, beats));
      return 1'b0;
    end
    for (int i = 0; i < beats; i++) begin
      if (case_lde[i][67:65] != 3'd0) begin
        good = 1'b0;
      end
    end
    if (beats < MAX_BEATS && case_lde[beats] != '1) begin
      good = 1'b0;
    end
    for (int i = 0; i < (2 << case_k) - 1; i++) begin
      if (case_dig[i][283:281] != 3'd0) begin
        good = 1'b0;
      end
    end
    if ((2 << case_k) - 1 < MAX_DIGESTS && case_dig[(2 << case_k) - 1] != '1) begin
      good = 1'b0;
    end
    check(good, $sformatf("case %s: vector files do not have the expected length and format", name));
    return good;
  endfunction

  function automatic void lde_from_case();
    for (int i = 0; i < (1 << case_k) * 8; i++) begin
      lde_mem[i] = case_lde[i][63:0];
      lde_last_mem[i] = case_lde[i][64];
    end
  endfunction

  // the reference must give the model's digests, in the model's order
  function automatic void compare_case();
    int wrong;
    int first_wrong;
    int slot;
    logic [24:0] tag;

    wrong = 0;
    first_wrong = -1;
    for (int level = 0; level <= case_k; level++) begin
      for (int index = 0; index < ((1 << case_k) >> level); index++) begin
        slot = level_base[level] + index;
        tag = {20'(index), 5'(level)};
        if (case_dig[slot][280:256] != tag || case_dig[slot][255:0] != expected[slot]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = slot;
          end
        end
      end
    end
    check(wrong == 0, $sformatf("case %s: reference disagrees with %0d model digests, first at slot %0d",
                                case_name, wrong, first_wrong));
    check(case_info[2] == 32'(expected_errors) && case_info[3] == 32'(expected_element_error),
          $sformatf("case %s: model error count %0d, reference %0d", case_name, case_info[2], expected_errors));
  endfunction

  // LDE source

  bit lde_armed = 1'b0;
  bit lde_rearm = 1'b0;
  int lde_total = 0;
  int lde_next = 0;
  int lde_gap_percent = 0;
  int lde_pause_at = -1;
  int beats_allowed = 0;
  int beats_accepted = 0;
  int staged_beats = -1;
  longint tile_done_cycle [8];
  longint core_release_cycle = -1000;
  bit first_beat_reported = 1'b1;

  always @(posedge core_clk) begin : lde_source
    bit moved;
    moved = 1'b0;
    if (lde_tvalid && lde_tready) begin
      moved = 1'b1;
      if (beats_accepted >= beats_allowed) begin
        fail($sformatf("LDE beat %0d accepted while no started batch was owed it (%0d allowed)",
                       lde_next, beats_allowed));
      end
      if (done) begin
        fail("LDE beat accepted while done is high");
      end
      if (core_cycle - core_release_cycle < longint'(START_HOLDOFF)) begin
        fail($sformatf("LDE beat accepted in cycle %0d after the core reset ended", core_cycle - core_release_cycle + 1));
      end
      if (!first_beat_reported) begin
        first_beat_reported = 1'b1;
        $display("first LDE beat after the core reset accepted in cycle %0d after it ended",
                 core_cycle - core_release_cycle + 1);
      end
      if (lde_next % 1024 == 1023 && lde_next / 1024 < 8) begin
        tile_done_cycle[lde_next / 1024] = core_cycle;
      end
      beats_accepted++;
      lde_next++;
    end
    if (lde_rearm) begin
      lde_rearm = 1'b0;
      lde_next = 0;
      beats_accepted = 0;
      moved = 1'b1;
    end
    if (moved || !lde_tvalid) begin
      if (lde_armed && lde_next < lde_total && lde_next != lde_pause_at && $urandom_range(99) >= lde_gap_percent) begin
        lde_tvalid <= 1'b1;
        lde_tdata <= lde_mem[lde_next];
        lde_tlast <= lde_last_mem[lde_next];
      end else begin
        lde_tvalid <= 1'b0;
      end
    end
  end

  // offer the beats of lde_mem from the next cycle; none may pass before a start opens them
  task automatic arm_lde(input int k);
    lde_total = (1 << k) * 8;
    beats_allowed = 0;
    lde_armed = 1'b1;
    lde_rearm = 1'b1;
    @(posedge core_clk);
    #0.01;
  endtask

  // digest stall pattern

  int dready_percent = 100;
  int dready_burst = 0;

  always @(posedge core_clk) begin
    if (dready_burst > 0) begin
      dready_burst <= dready_burst - 1;
    end else if (dready_percent >= 100) begin
      dready_random <= 1'b1;
    end else begin
      dready_random <= ($urandom_range(99) < dready_percent);
      dready_burst <= $urandom_range(12);
    end
  end

  // digest scoreboard

  bit core_judging = 1'b0;
  bit sb_active = 1'b0;
  bit sb_root_seen = 1'b0;
  int sb_k = 7;
  int sb_next [MAX_LEVELS];
  int sb_count = 0;
  longint sb_root_cycle = 0;
  realtime sb_root_time = 0.0;
  longint transfer_cycle [MAX_DIGESTS];
  int transfer_slot [MAX_DIGESTS];
  longint valid_cycle [MAX_DIGESTS];
  bit valid_seen [MAX_DIGESTS];
  bit previous_stall = 1'b0;
  logic [255:0] previous_data;
  logic [24:0] previous_user;
  logic previous_last;
  bit done_required = 1'b0;
  int corrupt_slot = 5;

  function automatic void sb_begin(input int k);
    sb_k = k;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      sb_next[level] = 0;
    end
    for (int i = 0; i < MAX_DIGESTS; i++) begin
      valid_seen[i] = 1'b0;
    end
    sb_count = 0;
    sb_root_seen = 1'b0;
    sb_active = 1'b1;
  endfunction

  function automatic void score_transfer();
    int level;
    int index;
    int slot;
    logic [255:0] reference;

    level = int'(dig_tuser[4:0]);
    index = int'(dig_tuser[24:5]);
    if (level > sb_k) begin
      fail($sformatf("digest with level %0d in a batch of height 2^%0d", level, sb_k));
      return;
    end
    if (index != sb_next[level]) begin
      fail($sformatf("level %0d: digest index %0d arrived where index %0d was due", level, index, sb_next[level]));
      if (index >= ((1 << sb_k) >> level)) begin
        return;
      end
    end
    slot = level_base[level] + index;
    reference = expected[slot];
    if (corrupt != 0 && slot == corrupt_slot) begin
      reference[0] = ~reference[0];
    end
    check(dig_tdata == reference, $sformatf("level %0d index %0d: digest %h, reference %h",
                                            level, index, dig_tdata, reference));
    check(dig_tlast == (level == sb_k), $sformatf("level %0d index %0d: dig_tlast is %0d", level, index, dig_tlast));
    sb_next[level] = index + 1;
    if (sb_count < MAX_DIGESTS) begin
      transfer_cycle[sb_count] = core_cycle;
      transfer_slot[sb_count] = slot;
    end
    sb_count++;
    if (level == sb_k) begin
      for (int lower = 0; lower < sb_k; lower++) begin
        check(sb_next[lower] == ((1 << sb_k) >> lower),
              $sformatf("root sent with %0d of %0d digests of level %0d", sb_next[lower], (1 << sb_k) >> lower, lower));
      end
      sb_root_seen = 1'b1;
      sb_root_cycle = core_cycle;
      sb_root_time = $realtime;
      sb_active = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin : digest_monitor
    int level;
    int index;
    bit root_now;
    root_now = 1'b0;
    if (core_judging) begin
      if (!core_rst_n) begin
        if (lde_tready) begin
          fail("lde_tready high while core_rst_n is low");
        end
        if (dig_tvalid) begin
          fail("dig_tvalid high while core_rst_n is low");
        end
        if (done) begin
          fail("done high while core_rst_n is low");
        end
        previous_stall = 1'b0;
      end else begin
        if (previous_stall) begin
          if (!dig_tvalid) begin
            fail("dig_tvalid fell before its transfer");
          end else if (dig_tdata != previous_data || dig_tuser != previous_user || dig_tlast != previous_last) begin
            fail("digest port changed while waiting for dig_tready");
          end
        end
        if (dig_tvalid) begin
          if (!sb_active) begin
            fail($sformatf("dig_tvalid high with tuser %h and no digest owed", dig_tuser));
          end else begin
            level = int'(dig_tuser[4:0]);
            index = int'(dig_tuser[24:5]);
            if (level <= sb_k && index < ((1 << sb_k) >> level)) begin
              if (!valid_seen[level_base[level] + index]) begin
                valid_seen[level_base[level] + index] = 1'b1;
                valid_cycle[level_base[level] + index] = core_cycle;
              end
            end
            if (dig_tready) begin
              if (done) begin
                fail("done high during a digest transfer");
              end
              score_transfer();
              root_now = sb_root_seen && (sb_root_cycle == core_cycle);
            end
          end
        end
        if (done_required && !done) begin
          fail("done low after the root before any new start");
          done_required = 1'b0;
        end
        if (root_now) begin
          done_required = 1'b1;
        end
        previous_stall = dig_tvalid && !dig_tready;
        previous_data = dig_tdata;
        previous_user = dig_tuser;
        previous_last = dig_tlast;
      end
    end
  end

  task automatic wait_root(input longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (!sb_root_seen && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    check(sb_root_seen, $sformatf("batch of 2^%0d rows not finished in %0d cycles: %0d of %0d digests, %0d beats taken",
                                  sb_k, limit, sb_count, (2 << sb_k) - 1, beats_accepted));
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_digests(input int count, input longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (sb_count < count && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    check(sb_count >= count, $sformatf("only %0d of %0d digests within %0d cycles", sb_count, count, limit));
  endtask

  task automatic wait_beats(input int count, input longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (beats_accepted < count && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    check(beats_accepted >= count, $sformatf("only %0d of %0d beats accepted within %0d cycles", beats_accepted, count, limit));
  endtask

  // core reset: the bench forgets the batch in the cycle the pin falls
  realtime core_fall_time = -1.0e6;
  realtime core_release_time = -1.0e6;
  int beats_at_reset = 0;

  task automatic core_reset(input int cycles, input bit rearm);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_now(cycles, rearm);
  endtask

  // a pin edge in the same time step as a clock edge would be a race of the simulator
  realtime last_core_edge = 0.0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  task automatic off_core_edge();
    realtime phase;
    phase = $realtime - last_core_edge;
    if (phase < 0.05 || phase > core_period - 0.05) begin
      #0.1;
    end
  endtask

  task automatic core_reset_now(input int cycles, input bit rearm);
    off_core_edge();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    beats_at_reset = beats_accepted;
    sb_active = 1'b0;
    beats_allowed = 0;
    done_required = 1'b0;
    if (verbose != 0) begin
      $display("%0.1f ns: core_rst_n falls for %0d cycles", $realtime, cycles);
    end
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    first_beat_reported = 1'b0;
    if (verbose != 0) begin
      $display("%0.1f ns: core_rst_n rises", $realtime);
    end
    if (rearm) begin
      lde_rearm = 1'b1;
    end
  endtask

  // control ring

  logic [15:0] host_data = 16'd0;
  logic host_valid = 1'b0;
  wire [15:0] n1_data;
  wire n1_valid;
  wire [15:0] n4_data;
  wire n4_valid;
  wire [15:0] n5_data;
  wire n5_valid;
  int node_writes [6];
  int node_reads [6];
  int node_frame_errors [6];
  logic [15:0] node_command [6];

  ring_node_model n1 (
    .clk(ring_clk), .rst_n(node_rst_n),
    .in_data(host_data), .in_valid(host_valid),
    .out_data(n1_data), .out_valid(n1_valid),
    .writes(node_writes[1]), .reads(node_reads[1]),
    .frame_errors(node_frame_errors[1]), .last_command(node_command[1])
  );

  ring_node_model n2 (
    .clk(ring_clk), .rst_n(node_rst_n),
    .in_data(n1_data), .in_valid(n1_valid),
    .out_data(n2_data), .out_valid(n2_valid),
    .writes(node_writes[2]), .reads(node_reads[2]),
    .frame_errors(node_frame_errors[2]), .last_command(node_command[2])
  );

  ring_node_model n4 (
    .clk(ring_clk), .rst_n(node_rst_n),
    .in_data(ring_out_data), .in_valid(ring_out_valid),
    .out_data(n4_data), .out_valid(n4_valid),
    .writes(node_writes[4]), .reads(node_reads[4]),
    .frame_errors(node_frame_errors[4]), .last_command(node_command[4])
  );

  ring_node_model n5 (
    .clk(ring_clk), .rst_n(node_rst_n),
    .in_data(n4_data), .in_valid(n4_valid),
    .out_data(n5_data), .out_valid(n5_valid),
    .writes(node_writes[5]), .reads(node_reads[5]),
    .frame_errors(node_frame_errors[5]), .last_command(node_command[5])
  );

  typedef struct packed {
    logic [2:0] length;
    logic [15:0] w3;
    logic [15:0] w2;
    logic [15:0] w1;
    logic [15:0] w0;
  } ring_frame_t;

  logic [16:0] tx_queue [$];
  ring_frame_t rx_frames [$];
  ring_frame_t rx_building;
  int rx_length = 0;
  bit poll_mode = 1'b0;
  bit poll_checks = 1'b0;

  function automatic logic [15:0] command_word(input int position, input bit write, input int address);
    return {5'(position - 1), write, 8'd0, 2'(address)};
  endfunction

  function automatic logic [15:0] returned_command(input logic [15:0] command);
    return {command[15:11] - 5'(RING_NODES), command[10:0]};
  endfunction

  function automatic void push_frame(input logic [15:0] command, input logic [15:0] data);
    tx_queue.push_back({1'b1, command});
    tx_queue.push_back({1'b1, data});
    tx_queue.push_back(17'd0);
  endfunction

  always @(posedge ring_clk) begin : ring_host_tx
    logic [16:0] entry;
    if (tx_queue.size() == 0 && poll_mode) begin
      push_frame(command_word(DUT_POSITION, 1'b0, REG_STATUS), 16'd0);
    end
    if (tx_queue.size() != 0) begin
      entry = tx_queue.pop_front();
      host_valid <= entry[16];
      host_data <= entry[15:0];
    end else begin
      host_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin : ring_host_rx
    if (n5_valid) begin
      case (rx_length)
        0: rx_building.w0 = n5_data;
        1: rx_building.w1 = n5_data;
        2: rx_building.w2 = n5_data;
        3: rx_building.w3 = n5_data;
        default: ;
      endcase
      rx_length++;
    end else if (rx_length != 0) begin
      rx_building.length = (rx_length > 7) ? 3'd7 : 3'(rx_length);
      if (poll_mode) begin
        poll_take(rx_building, $realtime);
      end else begin
        rx_frames.push_back(rx_building);
      end
      rx_length = 0;
      rx_building = '0;
    end
  end

  task automatic ring_quiet();
    while (tx_queue.size() != 0 || rx_length != 0 || host_valid || n1_valid || n2_valid || ring_out_valid || n4_valid || n5_valid) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // send up to four consecutive words and wait for the run that returns
  task automatic ring_words(input int length, input logic [15:0] w0, input logic [15:0] w1,
                            input logic [15:0] w2, input logic [15:0] w3,
                            output ring_frame_t reply, output bit got);
    ring_quiet();
    rx_frames.delete();
    tx_queue.push_back({1'b1, w0});
    if (length > 1) begin
      tx_queue.push_back({1'b1, w1});
    end
    if (length > 2) begin
      tx_queue.push_back({1'b1, w2});
    end
    if (length > 3) begin
      tx_queue.push_back({1'b1, w3});
    end
    tx_queue.push_back(17'd0);
    got = 1'b0;
    reply = '0;
    for (int wait_cycles = 0; wait_cycles < 40 && !got; wait_cycles++) begin
      @(posedge ring_clk);
      if (rx_frames.size() != 0) begin
        reply = rx_frames.pop_front();
        got = 1'b1;
      end
    end
    repeat (2) @(posedge ring_clk);
    if (rx_frames.size() != 0) begin
      fail($sformatf("ring returned %0d runs for one sent", rx_frames.size() + 1));
      rx_frames.delete();
    end
  endtask

  task automatic node_access(input int position, input bit write, input int address, input logic [15:0] data,
                             output logic [15:0] result);
    ring_frame_t reply;
    bit got;
    logic [15:0] command;

    command = command_word(position, write, address);
    ring_words(2, command, data, 16'd0, 16'd0, reply, got);
    if (verbose != 0) begin
      $display("%0.1f ns: ring sent %h %h, returned %0d words %h %h", $realtime, command, data, reply.length, reply.w0, reply.w1);
    end
    result = 16'hDEAD;
    if (!got) begin
      fail($sformatf("ring %s of address %0d at position %0d timed out", write ? "write" : "read", address, position));
    end else if (reply.length != 3'd2) begin
      fail($sformatf("ring access at position %0d returned %0d words", position, reply.length));
    end else begin
      check(reply.w0 == returned_command(command),
            $sformatf("ring frame to position %0d returned command %h, expected %h", position, reply.w0, returned_command(command)));
      if (write) begin
        check(reply.w1 == data, $sformatf("ring write at position %0d returned data %h, sent %h", position, reply.w1, data));
      end
      result = reply.w1;
    end
  endtask

  task automatic dut_write(input int address, input logic [15:0] data);
    logic [15:0] ignored;
    node_access(DUT_POSITION, 1'b1, address, data, ignored);
  endtask

  task automatic dut_read(input int address, output logic [15:0] data);
    node_access(DUT_POSITION, 1'b0, address, 16'd0, data);
  endtask

  task automatic expect_register(input int address, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    dut_read(address, data);
    check((data & mask) == value, $sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // read STATUS until fresh
  task automatic wait_fresh(output logic [15:0] status);
    status = 16'd0;
    for (int reads = 0; reads < 40; reads++) begin
      dut_read(REG_STATUS, status);
      if (status[ST_FRESH]) begin
        break;
      end
    end
    check(status[ST_FRESH], "STATUS never became fresh after a start");
  endtask

  task automatic start_batch(input int k);
    logic [15:0] status;
    dut_write(REG_HEIGHT, 16'(k));
    staged_beats = (1 << k) * 8;
    sb_begin(k);
    dut_write(REG_CONTROL, 16'd1);
    wait_fresh(status);
    check(status[ST_BUSY] && !status[ST_DONE] && !status[ST_HEIGHT] && !status[ST_IGNORED],
          $sformatf("STATUS %h after a legal start", status));
  endtask

  task automatic finish_batch(input longint limit);
    logic [15:0] status;
    wait_root(limit);
    repeat (24) @(posedge ring_clk);
    dut_read(REG_STATUS, status);
    check(status[ST_DONE] && !status[ST_BUSY] && status[ST_FRESH] && status[ST_ELEMENT] == expected_element_error,
          $sformatf("STATUS %h after the root (element error expected %0d)", status, expected_element_error));
    expect_register(REG_ERRORS, 16'hFFFF, 16'(expected_errors), "ERRORS after the root");
    check(done, "done low after the root");
  endtask

  // dut ring port: silent in reset, nothing forwarded before an idle input cycle

  bit ring_judging = 1'b0;
  bit ring_idle_seen = 1'b0;
  bit ring_forward_ok = 1'b0;
  int in_run = 0;
  logic [15:0] in_command = 16'd0;
  int starts_seen = 0;
  realtime start_seen_time = 0.0;
  int start_commands_seen = 0;
  realtime read_seen_time = 0.0;
  realtime ring_release_time = -1.0e6;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_judging) begin
      if (!ring_rst_n) begin
        if (ring_out_valid) begin
          fail("ring_out_valid high while ring_rst_n is low");
        end
        ring_idle_seen = 1'b0;
        ring_forward_ok = 1'b0;
        in_run = 0;
      end else begin
        if (ring_out_valid && !ring_forward_ok) begin
          fail("ring word forwarded before an idle input cycle followed the ring reset");
        end
        ring_forward_ok = ring_idle_seen && n2_valid;
        if (!n2_valid) begin
          ring_idle_seen = 1'b1;
          in_run = 0;
        end else if (ring_idle_seen) begin
          if (in_run == 0) begin
            in_command = n2_data;
            if (n2_data == command_word(1, 1'b1, REG_CONTROL)) begin
              start_commands_seen++;
            end
          end else if (in_run == 1 && in_command[15:10] == 6'd0) begin
            read_seen_time = $realtime;
          end
          if (in_run == 1 && in_command == command_word(1, 1'b1, REG_CONTROL) && n2_data[0]) begin
            starts_seen++;
            start_seen_time = $realtime;
            if (verbose != 0) begin
              $display("%0.1f ns: start data word sampled at the block's ring input", $realtime);
            end
            done_required = 1'b0;
            if (staged_beats >= 0) begin
              beats_allowed = staged_beats;
              staged_beats = -1;
            end
          end
          in_run++;
        end
      end
    end
  end

  // status polling at the frame rate

  int poll_reads = 0;
  int poll_fresh_reads = 0;
  bit poll_after_start = 1'b0;
  bit poll_fresh = 1'b0;
  bit poll_ignored_start = 1'b0;
  bit poll_ignored_sent = 1'b0;
  bit poll_done_seen = 1'b0;
  logic [15:0] poll_status = 16'd0;
  logic [15:0] poll_control = 16'hFFFF;

  function automatic void poll_take(input ring_frame_t reply, input realtime now);
    logic [15:0] command;
    logic [15:0] value;
    if (reply.length != 3'd2) begin
      if (poll_checks) begin
        fail($sformatf("status poll returned %0d words", reply.length));
      end
      return;
    end
    command = reply.w0;
    value = reply.w1;
    if (verbose != 0) begin
      $display("%0.1f ns: ring returned %h %h", now, command, value);
    end
    if (poll_checks) begin
      check(command[15:11] == 5'(DUT_POSITION - 1 - RING_NODES), $sformatf("poll frame returned with command %h", command));
    end
    if (command[10]) begin
      if (command[1:0] == 2'(REG_CONTROL) && value[0]) begin
        poll_ignored_start = poll_ignored_sent;
        poll_after_start = 1'b1;
        poll_fresh = 1'b0;
        poll_done_seen = 1'b0;
      end
      return;
    end
    if (command[1:0] == 2'(REG_CONTROL)) begin
      poll_control = value;
      return;
    end
    if (command[1:0] != 2'(REG_STATUS)) begin
      return;
    end
    poll_reads++;
    poll_status = value;
    if (!poll_checks) begin
      return;
    end
    check(!(value[ST_BUSY] && value[ST_DONE]), $sformatf("STATUS %h shows busy and done together", value));
    check(value[15:8] == 8'd0, $sformatf("STATUS %h has unlisted bits set", value));
    if (poll_after_start) begin
      if (poll_fresh && !value[ST_FRESH]) begin
        fail($sformatf("STATUS %h: fresh fell with no start", value));
      end
      if (value[ST_FRESH]) begin
        poll_fresh = 1'b1;
        poll_fresh_reads++;
        if (value[ST_BUSY]) begin
          if (poll_done_seen) begin
            fail($sformatf("STATUS %h: busy again after done with no start", value));
          end
          if (sb_root_seen && now - sb_root_time > STALE_LIMIT) begin
            fail($sformatf("STATUS %h still busy %0.1f ns after the root", value, now - sb_root_time));
          end
        end else begin
          if (!value[ST_DONE]) begin
            fail($sformatf("fresh STATUS %h after a legal start shows neither busy nor done", value));
          end else if (!sb_root_seen) begin
            fail($sformatf("STATUS %h shows done before the root", value));
          end
          poll_done_seen = 1'b1;
        end
        if (poll_ignored_start && !value[ST_IGNORED]) begin
          fail($sformatf("fresh STATUS %h after a start while busy lacks start_ignored", value));
        end
      end
    end
  endfunction

  task automatic poll_begin(input bit checks);
    ring_quiet();
    poll_reads = 0;
    poll_fresh_reads = 0;
    poll_after_start = 1'b0;
    poll_fresh = 1'b0;
    poll_ignored_start = 1'b0;
    poll_ignored_sent = 1'b0;
    poll_done_seen = 1'b0;
    poll_checks = checks;
    poll_mode = 1'b1;
  endtask

  task automatic poll_end();
    poll_mode = 1'b0;
    repeat (16) @(posedge ring_clk);
    ring_quiet();
    rx_frames.delete();
    poll_checks = 1'b0;
  endtask

  // resets

  task automatic initial_reset();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    node_rst_n = 1'b0;
    core_judging = 1'b1;
    ring_judging = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
        core_release_time = $realtime;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
        repeat (2) @(posedge ring_clk);
        #1.0;
        node_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd7, "HEIGHT after reset");
    expect_register(REG_CONTROL, 16'hFFFF, 16'd0, "CONTROL after reset");
    expect_register(REG_STATUS, 16'hFF7F, 16'd0, "STATUS after reset");
    expect_register(REG_ERRORS, 16'hFFFF, 16'd0, "ERRORS after reset");
    check(!done && !dig_tvalid && !lde_tready, "ports not idle after reset");

    // fresh rises with the first snapshot requested after the ring reset
    ring_settle();
    expect_register(REG_STATUS, 16'hFFFF, 16'h0080, "STATUS once the snapshot is renewed after reset");
  endtask

  task automatic ring_settle();
    while ($realtime < ring_release_time + real'(RING_RESET_SETTLE) * RING_PERIOD) begin
      @(posedge ring_clk);
    end
  endtask

  // latency bounds with dig_tready high, for the root's left child only where every engine is free for it
  function automatic void check_latency(input int k, input bit left_engine_free);
    longint leaf;
    longint node;
    int parent;
    int right;
    int levels [3];
    int indices [3];

    leaf = valid_cycle[0] - tile_done_cycle[0];
    $display("latency: first leaf valid %0d cycles after the first tile's last beat", leaf);
    check(leaf <= LEAF_LATENCY, $sformatf("first leaf valid %0d cycles after the first tile, limit %0d", leaf, LEAF_LATENCY));

    levels = '{k, k - 1, k - 1};
    indices = '{0, 0, 1};
    for (int i = 0; i < 3; i++) begin
      parent = level_base[levels[i]] + indices[i];
      right = level_base[levels[i] - 1] + 2 * indices[i] + 1;
      node = valid_cycle[parent] - valid_cycle[right];
      $display("latency: level %0d index %0d valid %0d cycles after its right child", levels[i], indices[i], node);
      if (i == 1 && !left_engine_free) begin
        check(valid_seen[parent] && valid_seen[right], $sformatf("level %0d index %0d or its right child never valid",
                                                                 levels[i], indices[i]));
        continue;
      end
      check(valid_seen[parent] && valid_seen[right] && node <= NODE_LATENCY,
            $sformatf("level %0d index %0d valid %0d cycles after its right child, limit %0d",
                      levels[i], indices[i], node, NODE_LATENCY));
    end
  endfunction

  // tests

  task automatic test_workload();
    int first;
    int last;
    int span;
    int count;
    longint cycles;
    real per_row;

    if (!read_case("workload")) begin
      return;
    end
    lde_from_case();
    expect_batch(case_k);
    compare_case();
    dready_percent = 100;
    lde_gap_percent = 0;
    arm_lde(case_k);
    start_batch(case_k);
    finish_batch(80000);
    check_latency(case_k, 1'b0);

    // window between the second tile's last leaf and the last tile's first leaf
    first = -1;
    last = -1;
    for (int i = 0; i < sb_count && i < MAX_DIGESTS; i++) begin
      if (transfer_slot[i] == 2 * TILE_ROWS - 1) begin
        first = i + 1;
      end
      if (transfer_slot[i] == (1 << case_k) - TILE_ROWS) begin
        last = i - 1;
      end
    end
    count = ((last - first) / ENGINES) * ENGINES;
    if (first < 0 || last < 0 || count <= 0) begin
      fail("no steady-state window for the row rate");
      return;
    end
    cycles = transfer_cycle[first + count] - transfer_cycle[first];
    per_row = 2.0 * real'(cycles) / real'(count);
    span = int'(transfer_cycle[sb_count - 1] - tile_done_cycle[0]);
    $display("window: transfers %0d to %0d, %0d cycles", first, first + count, cycles);
    $display("batch: root %0d cycles after the first tile was complete", span);
    $display("FIGURE cycles_per_row %0.4f", per_row);
    $display("FIGURE engines %0d", ENGINES);
    check(2 * cycles * ENGINES <= 160 * count,
          $sformatf("cycles_per_row %0.4f times %0d engines is above 160", per_row, ENGINES));
    check(ENGINES >= 3 && ENGINES <= 5, $sformatf("ENGINES is %0d", ENGINES));
  endtask

  task automatic test_smoke();
    if (!read_case("smoke")) begin
      return;
    end
    lde_from_case();
    expect_batch(case_k);
    compare_case();
    arm_lde(case_k);
    start_batch(case_k);
    wait_beats(1024, 4000);

    // the next batch waits at the port while the tree finishes
    if (!read_case("tree8")) begin
      return;
    end
    lde_from_case();
    arm_lde(case_k);
    finish_batch(20000);
    check_latency(7, 1'b0);
    check(beats_accepted == 0, "beats of the next batch taken before its start");

    expect_batch(case_k);
    compare_case();

    // tile 1 is held back until tile 0's subtree is done, so every engine is free for its top node
    lde_pause_at = 1024;
    start_batch(case_k);
    while (!valid_seen[level_base[7]] && core_cycle < 40000) begin
      @(posedge core_clk);
    end
    repeat (50) @(posedge core_clk);
    lde_pause_at = -1;
    finish_batch(30000);
    check_latency(case_k, 1'b1);
  endtask

  task automatic test_stalls();
    lde_gap_percent = 30;
    dready_percent = 60;
    load_random(8, 20);
    expect_batch(8);
    arm_lde(8);
    start_batch(8);
    finish_batch(60000);

    lde_gap_percent = 70;
    dready_percent = 25;
    load_random(7, 5);
    expect_batch(7);
    arm_lde(7);
    start_batch(7);
    finish_batch(60000);
  endtask

  task automatic stall_digests(input int phase, input int length);
    int seen;
    seen = sb_count;
    while (sb_count == seen) begin
      @(posedge core_clk);
    end
    repeat (phase) @(posedge core_clk);
    dready_force_low <= 1'b1;
    repeat (length) @(posedge core_clk);
    dready_force_low <= 1'b0;
  endtask

  task automatic test_dready();
    int period;
    period = (80 + ENGINES - 1) / ENGINES;
    lde_gap_percent = 0;
    dready_percent = 100;
    load_random(9, 0);
    expect_batch(9);
    arm_lde(9);
    start_batch(9);
    wait_digests(160, 8000);
    for (int phase = 0; phase < period; phase++) begin
      stall_digests(phase, 200);
      repeat (100) @(posedge core_clk);
    end

    // long stalls fill the leaf queue, so issues could follow back to back at release
    for (int i = 0; i < 3; i++) begin
      stall_digests(7 * i, 600);
      repeat (60 + 13 * i) @(posedge core_clk);
    end
    finish_batch(40000);
  endtask

  task automatic test_errors();
    logic [15:0] status;
    if (!read_case("errors")) begin
      return;
    end
    lde_from_case();
    expect_batch(case_k);
    compare_case();
    arm_lde(case_k);
    start_batch(case_k);
    finish_batch(20000);
    check_latency(case_k, 1'b0);
    expect_register(REG_STATUS, 16'h00FF, 16'h0086, "STATUS after the error batch");

    // lde_tlast wrong on three beats; data still go by the counted positions
    load_random(7, 0);
    lde_last_mem[5] = 1'b1;
    lde_last_mem[3 * 64 + 63] = 1'b0;
    lde_last_mem[1023] = 1'b0;
    expect_batch(7);
    dready_percent = 80;
    arm_lde(7);
    start_batch(7);
    finish_batch(20000);
    expect_register(REG_STATUS, 16'h00FF, 16'h00A2, "STATUS after the tlast batch");

    // a refused start clears the sticky bits of the last batch
    dut_write(REG_HEIGHT, 16'd6);
    staged_beats = 0;
    dut_write(REG_CONTROL, 16'd1);
    wait_fresh(status);
    check(status[7:0] == 8'h88, $sformatf("STATUS %h after a start with height 6", status));
    expect_register(REG_ERRORS, 16'hFFFF, 16'd0, "ERRORS after a refused start");
  endtask

  task automatic test_ring();
    logic [15:0] value;
    ring_frame_t reply;
    bit got;
    int writes_before [6];
    int errors_before [6];

    // every behavioural node answers at its own position
    for (int position = 1; position <= RING_NODES; position++) begin
      if (position != DUT_POSITION) begin
        node_access(position, 1'b1, 1, 16'(16'h1100 + position), value);
        node_access(position, 1'b0, 1, 16'd0, value);
        check(value == 16'(16'h1100 + position), $sformatf("node %0d reads %h", position, value));
      end
    end
    for (int position = 1; position <= RING_NODES; position++) begin
      if (position != DUT_POSITION) begin
        check(node_writes[position] == 1, $sformatf("node %0d executed %0d writes, expected 1", position, node_writes[position]));
      end
    end

    // the block's own frame leaves with count 31 and runs nowhere else
    for (int position = 1; position <= RING_NODES; position++) begin
      writes_before[position] = node_writes[position];
    end
    dut_write(REG_HEIGHT, 16'd9);
    check(node_command[4] == {5'd31, 1'b1, 8'd0, 2'(REG_HEIGHT)},
          $sformatf("next node received %h after the block's own frame", node_command[4]));
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd9, "HEIGHT written at position 3");
    for (int position = 1; position <= RING_NODES; position++) begin
      if (position != DUT_POSITION) begin
        check(node_writes[position] == writes_before[position],
              $sformatf("node %0d executed the block's frame", position));
      end
    end

    // frames for other positions pass the block with the count decremented
    arm_lde(7);
    staged_beats = -1;
    node_access(4, 1'b1, REG_HEIGHT, 16'd12, value);
    check(node_command[4] == {5'd0, 1'b1, 8'd0, 2'(REG_HEIGHT)}, $sformatf("node 4 received %h", node_command[4]));
    node_access(4, 1'b1, REG_CONTROL, 16'd1, value);
    node_access(5, 1'b1, REG_STATUS, 16'h0040, value);
    node_access(1, 1'b1, REG_HEIGHT, 16'd13, value);
    node_access(2, 1'b1, REG_CONTROL, 16'd1, value);
    node_access(5, 1'b0, 1, 16'd0, value);
    check(value == 16'h1105, $sformatf("read at position 5 returned %h", value));
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd9, "HEIGHT after frames for other positions");
    expect_register(REG_CONTROL, 16'hFFFF, 16'd0, "CONTROL after starts at other positions");
    expect_register(REG_STATUS, 16'hFFFF, 16'h0080, "STATUS after starts at other positions");
    check(node_writes[4] == writes_before[4] + 2, "node 4 missed its frames");

    // command bits 9:2 are ignored
    ring_words(2, {5'(DUT_POSITION - 1), 1'b0, 8'hFF, 2'(REG_HEIGHT)}, 16'd0, 16'd0, 16'd0, reply, got);
    check(got && reply.length == 3'd2 && reply.w1 == 16'd9, $sformatf("read with command bits 9:2 set returned %h", reply.w1));

    // HEIGHT keeps bits 4:0
    dut_write(REG_HEIGHT, 16'hFFE8);
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd8, "HEIGHT after writing ffe8");
    dut_write(REG_ERRORS, 16'h1234);
    expect_register(REG_ERRORS, 16'hFFFF, 16'd0, "ERRORS after a write");

    // lone command word
    for (int position = 1; position <= RING_NODES; position++) begin
      errors_before[position] = node_frame_errors[position];
    end
    ring_words(1, command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd0, 16'd0, 16'd0, reply, got);
    check(got && reply.length == 3'd1 && reply.w0 == returned_command(command_word(DUT_POSITION, 1'b1, REG_HEIGHT)),
          $sformatf("lone word returned as %0d words, first %h", reply.length, reply.w0));
    check(node_frame_errors[4] == errors_before[4] + 1 && node_frame_errors[5] == errors_before[5] + 1,
          "nodes after the block did not see the lone word");
    expect_register(REG_STATUS, 16'h00FF, 16'h00C0, "STATUS after a lone word");
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd8, "HEIGHT after a lone word");

    // frame_error clears on a write of 1 only
    dut_write(REG_STATUS, 16'h0000);
    expect_register(REG_STATUS, 16'h00FF, 16'h00C0, "STATUS after writing 0");
    dut_write(REG_STATUS, 16'h0040);
    expect_register(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after writing 1 to frame_error");

    // three words: the first two are a frame and the write is carried out, the third is a framing error
    for (int position = 1; position <= RING_NODES; position++) begin
      errors_before[position] = node_frame_errors[position];
    end
    ring_words(3, command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd11, 16'h5A5A, 16'd0, reply, got);
    check(got && reply.length == 3'd3 && reply.w0 == returned_command(command_word(DUT_POSITION, 1'b1, REG_HEIGHT)) &&
          reply.w1 == 16'd11 && reply.w2 == 16'h5A5A,
          $sformatf("three-word run returned %0d words %h %h %h", reply.length, reply.w0, reply.w1, reply.w2));
    check(node_frame_errors[4] == errors_before[4] + 1 && node_frame_errors[5] == errors_before[5] + 1,
          "nodes after the block did not see the third word of a three-word run");
    expect_register(REG_STATUS, 16'h00FF, 16'h00C0, "STATUS after a three-word run");
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd11, "HEIGHT after a three-word run");
    dut_write(REG_STATUS, 16'h0040);

    // four words: the first pair is a read at position 1, and the second pair looks like a frame for the block
    ring_words(4, command_word(1, 1'b0, 1), 16'd0, command_word(1, 1'b1, REG_HEIGHT), 16'd14, reply, got);
    check(got && reply.length == 3'd4, $sformatf("four-word run returned %0d words", reply.length));
    check(reply.w1 == 16'h1101, $sformatf("read in the first two words of a four-word run returned %h", reply.w1));
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd11, "HEIGHT after a four-word run");
    expect_register(REG_STATUS, 16'h00FF, 16'h00C0, "STATUS after a four-word run");
    dut_write(REG_STATUS, 16'h0040);
    expect_register(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after clearing frame_error");

    // frames back to back with one idle cycle between
    ring_quiet();
    rx_frames.delete();
    push_frame(command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd10);
    push_frame(command_word(DUT_POSITION, 1'b0, REG_HEIGHT), 16'd0);
    push_frame(command_word(4, 1'b0, 1), 16'd0);
    push_frame(command_word(DUT_POSITION, 1'b0, REG_CONTROL), 16'd0);
    push_frame(command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd7);
    push_frame(command_word(DUT_POSITION, 1'b0, REG_HEIGHT), 16'd0);
    repeat (40) @(posedge ring_clk);
    check(rx_frames.size() == 6, $sformatf("%0d of 6 back-to-back frames returned", rx_frames.size()));
    if (rx_frames.size() == 6) begin
      check(rx_frames[1].w1 == 16'd10 && rx_frames[2].w1 == 16'h0001 && rx_frames[3].w1 == 16'd0 && rx_frames[5].w1 == 16'd7,
            $sformatf("back-to-back reads returned %h %h %h %h", rx_frames[1].w1, rx_frames[2].w1, rx_frames[3].w1, rx_frames[5].w1));
      for (int i = 0; i < 6; i++) begin
        check(rx_frames[i].length == 3'd2, $sformatf("back-to-back frame %0d returned %0d words", i, rx_frames[i].length));
      end
    end
    rx_frames.delete();
    check(beats_accepted == 0 && !lde_tready, "LDE port opened by frames for other positions");

    // a start at the block after all this still runs a correct batch
    load_random(7, 0);
    expect_batch(7);
    arm_lde(7);
    start_batch(7);
    finish_batch(20000);
  endtask

  task automatic test_status();
    logic [15:0] status;
    int heights [4];

    heights = '{6, 21, 0, 31};
    load_random(7, 0);
    arm_lde(7);
    for (int i = 0; i < 4; i++) begin
      dut_write(REG_HEIGHT, 16'(heights[i]));
      expect_register(REG_HEIGHT, 16'hFFFF, 16'(heights[i]), "HEIGHT written out of range");
      staged_beats = 0;
      dut_write(REG_CONTROL, 16'd1);
      wait_fresh(status);
      check(status[7:0] == 8'h88, $sformatf("STATUS %h after a start with height %0d", status, heights[i]));
      check(!done, "done high after a refused start");
    end
    repeat (200) @(posedge core_clk);
    check(beats_accepted == 0, "LDE beats taken after refused starts");

    for (int batch = 0; batch < 3; batch++) begin
      load_random(7, 15 * (batch % 2));
      expect_batch(7);
      arm_lde(7);
      ring_quiet();
      dut_write(REG_HEIGHT, 16'd7);
      poll_begin(1'b1);
      sb_begin(7);
      staged_beats = 1024;
      push_frame(command_word(DUT_POSITION, 1'b1, REG_CONTROL), 16'd1);
      for (int gap = 0; gap < batch; gap++) begin
        tx_queue.push_back(17'd0);
      end

      // a HEIGHT write while the handshake may be open counts for the next start only
      push_frame(command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd9);
      for (int wait_cycles = 0; wait_cycles < 400 && !(poll_fresh && poll_status[ST_BUSY]); wait_cycles++) begin
        @(posedge ring_clk);
      end
      check(poll_fresh && poll_status[ST_BUSY], $sformatf("batch %0d: no fresh busy STATUS", batch));

      // a start while busy
      poll_control = 16'hFFFF;
      push_frame(command_word(DUT_POSITION, 1'b0, REG_CONTROL), 16'd0);
      for (int wait_cycles = 0; wait_cycles < 100 && poll_control != 16'd0; wait_cycles++) begin
        if (poll_control == 16'd1) begin
          poll_control = 16'hFFFF;
          push_frame(command_word(DUT_POSITION, 1'b0, REG_CONTROL), 16'd0);
        end
        @(posedge ring_clk);
      end
      check(poll_control == 16'd0, "CONTROL pending bit still set while busy");
      if (batch == 0) begin
        poll_ignored_sent = 1'b1;
        push_frame(command_word(DUT_POSITION, 1'b1, REG_CONTROL), 16'd1);
      end
      wait_root(20000);
      repeat (40) @(posedge ring_clk);
      poll_end();
      $display("poll: %0d STATUS reads, %0d fresh", poll_reads, poll_fresh_reads);
      check(poll_done_seen, $sformatf("batch %0d: polling never saw done", batch));
      status = (batch == 0) ? 16'h0092 : 16'h0082;
      status[ST_ELEMENT] = expected_element_error;
      expect_register(REG_STATUS, 16'h00FF, status, "STATUS after a polled batch");
      expect_register(REG_HEIGHT, 16'hFFFF, 16'd9, "HEIGHT after the polled batch");
      expect_register(REG_ERRORS, 16'hFFFF, 16'(expected_errors), "ERRORS after a polled batch");
      check(done, "done low after the polled batch");
    end
  endtask

  // read CONTROL until the start handshake has closed
  task automatic wait_pending_clear(input string what);
    logic [15:0] control;
    control = 16'hFFFF;
    for (int reads = 0; reads < 20 && control != 16'd0; reads++) begin
      dut_read(REG_CONTROL, control);
    end
    check(control == 16'd0, $sformatf("%s: CONTROL still reads %h", what, control));
  endtask

  // core reset while a start handshake is open; returns whether the start was carried out
  task automatic reset_in_handshake(input int offset, input bit with_read, output bit carried, output int pending);
    logic [15:0] status;
    ring_frame_t reply;
    int seen;
    realtime pending_time;
    string taken;
    string result;

    load_random(7, 0);
    expect_batch(7);
    arm_lde(7);
    ring_quiet();
    dut_write(REG_HEIGHT, 16'd7);
    staged_beats = 1024;
    sb_begin(7);
    seen = starts_seen;
    rx_frames.delete();
    push_frame(command_word(DUT_POSITION, 1'b1, REG_CONTROL), 16'd1);

    // a read right behind the start samples the pending bit in the ring cycle the core reset falls
    if (with_read) begin
      push_frame(command_word(DUT_POSITION, 1'b0, REG_CONTROL), 16'd0);
    end
    wait (starts_seen != seen);
    #(start_seen_time + real'(offset) * RING_PERIOD + 0.5 + 3.0 * real'($urandom_range(100)) / 100.0 - $realtime);

    // at offset 1 the reset is held long enough to read the pending bit through it
    pending = -1;
    pending_time = 0.0;
    if (offset == 1 && !with_read) begin
      fork
        core_reset_now(120, 1'b1);
        begin
          dut_read(REG_CONTROL, status);
          pending = int'(status[0]);
          pending_time = read_seen_time;
          $display("CONTROL reads %h during a core reset that fell one ring cycle after the start", status);
        end
      join
    end else begin
      core_reset_now(4, 1'b1);
    end
    taken = (beats_at_reset > 0) ? $sformatf("taken (%0d beats)", beats_at_reset) : "not seen taken";

    // either outcome may follow, so the bench accepts the batch again after the reset
    beats_allowed = 1024;
    sb_begin(7);
    repeat (40) @(posedge ring_clk);
    ring_quiet();
    if (with_read) begin
      check(rx_frames.size() == 2, $sformatf("%0d of 2 frames returned around the core reset", rx_frames.size()));
      if (rx_frames.size() == 2) begin
        reply = rx_frames[1];
        pending = int'(reply.w1[0]);
        pending_time = read_seen_time;
      end
    end
    rx_frames.delete();
    dut_read(REG_STATUS, status);
    carried = status[ST_BUSY];
    result = carried ? "carried out" : "lost";
    $display("core reset %0d ring cycles after the start: start %s before the reset, pending bit %s, %s", offset, taken,
             (pending < 0) ? "not read" : $sformatf("%0d", pending), result);
    if (!carried) begin
      check(!status[ST_DONE] && beats_accepted == 0,
            $sformatf("start lost in the core reset, yet STATUS %h and %0d beats taken", status, beats_accepted));
      sb_active = 1'b0;
    end

    // a closed handshake before the core may take a start again means the core took this one before the reset
    if (pending == 0 && pending_time < core_release_time + real'(START_HOLDOFF) * core_period) begin
      check(!carried, "start acknowledged at the ring node before the core reset ended was carried out again");
    end
  endtask

  // a start that reaches the block after core_rst_n fell is carried out exactly once after the reset
  task automatic start_in_core_reset(input int cycles, input bit whole_frame_inside);
    logic [15:0] status;
    int seen;
    int commands;
    bit frame_in_reset;
    string result;

    load_random(7, 0);
    expect_batch(7);
    arm_lde(7);
    ring_quiet();
    dut_write(REG_HEIGHT, 16'd7);
    staged_beats = 1024;
    seen = starts_seen;
    commands = start_commands_seen;
    if (whole_frame_inside) begin
      fork
        core_reset_now(cycles, 1'b1);
        begin
          repeat (2) @(posedge ring_clk);
          dut_write(REG_CONTROL, 16'd1);
          frame_in_reset = !core_rst_n;
        end
      join
      check(frame_in_reset, "start frame not complete inside the core reset");
    end else begin
      // the reset falls between the command word and the data word at the block
      push_frame(command_word(DUT_POSITION, 1'b1, REG_CONTROL), 16'd1);
      wait (start_commands_seen != commands);
      #(0.5 + 2.5 * real'($urandom_range(100)) / 100.0);
      check(starts_seen == seen, "start data word reached the block before the core reset fell");
      core_reset_now(cycles, 1'b1);
    end
    sb_begin(7);
    wait (starts_seen != seen);
    repeat (40) @(posedge ring_clk);
    ring_quiet();
    dut_read(REG_STATUS, status);
    result = status[ST_BUSY] ? "carried out" : "lost";
    $display("start reaching the block during a core reset of %0d cycles: %s", cycles, result);
    check(status[ST_BUSY], $sformatf("start written after core_rst_n fell was not carried out, STATUS %h", status));
    finish_batch(20000);
    expect_register(REG_STATUS, 16'h00FF, 16'h0082, "STATUS after a start written in a core reset");
    load_random(7, 0);
    arm_lde(7);
    repeat (300) @(posedge core_clk);
    check(beats_accepted == 0, "a second batch ran from one start written in a core reset");
  endtask

  // snapshots taken after core_rst_n fell show neither busy nor done, and no error count
  task automatic read_through_core_reset(input realtime end_time);
    logic [15:0] value;
    int judged;
    judged = 0;
    while ($realtime < end_time) begin
      dut_read(REG_STATUS, value);
      if (read_seen_time >= core_fall_time + real'(SNAPSHOT_AGE) * RING_PERIOD) begin
        judged++;
        check(value[ST_BUSY] == 1'b0 && value[ST_DONE] == 1'b0,
              $sformatf("STATUS %h read %0.1f ns after core_rst_n fell", value, read_seen_time - core_fall_time));
      end
      dut_read(REG_ERRORS, value);
      if (read_seen_time >= core_fall_time + real'(SNAPSHOT_AGE) * RING_PERIOD) begin
        judged++;
        check(value == 16'd0,
              $sformatf("ERRORS %h read %0.1f ns after core_rst_n fell", value, read_seen_time - core_fall_time));
      end
    end
    $display("%0d snapshot reads judged after core_rst_n fell", judged);
    check(judged > 0, "no snapshot read late enough after core_rst_n fell");
  endtask

  task automatic test_resets();
    logic [15:0] status;
    bit carried;
    int pending;
    int offset;
    int offsets [11];
    int lengths [3];
    string outcomes;
    string result;

    // core reset during hashing, with errors counted
    if (!read_case("errors")) begin
      return;
    end
    lde_from_case();
    expect_batch(case_k);
    arm_lde(case_k);
    start_batch(case_k);
    dready_percent = 70;
    wait_digests(40, 6000);
    expect_register(REG_ERRORS, 16'hFFFF, 16'(expected_errors), "ERRORS before the core reset");
    fork
      core_reset(100, 1'b1);
      begin
        wait (!core_rst_n);
        load_random(7, 0);
        expect_batch(7);
        repeat (5) @(posedge ring_clk);
        dut_read(REG_HEIGHT, status);
        check(status == 16'd7, $sformatf("HEIGHT read during a core reset gives %h", status));
        read_through_core_reset(core_fall_time + 50.0 * RING_PERIOD);
      end
    join
    repeat (30) @(posedge ring_clk);
    expect_register(REG_STATUS, 16'h00BF, 16'h0080, "STATUS after a core reset");
    expect_register(REG_ERRORS, 16'hFFFF, 16'd0, "ERRORS after a core reset");
    check(beats_accepted == 0 && !done, "LDE beat taken or done high after the core reset");
    start_batch(7);
    finish_batch(20000);

    // core reset in each ring cycle of a start handshake, the first two cycles with both handshake phases
    outcomes = "";
    offsets = '{0, 1, 0, 1, 2, 2, 3, 4, 5, 6, 7};
    for (int trial = 0; trial < 11; trial++) begin
      offset = offsets[trial];
      reset_in_handshake(offset, trial == 4 || trial == 5, carried, pending);
      result = carried ? "carried" : "lost";
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, result)};
      if (pending >= 0) begin
        outcomes = {outcomes, $sformatf("(pending %0d)", pending)};
      end
      if (carried && trial == 1) begin
        finish_batch(20000);
        expect_register(REG_STATUS, 16'h00FF, 16'h0082, "STATUS after a start carried over a core reset");
        load_random(7, 0);
        arm_lde(7);
        repeat (300) @(posedge core_clk);
        check(beats_accepted == 0, "a second batch ran from one start");
      end else if (carried) begin
        // once the ring node has seen the start acknowledged, a core reset loses it
        wait_digests(8, 4000);
        wait_pending_clear("handshake of a running batch");
        core_reset(4, 1'b0);
        repeat (30) @(posedge ring_clk);
        expect_register(REG_STATUS, 16'h0003, 16'h0000, "STATUS after a core reset abandoned an acknowledged start");
      end
    end
    $display("start handshake under core reset, ring cycle and outcome:%s", outcomes);

    // starts that reach the block after core_rst_n fell
    lengths = '{4, 40, 200};
    for (int trial = 0; trial < 3; trial++) begin
      start_in_core_reset(lengths[trial], trial == 2);
    end

    // both resets together at their minimum length from a random point of traffic
    load_random(7, 10);
    expect_batch(7);
    arm_lde(7);
    start_batch(7);
    dready_percent = 60;
    poll_begin(1'b0);
    repeat ($urandom_range(2500, 300)) @(posedge core_clk);
    both_resets();
    repeat (30) @(posedge ring_clk);
    expect_register(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after both resets");
    expect_register(REG_ERRORS, 16'hFFFF, 16'd0, "ERRORS after both resets");
    expect_register(REG_CONTROL, 16'hFFFF, 16'd0, "CONTROL after both resets");
    check(beats_accepted == 0 && !done, "LDE beat taken or done high after both resets");
    load_random(7, 0);
    expect_batch(7);
    arm_lde(7);
    start_batch(7);
    finish_batch(20000);
  endtask

  // a follow-up read of HEIGHT is sent so that it reaches the block in the first cycle after the ring reset
  task automatic ring_reset_with_followup(input int after_edges, input bit with_core, input logic [15:0] cut);
    ring_frame_t reply;
    bit got;
    logic [15:0] follow;

    follow = command_word(DUT_POSITION, 1'b0, REG_HEIGHT);
    repeat (after_edges) @(posedge ring_clk);
    #(0.5 + 3.0 * real'($urandom_range(100)) / 100.0);
    if (with_core) begin
      off_core_edge();
    end
    ring_rst_n = 1'b0;
    if (with_core) begin
      core_rst_n = 1'b0;
      core_fall_time = $realtime;
      beats_at_reset = beats_accepted;
      sb_active = 1'b0;
      beats_allowed = 0;
      done_required = 1'b0;
    end
    poll_mode = 1'b0;
    fork
      begin
        if (with_core) begin
          repeat (4) @(posedge core_clk);
          #(core_period * 0.3);
          core_rst_n = 1'b1;
          core_release_cycle = core_cycle;
          core_release_time = $realtime;
          first_beat_reported = 1'b0;
          lde_rearm = 1'b1;
        end
      end
      begin
        repeat (2) @(posedge ring_clk);
        tx_queue.delete();
        tx_queue.push_back({1'b1, follow});
        tx_queue.push_back({1'b1, 16'd0});
        tx_queue.push_back(17'd0);
        repeat (2) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
      end
    join
    repeat (40) @(posedge ring_clk);

    // runs that come back: the cut frame whole, its command alone, the follow-up, or nothing
    got = 1'b0;
    while (rx_frames.size() != 0) begin
      reply = rx_frames.pop_front();
      if (reply.w0 == returned_command(follow)) begin
        check(reply.length == 3'd2 && reply.w1 == 16'd7, $sformatf("follow-up read returned %0d words, HEIGHT %h", reply.length, reply.w1));
        got = 1'b1;
      end else if (reply.w0 == returned_command(cut)) begin
        check(reply.length <= 3'd2, $sformatf("cut frame returned %0d words", reply.length));
      end else if (reply.w0 != returned_command(command_word(DUT_POSITION, 1'b0, REG_STATUS))) begin
        fail($sformatf("ring returned %0d words starting %h after the ring reset", reply.length, reply.w0));
      end
    end
    $display("ring reset %0d edges after the frame left the host: follow-up %s", after_edges, got ? "taken" : "dropped");
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd7, "HEIGHT after a ring reset");
    expect_register(REG_CONTROL, 16'hFFFF, 16'd0, "CONTROL after a ring reset");
  endtask

  task automatic both_resets();
    ring_reset_with_followup(0, 1'b1, command_word(DUT_POSITION, 1'b0, REG_STATUS));
  endtask

  task automatic test_ring_resets();
    logic [15:0] status;
    ring_frame_t reply;
    bit got;
    int seen;
    int commands;
    string frame;
    string result;
    bit carried;

    ring_words(1, command_word(DUT_POSITION, 1'b0, REG_STATUS), 16'd0, 16'd0, 16'd0, reply, got);
    load_random(8, 10);
    expect_batch(8);
    arm_lde(8);
    start_batch(8);
    dut_write(REG_HEIGHT, 16'd9);
    expect_register(REG_STATUS, 16'h00C1, 16'h00C1, "STATUS before the ring reset");
    lde_gap_percent = 20;
    dready_percent = 70;

    // frame_error, fresh and HEIGHT fall with a ring reset on a quiet ring, and fresh rises again
    ring_quiet();
    #1.0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    repeat (4) @(posedge ring_clk);
    expect_register(REG_STATUS, 16'h0041, 16'h0001, "STATUS after a ring reset on a quiet ring");
    expect_register(REG_HEIGHT, 16'hFFFF, 16'd7, "HEIGHT after a ring reset on a quiet ring");
    expect_register(REG_CONTROL, 16'hFFFF, 16'd0, "CONTROL after a ring reset on a quiet ring");
    ring_settle();
    expect_register(REG_STATUS, 16'h00C1, 16'h0081, "STATUS once the snapshot is renewed after a ring reset");

    // the ring reset falls in each cycle around one frame for the block
    for (int edges = 1; edges <= 7; edges++) begin
      ring_quiet();
      rx_frames.delete();
      push_frame(command_word(DUT_POSITION, 1'b1, REG_HEIGHT), 16'd12);
      ring_reset_with_followup(edges, 1'b0, command_word(DUT_POSITION, 1'b1, REG_HEIGHT));
      expect_register(REG_STATUS, 16'h0081, 16'h0081, "STATUS during the batch after a ring reset");
    end

    // the core goes on with its batch
    finish_batch_after_ring_reset();

    // with the core idle, a start is carried out exactly when its frame was complete before the ring reset fell
    for (int edges = 2; edges <= 6; edges++) begin
      load_random(7, 0);
      expect_batch(7);
      arm_lde(7);
      dut_write(REG_HEIGHT, 16'd7);
      staged_beats = 1024;
      sb_begin(7);
      ring_quiet();
      seen = starts_seen;
      commands = start_commands_seen;
      push_frame(command_word(DUT_POSITION, 1'b1, REG_CONTROL), 16'd1);
      ring_reset_with_followup(edges, 1'b0, command_word(DUT_POSITION, 1'b1, REG_CONTROL));
      if (starts_seen != seen) begin
        frame = "complete";
      end else if (start_commands_seen != commands) begin
        frame = "cut after its command";
      end else begin
        frame = "not yet at the block";
      end
      repeat (30) @(posedge ring_clk);
      dut_read(REG_STATUS, status);
      carried = status[ST_BUSY] || beats_accepted != 0;
      result = carried ? "carried out" : "lost";
      $display("start with the ring reset %0d edges after it left the host: frame %s, start %s", edges, frame, result);
      if (starts_seen != seen) begin
        check(carried, $sformatf("start whose frame was complete before ring_rst_n fell was lost, STATUS %h", status));
      end else begin
        check(!carried, "start whose frame the ring reset cut was carried out");
        check(status[ST_DONE] && status[ST_FRESH] && !status[ST_BUSY],
              $sformatf("STATUS %h after a start lost to a ring reset", status));
      end
      if (carried) begin
        finish_batch_after_ring_reset();
      end else begin
        sb_active = 1'b0;
      end
    end
  endtask

  task automatic finish_batch_after_ring_reset();
    logic [15:0] status;
    wait_root(60000);
    repeat (24) @(posedge ring_clk);
    dut_read(REG_STATUS, status);
    check(status[ST_DONE] && !status[ST_BUSY] && status[ST_FRESH] && status[ST_ELEMENT] == expected_element_error,
          $sformatf("STATUS %h after a batch that outlived a ring reset", status));
    expect_register(REG_ERRORS, 16'hFFFF, 16'(expected_errors), "ERRORS after a batch that outlived a ring reset");
  endtask

  // startup: the reference against the model's smoke vectors

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      tile_done_cycle[i] = 0;
    end
    $display("test %s, seed %0d, core period %0.3f ns, %0d engines", test_name, seed, core_period, ENGINES);

    if (read_case("smoke")) begin
      lde_from_case();
      expect_batch(case_k);
      compare_case();
    end

    case (test_name)
      "workload": watchdog_cycles = 90000;
      "smoke": watchdog_cycles = 60000;
      "stalls": watchdog_cycles = 80000;
      "dready": watchdog_cycles = 80000;
      "errors": watchdog_cycles = 40000;
      "ring": watchdog_cycles = 40000;
      "status": watchdog_cycles = 60000;
      "resets": watchdog_cycles = 250000;
      "ring_resets": watchdog_cycles = 150000;
      default: watchdog_cycles = 1000;
    endcase

    initial_reset();

    case (test_name)
      "workload": test_workload();
      "smoke": test_smoke();
      "stalls": test_stalls();
      "dready": test_dready();
      "errors": test_errors();
      "ring": test_ring();
      "status": test_status();
      "resets": test_resets();
      "ring_resets": test_ring_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
