module tb_tree_stage;
  import vcb_pkg::*;
  import tree_bench_pkg::*;

  localparam int STEPS = 80;
  localparam int NODE_LATENCY_LIMIT = 83;
  localparam int QUEUE_ENTRIES = RESULT_ENTRIES - 1;
  localparam int STALL_CYCLES = 200;
  localparam int STALL_OFFSET = 2000;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 30;
  localparam int SLOTS = 128;

  typedef enum int {
    READY_HIGH,
    READY_STALL,
    READY_RANDOM
  } ready_mode_t;

  // clock, reset and batch
  logic               clk;
  logic               rst;
  logic               scan_en;
  logic [LEVEL_W-1:0] batch_height;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // leaf source
  logic               leaf_valid;
  logic [MSG_W-1:0]   leaf_msg;
  logic [INDEX_W-1:0] leaf_index;
  logic               leaf_pop;

  // job bus and engine models
  logic [ENGINES-1:0]  engine_ready;
  logic [ENGINES-1:0]  engine_load;
  logic [MSG_W-1:0]    job_msg;
  logic [TAG_W-1:0]    job_tag;
  logic [ENGINES-1:0]  model_last_step;
  logic [TAG_W-1:0]    model_run_tag [ENGINES];
  logic [ENGINES-1:0]  model_res_valid;
  logic [DIGEST_W-1:0] model_res_digest [ENGINES];
  logic [TAG_W-1:0]    model_res_tag [ENGINES];

  // virtual engines driven by the bench in fast runs
  logic [ENGINES-1:0]  pool_last_step;
  logic [TAG_W-1:0]    pool_run_tag [ENGINES];
  logic [ENGINES-1:0]  pool_res_valid;
  logic [DIGEST_W-1:0] pool_res_digest [ENGINES];
  logic [TAG_W-1:0]    pool_res_tag [ENGINES];

  // tree_stage side
  logic [ENGINES-1:0]  tree_last_step;
  logic [TAG_W-1:0]    tree_run_tag [ENGINES];
  logic [ENGINES-1:0]  tree_res_valid;
  logic [DIGEST_W-1:0] tree_res_digest [ENGINES];
  logic [TAG_W-1:0]    tree_res_tag [ENGINES];
  logic                node_valid;
  logic [MSG_W-1:0]    node_msg;
  logic [TAG_W-1:0]    node_tag;
  logic                node_pop;
  logic                dispatch_node_pop;
  logic                pool_node_pop;
  logic                out_valid;
  logic [DIGEST_W-1:0] out_digest;
  logic [TAG_W-1:0]    out_tag;
  logic                out_last;

  // digest port
  logic [255:0] dig_tdata;
  logic [24:0]  dig_tuser;
  logic         dig_tvalid;
  logic         dig_tlast;
  logic         dig_tready;
  logic         digest_taken;
  logic         root_taken;

  // scenario settings
  bit          fast;
  bit          batch_active;
  bit          swap_expected;
  bit          random_leaves;
  ready_mode_t ready_mode;
  int          height;
  int          rows;
  int          stall_phase;
  int          stall_begin;
  int          cycle;
  int          random_low_left;
  int          random_high_left;
  bit          choppy;

  // leaf source state
  int leaf_next;
  int leaf_offered;

  assign leaf_valid = batch_active && !fast && leaf_next < leaf_offered;

  assign leaf_index = INDEX_W'(leaf_next);

  job_dispatch dut_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .leaf_valid(leaf_valid),
    .leaf_msg(leaf_msg),
    .leaf_index(leaf_index),
    .leaf_pop(leaf_pop),
    .node_valid(node_valid & ~fast),
    .node_msg(node_msg),
    .node_tag(node_tag),
    .node_pop(dispatch_node_pop),
    .engine_ready(engine_ready),
    .engine_load(engine_load),
    .job_msg(job_msg),
    .job_tag(job_tag),
    .digest_taken(digest_taken)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    engine_timing_model u_model (
      .clk(clk),
      .rst(rst),
      .ready(engine_ready[e]),
      .job_load(engine_load[e]),
      .job_msg(job_msg),
      .job_tag(job_tag),
      .last_step(model_last_step[e]),
      .run_tag(model_run_tag[e]),
      .res_valid(model_res_valid[e]),
      .res_digest(model_res_digest[e]),
      .res_tag(model_res_tag[e])
    );

    assign tree_last_step[e] = fast ? pool_last_step[e] : model_last_step[e];
    assign tree_run_tag[e] = fast ? pool_run_tag[e] : model_run_tag[e];
    assign tree_res_valid[e] = fast ? pool_res_valid[e] : model_res_valid[e];
    assign tree_res_digest[e] = fast ? pool_res_digest[e] : model_res_digest[e];
    assign tree_res_tag[e] = fast ? pool_res_tag[e] : model_res_tag[e];
  end

  assign node_pop = fast ? pool_node_pop : dispatch_node_pop;

  tree_stage dut_tree (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .batch_height(batch_height),
    .engine_last_step(tree_last_step),
    .engine_run_tag(tree_run_tag),
    .engine_res_valid(tree_res_valid),
    .engine_res_digest(tree_res_digest),
    .engine_res_tag(tree_res_tag),
    .node_valid(node_valid),
    .node_msg(node_msg),
    .node_tag(node_tag),
    .node_pop(node_pop),
    .out_valid(out_valid),
    .out_digest(out_digest),
    .out_tag(out_tag),
    .out_last(out_last)
  );

  // the pending memory's rules at its wrapper's pins
  int    pending_checks;
  int    pending_errors;
  int    pending_reported;
  initial pending_reported = 0;
  string pending_first;

  pending_memory_checker u_pending_check (
    .clk(clk),
    .judging(1'b1),
    .scan_en(dut_tree.u_pending.scan_en),
    .request(dut_tree.u_pending.request),
    .write(dut_tree.u_pending.write),
    .address(dut_tree.u_pending.address),
    .write_data(dut_tree.u_pending.write_data),
    .read_data(dut_tree.u_pending.read_data),
    .checks(pending_checks),
    .errors(pending_errors),
    .first_error(pending_first)
  );

  always @(posedge clk) begin
    if (pending_errors != pending_reported) begin
      pending_reported = pending_errors;
      error($sformatf("pending memory: %0d rule violations, first: %s", pending_errors, pending_first));
    end
  end

  digest_tx dut_tx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_digest(out_digest),
    .in_tag(out_tag),
    .in_last(out_last),
    .dig_tdata(dig_tdata),
    .dig_tuser(dig_tuser),
    .dig_tvalid(dig_tvalid),
    .dig_tlast(dig_tlast),
    .dig_tready(dig_tready),
    .digest_taken(digest_taken),
    .root_taken(root_taken)
  );

  // checking state
  int passed;
  int failed_scenarios;
  int errors;

  logic [DIGEST_W-1:0] produced [int];
  logic [DIGEST_W-1:0] port_expected [int];
  int                  right_first_valid [int];
  int                  node_free [int];
  int                  next_issue [int];
  int                  next_port [int];
  int                  transfer_cycle [$];

  int  transfers;
  bit  root_seen;
  int  last_issue;
  int  first_issue;
  int  issues;
  int  outstanding;
  int  last_load [ENGINES];
  int  last_ready_low;
  int  free_pending_tag;
  bit  free_pending;
  int  nodes_waiting;
  int  last_writer_tag [64];
  int  last_writer_cycle [64];
  bit  last_writer_valid [64];
  int  last_leaf_issue [2];
  int  release_cycle;
  int  release_head;

  // port history for the stability rule
  bit           held_valid;
  logic [255:0] held_data;
  logic [24:0]  held_user;
  logic         held_last;

  // figures of the scenario
  int  queue_peak;
  int  result_peak;
  int  read_gap_min;
  int  reads_checked;
  int  rhythm_checked;
  int  rhythm_missed;
  int  latency_free_count;
  int  latency_free_max;
  int  latency_min;
  int  latency_top_max;
  int  latency_top_count;
  int  sibling_spacing_hits;
  int  release_spacing_hits;
  int  batch_cycles;
  int  latency_root_left;

  function automatic void error(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int tag_key(logic [TAG_W-1:0] tag);
    return int'(tag);
  endfunction

  function automatic int tag_level(logic [TAG_W-1:0] tag);
    return int'(tag[LEVEL_W-1:0]);
  endfunction

  function automatic int tag_index(logic [TAG_W-1:0] tag);
    return int'(tag[TAG_W-1:LEVEL_W]);
  endfunction

  function automatic string tag_text(logic [TAG_W-1:0] tag);
    return $sformatf("level %0d index %0d", tag_level(tag), tag_index(tag));
  endfunction

  // every job must be the next of its level with exactly its children in words 0-7 and 8-15
  logic [MSG_W-1:0] checked_message;
  logic [MSG_W-1:0] expected;

  function automatic void check_job(logic [TAG_W-1:0] tag);
    int level;
    int index;
    int left_key;
    int right_key;
    level = tag_level(tag);
    index = tag_index(tag);
    if (level > height || (level == height && index != 0)) begin
      error($sformatf("job outside the tree: %s", tag_text(tag)));
      return;
    end
    if (!next_issue.exists(level)) begin
      next_issue[level] = 0;
    end
    if (index != next_issue[level]) begin
      error($sformatf("job %s out of order, expected index %0d", tag_text(tag), next_issue[level]));
    end
    next_issue[level] = index + 1;
    if (level == 0) begin
      expected = leaf_message(index);
    end else begin
      left_key = tag_key(make_tag(level - 1, 2 * index));
      right_key = tag_key(make_tag(level - 1, 2 * index + 1));
      if (!produced.exists(left_key) || !produced.exists(right_key)) begin
        error($sformatf("node job %s issued before both children finished", tag_text(tag)));
        return;
      end
      if (swap_expected) begin
        expected = {produced[left_key], produced[right_key]};
      end else begin
        expected = {produced[right_key], produced[left_key]};
      end
      produced.delete(left_key);
      produced.delete(right_key);
      nodes_waiting--;
    end
    if (checked_message !== expected) begin
      error($sformatf("job %s carries a wrong message", tag_text(tag)));
    end
    if (level == 0) begin
      if (index % 2 == 1 && last_leaf_issue[0] >= 0 && cycle - last_leaf_issue[0] == ISSUE_SPACING) begin
        sibling_spacing_hits++;
        if (release_cycle >= 0 && release_head == index - 1 && last_leaf_issue[0] > release_cycle) begin
          release_spacing_hits++;
        end
      end
      last_leaf_issue[index % 2] = cycle;
    end
    if (issues == 0) begin
      first_issue = cycle;
    end
    if (last_issue >= 0 && cycle - last_issue < ISSUE_SPACING) begin
      error($sformatf("issues %0d cycles apart", cycle - last_issue));
    end
    last_issue = cycle;
    issues++;
    outstanding++;
    if (!fast && outstanding > RESULT_ENTRIES) begin
      error($sformatf("%0d digests issued and not yet sent", outstanding));
    end
  endfunction

  // stimulus, applied between clock edges
  function automatic bit ready_at(int at);
    case (ready_mode)
      READY_STALL: return !(stall_begin >= 0 && at >= stall_begin && at < stall_begin + STALL_CYCLES);
      READY_RANDOM: begin
        if (random_low_left > 0) begin
          random_low_left--;
          return 1'b0;
        end
        if (choppy) begin
          if (random_high_left > 0) begin
            random_high_left--;
          end else begin
            random_low_left = $urandom_range(20, 300);
            random_high_left = $urandom_range(1, 12);
          end
        end else if ($urandom_range(0, 99) < 2) begin
          random_low_left = $urandom_range(0, 1) == 0 ? $urandom_range(1, 8) : $urandom_range(20, 400);
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    logic ready_now;
    ready_now = ready_at(cycle);
    if (ready_now && !dig_tready && batch_active) begin
      release_cycle = cycle;
      release_head = leaf_next;
    end
    dig_tready = ready_now;
    if (batch_active && !fast) begin
      if (!random_leaves) begin
        leaf_offered = rows;
      end else if (leaf_offered < rows && leaf_offered < leaf_next + 2 && $urandom_range(0, 99) < 8) begin
        leaf_offered++;
      end
    end
  end

  // virtual engines: one job every ISSUE_SPACING cycles, results STEPS + 2 cycles after issue
  bit                  slot_last [SLOTS];
  int                  slot_last_port [SLOTS];
  logic [TAG_W-1:0]    slot_last_tag [SLOTS];
  bit                  slot_result [SLOTS];
  int                  slot_result_port [SLOTS];
  logic [TAG_W-1:0]    slot_result_tag [SLOTS];
  logic [DIGEST_W-1:0] slot_result_digest [SLOTS];
  int                  pool_jobs;
  bit                  pool_slot;

  assign pool_slot = fast && batch_active && !rst && (cycle % ISSUE_SPACING == 0);
  assign pool_node_pop = pool_slot && node_valid;

  // wide bench variables are kept static, since clearing automatic ones each cycle dominates the 2^20 run
  logic [MSG_W-1:0]    pool_message;
  logic [TAG_W-1:0]    pool_tag;
  logic [TAG_W-1:0]    step_tag;
  logic [TAG_W-1:0]    result_tag;
  logic [DIGEST_W-1:0] result_digest;

  always @(posedge clk) begin
    int next_slot;
    int port;
    bit take_leaf;
    next_slot = (cycle + 1) % SLOTS;
    for (int e = 0; e < ENGINES; e++) begin
      pool_last_step[e] <= slot_last[next_slot] && slot_last_port[next_slot] == e;
      pool_res_valid[e] <= slot_result[next_slot] && slot_result_port[next_slot] == e;
    end
    if (slot_last[next_slot]) begin
      pool_run_tag[slot_last_port[next_slot]] <= slot_last_tag[next_slot];
    end
    if (slot_result[next_slot]) begin
      pool_res_tag[slot_result_port[next_slot]] <= slot_result_tag[next_slot];
      pool_res_digest[slot_result_port[next_slot]] <= slot_result_digest[next_slot];
    end
    slot_last[next_slot] = 1'b0;
    slot_result[next_slot] = 1'b0;

    take_leaf = pool_slot && !node_valid && leaf_next < rows;
    if (pool_node_pop || take_leaf) begin
      if (pool_node_pop) begin
        pool_message = node_msg;
        pool_tag = node_tag;
      end else begin
        pool_message = leaf_message(leaf_next);
        pool_tag = make_tag(0, leaf_next);
        leaf_next <= leaf_next + 1;
      end
      checked_message = pool_message;
      check_job(pool_tag);
      port = pool_jobs % ENGINES;
      slot_last[(cycle + STEPS) % SLOTS] = 1'b1;
      slot_last_port[(cycle + STEPS) % SLOTS] = port;
      slot_last_tag[(cycle + STEPS) % SLOTS] = pool_tag;
      slot_result[(cycle + STEPS + 2) % SLOTS] = 1'b1;
      slot_result_port[(cycle + STEPS + 2) % SLOTS] = port;
      slot_result_tag[(cycle + STEPS + 2) % SLOTS] = pool_tag;
      slot_result_digest[(cycle + STEPS + 2) % SLOTS] = stand_digest(pool_message, pool_tag);
      pool_jobs++;
    end
  end

  // monitors
  always @(posedge clk) begin
    int                  loads;
    int                  results;
    int                  last_steps;
    int                  key;
    int                  level;
    int                  index;
    int                  latency;
    bit                  expect_read;
    bit                  expect_write;
    int                  stored;

    cycle <= cycle + 1;

    if (!rst && batch_active) begin

      // without contention the node finds an engine, an issue slot and a credit in the cycle after its right child
      if (free_pending) begin
        if (!fast && |engine_ready && cycle - last_issue >= ISSUE_SPACING && dut_dispatch.credits != 0) begin
          node_free[free_pending_tag] = cycle - 1;
        end
        free_pending = 1'b0;
      end

      // issue through the dispatcher
      if (!fast) begin
        loads = 0;
        for (int e = 0; e < ENGINES; e++) begin
          if (engine_load[e]) begin
            loads++;
            if (!engine_ready[e]) begin
              error($sformatf("engine %0d loaded while not ready", e));
            end
            for (int lower = 0; lower < e; lower++) begin
              if (engine_ready[lower]) begin
                error($sformatf("engine %0d loaded while engine %0d was ready", e, lower));
              end
            end
            if (ready_mode == READY_HIGH && !random_leaves && last_load[e] >= 0 && leaf_next < rows) begin
              rhythm_checked++;
              if (cycle - last_load[e] != STEPS) begin
                rhythm_missed++;
              end
            end
            last_load[e] = cycle;
            checked_message = job_msg;
            check_job(job_tag);
          end
          if (model_last_step[e] && !engine_load[e] && ready_mode == READY_HIGH && !random_leaves && leaf_next < rows) begin
            rhythm_checked++;
            rhythm_missed++;
            error($sformatf("engine %0d not reloaded in its last step with leaves waiting", e));
          end
        end
        if (loads > 1) begin
          error("more than one engine loaded in a cycle");
        end
        if (loads != int'(leaf_pop) + int'(dispatch_node_pop)) begin
          error("pop does not match the load");
        end
        if (leaf_pop) begin
          if (!leaf_valid) begin
            error("leaf_pop without leaf_valid");
          end
          if (job_tag !== make_tag(0, leaf_next)) begin
            error($sformatf("leaf %0d popped with job %s", leaf_next, tag_text(job_tag)));
          end
          leaf_next <= leaf_next + 1;
          leaf_msg <= leaf_message(leaf_next + 1);
        end
        if (dispatch_node_pop) begin
          if (!node_valid) begin
            error("node_pop without node_valid");
          end
          if (node_tag !== job_tag || node_msg !== job_msg) begin
            error($sformatf("node %s popped while the bus holds %s", tag_text(node_tag), tag_text(job_tag)));
          end
        end
      end

      // engine results
      results = 0;
      for (int e = 0; e < ENGINES; e++) begin
        if (tree_res_valid[e]) begin
          results++;
          result_tag = tree_res_tag[e];
          result_digest = tree_res_digest[e];
        end
      end
      if (results > 1) begin
        error("two results in one cycle");
      end
      if (results == 1) begin
        key = tag_key(result_tag);
        produced[key] = result_digest;
        port_expected[key] = result_digest;
        if (tag_index(result_tag) % 2 == 1) begin
          free_pending = nodes_waiting == 0;
          nodes_waiting++;
          free_pending_tag = tag_key(make_tag(tag_level(result_tag) + 1, tag_index(result_tag) / 2));
        end
      end

      // pending memory: one access a cycle, each read finds the left sibling written at least two cycles before
      last_steps = 0;
      expect_read = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (tree_last_step[e]) begin
          last_steps++;
          step_tag = tree_run_tag[e];
        end
      end
      if (last_steps > 1) begin
        error("two last steps in one cycle");
      end
      if (last_steps == 1 && tag_index(step_tag) % 2 == 1) begin
        expect_read = 1'b1;
      end
      expect_write = results == 1 && tag_index(result_tag) % 2 == 0 && tag_level(result_tag) != height;
      if (expect_read && expect_write) begin
        error("pending memory read and written in one cycle");
      end
      if (dut_tree.sram_enable !== (expect_read || expect_write) || dut_tree.write_enable !== expect_write) begin
        error("pending memory access differs from the children finishing");
      end
      if (expect_write) begin
        level = tag_level(result_tag);
        if (dut_tree.sram_address !== 6'(level)) begin
          error($sformatf("even child %s written at address %0d", tag_text(result_tag), dut_tree.sram_address));
        end
        last_writer_tag[level] = tag_key(result_tag);
        last_writer_cycle[level] = cycle;
        last_writer_valid[level] = 1'b1;
      end
      if (expect_read) begin
        level = tag_level(step_tag);
        index = tag_index(step_tag);
        reads_checked++;
        if (dut_tree.sram_address !== 6'(level)) begin
          error($sformatf("odd child %s read at address %0d", tag_text(step_tag), dut_tree.sram_address));
        end else if (!last_writer_valid[level] || last_writer_tag[level] != tag_key(make_tag(level, index - 1))) begin
          error($sformatf("odd child %s reads a word not written by its left sibling", tag_text(step_tag)));
        end else begin
          if (cycle - last_writer_cycle[level] < 2) begin
            error($sformatf("left sibling of %s written %0d cycles before the read", tag_text(step_tag),
                            cycle - last_writer_cycle[level]));
          end
          if (read_gap_min < 0 || cycle - last_writer_cycle[level] < read_gap_min) begin
            read_gap_min = cycle - last_writer_cycle[level];
          end
        end
      end

      // queue bounds
      if (int'(dut_tree.queue_count) > queue_peak) begin
        queue_peak = int'(dut_tree.queue_count);
      end
      if (dut_tree.form_valid && !node_pop && int'(dut_tree.queue_count) == ENGINES) begin
        error("node-job queue overflow");
      end
      stored = $countones(dut_tx.entry_valid) + int'(dut_tx.out_valid);
      if (stored > result_peak) begin
        result_peak = stored;
      end
      if (dut_tx.push && !dut_tx.pop && $countones(dut_tx.entry_valid) == QUEUE_ENTRIES) begin
        error("result queue overflow");
      end

      // digest port
      if (held_valid && (!dig_tvalid || dig_tdata !== held_data || dig_tuser !== held_user || dig_tlast !== held_last)) begin
        error("digest port changed before its transfer");
      end
      if (!dig_tready) begin
        last_ready_low = cycle;
      end
      if (dig_tvalid && !held_valid) begin
        key = tag_key(dig_tuser);
        level = tag_level(dig_tuser);
        index = tag_index(dig_tuser);
        if (index % 2 == 1) begin
          right_first_valid[key] = cycle;
        end
        if (level > 0) begin
          key = tag_key(make_tag(level - 1, 2 * index + 1));
          if (right_first_valid.exists(key)) begin
            latency = cycle - right_first_valid[key];
            right_first_valid.delete(key);
            if (node_free.exists(tag_key(dig_tuser)) && last_ready_low < node_free[tag_key(dig_tuser)] - 10) begin
              if (latency_min < 0 || latency < latency_min) begin
                latency_min = latency;
              end
              latency_free_count++;
              if (latency > latency_free_max) begin
                latency_free_max = latency;
              end
              if (latency > NODE_LATENCY_LIMIT) begin
                error($sformatf("node %s valid %0d cycles after its right child, with an engine free",
                                tag_text(dig_tuser), latency));
              end
            end
            // the root's left child forms while the right half of the tree still holds every engine
            if (level == height - 1 && index == 0 && ready_mode == READY_HIGH && !fast) begin
              latency_root_left = latency;
            end
            if ((level == height || (level == height - 1 && index == 1)) && ready_mode == READY_HIGH && !fast) begin
              latency_top_count++;
              if (latency > latency_top_max) begin
                latency_top_max = latency;
              end
              if (latency > NODE_LATENCY_LIMIT) begin
                error($sformatf("node %s at the top of the tree valid %0d cycles after its right child",
                                tag_text(dig_tuser), latency));
              end
            end
            node_free.delete(tag_key(dig_tuser));
          end else begin
            error($sformatf("node %s at the port before its right child", tag_text(dig_tuser)));
          end
        end
      end
      held_valid = dig_tvalid && !dig_tready;
      held_data = dig_tdata;
      held_user = dig_tuser;
      held_last = dig_tlast;

      if (dig_tvalid && dig_tready) begin
        key = tag_key(dig_tuser);
        level = tag_level(dig_tuser);
        index = tag_index(dig_tuser);
        transfers++;
        outstanding--;
        transfer_cycle.push_back(cycle);
        if (root_seen) begin
          error($sformatf("digest %s sent after the root", tag_text(dig_tuser)));
        end
        if (!port_expected.exists(key)) begin
          error($sformatf("digest %s sent but never computed, or sent twice", tag_text(dig_tuser)));
        end else begin
          if (dig_tdata !== port_expected[key]) begin
            error($sformatf("digest %s sent with wrong data", tag_text(dig_tuser)));
          end
          port_expected.delete(key);
        end
        if (!next_port.exists(level)) begin
          next_port[level] = 0;
        end
        if (index != next_port[level]) begin
          error($sformatf("digest %s sent out of order, expected index %0d", tag_text(dig_tuser), next_port[level]));
        end
        next_port[level] = index + 1;
        if (dig_tlast !== (level == height)) begin
          error($sformatf("digest %s sent with dig_tlast %b", tag_text(dig_tuser), dig_tlast));
        end
        if (root_taken !== dig_tlast) begin
          error("root_taken differs from the root's transfer");
        end
        if (level == height) begin
          root_seen = 1'b1;
          produced.delete(key);
          if (transfers != 2 * rows - 1) begin
            error($sformatf("root sent after %0d digests, expected %0d", transfers, 2 * rows - 1));
          end
        end
      end else if (root_taken) begin
        error("root_taken without a transfer");
      end
    end
  end

  // scenario control
  // the port must be idle from the cycle reset rises, and every queue empty when it falls
  task automatic reset_bench();
    @(negedge clk);
    rst = 1'b1;
    batch_active = 1'b0;
    fast = 1'b0;
    leaf_next = 0;
    leaf_offered = 0;
    foreach (slot_last[slot]) begin
      slot_last[slot] = 1'b0;
      slot_result[slot] = 1'b0;
    end
    for (int count = 0; count < RESET_CYCLES; count++) begin
      #1;
      if (dig_tvalid !== 1'b0 || root_taken !== 1'b0) begin
        error("digest port active during reset");
      end
      @(negedge clk);
    end
    rst = 1'b0;
    #1;
    if (dig_tvalid !== 1'b0 || node_valid !== 1'b0 || dut_tree.queue_count != 0 || dut_tx.entry_valid != 0
        || dut_dispatch.staged || int'(dut_dispatch.credits) != RESULT_ENTRIES) begin
      error("state left over after reset");
    end
    @(negedge clk);
  endtask

  task automatic clear_figures();
    queue_peak = 0;
    result_peak = 0;
    read_gap_min = -1;
    reads_checked = 0;
    rhythm_checked = 0;
    rhythm_missed = 0;
    latency_free_count = 0;
    latency_free_max = 0;
    latency_min = -1;
    latency_top_max = 0;
    latency_top_count = 0;
    latency_root_left = -1;
    sibling_spacing_hits = 0;
    release_spacing_hits = 0;
  endtask

  // a batch cut short by abort_after cycles is left for a reset to clear
  task automatic run_batch(int batch_log2, int cycle_limit, int abort_after = 0);
    int started;
    int span;
    int cycles_per_row_x100;
    @(negedge clk);
    height = batch_log2;
    rows = 1 << batch_log2;
    batch_height = LEVEL_W'(batch_log2);
    produced.delete();
    port_expected.delete();
    right_first_valid.delete();
    node_free.delete();
    next_issue.delete();
    next_port.delete();
    transfer_cycle.delete();
    transfers = 0;
    root_seen = 1'b0;
    last_issue = -ISSUE_SPACING;
    first_issue = -1;
    issues = 0;
    outstanding = 0;
    last_ready_low = -1;
    free_pending = 1'b0;
    nodes_waiting = 0;
    held_valid = 1'b0;
    last_leaf_issue = '{-1, -1};
    release_cycle = -1;
    release_head = -1;
    pool_jobs = 0;
    foreach (last_writer_valid[address]) begin
      last_writer_valid[address] = 1'b0;
    end
    foreach (last_load[e]) begin
      last_load[e] = -1;
    end
    leaf_next = 0;
    leaf_msg = leaf_message(0);
    leaf_offered = 0;
    batch_active = 1'b1;
    started = cycle;
    stall_begin = -1;
    while (!root_seen && cycle - started < cycle_limit) begin
      @(negedge clk);
      if (ready_mode == READY_STALL && stall_begin < 0 && issues > 0) begin
        stall_begin = first_issue + STALL_OFFSET + stall_phase;
      end
      if (abort_after > 0 && cycle - started >= abort_after) begin
        $display("  2^%0d batch cut by reset after %0d cycles, %0d digests sent, %0d nodes queued, %0d digests stored",
                 batch_log2, abort_after, transfers, dut_tree.queue_count,
                 $countones(dut_tx.entry_valid) + int'(dut_tx.out_valid));
        return;
      end
    end
    repeat (8) @(negedge clk);
    batch_active = 1'b0;
    if (!root_seen) begin
      error($sformatf("2^%0d batch: no root within %0d cycles (%0d of %0d digests)", batch_log2, cycle_limit,
                      transfers, 2 * rows - 1));
    end
    if (produced.size() != 0 || port_expected.size() != 0) begin
      error($sformatf("2^%0d batch: %0d digests never paired, %0d never sent", batch_log2, produced.size(),
                      port_expected.size()));
    end
    if (dut_tree.queue_count != 0 || dut_tx.entry_valid != 0 || dut_tx.out_valid || dut_dispatch.staged) begin
      error("batch ended with a job or digest left inside");
    end
    if (!fast && int'(dut_dispatch.credits) != RESULT_ENTRIES) begin
      error($sformatf("batch ended with %0d credits", dut_dispatch.credits));
    end
    if (!fast && ready_mode == READY_HIGH && !random_leaves && batch_log2 >= 10) begin
      span = ENGINES * (800 / ENGINES);
      cycles_per_row_x100 = 200 * (transfer_cycle[600 + span] - transfer_cycle[600]) / span;
      $display("  2^%0d rows: cycles_per_row %0d.%02d over transfers 600 to %0d", batch_log2,
               cycles_per_row_x100 / 100, cycles_per_row_x100 % 100, 600 + span);
      if (2 * (transfer_cycle[600 + span] - transfer_cycle[600]) * ENGINES != 160 * span) begin
        error($sformatf("cycles_per_row differs from 160 / %0d", ENGINES));
      end
    end
    batch_cycles = cycle - started;
    if (ready_mode != READY_STALL) begin
      $display("  2^%0d rows: %0d digests in %0d cycles", batch_log2, transfers, batch_cycles);
    end
  endtask

  task automatic finish_scenario(string name, int errors_before, bit scenario_ok);
    $display("  queue peak %0d of %0d, stored digests peak %0d of %0d, pending reads %0d, closest write before a read %0d cycles",
             queue_peak, ENGINES, result_peak, RESULT_ENTRIES, reads_checked, read_gap_min);
    if (rhythm_checked > 0) begin
      $display("  engine loads checked for the 80-cycle rhythm %0d, missed %0d", rhythm_checked, rhythm_missed);
    end
    if (latency_free_count > 0 || latency_top_count > 0) begin
      $display("  node latency at the port with an engine free: %0d to %0d cycles over %0d nodes, worst at the top %0d",
               latency_min, latency_free_max, latency_free_count, latency_top_max);
    end
    if (latency_root_left >= 0) begin
      $display("  left child of the last root: %0d cycles after its right child", latency_root_left);
    end
    $display("  sibling leaves issued %0d cycles apart: %0d, of them right after a stall release %0d",
             ISSUE_SPACING, sibling_spacing_hits, release_spacing_hits);
    if (errors == errors_before && scenario_ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed_scenarios++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic scenario_system(string name, int batch_list [$], ready_mode_t mode, bit leaves_random);
    int errors_before;
    bit scenario_ok;
    errors_before = errors;
    reset_bench();
    clear_figures();
    ready_mode = mode;
    random_leaves = leaves_random;
    foreach (batch_list[b]) begin
      run_batch(batch_list[b], 400 * (1 << batch_list[b]) + 20000);
    end
    scenario_ok = reads_checked > 0;
    if (mode == READY_HIGH && !leaves_random) begin
      scenario_ok = scenario_ok && rhythm_checked > 0 && rhythm_missed == 0 && latency_top_count == 2 * batch_list.size();
    end
    finish_scenario(name, errors_before, scenario_ok);
  endtask

  task automatic scenario_fast(string name, int batch_log2);
    int errors_before;
    errors_before = errors;
    reset_bench();
    clear_figures();
    ready_mode = READY_HIGH;
    random_leaves = 1'b0;
    @(negedge clk);
    fast = 1'b1;
    run_batch(batch_log2, 6 * (1 << batch_log2) * ISSUE_SPACING + 20000);
    finish_scenario(name, errors_before, reads_checked == (1 << batch_log2) - 1);
  endtask

  task automatic scenario_stall(string name, int batch_log2, int first_phase, int last_phase, bit need_release_case);
    int errors_before;
    int queue_most;
    int result_most;
    int hits_before;
    errors_before = errors;
    queue_most = 0;
    result_most = 0;
    clear_figures();
    for (int phase = first_phase; phase <= last_phase; phase++) begin
      reset_bench();
      ready_mode = READY_STALL;
      random_leaves = 1'b0;
      stall_phase = phase;
      queue_peak = 0;
      result_peak = 0;
      hits_before = release_spacing_hits;
      run_batch(batch_log2, 400 * (1 << batch_log2) + 20000);
      $display("  stall from first issue + %0d: %0d digests in %0d cycles, queue peak %0d, stored peak %0d, release cases %0d",
               STALL_OFFSET + phase, transfers, batch_cycles, queue_peak, result_peak, release_spacing_hits - hits_before);
      queue_most = queue_peak > queue_most ? queue_peak : queue_most;
      result_most = result_peak > result_most ? result_peak : result_most;
    end
    queue_peak = queue_most;
    result_peak = result_most;
    finish_scenario(name, errors_before, !need_release_case || release_spacing_hits > 0);
  endtask

  task automatic scenario_reset(string name);
    int errors_before;
    errors_before = errors;
    clear_figures();
    for (int cut = 0; cut < 4; cut++) begin
      reset_bench();
      ready_mode = cut % 2 == 1 ? READY_STALL : READY_HIGH;
      random_leaves = 1'b0;
      stall_phase = cut;
      run_batch(10, 400 * (1 << 10), STALL_OFFSET + 60 + 37 * cut);
    end
    reset_bench();
    ready_mode = READY_HIGH;
    run_batch(7, 400 * (1 << 7) + 20000);
    finish_scenario(name, errors_before, reads_checked > 0);
  endtask

  string only;

  initial begin
    swap_expected = $test$plusargs("swap_expected");
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    passed = 0;
    failed_scenarios = 0;
    errors = 0;
    cycle = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    dig_tready = 1'b1;
    batch_height = LEVEL_W'(HEIGHT_MIN);
    height = HEIGHT_MIN;
    rows = 1 << HEIGHT_MIN;
    ready_mode = READY_HIGH;
    stall_begin = -1;
    stall_phase = 0;
    random_low_left = 0;
    random_high_left = 0;
    choppy = 1'b0;

    if (only == "" || only == "height7") begin
      $display("scenario height7: two 2^7 batches back to back, dig_tready high, a leaf always offered");
      scenario_system("height7", '{7, 7}, READY_HIGH, 1'b0);
    end
    if (only == "" || only == "height10") begin
      $display("scenario height10: 2^10 batch, dig_tready high, a leaf always offered");
      scenario_system("height10", '{10}, READY_HIGH, 1'b0);
    end
    if (only == "" || only == "height20") begin
      $display("scenario height20: 2^20 batch on virtual engines, one result every %0d cycles", ISSUE_SPACING);
      scenario_fast("height20", 20);
    end
    if (only == "" || only == "stall") begin
      // engines keep the phases of their first loads, so the issue pattern repeats every STEPS cycles
      $display("scenario stall: dig_tready low for %0d cycles from each of the %0d phases of the issue pattern",
               STALL_CYCLES, STEPS);
      scenario_stall("stall", 10, 0, STEPS - 1, 1'b1);
    end
    if (only == "" || only == "random") begin
      $display("scenario random: random dig_tready and leaf arrival");
      scenario_system("random", '{10, 7, 8}, READY_RANDOM, 1'b1);
    end
    if (only == "" || only == "choppy") begin
      $display("scenario choppy: dig_tready high for 1 to 12 cycles between stalls of 20 to 300, a leaf always offered");
      choppy = 1'b1;
      scenario_system("choppy", '{10, 9}, READY_RANDOM, 1'b0);
      choppy = 1'b0;
    end
    if (only == "" || only == "reset") begin
      $display("scenario reset: reset in mid-batch, with and without a stall, then a clean 2^7 batch");
      scenario_reset("reset");
    end

    $display("pending memory: %0d checks at the wrapper pins, %0d failed", pending_checks, pending_errors);
    $display("%0d passed, %0d failed", passed, failed_scenarios);
    if (failed_scenarios > 0 || passed == 0) begin
      $fatal(1, "tree_stage bench failed");
    end
    $finish(0);
  end

endmodule
