module tx_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tx_div_clk,
    input  logic        tx_rst_n,

    input  logic        of_wr_valid,
    input  logic [15:0] of_wr_data,
    output logic        of_almost_full,

    output logic        tx_valid,
    output logic        tx_start,
    output logic [15:0] tx_data
);

  // four words can still arrive from the builder after the flag rises
  localparam logic [8:0] ALMOST_FULL = 9'd248;

  logic [8:0]  write_pointer;
  logic [8:0]  write_done;
  logic [8:0]  read_pointer;
  logic [8:0]  read_done;
  logic        fifo_wr_en;
  logic [7:0]  fifo_wr_addr;
  logic [15:0] fifo_wr_data;
  logic        fifo_rd_en;
  logic [7:0]  fifo_rd_addr;
  logic [15:0] fifo_rd_data;
  logic [8:0]  used;

  // write side on the core clock
  assign used = write_pointer - read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_done <= '0;
      fifo_wr_en <= 1'b0;
      fifo_wr_addr <= '0;
      fifo_wr_data <= '0;
      of_almost_full <= 1'b1;
    end else begin
      fifo_wr_en <= of_wr_valid;
      if (of_wr_valid) begin
        fifo_wr_addr <= write_pointer[7:0];
        fifo_wr_data <= of_wr_data;
        write_pointer <= write_pointer + 9'd1;
      end
      write_done <= write_pointer;
      of_almost_full <= used >= ALMOST_FULL;
    end
  end

  sram_2p_256x16 fifo (
      .wr_clk(clk),
      .wr_en(fifo_wr_en),
      .wr_addr(fifo_wr_addr),
      .wr_data(fifo_wr_data),
      .rd_clk(tx_div_clk),
      .rd_en(fifo_rd_en),
      .rd_addr(fifo_rd_addr),
      .rd_data(fifo_rd_data)
  );

  // read side on the divided clock, which is synchronous to the core clock
  logic        read_pending;
  logic        word_valid;
  logic [15:0] word_data;

  always_ff @(posedge tx_div_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_pointer <= '0;
      read_done <= '0;
      fifo_rd_en <= 1'b0;
      fifo_rd_addr <= '0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      fifo_rd_en <= read_pointer != write_done;
      if (read_pointer != write_done) begin
        fifo_rd_addr <= read_pointer[7:0];
        read_pointer <= read_pointer + 9'd1;
      end
      read_done <= read_pointer;
      read_pending <= fifo_rd_en;
      word_valid <= read_pending;
      if (read_pending)
        word_data <= fifo_rd_data;
    end
  end

  // frame position from the length word
  logic        expect_first;
  logic        expect_length;
  logic [15:0] bytes_left;

  always_ff @(posedge tx_div_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      expect_first <= 1'b1;
      expect_length <= 1'b0;
      bytes_left <= '0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= word_valid;
      tx_start <= word_valid && expect_first;
      tx_data <= word_data;
      if (word_valid) begin
        if (expect_first) begin
          expect_first <= 1'b0;
          expect_length <= 1'b1;
        end else if (expect_length) begin
          expect_length <= 1'b0;
          expect_first <= word_data == 16'd0;
          bytes_left <= word_data;
        end else begin
          expect_first <= bytes_left <= 16'd2;
          bytes_left <= bytes_left - 16'd2;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !of_wr_valid || used != 9'd256)
    else $error("output fifo overflow");

endmodule
