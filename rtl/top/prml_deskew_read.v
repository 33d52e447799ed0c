// Slot read sequencer, word alignment and erasure marking for the formatter.
module prml_deskew_read #(
    parameter  CHANNELS = 3,
    localparam TRACKS = 4 * CHANNELS
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 clear,

    input  wire                 ready,
    input  wire [7:0]           slot,
    input  wire [5:0]           slot_early,
    input  wire                 slot_mark,
    output wire                 issue,

    input  wire [11*TRACKS-1:0] delays,
    input  wire [4*TRACKS-1:0]  interval_valid,
    input  wire [40*TRACKS-1:0] interval_start,
    input  wire [40*TRACKS-1:0] interval_stop,

    output reg                  read_enable0,
    output reg  [8:0]           read_address0,
    input  wire [31:0]          read_data0,
    output reg                  read_enable1,
    output reg  [8:0]           read_address1,
    input  wire [31:0]          read_data1,

    output reg                  push,
    output reg  [35:0]          push_word,
    input  wire                 accepted
);

    // SEQUENCER
    // Buffer 0 reads a slot in TRACKS steps, in groups of four: the low words
    // of two tracks, then their high words. Buffer 1 takes the same steps two
    // cycles later, so from its third step on every cycle completes one output
    // word, in track order. The next slot starts on buffer 0 in the cycle
    // after its last step, while buffer 1 finishes the slot before.
    //
    // A slot starts only when all its words fit in the output FIFO. A slot
    // that waited for the formatter would leave its words in the buffers
    // unprotected while an overrun drops later slots. The FIFO holds two
    // slots, so one can start while the words of the last are still queued.
    localparam STEP_BITS = $clog2(TRACKS);
    localparam [STEP_BITS-1:0] LAST_STEP = TRACKS - 1;
    localparam CREDIT_BITS = $clog2(2 * TRACKS + 1);
    localparam [CREDIT_BITS-1:0] SLOT_WORDS = TRACKS;
    localparam [CREDIT_BITS-1:0] CREDITS = 2 * TRACKS;   // output FIFO plus output register

    reg                    active0;
    reg  [STEP_BITS-1:0]   step0;
    reg                    lag_active;
    reg  [STEP_BITS-1:0]   lag_step;
    reg                    active1;
    reg  [STEP_BITS-1:0]   step1;
    reg  [7:0]             slot0;
    reg  [5:0]             early0;
    reg                    mark0;
    reg  [7:0]             slot1;
    reg  [5:0]             early1;
    reg                    mark1;
    reg  [CREDIT_BITS-1:0] credits;
    wire                   out0;
    wire                   produces;
    wire [2:0]             local0;
    wire [2:0]             local1;
    wire                   high0;
    wire                   high1;
    wire [3:0]             track0;
    wire [3:0]             track1;
    wire [3:0]             track_out;
    wire [10:0]            delay0;
    wire [10:0]            delay1;
    wire [10:0]            delay_out;
    wire [7:0]             slot_out;
    wire [5:0]             early_out;
    wire                   mark_out;
    wire [5:0]             word0;
    wire [5:0]             word1;

    assign issue = (~active0 | (step0 == LAST_STEP)) & ready & ~clear & (credits >= SLOT_WORDS);

    assign local0 = {step0[3:2], step0[0]};
    assign local1 = {step1[3:2], step1[0]};
    assign high0 = step0[1];
    assign high1 = step1[1];
    assign track0 = {local0[2:1], 1'b0, local0[0]};
    assign track1 = {local1[2:1], 1'b1, local1[0]};
    assign delay0 = delays[11*track0 +: 11];
    assign delay1 = delays[11*track1 +: 11];

    // Low word j - W - 1, high word j - W, with W the word delay.
    assign word0 = slot0[5:0] - delay0[10:5] - 6'd1 + {5'd0, high0};
    assign word1 = slot1[5:0] - delay1[10:5] - 6'd1 + {5'd0, high1};

    // The word completed in this step, from whichever buffer reads a high word
    assign out0 = active0 & high0;
    assign produces = out0 | (active1 & high1);
    assign track_out = out0 ? track0 : track1;
    assign delay_out = out0 ? delay0 : delay1;
    assign slot_out = out0 ? slot0 : slot1;
    assign early_out = out0 ? early0 : early1;
    assign mark_out = out0 ? mark0 : mark1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active0 <= 1'b0;
            step0 <= 0;
            credits <= CREDITS;
        end else if (clear) begin
            active0 <= 1'b0;
            step0 <= 0;
            credits <= CREDITS;
        end else begin
            if (issue) begin
                active0 <= 1'b1;
                step0 <= 0;
            end else if (active0) begin
                active0 <= (step0 != LAST_STEP);
                step0 <= step0 + 1;
            end
            credits <= credits - (issue ? SLOT_WORDS : 0) + accepted;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            slot0 <= slot;
            early0 <= slot_early;
            mark0 <= slot_mark;
        end
    end

    // Buffer 1, two cycles behind
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_active <= 1'b0;
            lag_step <= 0;
            active1 <= 1'b0;
            step1 <= 0;
        end else if (clear) begin
            lag_active <= 1'b0;
            lag_step <= 0;
            active1 <= 1'b0;
            step1 <= 0;
        end else begin
            lag_active <= active0;
            lag_step <= step0;
            active1 <= lag_active;
            step1 <= lag_step;
        end
    end

    always @(posedge clk) begin
        if (lag_active && lag_step == 0) begin
            slot1 <= slot0;
            early1 <= early0;
            mark1 <= mark0;
        end
    end

    // READ PORTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable0 <= 1'b0;
            read_enable1 <= 1'b0;
        end else begin
            read_enable0 <= active0 & ~clear;
            read_enable1 <= active1 & ~clear;
        end
    end

    always @(posedge clk) begin
        read_address0 <= {local0, word0};
        read_address1 <= {local1, word1};
    end

    // WORD TAG
    wire [11:0] negative_bits;
    wire [3:0]  negative;
    wire [9:0]  first_byte;
    wire        straddle;

    // Stream bits before the first decision read as 0 and flag their bytes.
    assign negative_bits = {1'b0, delay_out} - {1'b0, early_out, 5'd0};
    assign negative[0] = ($signed(negative_bits) > 0);
    assign negative[1] = ($signed(negative_bits) > 8);
    assign negative[2] = ($signed(negative_bits) > 16);
    assign negative[3] = ($signed(negative_bits) > 24);
    assign straddle = (delay_out[2:0] != 3'd0);
    assign first_byte = {slot_out, 2'b00} - {2'b00, delay_out[10:3]} - {9'd0, straddle};

    reg         valid1;
    reg         valid2;
    reg         valid3;
    reg  [3:0]  track_1;
    reg  [4:0]  offset_1;
    reg  [4:0]  offset_2;
    reg  [4:0]  offset_3;
    reg  [1:0]  zero_1;
    reg  [1:0]  zero_2;
    reg  [1:0]  zero_3;
    reg  [3:0]  forced_1;
    reg  [3:0]  forced_2;
    reg  [3:0]  forced_3;
    reg  [9:0]  first_byte_1;
    reg  [9:0]  first_byte_2;
    reg         straddle_1;
    reg         straddle_2;
    reg  [3:0]  interval_valid_2;
    reg  [39:0] interval_start_2;
    reg  [39:0] interval_stop_2;
    reg  [3:0]  erased_3;
    reg         source_1;
    reg         source_2;
    reg         source_3;
    wire [3:0]  erased_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else if (clear) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= produces;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    always @(posedge clk) begin
        track_1 <= track_out;
        offset_1 <= delay_out[4:0];
        zero_1 <= {(early_out < delay_out[10:5]), (early_out <= delay_out[10:5])};
        forced_1 <= negative | {4{mark_out}};
        first_byte_1 <= first_byte;
        straddle_1 <= straddle;
        source_1 <= ~out0;
        offset_2 <= offset_1;
        zero_2 <= zero_1;
        forced_2 <= forced_1;
        first_byte_2 <= first_byte_1;
        straddle_2 <= straddle_1;
        interval_valid_2 <= interval_valid[4*track_1 +: 4];
        interval_start_2 <= interval_start[40*track_1 +: 40];
        interval_stop_2 <= interval_stop[40*track_1 +: 40];
        source_2 <= source_1;
        offset_3 <= offset_2;
        zero_3 <= zero_2;
        forced_3 <= forced_2;
        erased_3 <= erased_2;
        source_3 <= source_2;
    end

    // ERASURE INTERVALS
    // The track's intervals are selected in one stage and compared in the
    // next. Selecting and comparing in one stage missed setup by 0.38 ns
    // with the flag registers on the tree's mean clock.
    prml_erasure_check u_check (
        .valid      (interval_valid_2),
        .start      (interval_start_2),
        .stop       (interval_stop_2),
        .first_byte (first_byte_2),
        .straddle   (straddle_2),
        .flags      (erased_2)
    );

    // ALIGNMENT
    // Each buffer keeps its last two reads, so a high word meets the low
    // word read two steps before it. A slot's steps never pause, so two
    // reads back is two cycles back.
    reg  [31:0] previous0;
    reg  [31:0] older0;
    reg  [31:0] previous1;
    reg  [31:0] older1;
    wire [31:0] high_word;
    wire [31:0] low_word;
    wire [63:0] shifted;

    always @(posedge clk) begin
        previous0 <= read_data0;
        older0 <= previous0;
        previous1 <= read_data1;
        older1 <= previous1;
    end

    assign high_word = zero_3[1] ? 32'd0 : (source_3 ? read_data1 : read_data0);
    assign low_word = zero_3[0] ? 32'd0 : (source_3 ? older1 : older0);
    assign shifted = {high_word, low_word} << offset_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push <= 1'b0;
        end else begin
            push <= valid3 & ~clear;
        end
    end

    always @(posedge clk) begin
        push_word <= {erased_3 | forced_3, shifted[63:32]};
    end

endmodule
