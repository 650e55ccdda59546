module rate_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        wr_valid,
    input  logic [10:0] wr_addr,
    input  logic [63:0] wr_data,
    input  logic [7:0]  wr_mask,
    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [10:0] rd_addr,
    output logic        rsp_valid,
    output logic [63:0] rsp_data
);

    localparam int BANKS = 8;
    localparam int PAIRS = BANKS / 2;

    logic             read_take;
    logic [BANKS-1:0] bank_write;
    logic [BANKS-1:0] bank_read;
    logic [BANKS-1:0] bank_en;
    logic [BANKS-1:0] bank_we;
    logic [BANKS-1:0] bank_re;
    logic [7:0]       bank_addr [BANKS];
    logic [63:0]      pair_data [PAIRS];
    logic [7:0]       pair_mask [PAIRS];
    logic [63:0]      bank_rdata [BANKS];
    logic [BANKS-1:0] bank_capture;
    logic [BANKS-1:0] bank_clk;
    logic [63:0]      bank_out [BANKS];
    logic [2:0]       read_bank [3];
    logic [2:0]       read_valid;

    // write wins a bank, so a read to the same bank waits a cycle
    assign rd_ready = !(wr_valid && (wr_addr[2:0] == rd_addr[2:0]));
    assign read_take = rd_valid && rd_ready;

    for (genvar b = 0; b < BANKS; b++) begin : bank_select
        assign bank_write[b] = wr_valid && (wr_addr[2:0] == 3'(b));
        assign bank_read[b] = read_take && (rd_addr[2:0] == 3'(b));
    end

    // macro input registers, enables and rows per bank, data and mask per bank pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
            bank_we <= '0;
            bank_re <= '0;
            for (int b = 0; b < BANKS; b++) begin
                bank_addr[b] <= '0;
            end
            for (int p = 0; p < PAIRS; p++) begin
                pair_data[p] <= '0;
                pair_mask[p] <= '0;
            end
        end else begin
            bank_en <= bank_write | bank_read;
            bank_we <= bank_write;
            bank_re <= bank_read;
            for (int b = 0; b < BANKS; b++) begin
                bank_addr[b] <= bank_write[b] ? wr_addr[10:3] : rd_addr[10:3];
            end
            for (int p = 0; p < PAIRS; p++) begin
                pair_data[p] <= wr_data;
                pair_mask[p] <= wr_mask;
            end
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : bank
        logic [63:0] bit_mask;
        logic [63:0] captured;

        for (genvar i = 0; i < 8; i++) begin : mask_bytes
            assign bit_mask[8 * i +: 8] = {8{pair_mask[b / 2][i]}};
        end

        sram_1p_256x64 memory (
            .clk   (clk),
            .en    (bank_en[b]),
            .we    (bank_we[b]),
            .re    (bank_re[b]),
            .addr  (bank_addr[b]),
            .wdata (pair_data[b / 2]),
            .wmask (bit_mask),
            .rdata (bank_rdata[b])
        );

        // output register, clocked only in the cycle that read data arrives
        clock_gate output_gate (
            .clk         (clk),
            .enable      (bank_capture[b]),
            .test_enable (test_mode),
            .gclk        (bank_clk[b])
        );

        always_ff @(posedge bank_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                captured <= '0;
            end else begin
                captured <= bank_rdata[b];
            end
        end

        assign bank_out[b] = captured;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_capture <= '0;
        end else begin
            bank_capture <= bank_re;
        end
    end

    // bank and valid follow the read to the mux stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            for (int s = 0; s < 3; s++) begin
                read_bank[s] <= '0;
            end
        end else begin
            read_valid <= {read_valid[1:0], read_take};
            read_bank[0] <= rd_addr[2:0];
            read_bank[1] <= read_bank[0];
            read_bank[2] <= read_bank[1];
        end
    end

    // bank read mux
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_data <= '0;
        end else begin
            rsp_valid <= read_valid[2];
            rsp_data <= bank_out[read_bank[2]];
        end
    end

endmodule
