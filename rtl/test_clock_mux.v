// ---------------------------------------------------------------------------
// test_clock_mux.v : scan clock select at a clock root
// ---------------------------------------------------------------------------

module test_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_mux2_1 u_mux (
        .X  (clk_out),
        .A0 (func_clk),
        .A1 (test_clk),
        .S  (test_mode)
    );

endmodule
