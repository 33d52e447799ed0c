// Erased-byte interval update of one track when one of its words is written.
module prml_erasure_update (
    input  wire [3:0]  valid,
    input  wire [39:0] start,
    input  wire [39:0] stop,
    input  wire [1:0]  newest,
    input  wire [9:0]  horizon,
    input  wire [7:0]  word_index,
    input  wire [3:0]  flags,
    output reg  [3:0]  valid_next,
    output reg  [39:0] start_next,
    output reg  [39:0] stop_next,
    output reg  [1:0]  newest_next
);

    reg  [3:0]  alive;
    reg  [39:0] start_clamped;
    reg  [9:0]  below_start;
    reg  [9:0]  below_stop;
    reg         has_first;
    reg  [1:0]  first_low;
    reg  [1:0]  first_high;
    reg         has_second;
    reg  [1:0]  second_low;
    reg  [1:0]  second_high;
    reg  [9:0]  newest_stop;
    reg         extend;
    reg         merge;
    reg  [3:0]  free;
    reg  [1:0]  free_index;
    reg         free_found;
    integer     i;
    integer     k;

    // EXPIRY AND CLAMP
    // Bytes before the horizon will never be read again. Clamping the start
    // keeps every distance inside the 10-bit modular range.
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            below_stop = stop[10*i +: 10] - horizon;
            below_start = start[10*i +: 10] - horizon;
            alive[i] = valid[i] & ~below_stop[9];
            start_clamped[10*i +: 10] = below_start[9] ? horizon : start[10*i +: 10];
        end
    end

    // RUNS IN THE WORD
    always @* begin
        has_first = 1'b1;
        first_low = 2'd0;
        first_high = 2'd0;
        has_second = 1'b0;
        second_low = 2'd0;
        second_high = 2'd0;
        case (flags)
            4'b0000: has_first = 1'b0;
            4'b0001: first_high = 2'd0;
            4'b0010: {first_low, first_high} = {2'd1, 2'd1};
            4'b0011: first_high = 2'd1;
            4'b0100: {first_low, first_high} = {2'd2, 2'd2};
            4'b0101: {has_second, second_low, second_high} = {1'b1, 2'd2, 2'd2};
            4'b0110: {first_low, first_high} = {2'd1, 2'd2};
            4'b0111: first_high = 2'd2;
            4'b1000: {first_low, first_high} = {2'd3, 2'd3};
            4'b1001: {has_second, second_low, second_high} = {1'b1, 2'd3, 2'd3};
            4'b1010: {first_low, first_high, has_second, second_low, second_high} = {2'd1, 2'd1, 1'b1, 2'd3, 2'd3};
            4'b1011: {first_high, has_second, second_low, second_high} = {2'd1, 1'b1, 2'd3, 2'd3};
            4'b1100: {first_low, first_high} = {2'd2, 2'd3};
            4'b1101: {has_second, second_low, second_high} = {1'b1, 2'd2, 2'd3};
            4'b1110: {first_low, first_high} = {2'd1, 2'd3};
            default: first_high = 2'd3;
        endcase
    end

    // INSERTION
    // A run that starts at byte 0 and follows the newest interval extends
    // it. Otherwise a run takes a free entry, and with none left it merges
    // into the newest, which only widens the marking.
    //
    // Entries are picked by comparing each index, not by a part-select with
    // a variable index on the left. Yosys writes that form as a select with
    // a negative base, which Verilator reads as zero, so a netlist written
    // from it would not simulate like this code.
    always @* begin
        valid_next = alive;
        start_next = start_clamped;
        stop_next = stop;
        newest_next = newest;

        newest_stop = stop[10*newest +: 10];
        extend = has_first & (first_low == 2'd0) & alive[newest] & (newest_stop == {word_index, 2'b00} - 10'd1);

        free = ~alive;
        free_found = |free;
        free_index = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
        merge = extend | ~free_found;
        for (k = 0; k < 4; k = k + 1) begin
            if (has_first && merge && k[1:0] == newest) begin
                stop_next[10*k +: 10] = {word_index, first_high};
            end
            if (has_first && !merge && k[1:0] == free_index) begin
                valid_next[k] = 1'b1;
                start_next[10*k +: 10] = {word_index, first_low};
                stop_next[10*k +: 10] = {word_index, first_high};
            end
        end
        if (has_first && !merge) begin
            newest_next = free_index;
        end

        free = ~valid_next;
        free_found = |free;
        free_index = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
        for (k = 0; k < 4; k = k + 1) begin
            if (has_second && !free_found && k[1:0] == newest_next) begin
                stop_next[10*k +: 10] = {word_index, second_high};
            end
            if (has_second && free_found && k[1:0] == free_index) begin
                valid_next[k] = 1'b1;
                start_next[10*k +: 10] = {word_index, second_low};
                stop_next[10*k +: 10] = {word_index, second_high};
            end
        end
        if (has_second && free_found) begin
            newest_next = free_index;
        end
    end

endmodule
