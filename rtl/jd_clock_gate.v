// Latch-based clock gate with a test enable that forces the clock on.
module jd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
