// Four-word decision link FIFO with credit return for one partition.
module prml_link_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_enable,

    input  wire        dec_valid,
    input  wire [31:0] dec_data,
    input  wire [3:0]  dec_erasure,
    input  wire [1:0]  dec_channel,
    output reg         dec_credit,

    output wire        head_valid,
    output wire [37:0] head,
    input  wire        pop
);

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;
    wire         push;
    wire         take;
    wire [151:0] entries;

    // The entries are the top's input registers of the link: a word is
    // written straight from the partition's output register.
    assign push = dec_valid & ~clear;
    assign take = pop & head_valid;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire        entry_clk;
            reg  [37:0] word;

            prml_clock_gate u_gate (
                .clk       (clk),
                .enable    ((push & (write_pointer == e)) | scan_enable),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {dec_channel, dec_erasure, dec_data};
            end

            assign entries[38*e +: 38] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            dec_credit <= 1'b0;
        end else if (clear) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            dec_credit <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, take};
            count <= count + {2'b00, push} - {2'b00, take};
            dec_credit <= take;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head = entries[38*read_pointer +: 38];

    // A partition sends only with a credit, so the FIFO never overflows.
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(push && !take && count == 3'd4));
        end
    end

endmodule
