module record_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    output logic        word_ready,
    input  logic [15:0] word_data,
    input  logic        word_resync,
    output logic        rb_wr_valid,
    output logic [10:0] rb_wr_addr,
    output logic [63:0] rb_wr_data,
    output logic [7:0]  rb_wr_mask,
    input  logic [14:0] rb_free_ptr,
    output logic        msg_valid,
    input  logic        msg_ready,
    output logic [1:0]  msg_kind,
    output logic [5:0]  msg_cb,
    output logic [4:0]  msg_pi,
    output logic [4:0]  msg_zbp,
    output logic [10:0] msg_len,
    output logic [31:0] msg_dist,
    output logic [12:0] msg_written,
    output logic [1:0]  msg_pnum,
    output logic [2:0]  msg_flags
);

    localparam logic [1:0] KIND_PASS = 2'd0;
    localparam logic [1:0] KIND_CB_END = 2'd1;
    localparam logic [1:0] KIND_P_END = 2'd2;

    localparam int MAX_CB = 47;
    localparam int PRECINCT_BYTES = 8192;
    localparam int CODE_BLOCK_BYTES = 8191;
    localparam int RING_BYTES = 16384;

    typedef enum logic [2:0] {
        HEADER,
        BYTES,
        CLOSE_CB,
        CLOSE_P,
        PASS
    } state_t;

    state_t      state;
    logic [1:0]  header_index;
    logic        closing_for_header;

    // header words
    logic [15:0] header0;
    logic [15:0] header1;
    logic [15:0] header2;
    logic [15:0] header3;
    logic        resync_seen;
    logic [1:0]  header_pnum;
    logic        header_lcb;
    logic        header_lp;
    logic        header_empty;
    logic [5:0]  header_cb;
    logic [4:0]  header_pi;
    logic [4:0]  header_zbp;
    logic [10:0] header_len;

    // precinct and code-block state
    logic        precinct_open;
    logic [1:0]  precinct_pnum;
    logic        precinct_lcb_seen;
    logic        flag_limit;
    logic        flag_drop;
    logic [13:0] precinct_bytes;
    logic        closed_valid;
    logic [5:0]  closed_cb;
    logic        block_open;
    logic [5:0]  block_cb;
    logic [4:0]  block_zbp;
    logic [5:0]  block_passes;
    logic [12:0] block_bytes;
    logic [12:0] block_written;
    logic        block_failed;

    // checks on header words 0 and 1
    logic        precinct_change;
    logic        block_change;
    logic        effective_closed_valid;
    logic [5:0]  effective_closed_cb;
    logic [5:0]  effective_passes;
    logic [12:0] effective_block_bytes;
    logic [13:0] effective_precinct_bytes;
    logic        effective_failed;
    logic [14:0] precinct_sum;
    logic [13:0] block_sum;
    logic        check_close_cb;
    logic        check_close_p;
    logic        record_reject;
    logic        check_record_reject;
    logic        check_pass_reject;
    logic        checks_valid;

    // record in progress
    logic        pass_write;
    logic        record_close_cb;
    logic        record_close_p;
    logic [10:0] words_left;

    // byte packing
    logic [14:0] write_ptr;
    logic [63:0] staging;
    logic [7:0]  staging_mask;
    logic        ring_room;
    logic [14:0] ring_used;

    logic        take;
    logic        header_ahead;
    logic        resync_take;
    logic        header_last;
    logic        open_now;
    logic        slot_free;
    logic        emit;
    logic [10:0] open_words;
    logic        open_write;
    logic        last_word;
    logic        byte_count_two;
    logic [2:0]  lane;
    logic [63:0] merged;
    logic [7:0]  merged_mask;
    logic        word_complete;
    logic        spill;

    // input handshake
    // header words 0 to 2 of the next record are taken while the messages of the record before go out,
    // but never a marked word, which must see the precinct that is left after those messages
    assign header_ahead = !word_resync && (header_index != 2'd3)
        && (((state == PASS) && slot_free) || (((state == CLOSE_CB) || (state == CLOSE_P)) && !closing_for_header));
    assign word_ready = ((state == HEADER) && ((header_index != 2'd3) || checks_valid))
        || ((state == BYTES) && (ring_room || !pass_write))
        || header_ahead;
    assign take = word_valid && word_ready;
    assign resync_take = take && word_resync;
    assign header_last = take && !word_resync && (state == HEADER) && (header_index == 2'd3);
    assign slot_free = !msg_valid || msg_ready;

    // header fields
    assign header_pnum = header0[15:14];
    assign header_lcb = header0[13];
    assign header_lp = header0[12];
    assign header_empty = header0[11];
    assign header_cb = header0[10:5];
    assign header_pi = header0[4:0];
    assign header_zbp = header1[15:11];
    assign header_len = header1[10:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header0 <= '0;
            header1 <= '0;
            header2 <= '0;
            header3 <= '0;
            header_index <= '0;
        end else if (take && word_resync) begin
            header0 <= word_data;
            header_index <= 2'd1;
        end else if (take && (state != BYTES)) begin
            case (header_index)
                2'd0: header0 <= word_data;
                2'd1: header1 <= word_data;
                2'd2: header2 <= word_data;
                default: header3 <= word_data;
            endcase
            header_index <= header_index + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_seen <= 1'b0;
        end else if (resync_take) begin
            resync_seen <= 1'b1;
        end else if (open_now) begin
            resync_seen <= 1'b0;
        end
    end

    // acceptance checks, registered while the header arrives
    // the values are those that the record sees after any close that it causes, so they
    // stay valid through the close steps
    assign precinct_change = !precinct_open || (header_pnum != precinct_pnum);
    assign block_change = precinct_change || !block_open || (header_cb != block_cb);
    assign effective_closed_valid = !precinct_change && (closed_valid || (block_open && block_change));
    assign effective_closed_cb = (block_open && block_change) ? block_cb : closed_cb;
    assign effective_passes = block_change ? '0 : block_passes;
    assign effective_block_bytes = block_change ? '0 : block_bytes;
    assign effective_precinct_bytes = precinct_change ? '0 : precinct_bytes;
    assign effective_failed = block_change ? 1'b0 : block_failed;
    assign precinct_sum = {1'b0, effective_precinct_bytes} + {4'd0, header_len};
    assign block_sum = {1'b0, effective_block_bytes} + {3'd0, header_len};
    assign record_reject = (header_cb > 6'(MAX_CB))
        || (effective_closed_valid && (header_cb <= effective_closed_cb));

    // header word 3 waits until the checks have been registered in a header state cycle with words 0
    // and 1 in place, because words 0 to 2 can arrive before the last message of the record before
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_valid <= 1'b0;
        end else begin
            checks_valid <= (state == HEADER) && header_index[1] && !resync_take;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_close_cb <= 1'b0;
            check_close_p <= 1'b0;
            check_record_reject <= 1'b0;
            check_pass_reject <= 1'b0;
        end else if (state == HEADER) begin
            // a rejected record leaves the open code-block open, unless it starts a new precinct
            check_close_cb <= block_open && block_change && (precinct_change || !record_reject);
            check_close_p <= precinct_open && precinct_change;
            check_record_reject <= record_reject;
            check_pass_reject <= effective_failed
                || ({1'b0, header_pi} != effective_passes)
                || (precinct_sum > 15'(PRECINCT_BYTES))
                || (block_sum > 14'(CODE_BLOCK_BYTES));
        end
    end

    // record steps
    // a record whose header closes a code-block or a precinct opens with the last of those messages
    assign open_now = (header_last && !check_close_cb && !check_close_p)
        || (emit && closing_for_header && ((state == CLOSE_P) || !check_close_p));
    assign open_write = !check_record_reject && !check_pass_reject && !header_empty;
    assign open_words = header_empty ? '0 : 11'(({1'b0, header_len} + 12'd1) >> 1);
    assign emit = slot_free && ((state == PASS) || (state == CLOSE_CB) || (state == CLOSE_P));
    assign last_word = words_left == 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HEADER;
            closing_for_header <= 1'b0;
            pass_write <= 1'b0;
            record_close_cb <= 1'b0;
            record_close_p <= 1'b0;
            words_left <= '0;
        end else begin
            case (state)
                HEADER: begin
                    if (header_last) begin
                        closing_for_header <= 1'b1;
                        if (check_close_cb) begin
                            state <= CLOSE_CB;
                        end else if (check_close_p) begin
                            state <= CLOSE_P;
                        end
                    end
                end
                BYTES: begin
                    if (resync_take) begin
                        state <= HEADER;
                    end else if (take && last_word) begin
                        closing_for_header <= 1'b0;
                        if (pass_write) begin
                            state <= PASS;
                        end else if (record_close_cb) begin
                            state <= CLOSE_CB;
                        end else begin
                            state <= HEADER;
                        end
                    end
                end
                PASS: begin
                    if (emit) begin
                        if (record_close_cb)
                            state <= CLOSE_CB;
                        else
                            state <= HEADER;
                    end
                end
                CLOSE_CB: begin
                    if (emit) begin
                        if (closing_for_header ? check_close_p : record_close_p)
                            state <= CLOSE_P;
                        else
                            state <= HEADER;
                    end
                end
                CLOSE_P: begin
                    if (emit)
                        state <= HEADER;
                end
            endcase

            // opening a record decides its bytes and its closing steps
            if (open_now) begin
                closing_for_header <= 1'b0;
                pass_write <= open_write;
                record_close_cb <= header_lp && !check_record_reject;
                record_close_p <= header_lp && header_lcb && !check_record_reject;
                words_left <= open_words;
                if (open_words != '0) begin
                    state <= BYTES;
                end else if (open_write) begin
                    state <= PASS;
                end else if (header_lp && !check_record_reject) begin
                    state <= CLOSE_CB;
                end else begin
                    state <= HEADER;
                end
            end else if ((state == BYTES) && take && !word_resync) begin
                words_left <= words_left - 11'd1;
            end
        end
    end

    // precinct and code-block bookkeeping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            precinct_open <= 1'b0;
            precinct_pnum <= '0;
            precinct_lcb_seen <= 1'b0;
            flag_limit <= 1'b0;
            flag_drop <= 1'b0;
            precinct_bytes <= '0;
            closed_valid <= 1'b0;
            closed_cb <= '0;
            block_open <= 1'b0;
            block_cb <= '0;
            block_zbp <= '0;
            block_passes <= '0;
            block_bytes <= '0;
            block_written <= '0;
            block_failed <= 1'b0;
        end else begin
            if ((state == CLOSE_CB) && emit) begin
                block_open <= 1'b0;
                closed_valid <= 1'b1;
                closed_cb <= block_cb;
            end

            if ((state == CLOSE_P) && emit) begin
                precinct_open <= 1'b0;
            end

            // the words lost before a marked word may belong to the precinct in progress
            if (resync_take && precinct_open) begin
                flag_drop <= 1'b1;
            end

            if ((state == PASS) && emit) begin
                block_passes <= block_passes + 6'd1;
                block_bytes <= block_bytes + {2'd0, header_len};
                precinct_bytes <= precinct_bytes + {3'd0, header_len};
            end

            if ((state == BYTES) && take) begin
                if (word_resync) begin
                    block_failed <= block_failed || pass_write;
                end else if (pass_write) begin
                    block_written <= block_written + (byte_count_two ? 13'd2 : 13'd1);
                end
            end

            // an open in a closing message's cycle still sees the open flags that the close clears
            if (open_now) begin
                if (!precinct_open || (state == CLOSE_P)) begin
                    precinct_open <= 1'b1;
                    precinct_pnum <= header_pnum;
                    precinct_lcb_seen <= 1'b0;
                    flag_limit <= 1'b0;
                    flag_drop <= 1'b0;
                    precinct_bytes <= '0;
                    closed_valid <= 1'b0;
                end
                if (resync_seen) begin
                    flag_drop <= 1'b1;
                end
                if (check_record_reject || (check_pass_reject && !header_empty)) begin
                    flag_limit <= 1'b1;
                end
                if (!check_record_reject) begin
                    if (header_lcb) begin
                        precinct_lcb_seen <= 1'b1;
                    end
                    if (!block_open || (state == CLOSE_CB)) begin
                        block_open <= 1'b1;
                        block_cb <= header_cb;
                        block_zbp <= header_zbp;
                        block_passes <= '0;
                        block_bytes <= '0;
                        block_written <= '0;
                        block_failed <= check_pass_reject && !header_empty;
                    end else if (check_pass_reject && !header_empty) begin
                        block_failed <= 1'b1;
                    end
                end
            end
        end
    end

    // messages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_valid <= 1'b0;
            msg_kind <= KIND_PASS;
            msg_cb <= '0;
            msg_pi <= '0;
            msg_zbp <= '0;
            msg_len <= '0;
            msg_dist <= '0;
            msg_written <= '0;
            msg_pnum <= '0;
            msg_flags <= '0;
        end else if (slot_free) begin
            msg_valid <= emit;
            msg_pnum <= precinct_pnum;
            msg_cb <= (state == PASS) ? header_cb : block_cb;
            msg_zbp <= (state == PASS) ? header_zbp : block_zbp;
            msg_pi <= header_pi;
            msg_len <= header_len;
            msg_dist <= {header2, header3};
            msg_written <= block_written;
            msg_flags <= {flag_limit, flag_drop, !precinct_lcb_seen};
            case (state)
                CLOSE_CB: msg_kind <= KIND_CB_END;
                CLOSE_P: msg_kind <= KIND_P_END;
                default: msg_kind <= KIND_PASS;
            endcase
        end
    end

    // byte packing, lane 0 is bits 63:56
    assign byte_count_two = !(last_word && header_len[0]);
    assign lane = write_ptr[2:0];
    assign word_complete = (lane == 3'd7) || ((lane == 3'd6) && byte_count_two);
    assign spill = (lane == 3'd7) && byte_count_two;

    always_comb begin
        merged = staging;
        merged_mask = staging_mask;
        for (int i = 0; i < 8; i++) begin
            if (lane == 3'(i)) begin
                merged[63 - 8 * i -: 8] = word_data[15:8];
                merged_mask[7 - i] = 1'b1;
            end
            if (byte_count_two && (lane == 3'(i - 1)) && (i > 0)) begin
                merged[63 - 8 * i -: 8] = word_data[7:0];
                merged_mask[7 - i] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            staging <= '0;
            staging_mask <= '0;
            rb_wr_valid <= 1'b0;
            rb_wr_addr <= '0;
            rb_wr_data <= '0;
            rb_wr_mask <= '0;
        end else begin
            rb_wr_valid <= 1'b0;
            if ((state == BYTES) && take && !word_resync && pass_write) begin
                write_ptr <= write_ptr + (byte_count_two ? 15'd2 : 15'd1);
                if (word_complete) begin
                    rb_wr_valid <= 1'b1;
                    rb_wr_addr <= write_ptr[13:3];
                    rb_wr_data <= merged;
                    rb_wr_mask <= merged_mask;
                    staging <= spill ? {word_data[7:0], merged[55:0]} : merged;
                    staging_mask <= spill ? 8'b1000_0000 : 8'b0000_0000;
                end else begin
                    staging <= merged;
                    staging_mask <= merged_mask;
                end
            end else if ((state == CLOSE_P) && emit) begin
                // flush the partial word so that the closed precinct can be read whole
                rb_wr_valid <= staging_mask != '0;
                rb_wr_addr <= write_ptr[13:3];
                rb_wr_data <= staging;
                rb_wr_mask <= staging_mask;
                staging_mask <= '0;
            end
        end
    end

    // ring space, checked a cycle early with room for the word in flight
    assign ring_used = write_ptr - rb_free_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_room <= 1'b0;
        end else begin
            ring_room <= ring_used <= 15'(RING_BYTES - 10);
        end
    end

endmodule
