`timescale 1ps/10fs

module reset_skew_delay #(
  parameter int INDEX = 0
) (
  input  logic A,
  output logic Y
);

  // transport delay, read at each change, so the bench can draw new sink delays for every reset
  always @(A) begin
    Y <= #(tb_reset_skew.sink_delay[INDEX]) A;
  end

endmodule
