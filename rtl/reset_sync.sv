module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic first;
    logic second;

    sg13g2_dfrbpq_1 stage1 (
        .CLK     (clk),
        .RESET_B (rst_n_in),
        .D       (1'b1),
        .Q       (first)
    );

    sg13g2_dfrbpq_1 stage2 (
        .CLK     (clk),
        .RESET_B (rst_n_in),
        .D       (first),
        .Q       (second)
    );

    // scan takes the reset straight from its pin
    assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
