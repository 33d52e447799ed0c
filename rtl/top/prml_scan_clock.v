// Scan frame phase counter and the five staggered domain clocks.
module prml_scan_clock (
    input  wire       clk_scan,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire       scan_top,
    output wire [3:0] scan_part,
    output wire       scan_enable,
    output wire       scan_phase
);

    // These flops are not on a scan chain. test_mode low clears them, so
    // the counter sits in phase 0 in functional mode.
    wire       test_seen;
    reg  [2:0] wait_count;
    reg  [4:0] phase;
    reg        shift_frame;
    reg        enable_q;
    wire       running;
    wire       legal;

    prml_sync u_test_sync (
        .clk   (clk_scan),
        .rst_n (test_mode),
        .d     (1'b1),
        .q     (test_seen)
    );

    // PHASE COUNTER
    assign running = (wait_count == 3'd4);
    assign legal = (phase == 5'b00001) | (phase == 5'b00010) | (phase == 5'b00100) | (phase == 5'b01000) | (phase == 5'b10000);

    always @(posedge clk_scan or negedge test_mode) begin
        if (!test_mode) begin
            wait_count <= 3'd0;
            phase <= 5'b00001;
        end else begin
            if (!test_seen) begin
                wait_count <= 3'd0;
            end else if (!running) begin
                wait_count <= wait_count + 3'd1;
            end
            if (!test_seen || !running || !legal) begin
                phase <= 5'b00001;
            end else begin
                phase <= {phase[3:0], phase[4]};
            end
        end
    end

    // FRAME
    // scan_en is taken at the edge that ends phase 0. The registered scan
    // enable falls there in a capture frame and rises at the end of phase
    // 3, one cycle after the capture edge.
    always @(posedge clk_scan or negedge test_mode) begin
        if (!test_mode) begin
            shift_frame <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            if (phase[0]) begin
                shift_frame <= scan_en;
                enable_q <= scan_en;
            end else if (phase[3]) begin
                enable_q <= 1'b1;
            end
        end
    end

    // test_mode also forces the outputs, which keeps them defined when
    // clk_scan does not run in functional mode.
    assign scan_enable = enable_q & test_mode;
    assign scan_phase = phase[0] | ~test_mode;

    // DOMAIN CLOCKS
    // Each gate opens for the phase whose closing edge clocks its domain.
    // The top takes scan_en directly because it shifts on the same edge
    // that loads the frame register.
    wire       enable_top;
    wire [3:0] enable_part;

    assign enable_top = running & ((phase[0] & scan_en) | (phase[2] & ~shift_frame));
    assign enable_part[3] = running & ((phase[1] & shift_frame) | (phase[2] & ~shift_frame));
    assign enable_part[2] = running & phase[2];
    assign enable_part[1] = running & ((phase[3] & shift_frame) | (phase[2] & ~shift_frame));
    assign enable_part[0] = running & ((phase[4] & shift_frame) | (phase[2] & ~shift_frame));

    prml_clock_gate u_top_gate (
        .clk       (clk_scan),
        .enable    (enable_top),
        .gated_clk (scan_top)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : part
            prml_clock_gate u_gate (
                .clk       (clk_scan),
                .enable    (enable_part[p]),
                .gated_clk (scan_part[p])
            );
        end
    endgenerate

endmodule
