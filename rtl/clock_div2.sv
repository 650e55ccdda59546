module clock_div2 (
    input  logic clk,
    input  logic rst_n,
    output logic clk_out
);

    logic clk_out_n;

    sg13g2_dfrbp_1 toggle (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (clk_out_n),
        .Q       (clk_out),
        .Q_N     (clk_out_n)
    );

endmodule
