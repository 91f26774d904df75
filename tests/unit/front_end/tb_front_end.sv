module tb_front_end;
  import vcb_pkg::*;

  localparam int BEATS_PER_COLUMN = TILE_ROWS / 2;
  localparam int TILE_BEATS = TILE_COLUMNS * BEATS_PER_COLUMN;
  localparam int LATENCY_LIMIT = 12;
  localparam int CYCLE_LIMIT = 400000;
  localparam int REPORT_LIMIT = 20;
  localparam int TAIL_CYCLES = 300;

  // batch plan
  localparam int BATCHES = 7;
  localparam int PLAN_HEIGHT [BATCHES]          = '{7, 8, 7, 9, 8, 8, 7};
  localparam int PLAN_POP_PERCENT [BATCHES]     = '{100, 50, 20, 4, 60, 70, 100};
  localparam int PLAN_GAP_PERCENT [BATCHES]     = '{0, 30, 10, 0, 20, 50, 0};
  localparam int PLAN_SPECIAL_PERCENT [BATCHES] = '{0, 10, 5, 3, 10, 20, 0};
  localparam int PLAN_TLAST_PERCENT [BATCHES]   = '{0, 0, 2, 0, 1, 3, 0};
  localparam int PLAN_RESET_BEAT [BATCHES]      = '{-1, -1, -1, -1, 1500, -1, -1};

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [63:0] lde_tdata;
  logic        lde_tvalid;
  logic        lde_tlast;
  logic        lde_tready;
  logic        batch_start;
  logic [4:0]  batch_height;
  logic        wr_valid;
  logic [1:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_tile_last;
  logic        fill_ready;
  logic [1:0]  element_errors;
  logic        tlast_error;
  logic        gather_ready;
  logic        gather_start;
  logic        gather_valid;
  logic [127:0] gather_words;
  logic               leaf_valid;
  logic [MSG_W-1:0]   leaf_msg;
  logic [INDEX_W-1:0] leaf_index;
  logic               leaf_pop;

  lde_rx u_lde_rx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lde_tdata(lde_tdata),
    .lde_tvalid(lde_tvalid),
    .lde_tlast(lde_tlast),
    .lde_tready(lde_tready),
    .batch_start(batch_start),
    .batch_height(batch_height),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_tile_last(wr_tile_last),
    .fill_ready(fill_ready),
    .element_errors(element_errors),
    .tlast_error(tlast_error)
  );

  tile_buffer u_tile_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_tile_last(wr_tile_last),
    .fill_ready(fill_ready),
    .gather_ready(gather_ready),
    .gather_start(gather_start),
    .gather_valid(gather_valid),
    .gather_words(gather_words)
  );

  leaf_pack u_leaf_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .batch_start(batch_start),
    .gather_start(gather_start),
    .gather_valid(gather_valid),
    .gather_words(gather_words),
    .gather_ready(gather_ready),
    .leaf_valid(leaf_valid),
    .leaf_msg(leaf_msg),
    .leaf_index(leaf_index),
    .leaf_pop(leaf_pop)
  );

  // the clock stops at the end, so a passing run ends without $finish
  bit stop_clock;

  initial begin
    clk = 1'b0;
    while (!stop_clock) begin
      #5 clk = ~clk;
    end
  end

  int passed;
  int failed;
  int cycle;

  function automatic void fail(string message);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int bitrev6(int value);
    int result;
    result = 0;
    for (int i = 0; i < 6; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [31:0] leaf_element(logic [31:0] element);
    logic [30:0] value;
    value = element[30:0];
    if (&value) begin
      value = '0;
    end
    return {1'b0, value};
  endfunction

  function automatic logic [31:0] random_element(int special_percent);
    if ($urandom_range(0, 99) < special_percent) begin
      case ($urandom_range(0, 5))
        0: return 32'h7FFFFFFF;
        1: return 32'hFFFFFFFF;
        2: return 32'h80000000;
        3: return {1'b1, 31'($urandom)};
        4: return 32'h7FFFFFFE;
        default: return 32'h00000000;
      endcase
    end
    return {1'b0, 31'($urandom)};
  endfunction

  // batch control, as ctrl_regs drives it
  logic busy;
  int   active_batch;
  int   beats_accepted;
  int   leaves_popped;
  bit   reset_pending;
  bit   reset_done;
  int   plant_leaf;

  // source
  int          source_batch;
  int          source_position;
  logic        source_bad_last;
  int          offered_outside;
  int          offered_beyond;

  // expectation
  logic [63:0]        tile_beats [TILE_BEATS];
  logic [MSG_W-1:0]   expected_msg [$];
  int                 expected_index [$];
  int                 tiles_done;
  logic [1:0]         error_pipe [2];
  logic               tlast_pipe [2];
  int                 errors_expected;
  int                 errors_seen;
  int                 tlast_expected;
  int                 tlast_seen;
  int                 first_tile_cycle;
  bit                 waiting_first_leaf;
  int                 latency_min;
  int                 latency_max;
  int                 latency_count;
  logic               held_valid;
  logic [MSG_W-1:0]   held_msg;
  logic [INDEX_W-1:0] held_index;
  bit                 pop_allow;

  // coverage of the back-pressure paths
  int skid_full_cycles;
  int fill_stall_cycles;
  int gather_back_to_back;
  int head_from_tail;
  int tiles_into_half [2];
  int head_direct;
  int head_direct_on_pop;

  assign leaf_pop = leaf_valid & pop_allow;

  function automatic int batch_beats(int batch);
    return (1 << PLAN_HEIGHT[batch]) * TILE_COLUMNS / 2;
  endfunction

  function automatic void close_tile(int batch, int tile);
    logic [MSG_W-1:0] message;
    logic [63:0]      beat;
    int               leaf;
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        beat = tile_beats[column * BEATS_PER_COLUMN + bitrev6(row % 64)];
        message[32*column +: 32] = leaf_element(row < 64 ? beat[31:0] : beat[63:32]);
      end
      leaf = tile * TILE_ROWS + row;
      if (batch == 1 && leaf == plant_leaf) begin
        message[32*5] = ~message[32*5];
      end
      expected_msg.push_back(message);
      expected_index.push_back(leaf);
    end
  endfunction

  task automatic new_offer();
    int position;
    logic last;
    lde_tvalid <= 1'b0;
    if (source_batch < BATCHES && $urandom_range(0, 99) < PLAN_GAP_PERCENT[source_batch]) begin
      return;
    end
    position = source_position;
    last = (position % BEATS_PER_COLUMN) == BEATS_PER_COLUMN - 1;
    source_bad_last = 1'b0;
    if (source_batch < BATCHES) begin
      lde_tdata <= {random_element(PLAN_SPECIAL_PERCENT[source_batch]), random_element(PLAN_SPECIAL_PERCENT[source_batch])};
      source_bad_last = $urandom_range(0, 99) < PLAN_TLAST_PERCENT[source_batch];
    end else begin
      lde_tdata <= {2{random_element(10)}};
    end
    lde_tvalid <= 1'b1;
    lde_tlast <= last ^ source_bad_last;
  endtask

  // port monitor and source
  always @(posedge clk) begin
    bit         transfer;
    logic [1:0] beat_errors;
    logic       beat_tlast_error;
    int         position;

    transfer = lde_tvalid & lde_tready;
    beat_errors = '0;
    beat_tlast_error = 1'b0;

    if (lde_tready && (rst || !busy)) begin
      fail("lde_tready high outside a busy batch");
    end

    if (rst) begin
      error_pipe[0] = '0;
      error_pipe[1] = '0;
      tlast_pipe[0] = 1'b0;
      tlast_pipe[1] = 1'b0;
      expected_msg.delete();
      expected_index.delete();
      waiting_first_leaf = 1'b0;
      held_valid = 1'b0;
      if (reset_pending) begin
        reset_pending = 1'b0;
        reset_done = 1'b1;
        source_batch = active_batch + 1;
        source_position = 0;
      end
      lde_tvalid <= 1'b0;
    end else begin
      if (lde_tvalid && !transfer) begin
        if (!busy) begin
          offered_outside++;
        end else if (source_batch != active_batch) begin
          offered_beyond++;
        end
      end

      if (transfer) begin
        position = source_position;
        if (!busy || source_batch != active_batch) begin
          fail($sformatf("beat accepted outside its batch (busy %0d, source batch %0d, running batch %0d)",
                         busy, source_batch, active_batch));
        end else begin
          tile_beats[position % TILE_BEATS] = lde_tdata;
          beat_errors = 2'(lde_tdata[31]) + 2'(lde_tdata[63]);
          beat_tlast_error = lde_tlast != ((position % BEATS_PER_COLUMN) == BEATS_PER_COLUMN - 1);
          errors_expected += int'(beat_errors);
          tlast_expected += int'(beat_tlast_error);
          beats_accepted++;
          if (position == TILE_BEATS - 1) begin
            first_tile_cycle = cycle;
            waiting_first_leaf = 1'b1;
          end
          if (position % TILE_BEATS == TILE_BEATS - 1) begin
            close_tile(active_batch, position / TILE_BEATS);
            tiles_done++;
          end
        end
        source_position++;
        if (source_batch < BATCHES && source_position == batch_beats(source_batch)) begin
          source_batch++;
          source_position = 0;
        end
      end

      // element and tlast errors, two cycles after the transfer
      if (element_errors !== error_pipe[1]) begin
        fail($sformatf("element_errors %0d, expected %0d", element_errors, error_pipe[1]));
      end else if (error_pipe[1] != 0) begin
        passed++;
      end
      if (tlast_error !== tlast_pipe[1]) begin
        fail($sformatf("tlast_error %0d, expected %0d", tlast_error, tlast_pipe[1]));
      end else if (tlast_pipe[1]) begin
        passed++;
      end
      errors_seen += int'(element_errors);
      tlast_seen += int'(tlast_error);
      error_pipe[1] = error_pipe[0];
      tlast_pipe[1] = tlast_pipe[0];
      error_pipe[0] = beat_errors;
      tlast_pipe[0] = beat_tlast_error;

      if (!lde_tvalid || transfer) begin
        new_offer();
      end
    end

    cycle <= cycle + 1;
  end

  // leaf monitor
  always @(posedge clk) begin
    if (!rst) begin
      if (waiting_first_leaf && leaf_valid) begin
        waiting_first_leaf = 1'b0;
        latency_count++;
        if (cycle - first_tile_cycle < latency_min) begin
          latency_min = cycle - first_tile_cycle;
        end
        if (cycle - first_tile_cycle > latency_max) begin
          latency_max = cycle - first_tile_cycle;
        end
        if (cycle - first_tile_cycle > LATENCY_LIMIT) begin
          fail($sformatf("first leaf valid %0d cycles after the first tile", cycle - first_tile_cycle));
        end else begin
          passed++;
        end
      end

      if (held_valid && (leaf_valid !== 1'b1 || leaf_msg !== held_msg || leaf_index !== held_index)) begin
        fail("waiting leaf changed before it was taken");
      end

      if (leaf_valid && leaf_pop) begin
        if (expected_msg.size() == 0) begin
          fail($sformatf("unexpected leaf %0d", leaf_index));
        end else begin
          if (leaf_msg !== expected_msg[0] || int'(leaf_index) != expected_index[0]) begin
            fail($sformatf("leaf %0d (expected %0d): message %h, expected %h",
                           leaf_index, expected_index[0], leaf_msg, expected_msg[0]));
          end else begin
            passed++;
          end
          void'(expected_msg.pop_front());
          void'(expected_index.pop_front());
        end
        leaves_popped++;
      end

      held_valid = leaf_valid & ~leaf_pop;
      held_msg = leaf_msg;
      held_index = leaf_index;

      if (u_lde_rx.skid_count == 2'd2) begin
        skid_full_cycles++;
      end
      if (busy && !fill_ready && lde_tvalid) begin
        fill_stall_cycles++;
      end
      if (gather_start && u_tile_buffer.reading) begin
        gather_back_to_back++;
      end
      if (wr_valid && wr_tile_last) begin
        tiles_into_half[u_tile_buffer.fill_half]++;
      end
      if (u_leaf_pack.move_tail) begin
        head_from_tail++;
      end
      if (u_leaf_pack.direct) begin
        head_direct++;
      end
      if (u_leaf_pack.direct && leaf_pop) begin
        head_direct_on_pop++;
      end
    end

    if (active_batch >= 0 && active_batch < BATCHES) begin
      pop_allow <= $urandom_range(0, 99) < PLAN_POP_PERCENT[active_batch];
    end else begin
      pop_allow <= 1'b1;
    end
  end

  // memory wrapper checks: overwrite, hold after a read, no access while scan_en is high
  logic         check_scan_en;
  logic         check_request;
  logic         check_write;
  logic [7:0]   check_address;
  logic [255:0] check_data;
  logic [63:0]  check_narrow;
  logic [255:0] check_wide;
  logic [255:0] check_word [5];
  bit           wrappers_done;

  vcb_sram_256x64 u_check_narrow (
    .clk(clk),
    .scan_en(check_scan_en),
    .request(check_request),
    .write(check_write),
    .address(check_address),
    .write_data(check_data[63:0]),
    .read_data(check_narrow)
  );

  vcb_sram_64x256 u_check_wide (
    .clk(clk),
    .scan_en(check_scan_en),
    .request(check_request),
    .write(check_write),
    .address(check_address[5:0]),
    .write_data(check_data),
    .read_data(check_wide)
  );

  task automatic memory_cycle(logic scan, logic request, logic write, int address, logic [255:0] data);
    check_scan_en = scan;
    check_request = request;
    check_write = write;
    check_address = 8'(address);
    check_data = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_read(string what, logic [255:0] word);
    if (check_narrow !== word[63:0] || check_wide !== word) begin
      fail($sformatf("memory wrapper %s: read %h and %h, expected %h", what, check_narrow, check_wide, word));
    end else begin
      passed++;
    end
  endtask

  // read data appear two cycles after the read request; a scan cycle disturbs the read register, not the memory
  initial begin
    for (int i = 0; i < 5; i++) begin
      check_word[i] = {8{$urandom}};
    end
    check_word[1] = ~check_word[0];
    check_scan_en = 1'b0;
    check_request = 1'b0;
    check_write = 1'b0;
    check_address = '0;
    check_data = '0;
    @(posedge clk);
    #1;
    memory_cycle(1'b0, 1'b1, 1'b1, 5, check_word[0]);
    memory_cycle(1'b0, 1'b1, 1'b1, 5, check_word[1]);
    memory_cycle(1'b0, 1'b1, 1'b1, 6, check_word[2]);
    memory_cycle(1'b1, 1'b1, 1'b1, 5, check_word[3]);
    memory_cycle(1'b0, 1'b1, 1'b0, 5, '0);
    memory_cycle(1'b0, 1'b1, 1'b0, 6, '0);
    expect_read("overwritten word", check_word[1]);
    memory_cycle(1'b0, 1'b0, 1'b0, 0, '0);
    expect_read("second word", check_word[2]);
    memory_cycle(1'b0, 1'b0, 1'b0, 0, '0);
    expect_read("held after an idle cycle", check_word[2]);
    memory_cycle(1'b0, 1'b1, 1'b1, 7, check_word[4]);
    expect_read("held during a write", check_word[2]);
    memory_cycle(1'b0, 1'b0, 1'b0, 0, '0);
    expect_read("held after a write", check_word[2]);
    memory_cycle(1'b0, 1'b1, 1'b0, 5, '0);
    memory_cycle(1'b0, 1'b1, 1'b0, 7, '0);
    expect_read("word kept through a write under scan_en", check_word[1]);
    memory_cycle(1'b0, 1'b0, 1'b0, 0, '0);
    expect_read("third word", check_word[4]);
    wrappers_done = 1'b1;
  end

  // main sequence
  task automatic check_count(string what, int seen, int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    end else begin
      passed++;
    end
  endtask

  task automatic check_nonzero(string what, int count);
    if (count == 0) begin
      fail($sformatf("%s never happened", what));
    end else begin
      passed++;
    end
  endtask

  initial begin
    int gap;
    if (!$value$plusargs("plant_bad_expectation=%d", plant_leaf)) begin
      plant_leaf = -1;
    end
    passed = 0;
    failed = 0;
    cycle = 0;
    scan_en = 1'b0;
    busy = 1'b0;
    active_batch = -1;
    source_batch = 0;
    source_position = 0;
    batch_start = 1'b0;
    batch_height = 5'd7;
    lde_tvalid = 1'b0;
    lde_tdata = '0;
    lde_tlast = 1'b0;
    pop_allow = 1'b1;
    latency_min = 1 << 30;
    latency_max = 0;
    rst = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    rst = 1'b0;

    for (int batch = 0; batch < BATCHES; batch++) begin
      gap = $urandom_range(5, 40);
      offered_outside = 0;
      offered_beyond = 0;
      repeat (gap) @(posedge clk);
      #1;
      if (batch > 0) begin
        check_nonzero($sformatf("batch %0d: a beat offered before the start", batch), offered_outside);
      end

      errors_expected = 0;
      errors_seen = 0;
      tlast_expected = 0;
      tlast_seen = 0;
      beats_accepted = 0;
      leaves_popped = 0;
      tiles_done = 0;
      reset_done = 1'b0;
      active_batch = batch;
      batch_height = 5'(PLAN_HEIGHT[batch]);
      batch_start = 1'b1;
      @(posedge clk);
      #1;
      batch_start = 1'b0;
      busy = 1'b1;
      @(posedge clk);

      if (PLAN_RESET_BEAT[batch] >= 0) begin
        wait (beats_accepted >= PLAN_RESET_BEAT[batch] && leaves_popped > 0);
        @(posedge clk);
        reset_pending = 1'b1;
        #2;
        rst = 1'b1;
        busy = 1'b0;
        #1;
        if (lde_tready !== 1'b0) begin
          fail("lde_tready still high in the cycle the reset rose");
        end else begin
          passed++;
        end
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        @(posedge clk);
        check_nonzero($sformatf("batch %0d: reset taken", batch), int'(reset_done));
        $display("batch %0d: %0d rows, abandoned by a reset after %0d beats and %0d leaves",
                 batch, 1 << PLAN_HEIGHT[batch], beats_accepted, leaves_popped);
        continue;
      end

      wait (beats_accepted == batch_beats(batch) && leaves_popped == (1 << PLAN_HEIGHT[batch]));
      repeat ($urandom_range(3, 30)) @(posedge clk);
      check_nonzero($sformatf("batch %0d: a beat offered beyond the batch", batch), offered_beyond);
      #1;
      busy = 1'b0;
      @(posedge clk);
      @(posedge clk);
      check_count($sformatf("batch %0d: leaves left over", batch), expected_msg.size(), 0);
      check_count($sformatf("batch %0d: element errors", batch), errors_seen, errors_expected);
      check_count($sformatf("batch %0d: tlast errors", batch), tlast_seen, tlast_expected);
      $display("batch %0d: %0d rows, %0d tiles, %0d element errors, %0d tlast errors",
               batch, 1 << PLAN_HEIGHT[batch], tiles_done, errors_seen, tlast_seen);
    end

    // beats keep coming after the last batch and must wait
    offered_outside = 0;
    repeat (TAIL_CYCLES) @(posedge clk);
    check_nonzero("a beat offered after the last batch", offered_outside);
    check_nonzero("memory wrapper checks", int'(wrappers_done));
    check_nonzero("skid buffer full", skid_full_cycles);
    check_nonzero("filling half not ready", fill_stall_cycles);
    check_nonzero("back-to-back row gather", gather_back_to_back);
    check_nonzero("half A refilled", int'(tiles_into_half[0] >= 3));
    check_nonzero("half B refilled", int'(tiles_into_half[1] >= 3));
    check_nonzero("head loaded from the tail", head_from_tail);
    check_nonzero("head loaded with the arriving row", head_direct);
    check_nonzero("head loaded with the arriving row as the old head leaves", head_direct_on_pop);
    check_nonzero("first-leaf latency measured", latency_count);
    $display("first-leaf latency %0d to %0d cycles over %0d batches (limit %0d)",
             latency_min, latency_max, latency_count, LATENCY_LIMIT);
    $display("tiles written into half A %0d, half B %0d", tiles_into_half[0], tiles_into_half[1]);
    $display("skid full %0d cycles, fill stalled %0d cycles", skid_full_cycles, fill_stall_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    stop_clock = 1'b1;
  end

  initial begin
    wait (cycle >= CYCLE_LIMIT);
    fail("cycle limit reached");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
