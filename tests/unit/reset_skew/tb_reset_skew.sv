`timescale 1ps/10fs

module tb_reset_skew;

  import vcb_pkg::*;

  parameter int SINKS = 1;

  localparam realtime CORE_PERIOD = 888.9;
  localparam realtime RING_PERIOD = 4000.0;
  localparam int SKEW_MAX = 800;
  localparam int RESET_CYCLES = 4;
  localparam int KIND_LIVE = 0;
  localparam int KIND_FIRST = 1;
  localparam int KIND_SECOND = 2;
  localparam int KIND_CLEARED = 3;

  // pins and unit ports
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        rst;
  logic        ring_rst;
  logic        scan_en;
  logic        start_request;
  logic [4:0]  start_height;
  logic        in_valid;
  logic        in_last;
  logic        dig_tready;
  logic [1:0]  element_errors;
  logic        tlast_error;
  logic        dig_tvalid;
  logic        dig_tlast;
  logic        digest_taken;
  logic        batch_start;
  logic [4:0]  batch_height;
  logic        busy;
  logic [5:0]  status_bits;
  logic [15:0] error_count;
  logic        done;
  logic [5:0]  snapshot_status;
  logic [15:0] snapshot_count;
  logic        request_rise;
  logic        arrival;

  // read by every reset_skew_delay cell of the netlist
  realtime sink_delay [SINKS];

  vcb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(rst)
  );

  vcb_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  reset_skew_top dut (
    .core_clk(core_clk),
    .rst(rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .start_request(start_request),
    .start_height(start_height),
    .in_valid(in_valid),
    .in_last(in_last),
    .dig_tready(dig_tready),
    .element_errors(element_errors),
    .tlast_error(tlast_error),
    .dig_tvalid(dig_tvalid),
    .dig_tlast(dig_tlast),
    .digest_taken(digest_taken),
    .batch_start(batch_start),
    .batch_height(batch_height),
    .busy(busy),
    .status_bits(status_bits),
    .error_count(error_count),
    .done(done),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .request_rise(request_rise),
    .arrival(arrival)
  );

  // the same digest port and status registers in RTL, reset two core_clk edges late, so their words at the first
  // and second edge after the fall are those the block held before the reset took effect
  logic        reference_rst_first;
  logic        reference_rst;
  logic        reference_root_taken;
  logic [5:0]  reference_status;
  logic [15:0] reference_count;

  always @(posedge core_clk) begin
    reference_rst_first <= rst;
    reference_rst <= reference_rst_first;
  end

  digest_tx u_reference_digest (
    .clk(core_clk),
    .rst(reference_rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_digest(DIGEST_W'(0)),
    .in_tag(TAG_W'(0)),
    .in_last(in_last),
    .dig_tdata(),
    .dig_tuser(),
    .dig_tvalid(),
    .dig_tlast(),
    .dig_tready(dig_tready),
    .digest_taken(),
    .root_taken(reference_root_taken)
  );

  ctrl_regs u_reference (
    .clk(core_clk),
    .rst(reference_rst),
    .start_request(start_request),
    .start_height(start_height),
    .root_taken(reference_root_taken),
    .element_errors(element_errors),
    .tlast_error(tlast_error),
    .batch_start(),
    .batch_height(),
    .busy(),
    .status_bits(reference_status),
    .error_count(reference_count),
    .done()
  );

  // random numbers from the seed
  integer seed;
  integer state;

  function automatic int draw(input int low, input int high);
    draw = low + int'({$random(state)} % (high - low + 1));
  endfunction

  // clocks
  bit      finished;
  realtime ring_phase;

  task automatic run_core_clock();
    core_clk = 1'b0;
    while (!finished) begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    ring_clk = 1'b0;
    #(ring_phase);
    while (!finished) begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  endtask

  // results
  int passed;
  int failed;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (at %0t)", message, $realtime);
    end
  endtask

  // state of the last core reset
  bit      fallen;
  int      fall_edges;
  realtime arrival_first;
  realtime arrival_last;
  int      rebuild_edge;
  int      aimed_edge;
  int      aimed_hits;
  bit      root_reset;

  // core_clk edges and captures, with the words held before the edge
  int          edges;
  int          captures;
  int          captures_unseen;
  realtime     capture_time;
  realtime     capture_spacing;
  int          capture_kind;
  int          capture_edge;
  logic [21:0] capture_word;
  logic [21:0] capture_reference;
  bit          capture_straddled;
  bit          capture_root;

  always @(posedge core_clk) begin
    edges++;
    if (dut.\u_snapshot.capture  === 1'b1) begin
      if (captures > 0) begin
        capture_spacing = $realtime - capture_time;
      end
      captures++;
      captures_unseen++;
      capture_time = $realtime;
      capture_edge = edges - fall_edges;
      capture_word = {status_bits, error_count};
      capture_reference = {reference_status, reference_count};
      capture_straddled = fallen && arrival_first < $realtime && $realtime < arrival_last;
      capture_root = root_reset;
      if (fallen && capture_edge == aimed_edge) begin
        aimed_hits++;
      end
      if (!fallen || (rebuild_edge != 0 && edges > rebuild_edge)) begin
        capture_kind = KIND_LIVE;
      end else if (capture_edge == 1) begin
        capture_kind = KIND_FIRST;
      end else if (capture_edge == 2) begin
        capture_kind = KIND_SECOND;
      end else begin
        capture_kind = KIND_CLEARED;
      end
    end
  end

  // every snapshot that reaches the ring side
  bit checking;
  int snapshots;
  int kind_snapshots [4];
  int whole_snapshots [3];
  int zero_snapshots [3];
  int mixed_snapshots [3];
  int straddled_snapshots;
  int straddled_mixed;
  int root_snapshots [3];
  int root_whole [3];
  int root_zero [3];
  int root_mixed [3];
  int root_lost [3];

  task automatic judge(input int kind, input int edge_after, input logic [21:0] word, input logic [21:0] held,
                       input logic [21:0] reference, input bit straddled, input bit root, input int unseen);
    bit          pass;
    logic [21:0] expected;
    string       rule;
    string       where;
    snapshots++;
    kind_snapshots[kind]++;
    check(unseen == 1, $sformatf("snapshot arrived after %0d captures", unseen));
    where = $sformatf("captured at core_clk edge %0d after core_rst_n fell", edge_after);
    if (kind == KIND_LIVE) begin
      check(held === reference, $sformatf("status word of the netlist %h equals the RTL's %h", held, reference));
      expected = held;
      pass = (word === held);
      rule = "the status at the capture edge";
      where = "in operation";
    end else if (kind == KIND_CLEARED) begin
      expected = 22'd0;
      pass = (word === 22'd0);
      rule = "cleared";
    end else begin
      straddled_snapshots += straddled;
      if (word === reference) begin
        whole_snapshots[kind]++;
      end else if (word === 22'd0) begin
        zero_snapshots[kind]++;
      end else begin
        mixed_snapshots[kind]++;
        straddled_mixed += straddled;
      end
      if (root) begin
        root_snapshots[kind]++;
        if (word === reference) begin
          root_whole[kind]++;
        end else if (word === 22'd0) begin
          root_zero[kind]++;
        end else if ({word[21:18], word[15:0]} === {reference[21:18], reference[15:0]}) begin
          root_mixed[kind] += (word[17] === word[16]);
          root_lost[kind] += (word[17:16] === 2'b01);
        end
      end
      // the held copy clears from a register that takes the reset at the first edge at the soonest
      expected = reference;
      pass = (word === reference) || (kind == KIND_SECOND && word === 22'd0);
      rule = (kind == KIND_FIRST) ? "the status from before the reset" : "the status from before the reset or cleared";
      if (straddled) begin
        where = {where, " inside the spread of sink arrivals"};
      end
    end
    if (pass) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 12) begin
        $display("FAIL snapshot %0s: STATUS %b ERRORS %h, expected %0s (STATUS %b ERRORS %h)",
                 where, word[21:16], word[15:0], rule, expected[21:16], expected[15:0]);
      end
    end
  endtask

  always @(posedge ring_clk) begin : arrival_check
    int          kind;
    int          edge_after;
    logic [21:0] held;
    logic [21:0] reference;
    bit          straddled;
    bit          root;
    int          unseen;
    if (checking && arrival === 1'b1) begin
      kind = capture_kind;
      edge_after = capture_edge;
      held = capture_word;
      reference = capture_reference;
      straddled = capture_straddled;
      root = capture_root;
      unseen = captures_unseen;
      captures_unseen = 0;
      #1;
      judge(kind, edge_after, {snapshot_status, snapshot_count}, held, reference, straddled, root, unseen);
    end
  end

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // pin changes and sink arrivals fall on whole picoseconds plus 10 fs, and core_clk edges on multiples of 50 fs,
  // so the two never meet in one time step
  function automatic realtime off_grid(input realtime moment);
    off_grid = $floor(moment) + 0.01;
  endfunction

  task automatic wait_until(input realtime moment);
    #(moment - $realtime);
  endtask

  task automatic pulse_start(input logic [4:0] height);
    start_height = height;
    start_request = 1'b1;
    @(negedge core_clk);
    start_request = 1'b0;
  endtask

  // digests in the queue and the output pair, counted as the dispatcher counts its credits
  int occupancy;

  always @(posedge core_clk) begin
    occupancy = occupancy + int'(in_valid === 1'b1) - int'(digest_taken === 1'b1);
  end

  // memory writer
  bit sink_random;

  task automatic drive_sink();
    while (!finished) begin
      @(negedge core_clk);
      if (sink_random) begin
        dig_tready = (draw(0, 3) != 0);
      end
    end
  endtask

  task automatic send_digests(input int count, input bit root);
    for (int i = 1; i <= count; i++) begin
      while (occupancy >= RESULT_ENTRIES) begin
        @(negedge core_clk);
      end
      in_valid = 1'b1;
      in_last = root && i == count;
      @(negedge core_clk);
      in_valid = 1'b0;
      in_last = 1'b0;
      core_cycles(draw(0, 3));
    end
  endtask

  task automatic wait_sent();
    while (occupancy != 0) begin
      @(negedge core_clk);
    end
  endtask

  bit streaming;

  task automatic error_stream();
    while (streaming) begin
      element_errors = 2'(draw(0, 2));
      @(negedge core_clk);
    end
    element_errors = 2'd0;
  endtask

  // the tree's output valid is a register, so it may still be high in the cycle in which the pin falls
  task automatic digest_stream();
    while (streaming && core_rst_n) begin
      in_valid = (occupancy < RESULT_ENTRIES) && draw(0, 1) == 1;
      @(negedge core_clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic error_cycles(input int cycles);
    repeat (cycles) begin
      element_errors = 2'(draw(0, 2));
      @(negedge core_clk);
    end
    element_errors = 2'd0;
  endtask

  // a live status with many bits set: a batch running, finished or refused, with errors counted
  int scenario;

  task automatic build_status(input int trial);
    int cycles;
    scenario = draw(0, 2);
    @(negedge core_clk);
    rebuild_edge = edges + 1;
    sink_random = 1'b1;
    if (scenario == 2) begin
      pulse_start((draw(0, 1) == 1) ? 5'(draw(0, 6)) : 5'(draw(21, 31)));
    end else begin
      pulse_start(5'(draw(7, 20)));
    end
    core_cycles(2);
    if (scenario != 2 && draw(0, 3) != 0) begin
      pulse_start(5'(draw(0, 31)));
    end
    cycles = (trial % 16 == 15) ? draw(1, 24000) : draw(1, 700);
    if (scenario == 2) begin
      error_cycles(cycles);
    end else begin
      fork
        error_cycles(cycles);
        send_digests(draw(0, 12), 1'b0);
      join
    end
    if (draw(0, 3) != 0) begin
      tlast_error = 1'b1;
      @(negedge core_clk);
      tlast_error = 1'b0;
    end

    // a quarter of the roots are still in the queue or at the port when the pin falls
    if (scenario == 1) begin
      send_digests(draw(1, 4), 1'b1);
      if (draw(0, 3) != 0) begin
        wait_sent();
      end
    end
  endtask

  // a running batch whose root waits at the port with dig_tready low; errors are always counted, so that busy and
  // done both low cannot pass for the cleared word
  task automatic build_waiting_root();
    @(negedge core_clk);
    rebuild_edge = edges + 1;
    sink_random = 1'b1;
    pulse_start(5'(draw(7, 20)));
    core_cycles(2);
    fork
      error_cycles(draw(1, 300));
      send_digests(draw(0, 12), 1'b0);
    join
    element_errors = 2'(draw(1, 2));
    @(negedge core_clk);
    element_errors = 2'd0;
    wait_sent();
    sink_random = 1'b0;
    dig_tready = 1'b0;
    send_digests(1, 1'b1);
  endtask

  // the pin falls so that the chosen edge after the fall is the next capture, and for the first edge mostly
  // between the first and the last sink arrival; with a root waiting, dig_tready rises in the cycle of the fall,
  // before or after it, so the root goes out at the first edge
  task automatic skewed_reset(input bit root);
    int      seen;
    int      choice;
    int      offset;
    realtime first_edge;
    realtime fall;
    realtime ready;
    realtime shortest;
    realtime longest;
    shortest = SKEW_MAX;
    longest = 0;
    for (int i = 0; i < SINKS; i++) begin
      sink_delay[i] = draw(1, SKEW_MAX);
      shortest = (sink_delay[i] < shortest) ? sink_delay[i] : shortest;
      longest = (sink_delay[i] > longest) ? sink_delay[i] : longest;
    end
    seen = captures;
    wait (captures > seen);
    choice = draw(0, 9);
    if (root) begin
      aimed_edge = (choice < 3) ? 1 : 2;
    end else begin
      aimed_edge = (choice < 5) ? 1 : (choice < 8) ? 2 : choice - 5;
    end
    if ((aimed_edge == 1 || root) && longest > shortest && draw(0, 4) != 0) begin
      offset = draw(int'(shortest), int'(longest) - 1);
    end else if (aimed_edge == 1) begin
      offset = draw(1, SKEW_MAX);
    end else begin
      offset = draw(1, 887);
    end
    first_edge = capture_time + capture_spacing - (aimed_edge - 1) * CORE_PERIOD;
    fall = off_grid(first_edge - offset);
    ready = root ? off_grid(first_edge - draw(1, 880)) : fall;
    if (root) begin
      check(dig_tvalid === 1'b1 && dig_tlast === 1'b1 && dig_tready === 1'b0, "a root waits at the port before the reset");
    end
    if (root && ready < fall) begin
      wait_until(ready);
      dig_tready = 1'b1;
    end

    wait_until(fall);
    fallen = 1'b1;
    fall_edges = edges;
    rebuild_edge = 0;
    root_reset = root;
    arrival_first = fall + shortest;
    arrival_last = fall + longest;
    core_rst_n = 1'b0;

    if (root) begin
      if (ready >= fall) begin
        wait_until(ready);
        dig_tready = 1'b1;
      end
      @(posedge core_clk);
      #1;
      check(reference_status[1:0] === 2'b10, "the waiting root went out at the first core_clk edge after core_rst_n fell");
    end
  endtask

  task automatic release_reset();
    @(negedge core_clk);
    wait_until(off_grid($realtime + draw(1, 880)));
    core_rst_n = 1'b1;
    wait (!rst);
    occupancy = 0;
  endtask

  int trials;
  int root_trials;
  int normal_done;
  int root_done;
  bit root_trial;
  int straddle_minimum;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 400;
    end
    if (!$value$plusargs("root_trials=%d", root_trials)) begin
      root_trials = trials / 2;
    end
    if (!$value$plusargs("straddle_minimum=%d", straddle_minimum)) begin
      straddle_minimum = trials / 3;
    end
    state = seed;
    $timeformat(-12, 2, " ps", 0);
    passed = 0;
    failed = 0;
    finished = 1'b0;
    checking = 1'b0;
    streaming = 1'b0;
    fallen = 1'b0;
    edges = 0;
    captures = 0;
    captures_unseen = 0;
    capture_spacing = 0;
    aimed_edge = 0;
    aimed_hits = 0;
    snapshots = 0;
    straddled_snapshots = 0;
    straddled_mixed = 0;
    for (int i = 0; i < 4; i++) begin
      kind_snapshots[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      whole_snapshots[i] = 0;
      zero_snapshots[i] = 0;
      mixed_snapshots[i] = 0;
      root_snapshots[i] = 0;
      root_whole[i] = 0;
      root_zero[i] = 0;
      root_mixed[i] = 0;
      root_lost[i] = 0;
    end
    root_reset = 1'b0;
    occupancy = 0;
    sink_random = 1'b1;
    for (int i = 0; i < SINKS; i++) begin
      sink_delay[i] = 0;
    end
    ring_phase = off_grid(draw(1, 3999));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    start_request = 1'b0;
    start_height = 5'd0;
    in_valid = 1'b0;
    in_last = 1'b0;
    dig_tready = 1'b0;
    element_errors = 2'd0;
    tlast_error = 1'b0;
    $display("seed %0d, %0d reset sinks, ring clock phase %0.2f ps", seed, SINKS, ring_phase);
    fork
      run_core_clock();
      run_ring_clock();
      drive_sink();
    join_none

    // power-up with both resets, checking from the first snapshot after it
    #(2 * RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    wait (arrival === 1'b1);
    @(posedge ring_clk);
    #2;
    captures_unseen = 0;
    checking = 1'b1;

    // the RTL's reference reset lags by two edges, so the status is rebuilt no sooner than four after the release
    normal_done = 0;
    root_done = 0;
    for (int trial = 0; trial < trials + root_trials; trial++) begin
      root_trial = (normal_done == trials) || (root_done < root_trials && draw(1, trials + root_trials) <= root_trials);
      release_reset();
      core_cycles(draw(4, 40));
      if (root_trial) begin
        build_waiting_root();
        root_done++;
      end else begin
        build_status(normal_done);
        normal_done++;
      end
      if (draw(0, 1) == 1) begin
        core_cycles(3);
        skewed_reset(root_trial);
      end else begin
        streaming = 1'b1;
        fork
          error_stream();
        join_none
        if (!root_trial && scenario == 0) begin
          fork
            digest_stream();
          join_none
        end
        skewed_reset(root_trial);
        core_cycles(draw(0, 2));
        streaming = 1'b0;
      end
      #(draw(RESET_CYCLES, 60) * CORE_PERIOD);
    end
    release_reset();
    repeat (40) @(posedge ring_clk);

    $display("%0d resets, %0d with the capture at the aimed core_clk edge", trials + root_trials, aimed_hits);
    $display("%0d snapshots: %0d in operation, %0d captured at the first core_clk edge after core_rst_n fell, %0d at the second, %0d from the third on",
             snapshots, kind_snapshots[KIND_LIVE], kind_snapshots[KIND_FIRST], kind_snapshots[KIND_SECOND], kind_snapshots[KIND_CLEARED]);
    for (int kind = KIND_FIRST; kind <= KIND_SECOND; kind++) begin
      $display("%0s edge: %0d with the status from before the reset, %0d cleared, %0d mixed", (kind == KIND_FIRST) ? "first" : "second",
               whole_snapshots[kind], zero_snapshots[kind], mixed_snapshots[kind]);
    end
    $display("%0d snapshots straddled the reset (captured between the first and the last sink arrival, at least %0d required), %0d of them mixed",
             straddled_snapshots, straddle_minimum, straddled_mixed);
    $display("root at the port in the cycle core_rst_n fell: %0d resets, %0d captures at the first edge (%0d whole), %0d at the second edge (%0d with the root counted, %0d cleared, %0d without the root, %0d mixed)",
             root_trials, root_snapshots[KIND_FIRST], root_whole[KIND_FIRST], root_snapshots[KIND_SECOND], root_whole[KIND_SECOND],
             root_zero[KIND_SECOND], root_lost[KIND_SECOND], root_mixed[KIND_SECOND]);
    check(straddled_snapshots >= straddle_minimum,
          $sformatf("at least %0d snapshots straddled the reset, %0d did", straddle_minimum, straddled_snapshots));
    check(kind_snapshots[KIND_SECOND] >= trials / 10,
          $sformatf("at least %0d captures at the second edge, %0d", trials / 10, kind_snapshots[KIND_SECOND]));
    check(kind_snapshots[KIND_CLEARED] >= trials / 4,
          $sformatf("at least %0d captures from the third edge on, %0d", trials / 4, kind_snapshots[KIND_CLEARED]));
    check(root_snapshots[KIND_FIRST] >= root_trials / 10,
          $sformatf("at least %0d captures at the first edge with a root at the port, %0d", root_trials / 10, root_snapshots[KIND_FIRST]));
    check(root_snapshots[KIND_SECOND] >= root_trials / 3,
          $sformatf("at least %0d captures at the second edge with a root at the port, %0d", root_trials / 3, root_snapshots[KIND_SECOND]));
    $display("%0d passed, %0d failed", passed, failed);
    finished = 1'b1;
    if (failed != 0) begin
      $fatal(1, "reset skew bench failed");
    end
    $finish;
  end

endmodule
