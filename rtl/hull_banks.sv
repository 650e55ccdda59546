module hull_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        build_bank,
  input  logic        build_valid,
  input  logic        build_write,
  input  logic [7:0]  build_addr,
  input  logic [47:0] build_wdata,
  output logic [44:0] build_rdata,

  input  logic        scan_bank,
  input  logic        scan_rd_valid,
  input  logic [7:0]  scan_rd_addr,
  input  logic        scan_hold,
  output logic [47:0] scan_rd_data
);

  logic [1:0]  request_enable;
  logic [1:0]  request_write;
  logic [1:0]  request_read;
  logic [7:0]  request_addr [2];
  logic [47:0] request_wdata;
  logic [47:0] bank_rdata [2];
  logic [47:0] bank_data [2];
  logic [2:0]  scan_select;
  logic        wdata_clk;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic use_build;
    logic use_scan;
    logic hold;
    logic macro_enable;
    logic pipe_clk;

    assign use_build = build_valid && (build_bank == 1'(b));
    assign use_scan = scan_rd_valid && (scan_bank == 1'(b)) && !use_build;

    // a held scan keeps its next read in the request register, its last read in the macro, whose output
    // stays while it is not enabled, and the entry before in the data register
    assign hold = scan_hold && (scan_bank == 1'(b));
    assign macro_enable = request_enable[b] && !hold;

    clock_gate pipe_gate (
      .clk        (clk),
      .enable     (!hold),
      .test_enable(test_mode),
      .gclk       (pipe_clk)
    );

    // macro inputs from registers
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_enable[b] <= 1'b0;
        request_write[b] <= 1'b0;
        request_read[b] <= 1'b0;
        request_addr[b] <= 8'd0;
      end else begin
        request_enable[b] <= use_build || use_scan;
        request_write[b] <= use_build && build_write;
        request_read[b] <= (use_build && !build_write) || use_scan;
        if (use_build || use_scan)
          request_addr[b] <= use_build ? build_addr : scan_rd_addr;
      end
    end

    sram_1p_256x48 memory (
      .clk  (clk),
      .en   (macro_enable),
      .we   (request_write[b]),
      .re   (request_read[b]),
      .addr (request_addr[b]),
      .wdata(request_wdata),
      .wmask({48{1'b1}}),
      .rdata(bank_rdata[b])
    );

    // output register next to the macro, ahead of any logic
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n)
        bank_data[b] <= 48'd0;
      else
        bank_data[b] <= bank_rdata[b];
    end
  end

  // only the building bank is written, so both macros share one data register
  clock_gate wdata_gate (
    .clk        (clk),
    .enable     (build_valid && build_write),
    .test_enable(test_mode),
    .gclk       (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n)
      request_wdata <= 48'd0;
    else
      request_wdata <= build_wdata;
  end

  // the scan data follows the bank it was read from, even across a release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_select <= 3'd0;
    else if (!scan_hold)
      scan_select <= {scan_select[1:0], scan_bank};
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(scan_hold && build_valid && build_bank == scan_bank));
      assert (!(scan_hold && scan_rd_valid));
    end
  end

  assign build_rdata = build_bank ? bank_data[1][44:0] : bank_data[0][44:0];
  assign scan_rd_data = scan_select[2] ? bank_data[1] : bank_data[0];

endmodule
