module vcb_clock_mux (
  input  logic ring_clk,
  input  logic core_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  assign functional_mode = ~test_mode;

  // the kit has no clock multiplexer, so a placed and-or cell selects the
  // clock and stays in the netlist as the root of the ring clock tree
  AO22x2_ASAP7_75t_R u_mux (
    .A1(ring_clk),
    .A2(functional_mode),
    .B1(core_clk),
    .B2(test_mode),
    .Y(clk)
  );

endmodule
