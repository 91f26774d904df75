`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  lde_tdata = '0;
  logic         lde_tvalid = 1'b0;
  logic         lde_tlast = 1'b0;
  logic         lde_tready;
  logic [255:0] dig_tdata;
  logic [24:0]  dig_tuser;
  logic         dig_tvalid;
  logic         dig_tlast;
  logic         dig_tready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         done;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vcb dut (.*);

  // 100 MHz shift clock; ring_clk is held, the test clock mux gives the ring domain core_clk
  always #5 core_clk = ~core_clk;

  int length [CHAINS];
  bit inverts [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int cycles;
  int failures;

  // chains as traced from the netlist: index, length, inversions modulo 2
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "check_scan: no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "check_scan: cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, parity) != 3 || chain != c) begin
        $fatal(1, "check_scan: %s has no line for chain %0d", path, c);
      end
      length[c] = flops;
      inverts[c] = parity[0];
    end
    $fclose(file);
  endtask

  // one xorshift32 stream a chain, each from its own seed
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // first delay and polarity at which the chain's output follows its input, or 0
  task automatic find_delivery(input int c, output int delay, output bit inverted);
    delay = 0;
    inverted = 1'b0;
    for (int shift = 1; shift < cycles - 32 && delay == 0; shift++) begin
      for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
        int m;
        for (m = shift; m < cycles; m++) begin
          if (seen[m][c] !== (sent[m - shift][c] ^ polarity[0])) begin
            break;
          end
        end
        if (m == cycles) begin
          delay = shift;
          inverted = polarity[0];
        end
      end
    end
  endtask

  initial begin
    int longest;
    int shortest;

    read_chains();
    longest = 0;
    shortest = MAX_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
      state[c] = 32'h9e37_79b9 * (c + 1) ^ 32'h5bd1_e995;
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "check_scan: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // both resets for eight cycles, then released
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // shift every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = xorshift(state[c]);
        sent[cycle][c] = state[c][0];
      end
      scan_in = sent[cycle];
    end

    // output at each negative edge is the input of exactly length cycles before
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int unknown;
      int wrong;
      int delay;
      bit inverted;
      unknown = 0;
      wrong = 0;
      if (length[c] == 0) begin
        $display("check_scan: chain %2d FAIL, broken in the netlist", c);
        failures++;
        continue;
      end
      // compared bit by bit, since $isunknown on a variable bit select is always true in Icarus
      for (int m = length[c]; m < cycles; m++) begin
        logic bit_seen;
        bit_seen = seen[m][c];
        if (bit_seen !== 1'b0 && bit_seen !== 1'b1) begin
          unknown++;
        end else if (bit_seen !== (sent[m - length[c]][c] ^ inverts[c])) begin
          wrong++;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("check_scan: chain %2d %4d flops, %s, %0d bits shifted through", c, length[c],
                 inverts[c] ? "inverting" : "non-inverting", cycles - length[c]);
        continue;
      end
      failures++;
      find_delivery(c, delay, inverted);
      if (delay == 0) begin
        $display("check_scan: chain %2d FAIL, %4d flops traced, %0d unknown and %0d wrong bits, pattern never seen",
                 c, length[c], unknown, wrong);
      end else begin
        $display("check_scan: chain %2d FAIL, %4d flops traced %0s, pattern seen after %0d cycles %0s", c, length[c],
                 inverts[c] ? "inverting" : "non-inverting", delay, inverted ? "inverted" : "not inverted");
      end
    end

    if (shortest > 0) begin
      $display("check_scan: longest chain %0d flops, shortest %0d, max/min %.4f (%.2f%% apart, target 5%%)",
               longest, shortest, real'(longest) / real'(shortest),
               100.0 * real'(longest - shortest) / real'(shortest));
    end
    if (failures != 0) begin
      $display("check_scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("check_scan: PASS");
    $finish;
  end

endmodule
