module vcb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_qn;

  // the pin sets the first stage and clears the second, so the inverting
  // outputs chain without an inverter and rst is taken straight from QN
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(rst)
  );

endmodule
