`timescale 1ps/10fs

module tb_reset_skew;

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
  logic        root_taken;
  logic [1:0]  element_errors;
  logic        tlast_error;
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
    .root_taken(root_taken),
    .element_errors(element_errors),
    .tlast_error(tlast_error),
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

  // the same status registers in RTL, reset two core_clk edges late, so their words at the first and second edge
  // after the fall are those the block held before the reset took effect
  logic        reference_rst_first;
  logic        reference_rst;
  logic [5:0]  reference_status;
  logic [15:0] reference_count;

  always @(posedge core_clk) begin
    reference_rst_first <= rst;
    reference_rst <= reference_rst_first;
  end

  ctrl_regs u_reference (
    .clk(core_clk),
    .rst(reference_rst),
    .start_request(start_request),
    .start_height(start_height),
    .root_taken(root_taken),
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

  task automatic judge(input int kind, input int edge_after, input logic [21:0] word, input logic [21:0] held,
                       input logic [21:0] reference, input bit straddled, input int unseen);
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
    int          unseen;
    if (checking && arrival === 1'b1) begin
      kind = capture_kind;
      edge_after = capture_edge;
      held = capture_word;
      reference = capture_reference;
      straddled = capture_straddled;
      unseen = captures_unseen;
      captures_unseen = 0;
      #1;
      judge(kind, edge_after, {snapshot_status, snapshot_count}, held, reference, straddled, unseen);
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

  bit streaming;

  task automatic error_stream();
    while (streaming) begin
      element_errors = 2'(draw(0, 2));
      @(negedge core_clk);
    end
    element_errors = 2'd0;
  endtask

  // a live status with many bits set: a batch running, finished or refused, with errors counted
  task automatic build_status(input int trial);
    int scenario;
    int cycles;
    scenario = draw(0, 2);
    @(negedge core_clk);
    rebuild_edge = edges + 1;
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
    repeat (cycles) begin
      element_errors = 2'(draw(0, 2));
      @(negedge core_clk);
    end
    element_errors = 2'd0;
    if (draw(0, 3) != 0) begin
      tlast_error = 1'b1;
      @(negedge core_clk);
      tlast_error = 1'b0;
    end
    if (scenario == 1) begin
      root_taken = 1'b1;
      @(negedge core_clk);
      root_taken = 1'b0;
    end
  endtask

  // the pin falls so that the chosen edge after the fall is the next capture, and for the first edge mostly
  // between the first and the last sink arrival
  task automatic skewed_reset();
    int      seen;
    int      choice;
    int      offset;
    realtime fall;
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
    aimed_edge = (choice < 5) ? 1 : (choice < 8) ? 2 : choice - 5;
    if (aimed_edge == 1 && longest > shortest && draw(0, 4) != 0) begin
      offset = draw(int'(shortest), int'(longest) - 1);
    end else if (aimed_edge == 1) begin
      offset = draw(1, SKEW_MAX);
    end else begin
      offset = draw(1, 887);
    end
    fall = off_grid(capture_time + capture_spacing - (aimed_edge - 1) * CORE_PERIOD - offset);
    wait_until(fall);
    fallen = 1'b1;
    fall_edges = edges;
    rebuild_edge = 0;
    arrival_first = fall + shortest;
    arrival_last = fall + longest;
    core_rst_n = 1'b0;
  endtask

  task automatic release_reset();
    @(negedge core_clk);
    wait_until(off_grid($realtime + draw(1, 880)));
    core_rst_n = 1'b1;
    wait (!rst);
  endtask

  int trials;
  int straddle_minimum;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 400;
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
    end
    for (int i = 0; i < SINKS; i++) begin
      sink_delay[i] = 0;
    end
    ring_phase = off_grid(draw(1, 3999));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    start_request = 1'b0;
    start_height = 5'd0;
    root_taken = 1'b0;
    element_errors = 2'd0;
    tlast_error = 1'b0;
    $display("seed %0d, %0d reset sinks, ring clock phase %0.2f ps", seed, SINKS, ring_phase);
    fork
      run_core_clock();
      run_ring_clock();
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
    for (int trial = 0; trial < trials; trial++) begin
      release_reset();
      core_cycles(draw(4, 40));
      build_status(trial);
      if (draw(0, 1) == 1) begin
        core_cycles(3);
        skewed_reset();
      end else begin
        streaming = 1'b1;
        fork
          error_stream();
        join_none
        skewed_reset();
        core_cycles(draw(0, 2));
        streaming = 1'b0;
      end
      #(draw(RESET_CYCLES, 60) * CORE_PERIOD);
    end
    release_reset();
    repeat (40) @(posedge ring_clk);

    $display("%0d resets, %0d with the capture at the aimed core_clk edge", trials, aimed_hits);
    $display("%0d snapshots: %0d in operation, %0d captured at the first core_clk edge after core_rst_n fell, %0d at the second, %0d from the third on",
             snapshots, kind_snapshots[KIND_LIVE], kind_snapshots[KIND_FIRST], kind_snapshots[KIND_SECOND], kind_snapshots[KIND_CLEARED]);
    for (int kind = KIND_FIRST; kind <= KIND_SECOND; kind++) begin
      $display("%0s edge: %0d with the status from before the reset, %0d cleared, %0d mixed", (kind == KIND_FIRST) ? "first" : "second",
               whole_snapshots[kind], zero_snapshots[kind], mixed_snapshots[kind]);
    end
    $display("%0d snapshots straddled the reset (captured between the first and the last sink arrival, at least %0d required), %0d of them mixed",
             straddled_snapshots, straddle_minimum, straddled_mixed);
    check(straddled_snapshots >= straddle_minimum,
          $sformatf("at least %0d snapshots straddled the reset, %0d did", straddle_minimum, straddled_snapshots));
    check(kind_snapshots[KIND_SECOND] >= trials / 10,
          $sformatf("at least %0d captures at the second edge, %0d", trials / 10, kind_snapshots[KIND_SECOND]));
    check(kind_snapshots[KIND_CLEARED] >= trials / 4,
          $sformatf("at least %0d captures from the third edge on, %0d", trials / 4, kind_snapshots[KIND_CLEARED]));
    $display("%0d passed, %0d failed", passed, failed);
    finished = 1'b1;
    if (failed != 0) begin
      $fatal(1, "reset skew bench failed");
    end
    $finish;
  end

endmodule
