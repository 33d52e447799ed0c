// Deskew buffer macro with its BIST port, mode sequence and read capture register.
module prml_sram_2p512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_request,
    output reg         functional,
    output reg         bist_ready,

    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,

    input  wire        bist_write_enable,
    input  wire [8:0]  bist_write_address,
    input  wire [31:0] bist_write_data,
    input  wire        bist_read_enable,
    input  wire [8:0]  bist_read_address,

    output reg  [31:0] read_data
);

    localparam FUNC       = 3'd0;
    localparam DRAIN_IN   = 3'd1;
    localparam SWITCH_IN  = 3'd2;
    localparam BIST       = 3'd3;
    localparam DRAIN_OUT  = 3'd4;
    localparam SWITCH_OUT = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg         bist_enable;
    wire        a_enable;
    wire        b_enable;
    wire        a_bist_enable;
    wire        b_bist_enable;
    wire [31:0] b_dout;

    // MODE SEQUENCE
    always @* begin
        state_next = state;
        case (state)
            FUNC: begin
                if (bist_request) begin
                    state_next = DRAIN_IN;
                end
            end
            DRAIN_IN: begin
                state_next = SWITCH_IN;
            end
            SWITCH_IN: begin
                state_next = BIST;
            end
            BIST: begin
                if (!bist_request) begin
                    state_next = DRAIN_OUT;
                end
            end
            DRAIN_OUT: begin
                state_next = SWITCH_OUT;
            end
            default: begin
                state_next = FUNC;
            end
        endcase
    end

    // BIST_EN and the enable masks come straight from flops, because the
    // macro switches its internal clock on BIST_EN.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FUNC;
            bist_enable <= 1'b0;
            functional <= 1'b1;
            bist_ready <= 1'b0;
        end else begin
            state <= state_next;
            bist_enable <= (state_next == SWITCH_IN) | (state_next == BIST) | (state_next == DRAIN_OUT);
            functional <= (state_next == FUNC);
            bist_ready <= (state_next == BIST);
        end
    end

    assign a_enable = write_enable & functional;
    assign b_enable = read_enable & functional;
    assign a_bist_enable = bist_write_enable & bist_ready;
    assign b_bist_enable = bist_read_enable & bist_ready;

    // MACRO
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (a_bist_enable),
        .A_BIST_WEN  (1'b1),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_write_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (b_bist_enable),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b1),
        .B_BIST_ADDR (bist_read_address),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // READ CAPTURE
    // Nothing may sit between B_DOUT and this register: the read access
    // takes about 6.6 ns of the 8.7 ns period at the slow corner.
    always @(posedge clk) begin
        read_data <= b_dout;
    end

    // BIST_EN RULE
    reg  access_last;
    reg  bist_enable_last;
    wire access;

    assign access = a_enable | b_enable | a_bist_enable | b_bist_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_last <= 1'b0;
            bist_enable_last <= 1'b0;
        end else begin
            access_last <= access;
            bist_enable_last <= bist_enable;
        end
    end

    always @(posedge clk) begin
        if (rst_n && (bist_enable != bist_enable_last)) begin
            assert (!access && !access_last);
        end
    end

endmodule
