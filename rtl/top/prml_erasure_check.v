// Byte erasure flags of one output word against a track's erased-byte intervals.
module prml_erasure_check (
    input  wire [3:0]  valid,
    input  wire [39:0] start,
    input  wire [39:0] stop,
    input  wire [9:0]  first_byte,
    input  wire        straddle,
    output wire [3:0]  flags
);

    // Stream byte first_byte + k is erased when it lies in a valid interval.
    // With a bit offset that is not a whole byte, output byte k also
    // carries bits of stream byte first_byte + k + 1.
    reg  [4:0] erased;
    reg  [9:0] after_start;
    reg  [9:0] before_stop;
    integer    i;
    integer    k;

    always @* begin
        erased = 5'b00000;
        for (i = 0; i < 4; i = i + 1) begin
            after_start = first_byte - start[10*i +: 10];
            before_stop = stop[10*i +: 10] - first_byte;
            for (k = 0; k < 5; k = k + 1) begin
                if (valid[i] && ($signed(after_start) >= -k) && ($signed(before_stop) >= k)) begin
                    erased[k] = 1'b1;
                end
            end
        end
    end

    assign flags = erased[3:0] | ({4{straddle}} & erased[4:1]);

endmodule
