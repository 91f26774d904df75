module job_dispatch
  import vcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               leaf_valid,
  input  logic [MSG_W-1:0]   leaf_msg,
  input  logic [INDEX_W-1:0] leaf_index,
  output logic               leaf_pop,
  input  logic               node_valid,
  input  logic [MSG_W-1:0]   node_msg,
  input  logic [TAG_W-1:0]   node_tag,
  output logic               node_pop,
  input  logic [ENGINES-1:0] engine_ready,
  output logic [ENGINES-1:0] engine_load,
  output logic [MSG_W-1:0]   job_msg,
  output logic [TAG_W-1:0]   job_tag,
  input  logic               digest_taken
);

  localparam int CREDIT_W = $clog2(RESULT_ENTRIES + 1);
  localparam int SPACING_W = $clog2(ISSUE_SPACING);

  logic                 staged;
  logic                 staged_node;
  logic                 stage_load;
  logic                 bus_clk;
  logic [CREDIT_W-1:0]  credits;
  logic [SPACING_W-1:0] spacing;
  logic                 issue;
  logic [ENGINES-1:0]   lower_ready;

  // issue rules
  assign issue = staged & (spacing == '0) & (credits != '0) & (|engine_ready);

  // lowest ready engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_lower
    assign lower_ready[e] = |(engine_ready & ENGINES'((1 << e) - 1));
  end

  assign engine_load = engine_ready & ~lower_ready & {ENGINES{issue}};
  assign node_pop = issue & staged_node;
  assign leaf_pop = issue & ~staged_node;

  // the bus copies the head of its queue, which leaves only when an engine takes the job
  assign stage_load = ~issue & ((node_valid & ~staged_node) | (leaf_valid & ~staged));

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      staged_node <= 1'b0;
    end else if (issue) begin
      staged <= 1'b0;
      staged_node <= 1'b0;
    end else if (stage_load) begin
      staged <= 1'b1;
      staged_node <= node_valid;
    end
  end

  // job bus
  vcb_clock_gate u_gate_bus (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (node_valid) begin
      job_msg <= node_msg;
      job_tag <= node_tag;
    end else begin
      job_msg <= leaf_msg;
      job_tag <= {leaf_index, LEVEL_W'(0)};
    end
  end

  // result credits and issue spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(RESULT_ENTRIES);
      spacing <= '0;
    end else begin
      if (issue & ~digest_taken) begin
        credits <= credits - CREDIT_W'(1);
      end else if (digest_taken & ~issue) begin
        credits <= credits + CREDIT_W'(1);
      end
      if (issue) begin
        spacing <= SPACING_W'(ISSUE_SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - SPACING_W'(1);
      end
    end
  end

endmodule
