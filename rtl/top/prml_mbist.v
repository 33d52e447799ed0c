// March C- engine for the two deskew buffers through their BIST ports.
module prml_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        memory_ready,
    input  wire [31:0] read_data0,
    input  wire [31:0] read_data1,
    output reg         write_enable,
    output reg  [8:0]  write_address,
    output reg  [31:0] write_data,
    output reg         read_enable,
    output reg  [8:0]  read_address,
    output reg         done,
    output reg         fail
);

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    // In step a of an element the read goes to address a and the write to
    // address a - 1 in the same cycle, one port each, so every element
    // takes 513 steps.
    localparam FINISHED = 3'd6;

    reg  [2:0]  element;
    reg  [9:0]  step;
    reg  [2:0]  checking;
    reg  [2:0]  expect_ones;
    wire        running;
    wire        last_step;
    wire        down;
    wire        reads;
    wire        writes;
    wire        ones_written;
    wire        ones_read;
    wire [8:0]  read_index;
    wire [8:0]  write_index;

    assign running = run & memory_ready & (element != FINISHED);
    assign last_step = (step == 10'd512);
    assign down = (element == 3'd3) | (element == 3'd4);
    assign reads = (element != 3'd0) & ~step[9];
    assign writes = (element != 3'd5) & (step != 10'd0);
    assign ones_written = (element == 3'd1) | (element == 3'd3);
    assign ones_read = (element == 3'd2) | (element == 3'd4);
    assign read_index = down ? ~step[8:0] : step[8:0];
    assign write_index = down ? (9'd0 - step[8:0]) : (step[8:0] - 9'd1);

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            step <= 10'd0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else if (!run) begin
            element <= 3'd0;
            step <= 10'd0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            write_enable <= running & writes;
            read_enable <= running & reads;
            if (running) begin
                if (last_step) begin
                    element <= element + 3'd1;
                    step <= 10'd0;
                end else begin
                    step <= step + 10'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        write_address <= write_index;
        write_data <= {32{ones_written}};
        read_address <= read_index;
    end

    // COMPARE
    // Read data is in the capture register two cycles after the request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 3'b000;
            expect_ones <= 3'b000;
            done <= 1'b0;
            fail <= 1'b0;
        end else if (!run) begin
            checking <= 3'b000;
            expect_ones <= 3'b000;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            checking <= {checking[1:0], running & reads};
            expect_ones <= {expect_ones[1:0], ones_read};
            if (checking[2] && ((read_data0 != {32{expect_ones[2]}}) || (read_data1 != {32{expect_ones[2]}}))) begin
                fail <= 1'b1;
            end
            done <= (element == FINISHED) & (checking == 3'b000);
        end
    end

endmodule
