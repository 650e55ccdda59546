module scan_end (
    output logic scan_out
);

    // scan insertion reconnects the input to the last flop of its chain
    (* keep *)
    sg13g2_buf_1 placeholder (
        .A (1'b0),
        .X (scan_out)
    );

endmodule
