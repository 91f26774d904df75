`timescale 1ps/1ps

module tb_control;
  import vcb_pkg::*;

  localparam int CORE_PERIOD = 888;
  localparam int RING_PERIOD = 4000;
  localparam time RING_TIME = 4000;
  localparam int RESET_CYCLES = 4;
  localparam int AGE_LIMIT = 16;
  localparam int AGE_GRACE = 5;
  localparam int PENDING_LIMIT = 8;
  localparam int FRESH_LIMIT = 20;
  localparam int CORE_UP_CYCLES = 20;
  localparam int LATENCY_SAMPLES = 10;
  localparam int DUT_HOP = 1;
  localparam int RING_NODES = 4;
  localparam int ADDRESS_HEIGHT = 0;
  localparam int ADDRESS_CONTROL = 1;
  localparam int ADDRESS_STATUS = 2;
  localparam int ADDRESS_ERRORS = 3;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ELEMENT = 2;
  localparam int STATUS_HEIGHT = 3;
  localparam int STATUS_IGNORED = 4;
  localparam int STATUS_TLAST = 5;
  localparam int STATUS_FRAME = 6;
  localparam int STATUS_FRESH = 7;

  // pins and bench controls
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        neighbour_rst;
  logic [15:0] master_data;
  logic        master_valid;
  logic        root_taken;
  logic [1:0]  element_errors;
  logic        tlast_error;

  // control part of the block
  logic        ring_domain_clk;
  logic        core_rst;
  logic        ring_rst;
  logic [15:0] dut_in_data;
  logic        dut_in_valid;
  logic [15:0] dut_out_data;
  logic        dut_out_valid;
  logic        start_write;
  logic [4:0]  height;
  logic        start_pending;
  logic [5:0]  snapshot_status;
  logic [15:0] snapshot_count;
  logic        snapshot_request_rise;
  logic        snapshot_arrival;
  logic        start_request;
  logic [4:0]  start_height;
  logic        batch_start;
  logic [4:0]  batch_height;
  logic        busy;
  logic [5:0]  status_bits;
  logic [15:0] error_count;
  logic        done;

  vcb_clock_mux u_clock_mux (
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .test_mode(test_mode),
    .clk(ring_domain_clk)
  );

  vcb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  vcb_reset_sync u_ring_reset (
    .clk(ring_domain_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  ring_node u_node (
    .clk(ring_domain_clk),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_data(dut_in_data),
    .ring_in_valid(dut_in_valid),
    .ring_out_data(dut_out_data),
    .ring_out_valid(dut_out_valid),
    .start_write(start_write),
    .height(height),
    .start_pending(start_pending),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .snapshot_request_rise(snapshot_request_rise),
    .snapshot_arrival(snapshot_arrival)
  );

  vcb_start_cdc u_start (
    .ring_clk(ring_domain_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .start_write(start_write),
    .height(height),
    .pending(start_pending),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .start_request(start_request),
    .start_height(start_height)
  );

  vcb_snapshot_cdc u_snapshot (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .status_bits(status_bits),
    .error_count(error_count),
    .ring_clk(ring_domain_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .request_rise(snapshot_request_rise),
    .arrival(snapshot_arrival)
  );

  ctrl_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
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
    .done(done)
  );

  // ring: master, neighbour 1, the block, neighbours 3 and 4, back to the master
  logic [15:0] n3_in_data;
  logic        n3_in_valid;
  logic [15:0] n4_in_data;
  logic        n4_in_valid;
  logic [15:0] back_data;
  logic        back_valid;

  tb_ring_neighbour #(.IDENTITY(16'h1100)) u_n1 (
    .clk(ring_domain_clk),
    .rst(neighbour_rst),
    .in_data(master_data),
    .in_valid(master_valid),
    .out_data(dut_in_data),
    .out_valid(dut_in_valid)
  );

  assign n3_in_data = dut_out_data;
  assign n3_in_valid = dut_out_valid;

  tb_ring_neighbour #(.IDENTITY(16'h3300)) u_n3 (
    .clk(ring_domain_clk),
    .rst(neighbour_rst),
    .in_data(n3_in_data),
    .in_valid(n3_in_valid),
    .out_data(n4_in_data),
    .out_valid(n4_in_valid)
  );

  tb_ring_neighbour #(.IDENTITY(16'h4400)) u_n4 (
    .clk(ring_domain_clk),
    .rst(neighbour_rst),
    .in_data(n4_in_data),
    .in_valid(n4_in_valid),
    .out_data(back_data),
    .out_valid(back_valid)
  );

  // clocks, the ring clock at a random phase
  int          seed;
  int unsigned ring_phase;
  int          plant;

  // the clocks stop at the end, so the run ends with the result line
  bit bench_done;

  initial begin
    bench_done = 1'b0;
    core_clk = 1'b0;
    while (!bench_done) begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("plant=%d", plant)) begin
      plant = 0;
    end
    void'($urandom(seed));
    ring_phase = 2 * $urandom_range(RING_PERIOD / 2 - 1, 1);
    ring_clk = 1'b0;
    #(ring_phase);
    while (!bench_done) begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // clock edges and pin changes fall on even picoseconds and the monitors
  // sample on odd ones, so a pin never changes in the step it is sampled
  function automatic int random_offset(input int period);
    return 2 * int'($urandom_range(period / 2 - 1, 1));
  endfunction

  // results
  int passed;
  int failed;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (at %0t ps)", name, $time);
    end
  endfunction

  // batch control timing seen by the other units
  int   contract_samples;
  int   contract_violations;
  logic batch_start_sampled;
  logic root_sampled;
  logic [4:0] height_at_start;
  bit   powered_up;

  initial begin
    contract_samples = 0;
    contract_violations = 0;
    batch_start_sampled = 1'b0;
    root_sampled = 1'b0;
    powered_up = 1'b0;
  end

  always @(posedge core_clk) begin
    if (powered_up && !core_rst) begin
      if (batch_start) begin
        contract_samples++;
        if (busy || batch_height != height_at_start || u_regs.accept) begin
          contract_violations++;
          $display("batch_start at %0t ps with busy %b, batch_height %0d", $time, busy, batch_height);
        end
      end
      if (batch_start_sampled && !busy) begin
        contract_violations++;
        $display("busy low after batch_start at %0t ps", $time);
      end
      if (root_sampled && (busy || !done)) begin
        contract_violations++;
        $display("busy %b, done %b after the root at %0t ps", busy, done, $time);
      end
    end
    if (u_regs.accept) begin
      height_at_start = start_height;
    end
    batch_start_sampled = batch_start & ~core_rst;
    root_sampled = root_taken & busy & ~core_rst;
  end

  // ring monitors
  logic [15:0] returned [$];
  logic [15:0] forwarded [$];

  always @(negedge ring_domain_clk) begin
    if (back_valid) begin
      returned.push_back(back_data);
    end
    if (dut_out_valid) begin
      forwarded.push_back(dut_out_data);
    end
  end

  // core-side records
  int  batch_starts;
  time batch_start_times [$];
  time acknowledge_rises [$];
  time acknowledge_seen_rises [$];
  logic acknowledge_seen_last;

  initial begin
    batch_starts = 0;
    acknowledge_seen_last = 1'b0;
  end

  // values are sampled before the edge, so each record carries the edge that acts on them
  always @(posedge core_clk) begin
    if (u_regs.accept && !core_rst) begin
      batch_starts++;
      batch_start_times.push_back($time);
    end
    if (start_request && !core_rst) begin
      acknowledge_rises.push_back($time);
    end
  end

  always @(posedge ring_domain_clk) begin
    if (u_start.acknowledge_seen && !acknowledge_seen_last) begin
      acknowledge_seen_rises.push_back($time - RING_TIME);
    end
    acknowledge_seen_last = u_start.acknowledge_seen;
  end

  // snapshot age and round trip
  time held_time;
  time snapshot_time;
  time last_request_rise;
  time last_core_reset_fall;
  time last_ring_release;
  int  round_trip_min;
  int  round_trip_max;
  int  age_max;
  int  age_grace_max;
  int  age_violations;
  int  age_samples;
  int  zero_snapshot_checks;
  int  zero_snapshot_violations;
  bit  ring_timing;

  initial begin
    held_time = 0;
    snapshot_time = 0;
    last_request_rise = 0;
    last_core_reset_fall = 0;
    last_ring_release = 0;
    round_trip_min = 1000;
    round_trip_max = 0;
    age_max = 0;
    age_grace_max = 0;
    age_violations = 0;
    age_samples = 0;
    zero_snapshot_checks = 0;
    zero_snapshot_violations = 0;
    ring_timing = 1'b0;
  end

  always @(posedge core_clk) begin
    if (u_snapshot.capture) begin
      held_time = $time;
    end
  end

  always @(posedge ring_domain_clk) begin
    int age;
    int interval;
    if (snapshot_arrival) begin
      snapshot_time = held_time;
    end
    if (snapshot_request_rise && !ring_rst) begin
      interval = int'(($time - last_request_rise) / RING_TIME);
      if (ring_timing && last_request_rise > last_ring_release && last_request_rise != 0) begin
        round_trip_min = (interval < round_trip_min) ? interval : round_trip_min;
        round_trip_max = (interval > round_trip_max) ? interval : round_trip_max;
      end
      last_request_rise = $time;
    end
    // age of what a read in this cycle would return
    if (ring_timing && !ring_rst && snapshot_time != 0) begin
      age = int'(($time + 2 * RING_TIME - snapshot_time - 1) / RING_TIME);
      // right after a ring reset the snapshot from before it may still be held, with fresh low
      if ($time < last_ring_release + AGE_GRACE * RING_PERIOD) begin
        age_grace_max = (age > age_grace_max) ? age : age_grace_max;
        if (age > AGE_LIMIT && u_node.fresh) begin
          age_violations++;
        end
      end else begin
        age_samples++;
        age_max = (age > age_max) ? age : age_max;
        if (age > AGE_LIMIT) begin
          age_violations++;
        end
      end
    end
  end

  // a snapshot captured from the third core_clk edge after core_rst_n fell shows the cleared state, one captured
  // at the first edge the status from before the reset, whole, and one at the second either of the two
  bit          zero_expected;
  int          core_edges;
  int          fall_edges;
  bit          capture_after_reset;
  int          capture_reset_edge;
  logic [21:0] capture_status;
  int          early_snapshot_checks;
  int          early_snapshot_violations;

  initial begin
    zero_expected = 1'b0;
    core_edges = 0;
    fall_edges = 0;
    capture_after_reset = 1'b0;
    early_snapshot_checks = 0;
    early_snapshot_violations = 0;
  end

  // an edge in the same step as the fall counts before it, whichever of the two runs first, since the
  // registers sample rst there before it changes
  always @(posedge core_clk) begin
    core_edges++;
    if ($time == last_core_reset_fall) begin
      fall_edges = core_edges;
    end
    if (u_snapshot.capture) begin
      capture_reset_edge = core_edges - fall_edges;
      capture_after_reset = zero_expected && capture_reset_edge > 0;
      capture_status = {status_bits, error_count};
    end
    if (batch_start || (!core_rst && (u_regs.clear || element_errors != 2'd0 || tlast_error || root_taken))) begin
      zero_expected = 1'b0;
    end
  end

  // at the second edge the held copy is cleared when rst reached held_rst before the first, as it always does
  // here without wire delays
  always @(posedge ring_domain_clk) begin
    if (snapshot_arrival && capture_after_reset) begin
      if (capture_reset_edge >= 3) begin
        zero_snapshot_checks++;
        if (u_snapshot.held_status != 6'd0 || u_snapshot.held_count != 16'd0) begin
          zero_snapshot_violations++;
        end
      end else begin
        early_snapshot_checks++;
        if ({u_snapshot.held_status, u_snapshot.held_count} != capture_status &&
            !(capture_reset_edge == 2 && u_snapshot.held_status == 6'd0 && u_snapshot.held_count == 16'd0)) begin
          early_snapshot_violations++;
          $display("snapshot captured at core_clk edge %0d after core_rst_n fell: STATUS %b ERRORS %h, status then %b %h",
                   capture_reset_edge, u_snapshot.held_status, u_snapshot.held_count, capture_status[21:16],
                   capture_status[15:0]);
        end
      end
    end
  end

  // port outputs forced low by their own reset
  int done_reset_samples;
  int done_reset_violations;
  int valid_reset_samples;
  int valid_reset_violations;
  logic core_rst_last;
  logic ring_rst_last;

  initial begin
    done_reset_samples = 0;
    done_reset_violations = 0;
    valid_reset_samples = 0;
    valid_reset_violations = 0;
    core_rst_last = 1'b0;
    ring_rst_last = 1'b0;
  end

  always @(negedge core_rst_n) begin
    last_core_reset_fall = $time;
    fall_edges = core_edges;
    zero_expected = 1'b1;
    #1;
    done_reset_samples++;
    if (done) begin
      done_reset_violations++;
    end
  end

  always @(negedge ring_rst_n) begin
    #1;
    valid_reset_samples++;
    if (dut_out_valid) begin
      valid_reset_violations++;
    end
  end

  always @(posedge core_clk) begin
    #1;
    // inside the reset, and the first cycle after it ends; before the first pin reset the synchronizer holds its
    // random power-up value, and done with it
    if (last_core_reset_fall != 0 && (!core_rst_n || core_rst || core_rst_last)) begin
      done_reset_samples++;
      if (done) begin
        done_reset_violations++;
        $display("done high at %0t ps with core_rst_n %b, rst %b", $time, core_rst_n, core_rst);
      end
    end
    core_rst_last = core_rst;
  end

  always @(posedge ring_domain_clk) begin
    #1;
    if (!ring_rst_n || ring_rst || ring_rst_last) begin
      valid_reset_samples++;
      if (dut_out_valid) begin
        valid_reset_violations++;
      end
    end
    if (ring_rst_last && !ring_rst) begin
      last_ring_release = $time;
    end
    ring_rst_last = ring_rst;
  end

  // status as a read would return it, watched every ring cycle
  bit poll_enable;
  bit legal_window;
  int poll_samples;
  int poll_pair_violations;
  int poll_window_violations;
  int poll_count_violations;
  int port_polls;

  initial begin
    poll_enable = 1'b0;
    legal_window = 1'b0;
    poll_samples = 0;
    poll_pair_violations = 0;
    poll_window_violations = 0;
    poll_count_violations = 0;
    port_polls = 0;
  end

  function automatic void judge_status(input logic [15:0] status, input logic [15:0] count);
    if (status[STATUS_BUSY] && status[STATUS_DONE]) begin
      poll_pair_violations++;
    end
    if (legal_window && status[STATUS_FRESH] && !status[STATUS_BUSY]) begin
      poll_window_violations++;
    end
    if ((count != 16'd0) != status[STATUS_ELEMENT]) begin
      poll_count_violations++;
    end
  endfunction

  always @(posedge ring_domain_clk) begin
    if (poll_enable && !ring_rst) begin
      poll_samples++;
      judge_status({8'd0, u_node.fresh, u_node.frame_error, snapshot_status}, snapshot_count);
    end
  end

  always @(posedge core_clk) begin
    if (root_taken) begin
      legal_window = 1'b0;
    end
  end

  // four-phase order on both crossings, sampled before the edge, so a flop
  // that changed at the last edge is checked against the other side's value of then
  int   protocol_violations;
  logic start_request_last;
  logic start_seen_last;
  logic start_acknowledge_last;
  logic start_request_seen_last;
  logic snapshot_request_last;
  logic snapshot_seen_last;
  logic snapshot_acknowledge_last;
  logic snapshot_request_seen_last;
  logic ring_rst_sampled;
  logic core_rst_sampled;

  initial begin
    protocol_violations = 0;
    ring_rst_sampled = 1'b1;
    core_rst_sampled = 1'b1;
  end

  function automatic bit out_of_order(input logic now, input logic last, input logic other_last, input logic rise_needs);
    return (now && !last && (other_last != rise_needs)) || (!now && last && (other_last == rise_needs));
  endfunction

  always @(posedge ring_domain_clk) begin
    if (ring_timing && !ring_rst && !ring_rst_sampled) begin
      if (out_of_order(u_start.request, start_request_last, start_seen_last, 1'b0)) begin
        protocol_violations++;
      end
      if (out_of_order(u_snapshot.request, snapshot_request_last, snapshot_seen_last, 1'b0)) begin
        protocol_violations++;
      end
    end
    start_request_last = u_start.request;
    start_seen_last = u_start.acknowledge_seen;
    snapshot_request_last = u_snapshot.request;
    snapshot_seen_last = u_snapshot.acknowledge_seen;
    ring_rst_sampled = ring_rst;
  end

  always @(posedge core_clk) begin
    if (ring_timing && !core_rst && !core_rst_sampled) begin
      if (out_of_order(u_start.acknowledge, start_acknowledge_last, start_request_seen_last, 1'b1)) begin
        protocol_violations++;
      end
      if (out_of_order(u_snapshot.acknowledge, snapshot_acknowledge_last, snapshot_request_seen_last, 1'b1)) begin
        protocol_violations++;
      end
    end
    start_acknowledge_last = u_start.acknowledge;
    start_request_seen_last = u_start.request_seen;
    snapshot_acknowledge_last = u_snapshot.acknowledge;
    snapshot_request_seen_last = u_snapshot.request_seen;
    core_rst_sampled = core_rst;
  end

  // pending bit at the moment a write executes
  bit height_write_pending;
  bit start_write_pending;

  always @(posedge ring_domain_clk) begin
    if (u_node.height_write) begin
      height_write_pending = start_pending;
    end
    if (start_write) begin
      start_write_pending = start_pending;
    end
  end

  // start latency in ring cycles, counted from the cycle that takes the data word
  typedef struct {
    int  word_cycle;
    time word_time;
    bit  dropped;
    bit  pending_fallen;
  } start_record;

  start_record open_starts [$];
  int ring_cycle;
  int core_up_cycles;
  bit core_reset_fell;
  bit fresh_fall_due;
  bit fresh_fall_dropped;
  int fresh_fall_checks [2];
  int fresh_fall_violations;
  int pending_samples [2];
  int pending_min [2];
  int pending_max [2];
  int fresh_samples [2];
  int fresh_min [2];
  int fresh_max [2];
  int latency_violations;
  int fresh_order_violations;
  int latency_excluded;
  int fresh_superseded;

  initial begin
    ring_cycle = 0;
    core_up_cycles = 0;
    core_reset_fell = 1'b0;
    fresh_fall_due = 1'b0;
    fresh_fall_dropped = 1'b0;
    fresh_fall_violations = 0;
    latency_violations = 0;
    fresh_order_violations = 0;
    latency_excluded = 0;
    fresh_superseded = 0;
    for (int kind = 0; kind < 2; kind++) begin
      fresh_fall_checks[kind] = 0;
      pending_samples[kind] = 0;
      pending_min[kind] = 1000;
      pending_max[kind] = 0;
      fresh_samples[kind] = 0;
      fresh_min[kind] = 1000;
      fresh_max[kind] = 0;
    end
  end

  function automatic string start_kind(input int dropped);
    return (dropped != 0) ? "dropped start" : "start";
  endfunction

  always @(posedge core_clk) begin
    core_up_cycles = core_rst_n ? core_up_cycles + 1 : 0;
  end

  always @(negedge core_rst_n) begin
    core_up_cycles = 0;
    core_reset_fell = 1'b1;
  end

  always @(posedge ring_domain_clk) begin
    int latency;
    int kind;
    ring_cycle++;

    // fresh clear at the write
    if (fresh_fall_due) begin
      fresh_fall_checks[fresh_fall_dropped]++;
      if (u_node.fresh) begin
        fresh_fall_violations++;
        $display("fresh high in the ring cycle after a %s write, at %0t ps", start_kind(int'(fresh_fall_dropped)), $time);
      end
    end
    fresh_fall_due = start_write && powered_up;
    fresh_fall_dropped = start_pending;

    // a reset of either domain before fresh rises ends the measurement
    if (ring_rst || !ring_rst_n || core_reset_fell) begin
      latency_excluded += open_starts.size();
      open_starts.delete();
    end
    core_reset_fell = 1'b0;

    foreach (open_starts[i]) begin
      latency = ring_cycle - open_starts[i].word_cycle;
      kind = int'(open_starts[i].dropped);
      if (!open_starts[i].pending_fallen) begin
        if (!start_pending) begin
          open_starts[i].pending_fallen = 1'b1;
          pending_samples[kind]++;
          pending_min[kind] = (latency < pending_min[kind]) ? latency : pending_min[kind];
          pending_max[kind] = (latency > pending_max[kind]) ? latency : pending_max[kind];
          if (latency > PENDING_LIMIT) begin
            $display("pending bit fell %0d ring cycles after the %s data word of %0t ps (ring cycle %0d), at %0t ps (ring cycle %0d)",
                     latency, start_kind(kind), open_starts[i].word_time, open_starts[i].word_cycle, $time, ring_cycle);
          end
        end else if (latency == PENDING_LIMIT) begin
          latency_violations++;
          $display("pending bit still high in ring cycle %0d after the %s data word of %0t ps (ring cycle %0d), at %0t ps (ring cycle %0d)",
                   latency, start_kind(kind), open_starts[i].word_time, open_starts[i].word_cycle, $time, ring_cycle);
        end
      end
      if (u_node.fresh) begin
        if (!open_starts[i].pending_fallen) begin
          fresh_order_violations++;
          $display("fresh rose with the pending bit high, %0d ring cycles after the %s data word of %0t ps", latency,
                   start_kind(kind), open_starts[i].word_time);
        end
        fresh_samples[kind]++;
        fresh_min[kind] = (latency < fresh_min[kind]) ? latency : fresh_min[kind];
        fresh_max[kind] = (latency > fresh_max[kind]) ? latency : fresh_max[kind];
        if (latency > FRESH_LIMIT) begin
          $display("fresh rose %0d ring cycles after the %s data word of %0t ps (ring cycle %0d), at %0t ps (ring cycle %0d)",
                   latency, start_kind(kind), open_starts[i].word_time, open_starts[i].word_cycle, $time, ring_cycle);
        end
      end else if (latency == FRESH_LIMIT) begin
        latency_violations++;
        $display("fresh still low in ring cycle %0d after the %s data word of %0t ps (ring cycle %0d), at %0t ps (ring cycle %0d)",
                 latency, start_kind(kind), open_starts[i].word_time, open_starts[i].word_cycle, $time, ring_cycle);
      end
    end
    if (u_node.fresh) begin
      open_starts.delete();
    end

    // a start that opens a new handshake restarts the wait for fresh of the ones before it
    if (start_write && !start_pending) begin
      fresh_superseded += open_starts.size();
      open_starts.delete();
    end
    if (start_write && ring_timing && !test_mode && !ring_rst && core_up_cycles >= CORE_UP_CYCLES) begin
      open_starts.push_back('{word_cycle: ring_cycle, word_time: $time, dropped: start_pending, pending_fallen: 1'b0});
    end
  end

  // ring master
  function automatic logic [15:0] command(input int hop, input bit write, input int address);
    return {5'(hop), write, 8'd0, 2'(address)};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_domain_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_run(input int count, input logic [15:0] w0, input logic [15:0] w1,
                          input logic [15:0] w2, input logic [15:0] w3);
    logic [15:0] words [4];
    words[0] = w0;
    words[1] = w1;
    words[2] = w2;
    words[3] = w3;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_domain_clk);
      master_valid = 1'b1;
      master_data = words[i];
    end
    @(negedge ring_domain_clk);
    master_valid = 1'b0;
    master_data = 16'($urandom);
  endtask

  task automatic send_two_frames(input logic [15:0] c0, input logic [15:0] d0, input logic [15:0] c1, input logic [15:0] d1);
    returned.delete();
    forwarded.delete();
    send_run(2, c0, d0, 16'd0, 16'd0);
    send_run(2, c1, d1, 16'd0, 16'd0);
    ring_cycles(RING_NODES + 2);
  endtask

  task automatic access(input int hop, input bit write, input int address, input logic [15:0] data,
                        output logic [15:0] back_command, output logic [15:0] back_word,
                        output int back_count);
    returned.delete();
    forwarded.delete();
    send_run(2, command(hop, write, address), data, 16'd0, 16'd0);
    ring_cycles(RING_NODES + 2);
    back_count = returned.size();
    back_command = (returned.size() > 0) ? returned[0] : 16'hDEAD;
    back_word = (returned.size() > 1) ? returned[1] : 16'hDEAD;
  endtask

  task automatic write_register(input int address, input logic [15:0] data);
    logic [15:0] back_command;
    logic [15:0] back_word;
    int          back_count;
    access(DUT_HOP, 1'b1, address, data, back_command, back_word, back_count);
  endtask

  task automatic read_register(input int address, output logic [15:0] value);
    logic [15:0] back_command;
    logic [15:0] back_word;
    int          back_count;
    access(DUT_HOP, 1'b0, address, 16'h0000, back_command, back_word, back_count);
    value = back_word;
    if (back_count != 2) begin
      check(1'b0, $sformatf("read of address %0d returned %0d words", address, back_count));
    end
  endtask

  task automatic wait_fresh(output logic [15:0] status, input string name);
    for (int i = 0; i < 40; i++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[STATUS_FRESH]) begin
        return;
      end
    end
    check(1'b0, {name, ": fresh never rose"});
  endtask

  task automatic start_batch(input int log_height);
    write_register(ADDRESS_HEIGHT, 16'(log_height));
    write_register(ADDRESS_CONTROL, 16'h0001);
  endtask

  task automatic pulse_root();
    @(negedge core_clk);
    root_taken = 1'b1;
    @(negedge core_clk);
    root_taken = 1'b0;
  endtask

  task automatic finish_batch();
    if (busy) begin
      pulse_root();
    end
    core_cycles(2);
  endtask

  task automatic settle_ring();
    wait (!u_start.pending);
    ring_cycles(24);
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int period);
    ring_rst_n = 1'b0;
    #(RESET_CYCLES * period);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_release();
    @(negedge ring_domain_clk);
    while (ring_rst || !ring_rst_n) begin
      @(negedge ring_domain_clk);
    end
  endtask

  task automatic reset_neighbours();
    neighbour_rst = 1'b1;
    ring_cycles(2);
    neighbour_rst = 1'b0;
  endtask

  // power-up from a random state, both resets together
  task automatic test_power_up();
    logic [15:0] value;
    core_cycles(5 + int'($urandom_range(20)));
    #(random_offset(CORE_PERIOD));
    fork
      core_reset_pulse();
      ring_reset_pulse(RING_PERIOD);
      reset_neighbours();
    join
    wait_ring_release();
    ring_cycles(3);
    ring_timing = 1'b1;
    powered_up = 1'b1;
    check(!busy && !done && error_count == 16'd0 && status_bits == 6'd0, "power-up: core state cleared");
    check(!u_start.pending && !u_node.fresh && !u_node.frame_error, "power-up: ring bits cleared");
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd7, $sformatf("power-up: HEIGHT reads %0d, expected 7", value));
    read_register(ADDRESS_CONTROL, value);
    check(value == 16'd0, "power-up: CONTROL reads 0");
    ring_cycles(16);
    read_register(ADDRESS_STATUS, value);
    check(value[6:0] == 7'd0, $sformatf("power-up: STATUS reads %h", value));
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd0, "power-up: ERRORS reads 0");
  endtask

  // accesses at the executing position, own frame leaving with count 31
  task automatic test_registers();
    logic [15:0] back_command;
    logic [15:0] back_word;
    logic [15:0] value;
    logic [15:0] status_before;
    int          back_count;
    logic [15:0] expected_command;
    int          executed_before [3];
    int          starts_before;

    executed_before[0] = u_n1.executed;
    executed_before[1] = u_n3.executed;
    executed_before[2] = u_n4.executed;
    access(DUT_HOP, 1'b1, ADDRESS_HEIGHT, 16'd10, back_command, back_word, back_count);
    check(back_count == 2, "write HEIGHT: frame returns whole");
    check(back_command[15:11] == 5'(DUT_HOP - RING_NODES), $sformatf("write HEIGHT: returned hop %0d", back_command[15:11]));
    check(back_word == 16'd10, "write HEIGHT: data word forwarded unchanged");
    check(forwarded.size() == 2 && forwarded[0][15:11] == 5'd31, "own frame leaves the block with hop count 31");
    expected_command = command(DUT_HOP, 1'b1, ADDRESS_HEIGHT);
    check(forwarded.size() == 2 && forwarded[0][10:0] == expected_command[10:0], "own frame: command fields kept");
    check(u_n1.executed == executed_before[0] && u_n3.executed == executed_before[1] && u_n4.executed == executed_before[2],
          "own frame executed by no other node");
    check(height == 5'd10, "write HEIGHT: register written");

    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd10, $sformatf("read HEIGHT: %0d, expected 10", value));

    write_register(ADDRESS_HEIGHT, 16'hFFEA);
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'h000A, $sformatf("HEIGHT keeps bits 4:0 only, read %h", value));

    read_register(ADDRESS_CONTROL, value);
    check(value == 16'd0, "read CONTROL: no handshake pending");

    starts_before = batch_starts;
    write_register(ADDRESS_CONTROL, 16'hFFFE);
    ring_cycles(20);
    check(batch_starts == starts_before && !u_start.pending, "CONTROL write with bit 0 clear starts nothing");

    read_register(ADDRESS_STATUS, status_before);
    check(status_before[15:8] == 8'd0, "STATUS: unlisted bits read 0");
    write_register(ADDRESS_STATUS, 16'hFFBF);
    read_register(ADDRESS_STATUS, value);
    check(value == status_before, "STATUS: write without bit 6 changes nothing");

    write_register(ADDRESS_ERRORS, 16'h1234);
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd0, "ERRORS: write ignored");
  endtask

  // frames for other positions pass with their count decremented
  task automatic test_passing();
    logic [15:0] back_command;
    logic [15:0] back_word;
    int          back_count;
    int          hops [3];
    logic [4:0]  height_before;
    int          starts_before;
    int          executed_before;
    hops[0] = 0;
    hops[1] = 2;
    hops[2] = 3;
    for (int i = 0; i < 3; i++) begin
      height_before = height;
      starts_before = batch_starts;
      executed_before = (i == 0) ? u_n1.executed : (i == 1) ? u_n3.executed : u_n4.executed;
      access(hops[i], 1'b1, ADDRESS_HEIGHT, 16'h0A50 + 16'(i), back_command, back_word, back_count);
      check(forwarded.size() == 2 && forwarded[0][15:11] == 5'(hops[i] - 2),
            $sformatf("frame for hop %0d passes with count %0d", hops[i], hops[i] - 2));
      check(forwarded.size() == 2 && forwarded[1] == 16'h0A50 + 16'(i), $sformatf("frame for hop %0d: data word unchanged", hops[i]));
      check(height == height_before, $sformatf("frame for hop %0d: HEIGHT not written", hops[i]));
      check(back_command[15:11] == 5'(hops[i] - RING_NODES), $sformatf("frame for hop %0d returns with count reduced by %0d", hops[i], RING_NODES));
      if (i == 0) begin
        check(u_n1.executed == executed_before + 1 && u_n1.registers[0] == 16'h0A50, "hop 0 executed by the first neighbour");
      end else if (i == 1) begin
        check(u_n3.executed == executed_before + 1 && u_n3.registers[0] == 16'h0A51, "hop 2 executed by the node after the block");
      end else begin
        check(u_n4.executed == executed_before + 1 && u_n4.registers[0] == 16'h0A52, "hop 3 executed by the last node");
      end

      access(hops[i], 1'b0, ADDRESS_STATUS, 16'h5A5A, back_command, back_word, back_count);
      if (i == 0) begin
        check(forwarded.size() == 2 && forwarded[1] == u_n1.registers[2], "read for hop 0: neighbour's value passes the block unchanged");
      end else begin
        check(forwarded.size() == 2 && forwarded[1] == 16'h5A5A, $sformatf("read for hop %0d: data word not replaced by the block", hops[i]));
      end

      access(hops[i], 1'b1, ADDRESS_CONTROL, 16'h0001, back_command, back_word, back_count);
      ring_cycles(20);
      check(batch_starts == starts_before && !u_start.pending, $sformatf("start for hop %0d does not start the block", hops[i]));
    end
  endtask

  // lone words and runs longer than two
  task automatic test_framing();
    logic [15:0] value;
    logic [15:0] lone;
    int          errors_before [3];

    write_register(ADDRESS_HEIGHT, 16'd12);
    errors_before[0] = u_n1.frame_errors;
    errors_before[1] = u_n3.frame_errors;
    errors_before[2] = u_n4.frame_errors;
    returned.delete();
    forwarded.delete();
    send_run(1, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'd0, 16'd0, 16'd0);
    ring_cycles(RING_NODES + 2);
    check(height == 5'd12, "lone word: not executed");
    check(u_node.frame_error, "lone word: frame_error set");
    lone = command(DUT_HOP, 1'b1, ADDRESS_HEIGHT);
    check(forwarded.size() == 1 && forwarded[0] == {5'd31, lone[10:0]},
          "lone word: forwarded with its count decremented");
    check(u_n1.frame_errors == errors_before[0] + 1 && u_n3.frame_errors == errors_before[1] + 1 && u_n4.frame_errors == errors_before[2] + 1,
          "lone word: every node flags it");
    read_register(ADDRESS_STATUS, value);
    check(value[STATUS_FRAME], "lone word: STATUS bit 6 reads 1");
    write_register(ADDRESS_STATUS, 16'hFFBF);
    read_register(ADDRESS_STATUS, value);
    check(value[STATUS_FRAME], "frame_error kept by a STATUS write with bit 6 clear");
    write_register(ADDRESS_STATUS, 16'h0040);
    read_register(ADDRESS_STATUS, value);
    check(!value[STATUS_FRAME], "frame_error cleared by writing 1");

    returned.delete();
    forwarded.delete();
    send_run(3, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'd13, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'd0);
    ring_cycles(RING_NODES + 2);
    check(height == 5'd13, "three words: the leading frame is taken");
    check(u_node.frame_error, "three words: frame_error set");
    check(forwarded.size() == 3 && forwarded[2] == command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), "three words: third forwarded unchanged");
    write_register(ADDRESS_STATUS, 16'h0040);

    returned.delete();
    forwarded.delete();
    send_run(4, command(DUT_HOP, 1'b0, ADDRESS_HEIGHT), 16'h7777, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'd9);
    ring_cycles(RING_NODES + 2);
    check(height == 5'd13, "four words: third and fourth not executed");
    check(forwarded.size() == 4 && forwarded[1] == 16'd13, "four words: the leading read is answered");
    check(forwarded.size() == 4 && forwarded[2] == command(DUT_HOP, 1'b1, ADDRESS_HEIGHT) && forwarded[3] == 16'd9,
          "four words: extra words forwarded unchanged");
    check(u_node.frame_error, "four words: frame_error set");
    write_register(ADDRESS_STATUS, 16'h0040);

    write_register(ADDRESS_HEIGHT, 16'd14);
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd14 && !u_node.frame_error, "access after framing errors is taken correctly");
  endtask

  // start handling in the core
  task automatic test_start_rules();
    logic [15:0] status;
    logic [15:0] value;
    int          starts_before;
    int          heights [4];

    write_register(ADDRESS_HEIGHT, 16'd9);
    send_two_frames(command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, command(DUT_HOP, 1'b0, ADDRESS_CONTROL), 16'h0000);
    check(returned.size() == 4 && returned[3] == 16'd1, "CONTROL reads the pending bit during the handshake");
    wait_fresh(status, "legal start");
    check(status[STATUS_BUSY] && !status[STATUS_DONE], "legal start: busy");
    check(batch_height == 5'd9, "legal start: batch height taken from HEIGHT");

    @(negedge core_clk);
    element_errors = 2'd1;
    core_cycles(3);
    element_errors = 2'd0;
    tlast_error = 1'b1;
    core_cycles(1);
    tlast_error = 1'b0;
    starts_before = batch_starts;
    write_register(ADDRESS_HEIGHT, 16'd11);
    write_register(ADDRESS_CONTROL, 16'h0001);
    wait_fresh(status, "start while busy");
    check(batch_starts == starts_before, "start while busy: no batch start");
    check(status[5:0] == 6'b110101, $sformatf("start while busy: status %b", status[5:0]));
    check(batch_height == 5'd9 && error_count == 16'd3, "start while busy: nothing else changed");
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd3, "ERRORS reads the count of the running batch");

    pulse_root();
    check(!busy && done, "root taken: busy falls, done rises");
    ring_cycles(16);
    read_register(ADDRESS_STATUS, status);
    check(status[5:0] == 6'b110110, $sformatf("after root: status %b", status[5:0]));

    heights[0] = 6;
    heights[1] = 21;
    heights[2] = 0;
    heights[3] = 31;
    for (int i = 0; i < 4; i++) begin
      starts_before = batch_starts;
      start_batch(heights[i]);
      wait_fresh(status, "illegal start");
      check(batch_starts == starts_before, $sformatf("height %0d refused", heights[i]));
      check(status[5:0] == 6'b001000, $sformatf("height %0d: status %b", heights[i], status[5:0]));
      check(error_count == 16'd0 && !done, $sformatf("height %0d: ERRORS and done cleared", heights[i]));
    end

    start_batch(7);
    wait_fresh(status, "height 7");
    check(status[5:0] == 6'b000001 && batch_height == 5'd7, "height 7 accepted, height_error cleared");
    finish_batch();
    start_batch(20);
    wait_fresh(status, "height 20");
    check(status[5:0] == 6'b000001 && batch_height == 5'd20, "height 20 accepted");
    finish_batch();

    // a HEIGHT write inside the handshake affects only the next start
    settle_ring();
    starts_before = batch_starts;
    write_register(ADDRESS_HEIGHT, 16'd12);
    send_two_frames(command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'd15);
    check(height_write_pending, "HEIGHT written while the handshake is open");
    wait_fresh(status, "HEIGHT during handshake");
    check(batch_starts == starts_before + 1 && batch_height == 5'd12, "HEIGHT written during the handshake leaves the open start alone");
    finish_batch();
    settle_ring();
    write_register(ADDRESS_CONTROL, 16'h0001);
    wait_fresh(status, "next start");
    check(batch_starts == starts_before + 2 && batch_height == 5'd15, "the next start takes the new HEIGHT");
    finish_batch();

    // a start written while the pending bit is 1 is dropped
    settle_ring();
    starts_before = batch_starts;
    send_two_frames(command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001);
    check(start_write_pending, "second start written while pending");
    wait_fresh(status, "start during handshake");
    settle_ring();
    check(batch_starts == starts_before + 1, "start written while pending is dropped");
    check(!status[STATUS_IGNORED] && status[STATUS_BUSY], "dropped start leaves no start_ignored");
    finish_batch();
  endtask

  // a second start in each ring cycle after the first, against an own model of the open handshake
  time handshake_closed;
  bit  handshake_seen;
  bit  handshake_arm;

  initial begin
    handshake_arm = 1'b0;
  end

  always @(posedge ring_domain_clk) begin
    if (start_write && handshake_arm) begin
      handshake_arm = 1'b0;
      handshake_seen = 1'b0;
      handshake_closed = 0;
    end
    if (u_start.acknowledge_seen) begin
      handshake_seen = 1'b1;
    end else if (handshake_seen && handshake_closed == 0) begin
      handshake_closed = $time;
    end
  end

  task automatic test_second_start();
    logic [15:0] status;
    time         second_time;
    int          starts_before;
    bit          open;
    for (int gap = 0; gap < 9; gap++) begin
      settle_ring();
      finish_batch();
      write_register(ADDRESS_HEIGHT, 16'd10);
      settle_ring();
      starts_before = batch_starts;
      returned.delete();
      handshake_arm = 1'b1;
      send_run(2, command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, 16'd0, 16'd0);
      ring_cycles(gap);
      fork
        send_run(2, command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, 16'd0, 16'd0);
        begin
          @(posedge ring_domain_clk);
          while (!start_write) begin
            @(posedge ring_domain_clk);
          end
          second_time = $time;
        end
      join
      ring_cycles(RING_NODES + 2);
      settle_ring();
      open = (handshake_closed == 0) || (second_time < handshake_closed);
      wait_fresh(status, "second start");
      if (open) begin
        check(batch_starts == starts_before + 1 && !status[STATUS_IGNORED],
              $sformatf("second start %0d cycles after the first, handshake open: dropped", gap + 3));
      end else begin
        check(batch_starts == starts_before + 1 && status[STATUS_IGNORED],
              $sformatf("second start %0d cycles after the first, handshake closed: ignored while busy", gap + 3));
      end
    end
    finish_batch();
  endtask

  // starts dropped while the handshake is open, each at another phase of the core clock
  task automatic test_dropped_starts();
    logic [15:0] status;
    int          gap;
    int          starts_before;
    for (int trial = 0; trial < 12; trial++) begin
      settle_ring();
      finish_batch();
      ring_cycles(int'($urandom_range(9)));
      starts_before = batch_starts;
      gap = trial % 2;
      send_run(2, command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, 16'd0, 16'd0);
      ring_cycles(gap);
      send_run(2, command(DUT_HOP, 1'b1, ADDRESS_CONTROL), 16'h0001, 16'd0, 16'd0);
      ring_cycles(RING_NODES + 2);
      check(start_write_pending, $sformatf("start %0d cycles after an open one written while pending", gap + 3));
      wait_fresh(status, "dropped start");
      check(batch_starts == starts_before + 1 && status[STATUS_BUSY] && !status[STATUS_IGNORED],
            $sformatf("start %0d cycles after an open one: dropped", gap + 3));
    end
    finish_batch();
  endtask

  // status polled every ring cycle across batch start and end
  bit poller_run;
  bit start_now;

  // the only user of the ring master while it runs, so the start goes through it too
  task automatic port_poller();
    logic [15:0] status;
    while (poller_run) begin
      if (start_now) begin
        write_register(ADDRESS_CONTROL, 16'h0001);
        start_now = 1'b0;
        legal_window = 1'b1;
      end else begin
        read_register(ADDRESS_STATUS, status);
        port_polls++;
        if (status[STATUS_BUSY] && status[STATUS_DONE]) begin
          poll_pair_violations++;
        end
        if (legal_window && status[STATUS_FRESH] && !status[STATUS_BUSY]) begin
          poll_window_violations++;
        end
      end
    end
  endtask

  task automatic test_polling();
    for (int b = 0; b < 6; b++) begin
      settle_ring();
      write_register(ADDRESS_HEIGHT, 16'(7 + b));
      ring_cycles(int'($urandom_range(7)));
      poll_enable = 1'b1;
      poller_run = 1'b1;
      start_now = 1'b1;
      fork
        port_poller();
      join_none
      wait (busy);
      core_cycles(int'($urandom_range(400, 20)));
      @(negedge core_clk);
      element_errors = 2'($urandom_range(2, 1));
      core_cycles(int'($urandom_range(5, 1)));
      element_errors = 2'd0;
      core_cycles(int'($urandom_range(300, 10)));
      #(random_offset(CORE_PERIOD));
      pulse_root();
      ring_cycles(40);
      poller_run = 1'b0;
      ring_cycles(12);
      poll_enable = 1'b0;
    end
    check(poll_samples > 0 && poll_pair_violations == 0,
          $sformatf("polling: busy and done never both 1 (%0d ring cycles, %0d port reads)", poll_samples, port_polls));
    check(poll_window_violations == 0, "polling: busy reads 1 once fresh rises after a legal start, until the root");
    check(poll_count_violations == 0, "polling: ERRORS and element_error always from one snapshot");
  endtask

  // saturating error count
  task automatic drive_errors(input int cycles, input logic [1:0] value);
    @(negedge core_clk);
    element_errors = value;
    core_cycles(cycles);
    element_errors = 2'd0;
  endtask

  task automatic test_saturation();
    logic [15:0] status;
    logic [15:0] value;

    settle_ring();
    start_batch(16);
    wait_fresh(status, "saturation batch");
    drive_errors(32767, 2'd2);
    check(error_count == 16'hFFFE, $sformatf("count after 32767 double errors: %h", error_count));
    drive_errors(1, 2'd2);
    check(error_count == 16'hFFFF, "0xFFFE rising by two stops at 0xFFFF");
    drive_errors(1, 2'd2);
    check(error_count == 16'hFFFF, "0xFFFF rising by two stays");
    drive_errors(1, 2'd1);
    check(error_count == 16'hFFFF, "0xFFFF rising by one stays");
    drive_errors(40, 2'd2);
    check(error_count == 16'hFFFF, "0xFFFF never wraps");
    ring_cycles(16);
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'hFFFF, $sformatf("ERRORS reads %h, expected FFFF", value));
    read_register(ADDRESS_STATUS, status);
    check(status[STATUS_ELEMENT], "saturated batch: element_error set");
    finish_batch();

    start_batch(16);
    wait_fresh(status, "second saturation batch");
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd0, "accepted start clears ERRORS");
    drive_errors(32767, 2'd2);
    drive_errors(1, 2'd1);
    check(error_count == 16'hFFFF, "0xFFFE rising by one reaches 0xFFFF");
    drive_errors(3, 2'd1);
    check(error_count == 16'hFFFF, "count stays at 0xFFFF");
    finish_batch();
  endtask

  // ring reset alone in each cycle of a frame, then the first frame after release
  task automatic test_ring_reset_frame();
    logic [15:0] back_command;
    logic [15:0] back_word;
    logic [15:0] value;
    int          back_count;
    int          n3_before;
    int          n4_before;
    logic [15:0] n3_register_before;
    logic [15:0] frame_data;
    int          starts_before;
    bit          busy_before;

    for (int offset = -1; offset <= 3; offset++) begin
      settle_ring();
      write_register(ADDRESS_HEIGHT, 16'd12);
      n3_before = u_n3.executed;
      n4_before = u_n4.executed;
      n3_register_before = u_n3.registers[0];
      starts_before = batch_starts;
      busy_before = busy;
      // the data word looks like a command for the next node, to expose a lost pairing
      frame_data = command(0, 1'b1, ADDRESS_HEIGHT) | 16'(offset + 1);
      fork
        begin
          returned.delete();
          send_run(2, command(2, 1'b1, ADDRESS_HEIGHT), frame_data, 16'd0, 16'd0);
        end
        begin
          // the command is at the block's input one cycle after the master drives it
          @(posedge ring_domain_clk);
          repeat (offset + 1) @(posedge ring_domain_clk);
          #(random_offset(RING_PERIOD));
          ring_reset_pulse(RING_PERIOD);
        end
      join
      wait_ring_release();
      check(height == 5'd7 && !u_start.pending && !u_node.fresh && !u_node.frame_error,
            $sformatf("ring reset at frame cycle %0d: HEIGHT 7, pending, fresh and frame_error clear", offset));
      access(DUT_HOP, 1'b1, ADDRESS_HEIGHT, 16'd11, back_command, back_word, back_count);
      check(height == 5'd11 && back_count == 2 && back_word == 16'd11,
            $sformatf("ring reset at frame cycle %0d: first frame after release taken", offset));
      read_register(ADDRESS_HEIGHT, value);
      check(value == 16'd11, $sformatf("ring reset at frame cycle %0d: read back %0d", offset, value));
      check(u_n4.executed == n4_before, $sformatf("ring reset at frame cycle %0d: no stray execution downstream", offset));
      check((u_n3.executed == n3_before && u_n3.registers[0] == n3_register_before) ||
            (u_n3.executed == n3_before + 1 && u_n3.registers[0] == frame_data),
            $sformatf("ring reset at frame cycle %0d: cut frame executed whole or not at all", offset));
      check(batch_starts == starts_before && busy == busy_before, $sformatf("ring reset at frame cycle %0d: core unaffected", offset));
    end
  endtask

  // ring reset alone under a continuous stream of frames, so it begins and ends in every word position
  bit stream_run;
  int stream_sent;

  task automatic frame_stream();
    stream_sent = 0;
    while (stream_run) begin
      send_run(2, command(DUT_HOP, 1'b1, ADDRESS_HEIGHT), 16'(8 + stream_sent % 16), 16'd0, 16'd0);
      stream_sent++;
    end
  endtask

  task automatic test_ring_reset_stream();
    logic [15:0] value;
    int          n3_before;
    int          n4_before;
    int          released_words;
    for (int offset = 0; offset < 6; offset++) begin
      settle_ring();
      n3_before = u_n3.executed;
      n4_before = u_n4.executed;
      stream_run = 1'b1;
      fork
        frame_stream();
      join_none
      ring_cycles(8 + offset);
      #(random_offset(RING_PERIOD));
      ring_reset_pulse(RING_PERIOD);
      wait_ring_release();
      // nothing leaves the block before it has seen an idle cycle
      released_words = 0;
      while (dut_in_valid) begin
        @(negedge ring_domain_clk);
        if (dut_out_valid) begin
          released_words++;
        end
      end
      ring_cycles(12);
      stream_run = 1'b0;
      wait (!master_valid);
      ring_cycles(RING_NODES + 4);
      check(released_words == 0, $sformatf("stream across a ring reset (%0d): nothing forwarded before the first idle", offset));
      check(!u_node.frame_error, $sformatf("stream across a ring reset (%0d): a frame cut by the reset raises no framing error in the block", offset));
      check(height == 5'(8 + (stream_sent - 1) % 16), $sformatf("stream across a ring reset (%0d): frames after the release are taken", offset));
      check(u_n3.executed == n3_before && u_n4.executed == n4_before, $sformatf("stream across a ring reset (%0d): no stray execution downstream", offset));
      read_register(ADDRESS_HEIGHT, value);
      check(value == 16'(8 + (stream_sent - 1) % 16), $sformatf("stream across a ring reset (%0d): read back", offset));
      write_register(ADDRESS_STATUS, 16'h0040);
    end
  endtask

  // core reset alone in each ring cycle of a start handshake
  int in_flight_cases;
  int in_flight_lost;

  task automatic test_core_reset_start();
    logic [15:0] status;
    time         write_time;
    time         fall_time;
    time         post_acknowledge;
    int          starts_before;
    int          starts_after;
    bit          taken_before;
    bit          seen_before_reset;
    bit          seen_pre;
    int          expected;
    int          k;
    int          phase;
    string       kind;

    in_flight_cases = 0;
    in_flight_lost = 0;
    // every ring cycle of the handshake at a random phase, then early phases of its first cycle
    for (int trial = 0; trial < 20; trial++) begin
      k = (trial < 14) ? trial : 0;
      phase = (trial < 14) ? random_offset(RING_PERIOD) : 250 * (trial - 13);
      settle_ring();
      finish_batch();
      write_register(ADDRESS_HEIGHT, 16'd8);
      acknowledge_rises.delete();
      acknowledge_seen_rises.delete();
      batch_start_times.delete();
      starts_before = batch_starts;
      fork
        write_register(ADDRESS_CONTROL, 16'h0001);
      join_none
      @(posedge ring_domain_clk);
      while (!start_write) begin
        @(posedge ring_domain_clk);
      end
      write_time = $time;
      repeat (k) @(posedge ring_domain_clk);
      #(phase);
      fall_time = $time;
      core_reset_pulse();
      ring_cycles(40);
      settle_ring();

      taken_before = 1'b0;
      post_acknowledge = 0;
      foreach (acknowledge_rises[i]) begin
        if (acknowledge_rises[i] > write_time && acknowledge_rises[i] < fall_time) begin
          taken_before = 1'b1;
        end
        if (acknowledge_rises[i] > fall_time && post_acknowledge == 0) begin
          post_acknowledge = acknowledge_rises[i];
        end
      end
      seen_pre = 1'b0;
      seen_before_reset = 1'b0;
      foreach (acknowledge_seen_rises[i]) begin
        if (acknowledge_seen_rises[i] > write_time && (post_acknowledge == 0 || acknowledge_seen_rises[i] < post_acknowledge)) begin
          seen_pre = 1'b1;
          if (acknowledge_seen_rises[i] < fall_time) begin
            seen_before_reset = 1'b1;
          end
        end
      end
      starts_after = 0;
      foreach (batch_start_times[i]) begin
        if (batch_start_times[i] > fall_time) begin
          starts_after++;
        end
      end
      expected = seen_pre ? 0 : 1;
      if (!taken_before) begin
        kind = "not yet taken by the core";
      end else if (seen_before_reset) begin
        kind = "seen acknowledged by the ring node";
      end else begin
        kind = "acknowledge in flight";
        in_flight_cases++;
        if (seen_pre) begin
          in_flight_lost++;
        end
      end
      $display("core reset %0d ring cycles and %0d ps after the start write: %s, carried out %0d time(s) after the reset",
               k, phase, kind, starts_after);
      if (plant == 1 && trial == 0) begin
        expected = 1 - expected;
      end
      check(starts_after == expected, $sformatf("core reset in handshake cycle %0d (%s): carried out %0d, expected %0d", k, kind, starts_after, expected));
      check(busy == (expected == 1), $sformatf("core reset in handshake cycle %0d: busy %0d", k, busy));
      wait_fresh(status, "core reset in handshake");
      check(status[STATUS_BUSY] == (expected == 1) && !status[STATUS_DONE] && status[5:2] == 4'd0,
            $sformatf("core reset in handshake cycle %0d: STATUS %b", k, status[5:0]));
      if (!taken_before) begin
        check(starts_after == 1, $sformatf("core reset in handshake cycle %0d: a start the core had not taken is carried out once", k));
      end
      if (seen_before_reset) begin
        check(starts_after == 0, $sformatf("core reset in handshake cycle %0d: a start seen acknowledged is lost", k));
      end
    end
  endtask

  // ring reset alone in each ring cycle of a start handshake
  task automatic test_ring_reset_start();
    logic [15:0] status;
    time         write_time;
    int          starts_before;
    int          starts_after;

    for (int k = 0; k < 12; k++) begin
      settle_ring();
      finish_batch();
      write_register(ADDRESS_HEIGHT, 16'd9);
      starts_before = batch_starts;
      fork
        write_register(ADDRESS_CONTROL, 16'h0001);
      join_none
      @(posedge ring_domain_clk);
      while (!start_write) begin
        @(posedge ring_domain_clk);
      end
      write_time = $time;
      repeat (k) @(posedge ring_domain_clk);
      #(random_offset(RING_PERIOD));
      ring_reset_pulse(RING_PERIOD);
      wait_ring_release();
      check(!u_start.pending && height == 5'd7, $sformatf("ring reset in handshake cycle %0d: pending clear and HEIGHT 7 after release", k));
      ring_cycles(40);
      starts_after = batch_starts - starts_before;
      check(starts_after == 0 || starts_after == 1, $sformatf("ring reset in handshake cycle %0d: start carried out at most once", k));
      wait_fresh(status, "ring reset in handshake");
      check(status[STATUS_BUSY] == (starts_after == 1), $sformatf("ring reset in handshake cycle %0d: STATUS tells whether it was carried out", k));
      $display("ring reset %0d ring cycles after the start write: carried out %0d time(s)", k, starts_after);
    end
  endtask

  // core reset alone in mid-batch, ring running through it
  task automatic test_core_reset_batch();
    logic [15:0] status;
    logic [15:0] value;
    logic [5:0]  status_before;
    logic [15:0] count_before;
    logic [15:0] back_command;
    logic [15:0] back_word;
    int          back_count;
    int          executed_before;

    settle_ring();
    start_batch(10);
    wait_fresh(status, "batch before core reset");
    pulse_root();
    check(done, "done port high after the root");
    #(random_offset(CORE_PERIOD));
    core_reset_pulse();
    ring_cycles(20);
    check(!done && !busy && status_bits == 6'd0, "core reset after done: done falls and stays low");

    start_batch(10);
    wait_fresh(status, "batch in core reset");
    drive_errors(50, 2'd1);
    tlast_error = 1'b1;
    core_cycles(1);
    tlast_error = 1'b0;
    ring_cycles(10);
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd50, "errors counted before the core reset");
    // the pin falls in the core cycle whose edge captures a snapshot
    @(negedge core_clk);
    while (!(u_snapshot.request_seen && !u_snapshot.acknowledge)) begin
      @(negedge core_clk);
    end
    #2;
    status_before = status_bits;
    count_before = error_count;
    core_reset_pulse();
    check(status_before[STATUS_BUSY] && count_before == 16'd50 && u_snapshot.held_status == status_before &&
          u_snapshot.held_count == count_before, "capture in the first core reset cycle takes the status from before the reset, whole");
    core_cycles(4);
    start_batch(10);
    wait_fresh(status, "batch after capture reset");
    drive_errors(50, 2'd1);
    ring_cycles(10);
    executed_before = u_n3.executed;
    fork
      begin
        ring_cycles(1);
        #(random_offset(RING_PERIOD));
        core_reset_pulse();
      end
      access(2, 1'b1, ADDRESS_CONTROL, 16'h0077, back_command, back_word, back_count);
    join
    check(u_n3.executed == executed_before + 1, "ring keeps running through a core reset");
    ring_cycles(20);
    check(!busy && error_count == 16'd0, "core reset abandons the batch");
    read_register(ADDRESS_STATUS, status);
    check(status[5:0] == 6'd0, $sformatf("snapshot after core reset: STATUS %b", status[5:0]));
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd0, "snapshot after core reset: ERRORS 0");
  endtask

  // both resets together in mid-batch
  task automatic test_both_resets();
    logic [15:0] status;
    logic [15:0] value;
    settle_ring();
    start_batch(15);
    wait_fresh(status, "batch before both resets");
    drive_errors(7, 2'd2);
    #(random_offset(RING_PERIOD));
    fork
      core_reset_pulse();
      ring_reset_pulse(RING_PERIOD);
    join
    wait_ring_release();
    ring_cycles(2);
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd7, "both resets: HEIGHT 7");
    check(!busy && !done && !u_start.pending, "both resets: idle");
    wait_fresh(status, "after both resets");
    check(status[6:0] == 7'd0, $sformatf("both resets: STATUS %b", status[6:0]));
    read_register(ADDRESS_ERRORS, value);
    check(value == 16'd0, "both resets: ERRORS 0");
  endtask

  // test mode, with the ring domain on core_clk
  task automatic test_test_mode();
    logic [15:0] status;
    logic [15:0] value;
    ring_timing = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(2);
    test_mode = 1'b1;
    core_cycles(2);
    fork
      core_reset_pulse();
      ring_reset_pulse(CORE_PERIOD);
      reset_neighbours();
    join
    wait_ring_release();
    ring_cycles(2);
    write_register(ADDRESS_HEIGHT, 16'd13);
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd13, "test mode: HEIGHT written and read on core_clk");
    write_register(ADDRESS_CONTROL, 16'h0001);
    wait_fresh(status, "test mode start");
    check(status[STATUS_BUSY] && batch_height == 5'd13, "test mode: start crosses and the batch begins");
    pulse_root();
    wait_fresh(status, "test mode done");
    core_cycles(40);
    read_register(ADDRESS_STATUS, status);
    check(status[STATUS_DONE] && !status[STATUS_BUSY], "test mode: done reads back");

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(2);
    test_mode = 1'b0;
    ring_cycles(2);
    fork
      core_reset_pulse();
      ring_reset_pulse(RING_PERIOD);
      reset_neighbours();
    join
    wait_ring_release();
    ring_cycles(2);
    read_register(ADDRESS_HEIGHT, value);
    check(value == 16'd7, "back in functional mode: HEIGHT 7");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    neighbour_rst = 1'b1;
    master_valid = 1'b0;
    master_data = 16'd0;
    root_taken = 1'b0;
    element_errors = 2'd0;
    tlast_error = 1'b0;
    #1;
    $display("seed %0d, ring clock phase %0d ps", seed, ring_phase);

    test_power_up();
    test_registers();
    test_passing();
    test_framing();
    test_start_rules();
    test_second_start();
    test_dropped_starts();
    test_polling();
    test_saturation();
    test_ring_reset_frame();
    test_ring_reset_stream();
    test_core_reset_start();
    test_ring_reset_start();
    test_core_reset_batch();
    test_both_resets();
    test_test_mode();

    check(done_reset_samples > 0 && done_reset_violations == 0,
          $sformatf("done low from the cycle core_rst_n falls to the first cycle after the reset (%0d samples)", done_reset_samples));
    check(valid_reset_samples > 0 && valid_reset_violations == 0,
          $sformatf("ring_out_valid low from the cycle ring_rst_n falls to the first cycle after the reset (%0d samples)", valid_reset_samples));
    check(age_samples > 0 && age_violations == 0, $sformatf("snapshot never older than %0d ring cycles (max %0d over %0d cycles)", AGE_LIMIT, age_max, age_samples));
    check(contract_samples > 0 && contract_violations == 0,
          $sformatf("batch_start for one cycle with batch_height valid, busy from the next cycle to the root (%0d starts)", contract_samples));
    check(protocol_violations == 0, "both crossings keep the four-phase order");
    check(fresh_fall_checks[0] >= LATENCY_SAMPLES && fresh_fall_checks[1] >= LATENCY_SAMPLES && fresh_fall_violations == 0,
          $sformatf("fresh low from the cycle after every start write (%0d starts, %0d dropped)", fresh_fall_checks[0], fresh_fall_checks[1]));
    for (int kind = 0; kind < 2; kind++) begin
      check(pending_samples[kind] >= LATENCY_SAMPLES && pending_max[kind] <= PENDING_LIMIT,
            $sformatf("pending bit falls within %0d ring cycles of the %s data word (%0d samples)", PENDING_LIMIT, start_kind(kind), pending_samples[kind]));
      check(fresh_samples[kind] >= LATENCY_SAMPLES && fresh_max[kind] <= FRESH_LIMIT,
            $sformatf("fresh rises within %0d ring cycles of the %s data word (%0d samples)", FRESH_LIMIT, start_kind(kind), fresh_samples[kind]));
    end
    check(latency_violations == 0, "pending bit and fresh never overrun their bounds after a start");
    check(fresh_order_violations == 0, "fresh never rises while the pending bit is high");
    check(zero_snapshot_checks > 0 && zero_snapshot_violations == 0,
          $sformatf("snapshots taken from the third core_clk edge after a core reset show the cleared state (%0d)", zero_snapshot_checks));
    check(early_snapshot_checks > 0 && early_snapshot_violations == 0,
          $sformatf("snapshots taken at the first or second core_clk edge after a core reset hold the status from before it, whole, or at the second edge the cleared state (%0d)",
                    early_snapshot_checks));
    $display("snapshot round trip %0d to %0d ring cycles, age at most %0d ring cycles", round_trip_min, round_trip_max, age_max);
    $display("snapshot age in the first %0d ring cycles after a ring reset: at most %0d ring cycles", AGE_GRACE, age_grace_max);
    $display("core reset with the acknowledge in flight: %0d case(s), %0d lost", in_flight_cases, in_flight_lost);
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s: pending bit falls %0d to %0d ring cycles after the data word (%0d samples), fresh rises %0d to %0d (%0d samples)",
               start_kind(kind), pending_min[kind], pending_max[kind], pending_samples[kind], fresh_min[kind], fresh_max[kind],
               fresh_samples[kind]);
    end
    $display("start latency: %0d start(s) cut by a reset, %0d wait(s) for fresh restarted by a later start", latency_excluded, fresh_superseded);
    $display("snapshots after a core reset: %0d captured at the first or second core_clk edge, %0d from the third on",
             early_snapshot_checks, zero_snapshot_checks);
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "control bench failed");
    end
    bench_done = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
  end

  initial begin
    fork
      #(200_000_000);
      wait (bench_done);
    join_any
    if (!bench_done) begin
      $display("FAIL time limit reached");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "control bench timed out");
    end
    disable fork;
  end

endmodule
