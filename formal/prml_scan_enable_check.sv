// Capture-frame timing of the registered scan enable, as the top SDC uses it.
module prml_scan_enable_check (
    input wire clk_scan,
    input wire test_mode,
    input wire scan_en
);

    wire       scan_top;
    wire [3:0] scan_part;
    wire       scan_enable;
    wire       scan_phase;

    prml_scan_clock dut (
        .clk_scan    (clk_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_top    (scan_top),
        .scan_part   (scan_part),
        .scan_enable (scan_enable),
        .scan_phase  (scan_phase)
    );

    // SAMPLED HISTORY
    reg       clk_before;
    reg [4:0] domains_before;
    reg       enable_before;
    reg       enable_changed_last_edge;
    reg       started;

    wire [4:0] domains = {scan_top, scan_part};
    wire       clk_rise = clk_scan & ~clk_before;
    wire       capture = clk_rise & (&(domains & ~domains_before));

    always @($global_clock) begin
        clk_before <= clk_scan;
        domains_before <= domains;
        enable_before <= scan_enable;
        started <= 1'b1;
        if (clk_rise) begin
            enable_changed_last_edge <= (scan_enable != enable_before);
        end
    end

    initial assume (!test_mode);
    initial assume (!clk_scan);
    initial assume (enable_changed_last_edge == 1'b0);

    // test_mode is static while the scan clock runs
    always @($global_clock) begin
        if (started && !clk_rise) begin
            assume (test_mode == $past(test_mode));
        end
    end

    // CAPTURE EDGE
    // On an edge where all five domains capture, the enable keeps its value,
    // and it did not change on the edge before either: two periods of setup,
    // and its next change at least one period after the capture.
    always @* begin
        if (started && capture) begin
            assert (scan_enable == enable_before);
            assert (!enable_changed_last_edge);
        end
    end

    // The capture edge is reached, after a shift frame too.
    always @* begin
        cover (started && capture && scan_enable == 1'b0);
    end

endmodule
