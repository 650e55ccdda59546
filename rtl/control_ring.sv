module control_ring #(
    parameter int NUM_LANES = 12
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_core_clear,
    input  logic        ring_sel,
    input  logic        ring_din,
    output logic        ring_dout,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ring_clear,
    input  logic        test_mode,

    output logic [15:0] cfg_target,
    output logic [19:0] cfg_bucket,
    output logic [19:0] cfg_fill_target,
    output logic [9:0]  cfg_step,
    output logic [13:0] cfg_base_init,
    output logic [3:0]  cfg_gain,
    output logic        cfg_update,
    input  logic        cfg_taken,

    input  logic        precinct_valid,
    input  logic [2:0]  precinct_flags,
    input  logic        drop_event,
    input  logic [23:0] drop_words,
    input  logic        frame_start,
    input  logic        choice_valid,
    input  logic [4:0]  chosen_lane,
    input  logic [13:0] chosen_threshold,
    input  logic [19:0] fullness
);

    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_TARGET      = 7'h02;
    localparam logic [6:0] ADDR_BUCKET      = 7'h03;
    localparam logic [6:0] ADDR_FILL_TARGET = 7'h04;
    localparam logic [6:0] ADDR_STEP        = 7'h05;
    localparam logic [6:0] ADDR_BASE_INIT   = 7'h06;
    localparam logic [6:0] ADDR_GAIN        = 7'h07;
    localparam logic [6:0] ADDR_UPDATE      = 7'h08;
    localparam logic [6:0] ADDR_CAPTURE     = 7'h09;
    localparam logic [6:0] ADDR_STATUS      = 7'h10;
    localparam logic [6:0] ADDR_DROPPED     = 7'h11;
    localparam logic [6:0] ADDR_PACKETS     = 7'h12;
    localparam logic [6:0] ADDR_CHOICE      = 7'h13;
    localparam logic [6:0] ADDR_FULLNESS    = 7'h14;
    localparam logic [6:0] ADDR_HANDSHAKE   = 7'h15;

    localparam logic [15:0] RESET_TARGET      = 16'd3000;
    localparam logic [19:0] RESET_BUCKET      = 20'd32768;
    localparam logic [19:0] RESET_FILL_TARGET = 20'd16384;
    localparam logic [9:0]  RESET_STEP        = 10'd64;
    localparam logic [13:0] RESET_BASE_INIT   = 14'd7168;
    localparam logic [3:0]  RESET_GAIN        = 4'd4;

    localparam logic [23:0] CHIP_ID = {16'h4752, 8'(NUM_LANES)};

    // configuration: target, bucket, fill target, step, base, gain
    localparam int CONFIG_BITS = 84;
    // status: flags, dropped words, packets, lane, threshold, fullness
    localparam int STATUS_BITS = 90;

    localparam logic [CONFIG_BITS-1:0] RESET_CONFIG = {
        RESET_TARGET, RESET_BUCKET, RESET_FILL_TARGET, RESET_STEP, RESET_BASE_INIT, RESET_GAIN
    };

    // ring side
    logic [31:0]            frame;
    logic                   sel_delayed;
    logic                   run;
    logic                   write_run;
    logic                   read_run;
    logic [6:0]             frame_addr;
    logic [23:0]            read_value;

    logic [15:0]            target_reg;
    logic [19:0]            bucket_reg;
    logic [19:0]            fill_target_reg;
    logic [9:0]             step_reg;
    logic [13:0]            base_init_reg;
    logic [3:0]             gain_reg;
    logic                   target_write;
    logic                   bucket_write;
    logic                   fill_target_write;
    logic                   step_write;
    logic                   base_init_write;
    logic                   gain_write;
    logic                   target_clk;
    logic                   bucket_clk;
    logic                   fill_target_clk;
    logic                   step_clk;
    logic                   base_init_clk;
    logic                   gain_clk;

    logic [CONFIG_BITS-1:0] config_held;
    logic                   config_held_clk;
    logic                   update_toggle;
    logic                   update_ack_ring;
    logic                   update_pending;
    logic                   update_accept;

    logic                   capture_toggle;
    logic                   capture_ack_ring;
    logic                   capture_waiting;
    logic                   capture_accept;
    logic                   capture_arrive;
    logic [2:0]             capture_confirm;
    logic                   capture_commit;
    logic                   capture_done;
    logic                   capture_pending;
    logic [STATUS_BITS-1:0] status_incoming;
    logic [STATUS_BITS-1:0] status_visible;
    logic                   status_incoming_clk;
    logic                   status_visible_clk;

    // core side
    logic                   update_request;
    logic                   update_seen;
    logic                   update_arrive;
    logic [2:0]             update_confirm;
    logic                   update_delivered;
    logic                   update_busy;
    logic                   update_applied;
    logic [CONFIG_BITS-1:0] config_next;
    logic                   config_next_clk;

    logic                   capture_request;
    logic                   capture_request_late;
    logic                   capture_seen;
    logic                   capture_take;
    logic [2:0]             sticky_flags;
    logic [23:0]            dropped_count;
    logic [24:0]            dropped_sum;
    logic [23:0]            packet_count;
    logic [23:0]            packet_total;
    logic                   frame_start_delayed;
    logic                   frame_started;
    logic [4:0]             last_lane;
    logic [13:0]            last_threshold;
    logic [STATUS_BITS-1:0] status_live;
    logic [STATUS_BITS-1:0] status_held;

    // frame shift and run
    assign frame_addr = frame[30:24];
    assign run = sel_delayed && !ring_sel;
    assign write_run = run && frame[31];
    assign read_run = run && !frame[31];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            sel_delayed <= 1'b0;
            frame <= '0;
        end else begin
            sel_delayed <= ring_sel;
            if (ring_sel) begin
                frame <= {frame[30:0], ring_din};
            end else if (read_run) begin
                frame[23:0] <= read_value;
            end
        end
    end

    assign ring_dout = frame[31];

    // configuration shadows
    // Gated clocks of registers with nonzero reset values also run during reset, so that
    // the reset value loads on a clock edge too. A reset held low from power-up has no
    // falling edge in two-state simulation and would otherwise leave them at zero.
    assign target_write = write_run && (frame_addr == ADDR_TARGET);
    assign bucket_write = write_run && (frame_addr == ADDR_BUCKET);
    assign fill_target_write = write_run && (frame_addr == ADDR_FILL_TARGET);
    assign step_write = write_run && (frame_addr == ADDR_STEP);
    assign base_init_write = write_run && (frame_addr == ADDR_BASE_INIT);
    assign gain_write = write_run && (frame_addr == ADDR_GAIN);

    clock_gate target_gate (
        .clk         (ring_clk),
        .enable      (target_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (target_clk)
    );

    clock_gate bucket_gate (
        .clk         (ring_clk),
        .enable      (bucket_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (bucket_clk)
    );

    clock_gate fill_target_gate (
        .clk         (ring_clk),
        .enable      (fill_target_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (fill_target_clk)
    );

    clock_gate step_gate (
        .clk         (ring_clk),
        .enable      (step_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (step_clk)
    );

    clock_gate base_init_gate (
        .clk         (ring_clk),
        .enable      (base_init_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (base_init_clk)
    );

    clock_gate gain_gate (
        .clk         (ring_clk),
        .enable      (gain_write || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (gain_clk)
    );

    always_ff @(posedge target_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            target_reg <= RESET_TARGET;
        end else begin
            target_reg <= frame[15:0];
        end
    end

    always_ff @(posedge bucket_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            bucket_reg <= RESET_BUCKET;
        end else begin
            bucket_reg <= frame[19:0];
        end
    end

    always_ff @(posedge fill_target_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            fill_target_reg <= RESET_FILL_TARGET;
        end else begin
            fill_target_reg <= frame[19:0];
        end
    end

    always_ff @(posedge step_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            step_reg <= RESET_STEP;
        end else begin
            step_reg <= frame[9:0];
        end
    end

    always_ff @(posedge base_init_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            base_init_reg <= RESET_BASE_INIT;
        end else begin
            base_init_reg <= frame[13:0];
        end
    end

    always_ff @(posedge gain_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            gain_reg <= RESET_GAIN;
        end else begin
            gain_reg <= frame[3:0];
        end
    end

    // update request, ring side
    // While the core is in reset the toggle is held at 0 and UPDATE is ignored, so the
    // core restarts on its reset values and never sees a stale request.
    sync_2ff update_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (update_seen),
        .q     (update_ack_ring)
    );

    assign update_pending = update_toggle != update_ack_ring;
    assign update_accept = write_run && (frame_addr == ADDR_UPDATE) && !update_pending && !ring_core_clear;

    clock_gate config_held_gate (
        .clk         (ring_clk),
        .enable      (update_accept || !ring_rst_n),
        .test_enable (test_mode),
        .gclk        (config_held_clk)
    );

    always_ff @(posedge config_held_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_held <= RESET_CONFIG;
        end else begin
            config_held <= {target_reg, bucket_reg, fill_target_reg, step_reg, base_init_reg, gain_reg};
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            update_toggle <= 1'b0;
        end else if (ring_core_clear) begin
            update_toggle <= 1'b0;
        end else if (update_accept) begin
            update_toggle <= !update_toggle;
        end
    end

    // update, core side
    // The held registers are sampled when the toggle arrives and trusted only after three
    // cycles without a ring reset, because a ring reset changes them at an unrelated time
    // and reaches this side only through its synchronizer. The rate controller latches the
    // one-cycle cfg_update and loads cfg_* at its next precinct end; its next thr_load says
    // that it has done so, and only then is the update acknowledged to the ring.
    sync_2ff update_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (update_toggle),
        .q     (update_request)
    );

    assign update_busy = (update_confirm != '0) || cfg_update || update_delivered;
    assign update_arrive = (update_request != update_seen) && !update_busy && !core_ring_clear;
    assign update_applied = update_delivered && cfg_taken;

    clock_gate config_next_gate (
        .clk         (clk),
        .enable      (update_arrive || !rst_n),
        .test_enable (test_mode),
        .gclk        (config_next_clk)
    );

    always_ff @(posedge config_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_next <= RESET_CONFIG;
        end else begin
            config_next <= config_held;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_confirm <= '0;
            cfg_update <= 1'b0;
            update_delivered <= 1'b0;
            update_seen <= 1'b0;
        end else if (core_ring_clear) begin
            update_confirm <= '0;
            cfg_update <= 1'b0;
            update_delivered <= 1'b0;
            update_seen <= 1'b0;
        end else begin
            update_confirm <= {update_confirm[1:0], update_arrive};
            cfg_update <= update_confirm[2];
            update_delivered <= (update_delivered && !cfg_taken) || cfg_update;
            if (update_applied) begin
                update_seen <= !update_seen;
            end
        end
    end

    assign {cfg_target, cfg_bucket, cfg_fill_target, cfg_step, cfg_base_init, cfg_gain} = config_next;

    // live status
    assign dropped_sum = {1'b0, dropped_count} + {1'b0, drop_words};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_flags <= '0;
            dropped_count <= '0;
            packet_count <= '0;
            frame_start_delayed <= 1'b0;
            frame_started <= 1'b0;
            last_lane <= '0;
            last_threshold <= '0;
        end else begin
            if (capture_take) begin
                sticky_flags <= precinct_valid ? precinct_flags : 3'd0;
            end else if (precinct_valid) begin
                sticky_flags <= sticky_flags | precinct_flags;
            end

            // saturates
            if (drop_event) begin
                dropped_count <= dropped_sum[24] ? 24'hffffff : dropped_sum[23:0];
            end

            // tx_start lasts two core cycles, and never two transmit cycles in a row
            frame_start_delayed <= frame_start;
            frame_started <= frame_start && !frame_start_delayed;
            packet_count <= packet_total;

            if (choice_valid) begin
                last_lane <= chosen_lane;
                last_threshold <= chosen_threshold;
            end
        end
    end

    // The edge of tx_start is registered ahead of the increment, because it comes from the transmit
    // clock at the east edge. The status adds an edge still in that register, so that a capture in
    // the cycle after the edge counts it.
    assign packet_total = packet_count + {23'd0, frame_started};

    assign status_live = {sticky_flags, dropped_count, packet_total, last_lane, last_threshold, fullness};

    // capture, core side
    // The request passes a third stage so that a ring reset, which also clears the toggle,
    // is always seen on the clear before it can look like a request.
    sync_2ff capture_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (capture_toggle),
        .q     (capture_request)
    );

    assign capture_take = (capture_request_late != capture_seen) && !core_ring_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_request_late <= 1'b0;
            capture_seen <= 1'b0;
            status_held <= '0;
        end else begin
            if (core_ring_clear) begin
                capture_request_late <= 1'b0;
                capture_seen <= 1'b0;
            end else begin
                capture_request_late <= capture_request;
                if (capture_take) begin
                    capture_seen <= !capture_seen;
                end
            end

            if (capture_take) begin
                status_held <= status_live;
            end
        end
    end

    // capture, ring side
    // The held status is copied when the acknowledge arrives and made visible three cycles
    // later only if no core reset was seen meanwhile, because a core reset clears the held
    // status at an unrelated time. Reads in between still return the previous capture.
    sync_2ff capture_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (capture_seen),
        .q     (capture_ack_ring)
    );

    assign capture_accept = write_run && (frame_addr == ADDR_CAPTURE) && !capture_pending && !ring_core_clear;
    assign capture_arrive = capture_waiting && (capture_toggle == capture_ack_ring) && !ring_core_clear;
    assign capture_commit = capture_confirm[2] && !ring_core_clear;
    assign capture_pending = capture_waiting || (capture_confirm != '0);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            capture_toggle <= 1'b0;
            capture_waiting <= 1'b0;
            capture_confirm <= '0;
            capture_done <= 1'b0;
        end else if (ring_core_clear) begin
            capture_toggle <= 1'b0;
            capture_waiting <= 1'b0;
            capture_confirm <= '0;
        end else begin
            if (capture_accept) begin
                capture_toggle <= !capture_toggle;
            end

            capture_waiting <= (capture_waiting && !capture_arrive) || capture_accept;
            capture_confirm <= {capture_confirm[1:0], capture_arrive};

            if (capture_accept) begin
                capture_done <= 1'b0;
            end else if (capture_commit) begin
                capture_done <= 1'b1;
            end
        end
    end

    clock_gate status_incoming_gate (
        .clk         (ring_clk),
        .enable      (capture_arrive),
        .test_enable (test_mode),
        .gclk        (status_incoming_clk)
    );

    always_ff @(posedge status_incoming_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_incoming <= '0;
        end else begin
            status_incoming <= status_held;
        end
    end

    clock_gate status_visible_gate (
        .clk         (ring_clk),
        .enable      (capture_commit),
        .test_enable (test_mode),
        .gclk        (status_visible_clk)
    );

    always_ff @(posedge status_visible_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_visible <= '0;
        end else begin
            status_visible <= status_incoming;
        end
    end

    // read data
    always_comb begin
        case (frame_addr)
            ADDR_ID:          read_value = CHIP_ID;
            ADDR_TARGET:      read_value = {8'd0, target_reg};
            ADDR_BUCKET:      read_value = {4'd0, bucket_reg};
            ADDR_FILL_TARGET: read_value = {4'd0, fill_target_reg};
            ADDR_STEP:        read_value = {14'd0, step_reg};
            ADDR_BASE_INIT:   read_value = {10'd0, base_init_reg};
            ADDR_GAIN:        read_value = {20'd0, gain_reg};
            ADDR_STATUS:      read_value = {21'd0, status_visible[89:87]};
            ADDR_DROPPED:     read_value = status_visible[86:63];
            ADDR_PACKETS:     read_value = status_visible[62:39];
            ADDR_CHOICE:      read_value = {5'd0, status_visible[38:20]};
            ADDR_FULLNESS:    read_value = {4'd0, status_visible[19:0]};
            ADDR_HANDSHAKE:   read_value = {20'd0, ring_core_clear, capture_pending, capture_done, update_pending};
            default:          read_value = '0;
        endcase
    end

endmodule
