module clock_reset (
    input  logic core_clk,
    input  logic rx_clk_in,
    input  logic ring_clk_in,
    input  logic test_mode,
    input  logic core_rst_n_in,
    input  logic rx_rst_n_in,
    input  logic ring_rst_n_in,
    output logic rx_clk,
    output logic ring_clk,
    output logic tx_div_clk,
    output logic core_rst_n,
    output logic rx_rst_n,
    output logic ring_rst_n,
    output logic tx_rst_n,
    output logic rx_fifo_clear,
    output logic core_fifo_clear,
    output logic core_ring_clear,
    output logic ring_core_clear
);

    logic divided_clk;
    logic core_fifo_run;
    logic rx_fifo_run;
    logic core_ring_run;
    logic ring_core_run;

    // test clock muxes
    clock_mux rx_clock_mux (
        .clk0    (rx_clk_in),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (rx_clk)
    );

    clock_mux ring_clock_mux (
        .clk0    (ring_clk_in),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (ring_clk)
    );

    clock_div2 tx_divider (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .clk_out (divided_clk)
    );

    clock_mux tx_clock_mux (
        .clk0    (divided_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (tx_div_clk)
    );

    // domain resets
    reset_sync core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync tx_reset_sync (
        .clk       (tx_div_clk),
        .rst_n_in  (core_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n)
    );

    reset_sync rx_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n)
    );

    reset_sync ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // receive fifo clears
    // the core side runs once the receive side is out of reset, and the receive side
    // runs once it sees the core side running, so neither side restarts before the other
    sync_2ff core_fifo_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rx_rst_n),
        .q     (core_fifo_run)
    );

    sync_2ff rx_fifo_sync (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (core_fifo_run),
        .q     (rx_fifo_run)
    );

    assign core_fifo_clear = ~core_fifo_run;
    assign rx_fifo_clear = ~rx_fifo_run;

    // ring and core clears
    sync_2ff core_ring_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_rst_n),
        .q     (core_ring_run)
    );

    sync_2ff ring_core_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (ring_core_run)
    );

    assign core_ring_clear = ~core_ring_run;
    assign ring_core_clear = ~ring_core_run;

endmodule
