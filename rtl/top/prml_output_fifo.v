// Output FIFO to the formatter, two slots deep with the output register.
module prml_output_fifo #(
    parameter TRACKS = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_enable,
    input  wire        push,
    input  wire [35:0] push_word,
    input  wire        fmt_ready,
    output reg         fmt_valid,
    output reg  [35:0] fmt_word,
    output reg  [3:0]  fmt_channel,
    output wire        accepted
);

    localparam DEPTH = 2 * TRACKS - 1;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam [POINTER_BITS-1:0] LAST_ENTRY = DEPTH - 1;
    localparam [COUNT_BITS-1:0] FULL = DEPTH;
    localparam [3:0] LAST_CHANNEL = TRACKS - 1;

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [COUNT_BITS-1:0]   count;
    wire                    load;
    wire                    load_ready;
    wire                    load_idle;
    wire [COUNT_BITS-1:0]   count_pushed;
    wire [POINTER_BITS-1:0] write_next;
    wire [POINTER_BITS-1:0] read_next;
    wire [36*DEPTH-1:0]     entries;

    assign accepted = fmt_valid & fmt_ready;
    // fmt_ready arrives late in the cycle, so both outcomes are prepared
    // and it only selects between them.
    assign load_ready = (count != 0);
    assign load_idle = (count != 0) & ~fmt_valid;
    assign load = fmt_ready ? load_ready : load_idle;
    assign count_pushed = count + push;
    assign write_next = (write_pointer == LAST_ENTRY) ? 0 : write_pointer + 1;
    assign read_next = (read_pointer == LAST_ENTRY) ? 0 : read_pointer + 1;

    // STORAGE
    // Each entry has its own clock gate in place of a hold multiplexer.
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            wire        entry_clk;
            reg  [35:0] word;

            prml_clock_gate u_gate (
                .clk       (clk),
                .enable    ((push & (write_pointer == e)) | scan_enable),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= push_word;
            end

            assign entries[36*e +: 36] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 0;
            read_pointer <= 0;
            count <= 0;
        end else if (clear) begin
            write_pointer <= 0;
            read_pointer <= 0;
            count <= 0;
        end else begin
            write_pointer <= push ? write_next : write_pointer;
            read_pointer <= load ? read_next : read_pointer;
            count <= load ? count_pushed - 1 : count_pushed;
        end
    end

    // OUTPUT REGISTER
    // Slots leave whole and in track order, so the channel is a count of
    // the words sent.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_valid <= 1'b0;
            fmt_channel <= 4'd0;
        end else if (clear) begin
            fmt_valid <= 1'b0;
            fmt_channel <= 4'd0;
        end else begin
            if (load) begin
                fmt_valid <= 1'b1;
            end else if (fmt_ready) begin
                fmt_valid <= 1'b0;
            end
            if (accepted) begin
                fmt_channel <= (fmt_channel == LAST_CHANNEL) ? 4'd0 : fmt_channel + 4'd1;
            end
        end
    end

    wire word_clk;

    prml_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (load | scan_enable),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        fmt_word <= entries[36*read_pointer +: 36];
    end

    // The read sequencer starts a slot only when all its words fit.
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(push && !load && count == FULL));
        end
    end

endmodule
