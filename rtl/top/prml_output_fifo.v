// Output FIFO to the formatter, one slot deep behind the output register.
module prml_output_fifo (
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

    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    wire        load;
    wire        load_ready;
    wire        load_idle;
    wire [4:0]  count_pushed;
    wire [3:0]  read_next;
    wire [575:0] entries;

    assign accepted = fmt_valid & fmt_ready;
    // fmt_ready arrives late in the cycle, so both outcomes are prepared
    // and it only selects between them.
    assign load_ready = (count != 5'd0);
    assign load_idle = (count != 5'd0) & ~fmt_valid;
    assign load = fmt_ready ? load_ready : load_idle;
    assign count_pushed = count + {4'b0000, push};
    assign read_next = read_pointer + 4'd1;

    // STORAGE
    // Each entry has its own clock gate in place of a hold multiplexer.
    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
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
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else if (clear) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'b000, push};
            read_pointer <= load ? read_next : read_pointer;
            count <= load ? count_pushed - 5'd1 : count_pushed;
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
                fmt_channel <= fmt_channel + 4'd1;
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
            assert (!(push && !load && count == 5'd16));
        end
    end

endmodule
