// Behavioral model of the kit's latch clock gate, for the proofs only.
module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE
);

    reg open;

    always @* begin
        if (!CLK) begin
            open = GATE;
        end
    end

    assign GCLK = CLK & open;

endmodule
