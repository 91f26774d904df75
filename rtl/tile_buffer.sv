module tile_buffer
  import vcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         wr_tile_last,
  output logic         fill_ready,
  input  logic         gather_ready,
  output logic         gather_start,
  output logic         gather_valid,
  output logic [127:0] gather_words
);

  localparam int HALVES = 2;
  localparam int BANKS = 4;
  localparam int ROW_W = $clog2(TILE_ROWS);
  localparam int READ_LATENCY = 3;

  logic [HALVES-1:0] full;
  logic [HALVES-1:0] full_next;
  logic              fill_half;
  logic              fill_half_next;
  logic              drain_half;
  logic              drain_half_next;
  logic              tile_written;
  logic              tile_read;

  logic             reading;
  logic [1:0]       quarter;
  logic [ROW_W-1:0] row;
  logic             row_end;

  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] lane_pipe;
  logic [READ_LATENCY-1:0] half_pipe;

  logic [HALVES-1:0] read_select;
  logic [7:0]        read_address;
  logic [7:0]        address_next [HALVES];
  logic              write_select [HALVES][BANKS];

  logic        bank_request [HALVES][BANKS];
  logic        bank_write [HALVES][BANKS];
  logic [7:0]  bank_address [HALVES][BANKS];
  logic [63:0] bank_data [HALVES][BANKS];
  logic        clk_bank_data [HALVES][BANKS];
  logic [63:0] read_data [HALVES][BANKS];
  logic [63:0] drained_word [BANKS];
  logic        drained_half;
  logic        drained_lane;

  // half state: a half is full from its last write until its last row is read
  assign tile_written = wr_valid & wr_tile_last;
  assign row_end = reading & (quarter == 2'd3);
  assign tile_read = row_end & (&row);

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      full_next[h] = full[h];
      if (tile_written & (fill_half == 1'(h))) begin
        full_next[h] = 1'b1;
      end
      if (tile_read & (drain_half == 1'(h))) begin
        full_next[h] = 1'b0;
      end
    end
  end

  assign fill_half_next = fill_half ^ tile_written;
  assign drain_half_next = drain_half ^ tile_read;

  // row gather, four reads a row, started only when leaf_pack has an entry for it
  assign gather_start = gather_ready & (~reading | row_end) & full_next[drain_half_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      fill_half <= 1'b0;
      drain_half <= 1'b0;
      fill_ready <= 1'b1;
      reading <= 1'b0;
      quarter <= '0;
      row <= '0;
      read_pipe <= '0;
    end else begin
      full <= full_next;
      fill_half <= fill_half_next;
      drain_half <= drain_half_next;
      fill_ready <= ~full_next[fill_half_next];
      reading <= gather_start | (reading & ~row_end);
      quarter <= quarter + 2'(reading);
      row <= row + ROW_W'(row_end);
      read_pipe <= {read_pipe[READ_LATENCY-2:0], reading};
    end
  end

  // lane and half of each read, delayed to meet its data
  always_ff @(posedge clk) begin
    lane_pipe <= {lane_pipe[READ_LATENCY-2:0], row[ROW_W-1]};
    half_pipe <= {half_pipe[READ_LATENCY-2:0], drain_half};
  end

  // bank input registers
  assign read_address = {quarter, row[ROW_W-2:0]};

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    assign read_select[h] = reading & (drain_half == 1'(h));
    assign address_next[h] = read_select[h] ? read_address : wr_addr;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [63:0] data;

      assign write_select[h][b] = wr_valid & (fill_half == 1'(h)) & (wr_bank == 2'(b));

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_request[h][b] <= 1'b0;
        end else begin
          bank_request[h][b] <= read_select[h] | write_select[h][b];
        end
      end

      always_ff @(posedge clk) begin
        bank_write[h][b] <= ~read_select[h];
        bank_address[h][b] <= address_next[h];
      end

      vcb_clock_gate u_gate_data (
        .clk(clk),
        .enable(write_select[h][b]),
        .test_enable(scan_en),
        .gated_clk(clk_bank_data[h][b])
      );

      always_ff @(posedge clk_bank_data[h][b]) begin
        data <= wr_data;
      end

      assign bank_data[h][b] = data;
    end
  end

  // half A
  vcb_sram_256x64 u_half_a_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[0][0]),
    .write(bank_write[0][0]),
    .address(bank_address[0][0]),
    .write_data(bank_data[0][0]),
    .read_data(read_data[0][0])
  );

  vcb_sram_256x64 u_half_a_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[0][1]),
    .write(bank_write[0][1]),
    .address(bank_address[0][1]),
    .write_data(bank_data[0][1]),
    .read_data(read_data[0][1])
  );

  vcb_sram_256x64 u_half_a_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[0][2]),
    .write(bank_write[0][2]),
    .address(bank_address[0][2]),
    .write_data(bank_data[0][2]),
    .read_data(read_data[0][2])
  );

  vcb_sram_256x64 u_half_a_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[0][3]),
    .write(bank_write[0][3]),
    .address(bank_address[0][3]),
    .write_data(bank_data[0][3]),
    .read_data(read_data[0][3])
  );

  // half B
  vcb_sram_256x64 u_half_b_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[1][0]),
    .write(bank_write[1][0]),
    .address(bank_address[1][0]),
    .write_data(bank_data[1][0]),
    .read_data(read_data[1][0])
  );

  vcb_sram_256x64 u_half_b_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[1][1]),
    .write(bank_write[1][1]),
    .address(bank_address[1][1]),
    .write_data(bank_data[1][1]),
    .read_data(read_data[1][1])
  );

  vcb_sram_256x64 u_half_b_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[1][2]),
    .write(bank_write[1][2]),
    .address(bank_address[1][2]),
    .write_data(bank_data[1][2]),
    .read_data(read_data[1][2])
  );

  vcb_sram_256x64 u_half_b_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .request(bank_request[1][3]),
    .write(bank_write[1][3]),
    .address(bank_address[1][3]),
    .write_data(bank_data[1][3]),
    .read_data(read_data[1][3])
  );

  // lane select after the read registers: bank b gives column 4q+b
  assign drained_half = half_pipe[READ_LATENCY-1];
  assign drained_lane = lane_pipe[READ_LATENCY-1];

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    assign drained_word[b] = drained_half ? read_data[1][b] : read_data[0][b];
    assign gather_words[32*b +: 32] = drained_lane ? drained_word[b][63:32] : drained_word[b][31:0];
  end

  assign gather_valid = read_pipe[READ_LATENCY-1];

endmodule
