// Clock gate cells, which the Liberty reader leaves without a function.
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;
    int id;
    int pulses;

    always_latch begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

    // Rising edges are counted for the shift bench, which picks the scan
    // clock's five gates out by instance name.
    initial begin
        id = prml_gate_pulses::enroll($sformatf("%m"));
    end

    always @(posedge GCLK) begin
        pulses = prml_gate_pulses::pulse(id);
    end

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
