`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_PERIOD = 888;
  localparam int RING_PERIOD = 4000;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CHECKS = 400;
  localparam int RING_CHECKS = 100;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vcb dut (.*);

  // unrelated clocks, the ring's first edge well off the core's
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1300;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // unknown cycles and values seen of each output, from its own reset's release
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"lde_tready", "dig_tvalid", "dig_tlast", "done", "ring_out_valid"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int checked [OUTPUTS];
  bit seen_low [OUTPUTS];
  bit seen_high [OUTPUTS];
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  task automatic sample(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = checked[index];
      end
      unknown[index]++;
    end else if (value) begin
      seen_high[index] = 1'b1;
    end else begin
      seen_low[index] = 1'b1;
    end
    checked[index]++;
  endtask

  always @(negedge core_clk) begin
    if (core_checking && checked[0] < CORE_CHECKS) begin
      sample(0, lde_tready);
      sample(1, dig_tvalid);
      sample(2, dig_tlast);
      sample(3, done);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && checked[4] < RING_CHECKS) begin
      sample(4, ring_out_valid);
    end
  end

  // both pins fall together and each rises after the minimum length of its own clock
  initial begin
    repeat (3) @(negedge ring_clk);
    #100;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
    wait (checked[0] == CORE_CHECKS && checked[4] == RING_CHECKS);
    report();
  end

  initial begin
    #(4 * RING_CHECKS * RING_PERIOD);
    $display("check_reset_x: FAIL, the checks did not finish");
    $fatal(1);
  end

  task automatic report();
    int failures;
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      string clock;
      string values;
      clock = i == 4 ? "ring_clk" : "core_clk";
      values = seen_high[i] ? "high" : "low";
      if (seen_low[i] && seen_high[i]) begin
        values = "low and high";
      end
      if (unknown[i] == 0) begin
        $display("check_reset_x: %-14s known in all %0d %s cycles after release, %s", names[i], checked[i],
                 clock, values);
      end else begin
        $display("check_reset_x: %-14s FAIL, unknown in %0d of %0d %s cycles after release, first in cycle %0d",
                 names[i], unknown[i], checked[i], clock, first_unknown[i]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("check_reset_x: FAIL, %0d of %0d outputs unknown after reset", failures, OUTPUTS);
      $fatal(1);
    end
    $display("check_reset_x: PASS");
    $finish;
  endtask

endmodule
