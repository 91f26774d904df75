module b2s_add_step #(
  parameter logic [31:0] START_A = '0,
  parameter logic [31:0] START_B = '0
) (
  input  logic        use_ab,
  input  logic        use_cd,
  input  logic        use_start,
  input  logic [31:0] row_a,
  input  logic [31:0] row_b,
  input  logic [31:0] row_c,
  input  logic [31:0] row_d,
  input  logic [31:0] message,
  input  logic [31:0] partner,
  output logic [31:0] sum,
  output logic [31:0] mixed
);

  localparam int LEVELS = 5;

  logic [31:0] ab_sum;
  logic [30:0] ab_carry;
  logic [31:0] cd_sum;
  logic [30:0] cd_carry;
  logic [31:0] start_sum;
  logic [30:0] start_carry;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] bit_propagate;
  logic [31:0] carry_in;
  logic [31:0] group_generate [LEVELS+1];
  logic [31:0] group_transmit [LEVELS+1];

  // carry-save stage for each kind of step: a + b + m, c + d, and the first step's constant a and b plus m
  assign ab_sum = row_a ^ row_b ^ message;
  assign ab_carry = (row_a[30:0] & row_b[30:0]) | (row_a[30:0] & message[30:0]) | (row_b[30:0] & message[30:0]);
  assign cd_sum = row_c ^ row_d;
  assign cd_carry = row_c[30:0] & row_d[30:0];
  assign start_sum = START_A ^ START_B ^ message;
  assign start_carry = (START_A[30:0] & START_B[30:0]) | (START_A[30:0] & message[30:0]) | (START_B[30:0] & message[30:0]);

  // operand select after the carry-save stage, so that the select fanout settles while the sums form
  assign save_sum = (ab_sum & {32{use_ab}}) | (cd_sum & {32{use_cd}}) | (start_sum & {32{use_start}});
  assign save_carry[0] = 1'b0;
  assign save_carry[31:1] = (ab_carry & {31{use_ab}}) | (cd_carry & {31{use_cd}}) | (start_carry & {31{use_start}});

  // bit generate and propagate
  assign bit_propagate = save_sum ^ save_carry;
  assign group_generate[0] = save_sum & save_carry;
  assign group_transmit[0] = save_sum | save_carry;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < 32; position++) begin : g_position
      if (position >= SPAN) begin : g_node
        assign group_generate[level+1][position] = group_generate[level][position] | (group_transmit[level][position] & group_generate[level][position-SPAN]);
        assign group_transmit[level+1][position] = group_transmit[level][position] & group_transmit[level][position-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_transmit[level+1][position] = group_transmit[level][position];
      end
    end
  end

  // sum, and the partner folded in ahead of the carries
  assign carry_in = {group_generate[LEVELS][30:0], 1'b0};
  assign sum = bit_propagate ^ carry_in;
  assign mixed = (bit_propagate ^ partner) ^ carry_in;

endmodule
