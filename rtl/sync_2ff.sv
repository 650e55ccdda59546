module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic first;

    sg13g2_dfrbpq_1 stage1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (first)
    );

    sg13g2_dfrbpq_1 stage2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first),
        .Q       (q)
    );

endmodule
