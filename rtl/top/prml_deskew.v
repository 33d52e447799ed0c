// Decision links, deskew buffers, erasure intervals and output packing.
module prml_deskew #(
    parameter  CHANNELS = 3,
    localparam TRACKS = 4 * CHANNELS
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 detect_enable,
    input  wire                 bist_run,
    input  wire                 scan_enable,
    input  wire [11*TRACKS-1:0] delays,

    input  wire [3:0]           dec_valid,
    input  wire [127:0]         dec_data,
    input  wire [15:0]          dec_erasure,
    input  wire [7:0]           dec_channel,
    output wire [3:0]           dec_credit,

    output wire [31:0]          fmt_data,
    output wire [3:0]           fmt_erasure,
    output wire [3:0]           fmt_channel,
    output wire                 fmt_valid,
    input  wire                 fmt_ready,

    output reg                  overrun,
    output wire                 bist_done,
    output wire                 bist_fail
);

    // A track may run this many words ahead of the next slot, counted with
    // its word delay, before the oldest pending slot is dropped. One more
    // word would overwrite the low word of the slot being read.
    localparam [5:0] LEAD_LIMIT = 6'd62;

    // CLEAR
    // Detection off, BIST, and the buffers' mode changes all hold the
    // links, pointers, intervals and output packing in their reset state.
    reg  clear;
    wire functional0;
    wire functional1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b1;
        end else begin
            clear <= ~detect_enable | bist_run | ~functional0 | ~functional1;
        end
    end

    // LINKS
    wire [3:0]   head_valid;
    wire [151:0] head;
    wire [3:0]   pop;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : link
            prml_link_fifo u_fifo (
                .clk         (clk),
                .rst_n       (rst_n),
                .clear       (clear),
                .scan_enable (scan_enable),
                .dec_valid   (dec_valid[p]),
                .dec_data    (dec_data[32*p +: 32]),
                .dec_erasure (dec_erasure[4*p +: 4]),
                .dec_channel (dec_channel[2*p +: 2]),
                .dec_credit  (dec_credit[p]),
                .head_valid  (head_valid[p]),
                .head        (head[38*p +: 38]),
                .pop         (pop[p])
            );
        end
    endgenerate

    // TRACK STATE
    reg  [8*TRACKS-1:0]  written_count;    // words written, per track
    reg  [6*TRACKS-1:0]  available;        // words written ahead of the next slot
    reg  [TRACKS-1:0]    at_limit;         // available words plus word delay at the limit
    wire [4*TRACKS-1:0]  interval_valid;
    wire [40*TRACKS-1:0] interval_start;
    wire [40*TRACKS-1:0] interval_stop;
    wire [2*TRACKS-1:0]  interval_newest;
    reg  [7:0]           slot;             // next slot to read
    reg  [5:0]           slot_early;       // slot count, saturating at 63
    reg                  drop_mark;
    wire                 issue;
    wire                 drop;
    wire                 slot_step;
    wire [1:0]           over;

    // WRITE STAGE, ONE PER BUFFER
    wire [1:0]   word_valid;
    wire [5:0]   word_local;
    wire [63:0]  word_data;
    wire [7:0]   word_erasure;
    wire [7:0]   word_track;
    wire [3:0]   update_valid [0:1];
    wire [39:0]  update_start [0:1];
    wire [39:0]  update_stop [0:1];
    wire [1:0]   update_newest [0:1];
    wire [1:0]   updated;
    wire [7:0]   updated_track;
    reg  [1:0]   buffer_write_enable;
    reg  [17:0]  buffer_write_address;
    reg  [63:0]  buffer_write_data;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : write
            localparam [0:0] SIDE = b;
            wire [3:0]  track;
            wire [7:0]  count;
            wire [10:0] delay;
            wire [9:0]  horizon;

            prml_link_arbiter u_arbiter (
                .clk          (clk),
                .rst_n        (rst_n),
                .clear        (clear),
                .even_valid   (head_valid[2*b]),
                .even_head    (head[38*(2*b) +: 38]),
                .even_pop     (pop[2*b]),
                .odd_valid    (head_valid[2*b+1]),
                .odd_head     (head[38*(2*b+1) +: 38]),
                .odd_pop      (pop[2*b+1]),
                .word_valid   (word_valid[b]),
                .word_track   (word_local[3*b +: 3]),
                .word_data    (word_data[32*b +: 32]),
                .word_erasure (word_erasure[4*b +: 4])
            );

            assign track = {word_local[3*b+1 +: 2], SIDE, word_local[3*b]};
            assign word_track[4*b +: 4] = track;
            assign count = written_count[8*track +: 8];
            assign delay = delays[11*track +: 11];
            assign over[b] = word_valid[b] & at_limit[track];

            // Bytes before the low word of slot j - 2 are never read again,
            // nor are those of the word that this write replaces. The later
            // of the two bounds keeps every interval within the track's 64
            // words.
            wire [9:0] read_bound;
            wire [9:0] ring_bound;
            wire [9:0] bound_difference;

            assign read_bound = {slot - 8'd2, 2'b00} - {2'b00, delay[10:3]} - 10'd1;
            assign ring_bound = {count - 8'd63, 2'b00};
            assign bound_difference = read_bound - ring_bound;
            assign horizon = bound_difference[9] ? ring_bound : read_bound;

            // The interval update takes a second cycle. Words of one track
            // are CHANNELS link words apart or more, so it never meets itself.
            reg         update_enable;
            reg  [3:0]  update_track;
            reg  [7:0]  update_count;
            reg  [3:0]  update_flags;
            reg  [9:0]  update_horizon;
            reg  [3:0]  old_valid;
            reg  [39:0] old_start;
            reg  [39:0] old_stop;
            reg  [1:0]  old_newest;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    update_enable <= 1'b0;
                end else begin
                    update_enable <= word_valid[b] & ~clear;
                end
            end

            always @(posedge clk) begin
                update_track <= track;
                update_count <= count;
                update_flags <= word_erasure[4*b +: 4];
                update_horizon <= horizon;
                old_valid <= interval_valid[4*track +: 4];
                old_start <= interval_start[40*track +: 40];
                old_stop <= interval_stop[40*track +: 40];
                old_newest <= interval_newest[2*track +: 2];
            end

            assign updated[b] = update_enable;
            assign updated_track[4*b +: 4] = update_track;

            prml_erasure_update u_update (
                .valid       (old_valid),
                .start       (old_start),
                .stop        (old_stop),
                .newest      (old_newest),
                .horizon     (update_horizon),
                .word_index  (update_count),
                .flags       (update_flags),
                .valid_next  (update_valid[b]),
                .start_next  (update_start[b]),
                .stop_next   (update_stop[b]),
                .newest_next (update_newest[b])
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    buffer_write_enable[b] <= 1'b0;
                end else begin
                    buffer_write_enable[b] <= word_valid[b] & ~clear;
                end
            end

            always @(posedge clk) begin
                buffer_write_address[9*b +: 9] <= {word_local[3*b +: 3], count[5:0]};
                buffer_write_data[32*b +: 32] <= word_data[32*b +: 32];
            end
        end
    endgenerate

    // SLOT POINTER
    // Reading a slot and dropping one both move to the next slot, and a
    // read makes a drop in the same cycle unnecessary.
    wire [7:0] slot_next;
    wire [5:0] slot_early_next;

    assign drop = (|over) & ~issue & ~clear;
    assign slot_step = issue | drop;
    assign slot_next = slot + 8'd1;
    assign slot_early_next = slot_early + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 8'd0;
            slot_early <= 6'd0;
            drop_mark <= 1'b0;
            overrun <= 1'b0;
        end else if (clear) begin
            slot <= 8'd0;
            slot_early <= 6'd0;
            drop_mark <= 1'b0;
            overrun <= 1'b0;
        end else begin
            slot <= slot_step ? slot_next : slot;
            slot_early <= (slot_step && slot_early != 6'd63) ? slot_early_next : slot_early;
            if (drop) begin
                drop_mark <= 1'b1;
            end else if (issue) begin
                drop_mark <= 1'b0;
            end
            overrun <= drop;
        end
    end

    // PER-TRACK UPDATE
    wire [TRACKS-1:0] track_written;
    wire [TRACKS-1:0] track_updated;
    wire [TRACKS-1:0] track_started;

    genvar t;
    generate
        for (t = 0; t < TRACKS; t = t + 1) begin : track
            localparam BUFFER = t % 4 / 2;
            wire [5:0] count_written;
            wire [5:0] count_stepped;
            wire [5:0] limit;

            assign track_written[t] = word_valid[BUFFER] & (word_track[4*BUFFER +: 4] == t);
            assign track_updated[t] = updated[BUFFER] & (updated_track[4*BUFFER +: 4] == t);
            assign track_started[t] = (available[6*t +: 6] != 6'd0);

            // Both outcomes are formed before the slot step is known, which
            // keeps the drop decision off the adders. The count saturates at
            // 0 only when a partition has lost words and its tracks fall
            // behind the others.
            assign count_written = available[6*t +: 6] + {5'd0, track_written[t]};
            assign count_stepped = (count_written == 6'd0) ? 6'd0 : count_written - 6'd1;
            assign limit = LEAD_LIMIT - delays[11*t+5 +: 6];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    written_count[8*t +: 8] <= 8'd0;
                    available[6*t +: 6] <= 6'd0;
                    at_limit[t] <= 1'b0;
                end else if (clear) begin
                    written_count[8*t +: 8] <= 8'd0;
                    available[6*t +: 6] <= 6'd0;
                    at_limit[t] <= 1'b0;
                end else begin
                    written_count[8*t +: 8] <= written_count[8*t +: 8] + {7'd0, track_written[t]};
                    available[6*t +: 6] <= slot_step ? count_stepped : count_written;
                    at_limit[t] <= slot_step ? (count_stepped >= limit) : (count_written >= limit);
                end
            end

            // The intervals change only in the cycle after their track is
            // written, so they sit behind a clock gate instead of hold
            // multiplexers.
            wire        interval_clk;
            reg  [3:0]  valid;
            reg  [1:0]  newest;
            reg  [39:0] start;
            reg  [39:0] stop;

            prml_clock_gate u_interval_gate (
                .clk       (clk),
                .enable    (track_updated[t] | clear | scan_enable),
                .gated_clk (interval_clk)
            );

            always @(posedge interval_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 4'd0;
                    newest <= 2'd0;
                end else if (clear) begin
                    valid <= 4'd0;
                    newest <= 2'd0;
                end else begin
                    valid <= update_valid[BUFFER];
                    newest <= update_newest[BUFFER];
                end
            end

            always @(posedge interval_clk) begin
                start <= update_start[BUFFER];
                stop <= update_stop[BUFFER];
            end

            assign interval_valid[4*t +: 4] = valid;
            assign interval_newest[2*t +: 2] = newest;
            assign interval_start[40*t +: 40] = start;
            assign interval_stop[40*t +: 40] = stop;
        end
    endgenerate

    // READ SIDE
    wire [1:0]  read_enable;
    wire [17:0] read_address;
    wire [63:0] read_data;
    wire        push;
    wire [35:0] push_word;
    wire        accepted;

    prml_deskew_read #(
        .CHANNELS (CHANNELS)
    ) u_read (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .ready          (&track_started),
        .slot           (slot),
        .slot_early     (slot_early),
        .slot_mark      (drop_mark),
        .issue          (issue),
        .delays         (delays),
        .interval_valid (interval_valid),
        .interval_start (interval_start),
        .interval_stop  (interval_stop),
        .read_enable0   (read_enable[0]),
        .read_address0  (read_address[8:0]),
        .read_data0     (read_data[31:0]),
        .read_enable1   (read_enable[1]),
        .read_address1  (read_address[17:9]),
        .read_data1     (read_data[63:32]),
        .push           (push),
        .push_word      (push_word),
        .accepted       (accepted)
    );

    // BUFFERS
    wire        bist_write_enable;
    wire [8:0]  bist_write_address;
    wire [31:0] bist_write_data;
    wire        bist_read_enable;
    wire [8:0]  bist_read_address;
    wire        bist_ready0;
    wire        bist_ready1;

    prml_sram_2p512x32 u_buffer0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_request       (bist_run),
        .functional         (functional0),
        .bist_ready         (bist_ready0),
        .write_enable       (buffer_write_enable[0]),
        .write_address      (buffer_write_address[8:0]),
        .write_data         (buffer_write_data[31:0]),
        .read_enable        (read_enable[0]),
        .read_address       (read_address[8:0]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .read_data          (read_data[31:0])
    );

    prml_sram_2p512x32 u_buffer1 (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_request       (bist_run),
        .functional         (functional1),
        .bist_ready         (bist_ready1),
        .write_enable       (buffer_write_enable[1]),
        .write_address      (buffer_write_address[17:9]),
        .write_data         (buffer_write_data[63:32]),
        .read_enable        (read_enable[1]),
        .read_address       (read_address[17:9]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .read_data          (read_data[63:32])
    );

    prml_mbist u_mbist (
        .clk           (clk),
        .rst_n         (rst_n),
        .run           (bist_run),
        .memory_ready  (bist_ready0 & bist_ready1),
        .read_data0    (read_data[31:0]),
        .read_data1    (read_data[63:32]),
        .write_enable  (bist_write_enable),
        .write_address (bist_write_address),
        .write_data    (bist_write_data),
        .read_enable   (bist_read_enable),
        .read_address  (bist_read_address),
        .done          (bist_done),
        .fail          (bist_fail)
    );

    // OUTPUT
    wire [35:0] fmt_word;

    prml_output_fifo #(
        .TRACKS (TRACKS)
    ) u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .scan_enable (scan_enable),
        .push        (push),
        .push_word   (push_word),
        .fmt_ready   (fmt_ready),
        .fmt_valid   (fmt_valid),
        .fmt_word    (fmt_word),
        .fmt_channel (fmt_channel),
        .accepted    (accepted)
    );

    assign fmt_erasure = fmt_word[35:32];
    assign fmt_data = fmt_word[31:0];

endmodule
