module rx_link (
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        rx_fifo_clear,
    input  logic        rx_valid,
    input  logic        rx_start,
    input  logic [15:0] rx_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fifo_clear,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [15:0] word_data,
    output logic        word_resync,
    output logic        drop_event,
    output logic [23:0] drop_words
);

    localparam int BUFFER_DEPTH = 4;

    function automatic logic [8:0] to_gray(input logic [8:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] from_gray(input logic [8:0] gray);
        logic [8:0] value;
        value[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            value[i] = value[i + 1] ^ gray[i];
        end
        return value;
    endfunction

    // receive clock side
    logic        capture_valid;
    logic        capture_start;
    logic [15:0] capture_data;
    logic [8:0]  write_ptr;
    logic [8:0]  publish_ptr;
    logic [8:0]  write_gray;
    logic [8:0]  read_gray_rx;
    logic [8:0]  read_ptr_rx;
    logic        mem_wr_en;
    logic [7:0]  mem_wr_addr;
    logic [15:0] mem_wr_data;
    logic        hunting;
    logic [23:0] drop_count;
    logic        resync_toggle;
    logic [7:0]  resync_addr;
    logic [23:0] resync_count;
    logic        ack_toggle_rx;
    logic        full;
    logic        resync_busy;
    logic        start_allowed;
    logic        take;
    logic        drop;
    logic        resync;

    // core clock side
    logic [8:0]  write_gray_core;
    logic [8:0]  write_ptr_core;
    logic [8:0]  read_ptr;
    logic [8:0]  read_gray;
    logic        toggle_core;
    logic        ack_toggle;
    logic        run_delayed;
    logic        restart_mark;
    logic        hold;
    logic        pending;
    logic        toggle_match;
    logic        empty;
    logic        pop;
    logic        issue;
    logic [2:0]  credits_used;
    logic        mem_rd_en;
    logic [7:0]  mem_rd_addr;
    logic [15:0] mem_rd_data;
    logic        read_mark;
    logic        sram_valid;
    logic        sram_mark;
    logic        data_valid;
    logic        data_mark;
    logic [15:0] data_word;
    logic [15:0] buffer_data [BUFFER_DEPTH];
    logic        buffer_mark [BUFFER_DEPTH];
    logic [1:0]  buffer_head;
    logic [1:0]  buffer_tail;
    logic [2:0]  buffer_count;

    // input capture
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            capture_valid <= 1'b0;
            capture_start <= 1'b0;
            capture_data <= '0;
        end else begin
            capture_valid <= rx_valid;
            capture_start <= rx_start;
            capture_data <= rx_data;
        end
    end

    // read pointer into the receive clock
    for (genvar i = 0; i < 9; i++) begin : read_pointer_sync
        sync_2ff stages (
            .clk   (rx_clk),
            .rst_n (rx_rst_n),
            .d     (read_gray[i]),
            .q     (read_gray_rx[i])
        );
    end

    sync_2ff ack_sync (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (ack_toggle),
        .q     (ack_toggle_rx)
    );

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            read_ptr_rx <= '0;
        end else begin
            read_ptr_rx <= from_gray(read_gray_rx);
        end
    end

    // accept, drop or resync
    // a new resync waits until the core side has taken the previous one, because the
    // held address and count are single registers
    assign full = (write_ptr[8] != read_ptr_rx[8]) && (write_ptr[7:0] == read_ptr_rx[7:0]);
    assign resync_busy = resync_toggle != ack_toggle_rx;
    assign start_allowed = capture_start && ((drop_count == '0) || !resync_busy);
    assign take = capture_valid && !rx_fifo_clear && !full && (!hunting || start_allowed);
    assign drop = capture_valid && !take;
    assign resync = take && hunting && (drop_count != '0);

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            hunting <= 1'b1;
            drop_count <= '0;
        end else begin
            if (drop || rx_fifo_clear) begin
                hunting <= 1'b1;
            end else if (take) begin
                hunting <= hunting && !capture_start;
            end

            if (resync) begin
                drop_count <= '0;
            end else if (drop && (drop_count != '1)) begin
                drop_count <= drop_count + 24'd1;
            end
        end
    end

    // the core side's acknowledge restarts at 0 with its reset, so the toggle restarts at 0
    // while the fifo is held, and no resync from before a core reset stays pending after it
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            resync_toggle <= 1'b0;
            resync_addr <= '0;
            resync_count <= '0;
        end else if (rx_fifo_clear) begin
            resync_toggle <= 1'b0;
        end else if (resync) begin
            resync_toggle <= !resync_toggle;
            resync_addr <= write_ptr[7:0];
            resync_count <= drop_count;
        end
    end

    // fifo write and pointer publication
    // the published pointer trails the write pointer by two cycles, so the core side
    // always sees a resync toggle before the header word that it marks
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            mem_wr_en <= 1'b0;
            mem_wr_addr <= '0;
            mem_wr_data <= '0;
            write_ptr <= '0;
            publish_ptr <= '0;
            write_gray <= '0;
        end else begin
            mem_wr_en <= take;
            mem_wr_addr <= write_ptr[7:0];
            mem_wr_data <= capture_data;
            if (rx_fifo_clear) begin
                write_ptr <= '0;
                publish_ptr <= '0;
                write_gray <= '0;
            end else begin
                write_ptr <= write_ptr + {8'd0, take};
                publish_ptr <= write_ptr;
                write_gray <= to_gray(publish_ptr);
            end
        end
    end

    sram_2p_256x16 fifo (
        .wr_clk  (rx_clk),
        .wr_en   (mem_wr_en),
        .wr_addr (mem_wr_addr),
        .wr_data (mem_wr_data),
        .rd_clk  (clk),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data)
    );

    // write pointer and resync toggle into the core clock
    for (genvar i = 0; i < 9; i++) begin : write_pointer_sync
        sync_2ff stages (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[i]),
            .q     (write_gray_core[i])
        );
    end

    sync_2ff toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (resync_toggle),
        .q     (toggle_core)
    );

    // the converted write pointer is a third stage, so the fifo clear never arrives
    // later than a pointer reset by the receive side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_core <= '0;
            run_delayed <= 1'b0;
        end else begin
            write_ptr_core <= from_gray(write_gray_core);
            run_delayed <= !fifo_clear;
        end
    end

    // hold lasts one cycle past the clear so that the acknowledge settles
    assign hold = fifo_clear || !run_delayed;
    assign pending = toggle_core != ack_toggle;
    assign toggle_match = pending && (read_ptr[7:0] == resync_addr);
    assign empty = read_ptr == write_ptr_core;
    assign pop = word_valid && word_ready;
    assign issue = !hold && !empty && ((credits_used < 3'(BUFFER_DEPTH)) || pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
            read_gray <= '0;
            credits_used <= '0;
            ack_toggle <= 1'b0;
            restart_mark <= 1'b0;
            mem_rd_en <= 1'b0;
            mem_rd_addr <= '0;
            read_mark <= 1'b0;
            drop_event <= 1'b0;
            drop_words <= '0;
        end else begin
            read_gray <= to_gray(read_ptr);
            mem_rd_en <= issue;
            mem_rd_addr <= read_ptr[7:0];
            read_mark <= issue && (toggle_match || restart_mark);
            drop_event <= issue && (toggle_match || restart_mark);
            if (hold) begin
                read_ptr <= '0;
                credits_used <= '0;
                ack_toggle <= toggle_core;
            end else begin
                read_ptr <= read_ptr + {8'd0, issue};
                credits_used <= credits_used + {2'd0, issue} - {2'd0, pop};
                if (issue && toggle_match) begin
                    ack_toggle <= !ack_toggle;
                end
            end

            // a receive reset while the core runs breaks the record in progress
            if (fifo_clear && run_delayed) begin
                restart_mark <= 1'b1;
            end else if (issue) begin
                restart_mark <= 1'b0;
            end

            if (issue && toggle_match) begin
                drop_words <= resync_count;
            end else if (issue && restart_mark) begin
                drop_words <= '0;
            end
        end
    end

    // read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_valid <= 1'b0;
            sram_mark <= 1'b0;
            data_valid <= 1'b0;
            data_mark <= 1'b0;
            data_word <= '0;
        end else begin
            sram_valid <= mem_rd_en && !hold;
            sram_mark <= read_mark;
            data_valid <= sram_valid && !hold;
            data_mark <= sram_mark;
            data_word <= mem_rd_data;
        end
    end

    // output buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head <= '0;
            buffer_tail <= '0;
            buffer_count <= '0;
            for (int i = 0; i < BUFFER_DEPTH; i++) begin
                buffer_data[i] <= '0;
                buffer_mark[i] <= 1'b0;
            end
        end else if (hold) begin
            buffer_head <= '0;
            buffer_tail <= '0;
            buffer_count <= '0;
        end else begin
            if (data_valid) begin
                buffer_data[buffer_tail] <= data_word;
                buffer_mark[buffer_tail] <= data_mark;
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (pop) begin
                buffer_head <= buffer_head + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, data_valid} - {2'd0, pop};
        end
    end

    assign word_valid = (buffer_count != '0) && !hold;
    assign word_data = buffer_data[buffer_head];
    assign word_resync = buffer_mark[buffer_head];

endmodule
