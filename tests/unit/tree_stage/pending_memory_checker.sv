// The word last written to an address is on read_data two cycles after its read, and read_data changes in no other
// cycle (Specification of vcb, Leaf stage and transpose and Dispatch and tree). A read is a cycle with request
// high and write and scan_en low.
module pending_memory_checker #(
  parameter bit STOP_ON_ERROR = 1'b0
) (
  input  logic         clk,
  input  logic         judging,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  input  logic [255:0] read_data,
  output int           checks,
  output int           errors,
  output string        first_error
);

  localparam int WORDS = 64;
  // cycles before the wrapper's unreset read flag follows its pins
  localparam int SETTLE = 20;

  logic [255:0] shadow [WORDS];
  bit           written [WORDS];
  bit           read_1;
  bit           read_2;
  logic [5:0]   address_1;
  logic [5:0]   address_2;
  logic [255:0] previous;
  int           cycle;

  initial begin
    checks = 0;
    errors = 0;
    first_error = "";
    read_1 = 1'b0;
    read_2 = 1'b0;
    address_1 = '0;
    address_2 = '0;
    previous = '0;
    cycle = 0;
    for (int i = 0; i < WORDS; i++) begin
      written[i] = 1'b0;
      shadow[i] = '0;
    end
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL at %0.3f ns: pending memory: %s", $realtime, message);
    end
    if (first_error == "") begin
      first_error = message;
    end
    if (STOP_ON_ERROR) begin
      $error("pending memory: %s", message);
    end
  endfunction

  // judged at the falling edge, where the pins of the cycle have settled
  always @(negedge clk) begin
    if (cycle < SETTLE) begin
      cycle++;
    end else if (judging) begin
      checks++;
      if (read_2) begin
        if (written[address_2] && read_data !== shadow[address_2]) begin
          report($sformatf("read_data %h two cycles after a read of address %0d, whose last write was %h",
                           read_data, address_2, shadow[address_2]));
        end
      end else if (read_data !== previous) begin
        report($sformatf("read_data changed from %h to %h with no read two cycles before", previous, read_data));
      end
    end
    previous = read_data;
    read_2 = read_1;
    address_2 = address_1;
    read_1 = request & ~write & ~scan_en;
    address_1 = address;
    if (request && write && !scan_en) begin
      shadow[address] = write_data;
      written[address] = 1'b1;
    end
  end

endmodule
