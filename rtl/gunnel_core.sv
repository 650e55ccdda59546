module gunnel_core #(
    parameter int NUM_LANES = 12
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        rx_valid,
    input  logic        rx_start,
    input  logic [15:0] rx_data,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic        tx_start,
    output logic [15:0] tx_data,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_sel,
    input  logic        ring_din,
    output logic        ring_dout
);

    // clocks and resets
    logic                   rx_clock;
    logic                   ring_clock;
    logic                   tx_div_clk;
    logic                   core_reset_n;
    logic                   rx_reset_n;
    logic                   ring_reset_n;
    logic                   tx_reset_n;
    logic                   rx_fifo_clear;
    logic                   core_fifo_clear;
    logic                   core_ring_clear;
    logic                   ring_core_clear;

    // receive words
    logic                   word_valid;
    logic                   word_ready;
    logic [15:0]            word_data;
    logic                   word_resync;
    logic                   drop_event;
    logic [23:0]            drop_words;

    // rate buffer
    logic                   rb_wr_valid;
    logic [10:0]            rb_wr_addr;
    logic [63:0]            rb_wr_data;
    logic [7:0]             rb_wr_mask;
    logic [14:0]            rb_free_ptr;
    logic                   rb_rd_valid;
    logic                   rb_rd_ready;
    logic [10:0]            rb_rd_addr;
    logic                   rb_rsp_valid;
    logic [63:0]            rb_rsp_data;

    // parser messages
    logic                   parser_msg_valid;
    logic                   parser_msg_ready;
    logic [1:0]             parser_msg_kind;
    logic [5:0]             parser_msg_cb;
    logic [4:0]             parser_msg_pi;
    logic [4:0]             parser_msg_zbp;
    logic [10:0]            parser_msg_len;
    logic [31:0]            parser_msg_dist;
    logic [12:0]            parser_msg_written;
    logic [1:0]             parser_msg_pnum;
    logic [2:0]             parser_msg_flags;

    // slope messages
    logic                   slope_msg_valid;
    logic                   slope_msg_ready;
    logic [1:0]             slope_msg_kind;
    logic [5:0]             slope_msg_cb;
    logic [4:0]             slope_msg_pi;
    logic [4:0]             slope_msg_zbp;
    logic [10:0]            slope_msg_len;
    logic [31:0]            slope_msg_dist;
    logic [12:0]            slope_msg_written;
    logic [1:0]             slope_msg_pnum;
    logic [2:0]             slope_msg_flags;
    logic [13:0]            slope_msg_slope;

    // lanes and rate control
    localparam int STEP_MULTIPLES = (NUM_LANES / 2 + 1) / 2;

    logic [13:0]            probe_slope;
    logic [4:0]             probe_level;
    logic                   bc_valid;
    logic [13:0]            bc_slope;
    logic [12:0]            bc_dr;
    logic                   bc_marker;
    logic                   thr_load;
    logic [13:0]            thr_base;
    logic [STEP_MULTIPLES*14-1:0] thr_multiples;
    logic                   thr_valid;
    logic                   marker_copy;
    logic [NUM_LANES*14-1:0] running_totals;
    logic [NUM_LANES*14-1:0] lane_totals;
    logic [NUM_LANES*14-1:0] lane_thresholds;
    logic                   choice_valid;
    logic [4:0]             chosen_lane;
    logic [13:0]            chosen_threshold;
    logic [19:0]            fullness;

    // configuration
    logic [15:0]            cfg_target;
    logic [19:0]            cfg_bucket;
    logic [19:0]            cfg_fill_target;
    logic [9:0]             cfg_step;
    logic [13:0]            cfg_base_init;
    logic [3:0]             cfg_gain;
    logic                   cfg_update;

    // hull bank hand-over
    logic                   done_valid;
    logic                   done_ready;
    logic [8:0]             done_count;
    logic [1:0]             done_pnum;
    logic [2:0]             done_flags;
    logic                   scan_rd_valid;
    logic [7:0]             scan_rd_addr;
    logic                   scan_hold;
    logic [47:0]            scan_rd_data;
    logic                   scan_release;

    // tag-tree memory and packets
    logic                   tt_wr_valid;
    logic                   tt_wr_ready;
    logic [7:0]             tt_wr_addr;
    logic [31:0]            tt_wr_data;
    logic [7:0]             tt_free;
    logic                   pk_valid;
    logic                   pk_ready;
    logic [1:0]             pk_pnum;
    logic [2:0]             pk_flags;
    logic [4:0]             pk_lane;
    logic [149:0]           pk_nodes;
    logic                   pk_any_included;
    logic [5:0]             pk_count;
    logic [13:0]            pk_kept;
    logic [13:0]            pk_written;

    // output fifo and transmit
    logic                   of_wr_valid;
    logic [15:0]            of_wr_data;
    logic                   of_almost_full;
    logic                   link_tx_valid;
    logic                   link_tx_start;
    logic [15:0]            link_tx_data;
    logic [7:0]             scan_out;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .rx_clk_in       (rx_clk),
        .ring_clk_in     (ring_clk),
        .test_mode       (test_mode),
        .core_rst_n_in   (core_rst_n),
        .rx_rst_n_in     (rx_rst_n),
        .ring_rst_n_in   (ring_rst_n),
        .rx_clk          (rx_clock),
        .ring_clk        (ring_clock),
        .tx_div_clk      (tx_div_clk),
        .core_rst_n      (core_reset_n),
        .rx_rst_n        (rx_reset_n),
        .ring_rst_n      (ring_reset_n),
        .tx_rst_n        (tx_reset_n),
        .rx_fifo_clear   (rx_fifo_clear),
        .core_fifo_clear (core_fifo_clear),
        .core_ring_clear (core_ring_clear),
        .ring_core_clear (ring_core_clear)
    );

    rx_link u_rx_link (
        .rx_clk        (rx_clock),
        .rx_rst_n      (rx_reset_n),
        .rx_fifo_clear (rx_fifo_clear),
        .rx_valid      (rx_valid),
        .rx_start      (rx_start),
        .rx_data       (rx_data),
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .fifo_clear    (core_fifo_clear),
        .word_valid    (word_valid),
        .word_ready    (word_ready),
        .word_data     (word_data),
        .word_resync   (word_resync),
        .drop_event    (drop_event),
        .drop_words    (drop_words)
    );

    record_parser u_record_parser (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_data   (word_data),
        .word_resync (word_resync),
        .rb_wr_valid (rb_wr_valid),
        .rb_wr_addr  (rb_wr_addr),
        .rb_wr_data  (rb_wr_data),
        .rb_wr_mask  (rb_wr_mask),
        .rb_free_ptr (rb_free_ptr),
        .msg_valid   (parser_msg_valid),
        .msg_ready   (parser_msg_ready),
        .msg_kind    (parser_msg_kind),
        .msg_cb      (parser_msg_cb),
        .msg_pi      (parser_msg_pi),
        .msg_zbp     (parser_msg_zbp),
        .msg_len     (parser_msg_len),
        .msg_dist    (parser_msg_dist),
        .msg_written (parser_msg_written),
        .msg_pnum    (parser_msg_pnum),
        .msg_flags   (parser_msg_flags)
    );

    rate_buffer u_rate_buffer (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .wr_valid  (rb_wr_valid),
        .wr_addr   (rb_wr_addr),
        .wr_data   (rb_wr_data),
        .wr_mask   (rb_wr_mask),
        .rd_valid  (rb_rd_valid),
        .rd_ready  (rb_rd_ready),
        .rd_addr   (rb_rd_addr),
        .rsp_valid (rb_rsp_valid),
        .rsp_data  (rb_rsp_data)
    );

    slope_unit u_slope_unit (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .in_valid    (parser_msg_valid),
        .in_ready    (parser_msg_ready),
        .in_kind     (parser_msg_kind),
        .in_cb       (parser_msg_cb),
        .in_pi       (parser_msg_pi),
        .in_zbp      (parser_msg_zbp),
        .in_len      (parser_msg_len),
        .in_dist     (parser_msg_dist),
        .in_written  (parser_msg_written),
        .in_pnum     (parser_msg_pnum),
        .in_flags    (parser_msg_flags),
        .out_valid   (slope_msg_valid),
        .out_ready   (slope_msg_ready),
        .out_kind    (slope_msg_kind),
        .out_cb      (slope_msg_cb),
        .out_pi      (slope_msg_pi),
        .out_zbp     (slope_msg_zbp),
        .out_len     (slope_msg_len),
        .out_dist    (slope_msg_dist),
        .out_written (slope_msg_written),
        .out_pnum    (slope_msg_pnum),
        .out_flags   (slope_msg_flags),
        .out_slope   (slope_msg_slope)
    );

    hull_tracker #(
        .NUM_LANES (NUM_LANES)
    ) u_hull_tracker (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_mode     (test_mode),
        .msg_valid     (slope_msg_valid),
        .msg_ready     (slope_msg_ready),
        .msg_kind      (slope_msg_kind),
        .msg_cb        (slope_msg_cb),
        .msg_pi        (slope_msg_pi),
        .msg_zbp       (slope_msg_zbp),
        .msg_len       (slope_msg_len),
        .msg_dist      (slope_msg_dist),
        .msg_written   (slope_msg_written),
        .msg_pnum      (slope_msg_pnum),
        .msg_flags     (slope_msg_flags),
        .msg_slope     (slope_msg_slope),
        .probe_slope   (probe_slope),
        .probe_level   (probe_level),
        .bc_valid      (bc_valid),
        .bc_slope      (bc_slope),
        .bc_dr         (bc_dr),
        .bc_marker     (bc_marker),
        .thr_valid     (thr_valid),
        .done_valid    (done_valid),
        .done_ready    (done_ready),
        .done_bank     (),
        .done_count    (done_count),
        .done_pnum     (done_pnum),
        .done_flags    (done_flags),
        .scan_rd_valid (scan_rd_valid),
        .scan_rd_addr  (scan_rd_addr),
        .scan_hold     (scan_hold),
        .scan_rd_data  (scan_rd_data),
        .scan_release  (scan_release)
    );

    threshold_lanes #(
        .NUM_LANES (NUM_LANES),
        .MULTIPLES (STEP_MULTIPLES)
    ) u_threshold_lanes (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .thr_load       (thr_load),
        .base           (thr_base),
        .step_multiples (thr_multiples),
        .probe_slope    (probe_slope),
        .probe_level    (probe_level),
        .bc_valid       (bc_valid),
        .bc_slope       (bc_slope),
        .bc_dr          (bc_dr),
        .bc_marker      (bc_marker),
        .marker_copy    (marker_copy),
        .running_totals (running_totals),
        .totals         (lane_totals),
        .thresholds     (lane_thresholds)
    );

    rate_controller #(
        .NUM_LANES (NUM_LANES),
        .MULTIPLES (STEP_MULTIPLES)
    ) u_rate_controller (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .test_mode        (test_mode),
        .cfg_target       (cfg_target),
        .cfg_bucket       (cfg_bucket),
        .cfg_fill_target  (cfg_fill_target),
        .cfg_step         (cfg_step),
        .cfg_base_init    (cfg_base_init),
        .cfg_gain         (cfg_gain),
        .cfg_update       (cfg_update),
        .bc_marker        (bc_marker),
        .marker_copy      (marker_copy),
        .running_totals   (running_totals),
        .totals           (lane_totals),
        .thresholds       (lane_thresholds),
        .thr_load         (thr_load),
        .base             (thr_base),
        .step_multiples   (thr_multiples),
        .thr_valid        (thr_valid),
        .choice_valid     (choice_valid),
        .chosen_lane      (chosen_lane),
        .chosen_threshold (chosen_threshold),
        .fullness         (fullness),
        .offset           (),
        .update_pending   ()
    );

    truncation_scan u_truncation_scan (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .done_valid      (done_valid),
        .done_ready      (done_ready),
        .done_count      (done_count),
        .done_pnum       (done_pnum),
        .done_flags      (done_flags),
        .scan_rd_valid   (scan_rd_valid),
        .scan_rd_addr    (scan_rd_addr),
        .scan_hold       (scan_hold),
        .scan_rd_data    (scan_rd_data),
        .scan_release    (scan_release),
        .choice_valid    (choice_valid),
        .chosen_lane     (chosen_lane),
        .tt_wr_valid     (tt_wr_valid),
        .tt_wr_ready     (tt_wr_ready),
        .tt_wr_addr      (tt_wr_addr),
        .tt_wr_data      (tt_wr_data),
        .tt_free         (tt_free),
        .pk_valid        (pk_valid),
        .pk_ready        (pk_ready),
        .pk_pnum         (pk_pnum),
        .pk_flags        (pk_flags),
        .pk_lane         (pk_lane),
        .pk_nodes        (pk_nodes),
        .pk_any_included (pk_any_included),
        .pk_count        (pk_count),
        .pk_kept         (pk_kept),
        .pk_written      (pk_written)
    );

    packet_builder u_packet_builder (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .pk_valid        (pk_valid),
        .pk_ready        (pk_ready),
        .pk_pnum         (pk_pnum),
        .pk_flags        (pk_flags),
        .pk_lane         (pk_lane),
        .pk_nodes        (pk_nodes),
        .pk_any_included (pk_any_included),
        .pk_count        (pk_count),
        .pk_kept         (pk_kept),
        .pk_written      (pk_written),
        .tt_wr_valid     (tt_wr_valid),
        .tt_wr_ready     (tt_wr_ready),
        .tt_wr_addr      (tt_wr_addr),
        .tt_wr_data      (tt_wr_data),
        .tt_free         (tt_free),
        .rd_valid        (rb_rd_valid),
        .rd_ready        (rb_rd_ready),
        .rd_addr         (rb_rd_addr),
        .rsp_valid       (rb_rsp_valid),
        .rsp_data        (rb_rsp_data),
        .rb_free_ptr     (rb_free_ptr),
        .of_wr_valid     (of_wr_valid),
        .of_wr_data      (of_wr_data),
        .of_almost_full  (of_almost_full)
    );

    tx_link u_tx_link (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .tx_div_clk     (tx_div_clk),
        .tx_rst_n       (tx_reset_n),
        .of_wr_valid    (of_wr_valid),
        .of_wr_data     (of_wr_data),
        .of_almost_full (of_almost_full),
        .tx_valid       (link_tx_valid),
        .tx_start       (link_tx_start),
        .tx_data        (link_tx_data)
    );

    control_ring #(
        .NUM_LANES (NUM_LANES)
    ) u_control_ring (
        .ring_clk         (ring_clock),
        .ring_rst_n       (ring_reset_n),
        .ring_core_clear  (ring_core_clear),
        .ring_sel         (ring_sel),
        .ring_din         (ring_din),
        .ring_dout        (ring_dout),
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .core_ring_clear  (core_ring_clear),
        .test_mode        (test_mode),
        .cfg_target       (cfg_target),
        .cfg_bucket       (cfg_bucket),
        .cfg_fill_target  (cfg_fill_target),
        .cfg_step         (cfg_step),
        .cfg_base_init    (cfg_base_init),
        .cfg_gain         (cfg_gain),
        .cfg_update       (cfg_update),
        .cfg_taken        (thr_load),
        .precinct_valid   (pk_valid && pk_ready),
        .precinct_flags   (pk_flags),
        .drop_event       (drop_event),
        .drop_words       (drop_words),
        .frame_start      (link_tx_start),
        .choice_valid     (choice_valid),
        .chosen_lane      (chosen_lane),
        .chosen_threshold (chosen_threshold),
        .fullness         (fullness)
    );

    // scan outputs
    for (genvar i = 0; i < 8; i++) begin : scan_chain
        scan_end u_scan_end (
            .scan_out (scan_out[i])
        );
    end

    // transmit outputs, with chain ends on the low data bits in test mode
    assign tx_clk = tx_div_clk;
    assign tx_valid = link_tx_valid;
    assign tx_start = link_tx_start;
    assign tx_data[15:8] = link_tx_data[15:8];
    assign tx_data[7:0] = test_mode ? scan_out : link_tx_data[7:0];

endmodule
