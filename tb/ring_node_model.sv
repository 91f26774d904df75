module ring_node_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid,
  output int          writes,
  output int          reads,
  output int          frame_errors,
  output logic [15:0] last_command
);

  logic [15:0] registers [4];
  logic [15:0] command;
  logic        armed;
  int          run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
      armed <= 1'b0;
      run <= 0;
      writes <= 0;
      reads <= 0;
      frame_errors <= 0;
      last_command <= 16'd0;
      for (int i = 0; i < 4; i++) begin
        registers[i] <= 16'd0;
      end
    end else if (!in_valid) begin
      out_valid <= 1'b0;
      armed <= 1'b1;
      run <= 0;
      if (armed && run == 1) begin
        frame_errors <= frame_errors + 1;
      end
    end else if (!armed) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b1;
      run <= run + 1;
      if (run == 0) begin
        command <= in_data;
        last_command <= in_data;
        out_data <= {in_data[15:11] - 5'd1, in_data[10:0]};
      end else if (run == 1 && command[15:11] == 5'd0) begin
        if (command[10]) begin
          out_data <= in_data;
          registers[command[1:0]] <= in_data;
          writes <= writes + 1;
        end else begin
          out_data <= registers[command[1:0]];
          reads <= reads + 1;
        end
      end else begin
        out_data <= in_data;
        if (run >= 2) begin
          frame_errors <= frame_errors + 1;
        end
      end
    end
  end

endmodule
