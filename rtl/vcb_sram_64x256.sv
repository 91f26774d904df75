module vcb_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable;
  logic         read_done;
  logic         clk_read;
  logic [255:0] macro_data;

  // the memory stays idle while the chains shift
  assign enable = request & ~scan_en;

  fakeram7_64x256 u_ram (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

  // read data register at the macro, loaded only after a read
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  vcb_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= macro_data;
  end

endmodule
