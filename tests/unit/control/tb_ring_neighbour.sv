// behavioural ring node standing for the other instances around the block
module tb_ring_neighbour #(
  parameter logic [15:0] IDENTITY = 16'h0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid
);

  int          executed;
  int          frame_errors;
  logic [15:0] registers [4];
  logic        aligned;
  int          run;
  logic [15:0] command;

  initial begin
    executed = 0;
    frame_errors = 0;
    for (int i = 0; i < 4; i++) begin
      registers[i] = IDENTITY + 16'(i);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      out_valid <= 1'b0;
      run <= 0;
    end else begin
      out_valid <= in_valid & aligned;
      if (!in_valid) begin
        if (aligned && run == 1) begin
          frame_errors = frame_errors + 1;
        end
        aligned <= 1'b1;
        run <= 0;
      end else begin
        run <= (run >= 2) ? 2 : run + 1;
        out_data <= in_data;
        if (aligned) begin
          if (run == 0) begin
            out_data <= {in_data[15:11] - 5'd1, in_data[10:0]};
            command <= in_data;
          end else if (run == 1) begin
            if (command[15:11] == 5'd0) begin
              executed = executed + 1;
              if (command[10]) begin
                registers[command[1:0]] <= in_data;
              end else begin
                out_data <= registers[command[1:0]];
              end
            end
          end else begin
            frame_errors = frame_errors + 1;
          end
        end
      end
    end
  end

endmodule
