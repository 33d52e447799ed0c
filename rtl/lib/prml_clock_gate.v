// Latch-based clock gate without a test override.
module prml_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    sg13g2_lgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .GCLK (gated_clk)
    );

endmodule
