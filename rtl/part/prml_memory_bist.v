// March C- memory BIST engine for the target table and both survivor memories.
module prml_memory_bist (
  input  wire        clk,
  input  wire        reset,
  input  wire        run,             // bist_run input register
  input  wire        ready,           // every memory has settled in BIST mode
  input  wire        active,          // some memory is still in BIST mode
  input  wire [31:0] table_data,
  input  wire [31:0] survivor0_data,
  input  wire [31:0] survivor1_data,
  output reg         request,
  output reg         write,
  output reg         read,
  output reg  [7:0]  address,
  output wire [31:0] data,
  output reg         bist_done,
  output reg         bist_fail
);

  // STATES
  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ENTER = 3'd1;
  localparam [2:0] MARCH = 3'd2;
  localparam [2:0] DRAIN = 3'd3;
  localparam [2:0] LEAVE = 3'd4;
  localparam [2:0] DONE = 3'd5;

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // Survivor memories are written on port A and read on port B, as in use.
  reg  [2:0] state;
  reg  [2:0] element;
  reg  [7:0] index;
  reg        second;                  // the write of a read-write pair
  reg  [1:0] drain_count;
  reg        pattern;
  reg        fault;

  wire       has_read = (element != 3'd0);
  wire       has_write = (element != 3'd5);
  wire       read_value = (element == 3'd2) || (element == 3'd4);
  wire       write_value = (element == 3'd1) || (element == 3'd3);
  wire       downward = (element == 3'd3) || (element == 3'd4);
  wire       op_read = has_read && !second;
  wire       last_op = !has_write || second || !has_read;
  wire       last_index = (index == 8'd255);

  assign data = {32{pattern}};

  always @(posedge clk) begin
    if (reset || !run) begin
      state <= IDLE;
      request <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          request <= 1'b1;
          state <= ENTER;
        end
        ENTER: begin
          element <= 3'd0;
          index <= 8'd0;
          second <= 1'b0;
          if (ready)
            state <= MARCH;
        end
        MARCH: begin
          read <= op_read;
          write <= !op_read;
          pattern <= op_read ? read_value : write_value;
          address <= downward ? ~index : index;
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 8'd1;
            if (last_index) begin
              if (element == 3'd5)
                state <= DRAIN;
              else
                element <= element + 3'd1;
            end
          end
          drain_count <= 2'd0;
        end
        DRAIN: begin
          read <= 1'b0;
          write <= 1'b0;
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            request <= 1'b0;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          if (!active)
            state <= DONE;
        end
        default: begin
          bist_done <= 1'b1;
          bist_fail <= fault;
        end
      endcase
    end
  end

  // COMPARE
  // Read data reaches the memories' read registers two cycles after the read.
  reg [1:0] check;
  reg [1:0] expected;

  always @(posedge clk) begin
    if (reset || !run) begin
      check <= 2'd0;
      fault <= 1'b0;
    end else begin
      check <= {check[0], read};
      expected <= {expected[0], pattern};
      if (check[1] && (table_data != {32{expected[1]}} || survivor0_data != {32{expected[1]}} || survivor1_data != {32{expected[1]}}))
        fault <= 1'b1;
    end
  end

endmodule
