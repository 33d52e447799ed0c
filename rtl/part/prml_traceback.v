// Survivor write and two-pointer traceback over the two survivor memories.
module prml_traceback #(
  parameter CHANNELS = 4
) (
  input  wire                    clk,
  input  wire                    clear,          // reset or detection stopped
  input  wire                    column_valid,
  input  wire [8*CHANNELS-1:0]   column,         // ACS decisions, channel c at [8c+7:8c]
  input  wire [3*CHANNELS-1:0]   best_states,    // two cycles after the column
  output reg                     write_enable,
  output reg  [7:0]              write_address,
  output reg  [31:0]             write_data,
  output wire                    read0_enable,
  output wire [7:0]              read0_address,
  input  wire [31:0]             read0_data,
  output wire                    read1_enable,
  output wire [7:0]              read1_address,
  input  wire [31:0]             read1_data,
  output wire [CHANNELS-1:0]     bits,
  output wire                    bit_valid,
  output wire                    block_end       // with the last bit of a block
);

  localparam [6:0]   LAST_STEP = 7'd123;        // L + D columns per pass
  localparam [6:0]   DECODE_FROM = 7'd60;        // L
  localparam [5:0]   START_COLUMN = 6'd59;       // 123 mod 64

  // DECISION COLUMN
  // Column n - S0 is written at address (n - S0) mod 256. Unused bits of a
  // three-channel partition stay zero.
  always @(posedge clk) begin
    if (clear) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_enable <= column_valid;
      if (write_enable)
        write_address <= write_address + 8'd1;
    end
    write_data <= {{(32 - 8*CHANNELS){1'b0}}, column};
  end

  // PASS START
  // Pass k starts when column 64k + 123 is being written. Its first read is
  // sampled on the edge after that write (d = 0), so the oldest column read is
  // 247 cycles old and the row being written is never read.
  reg  warm;
  reg  next_pointer;

  wire boundary = write_enable && (write_address[5:0] == START_COLUMN);
  wire pass_start = boundary && warm;

  always @(posedge clk) begin
    if (clear) begin
      warm <= 1'b0;
      next_pointer <= 1'b0;
    end else begin
      if (boundary)
        warm <= 1'b1;
      if (pass_start)
        next_pointer <= !next_pointer;
    end
  end

  // POINTERS
  wire [1:0]            pointer_decode;
  wire [1:0]            pointer_last;
  wire [2*CHANNELS-1:0] pointer_bits;
  wire [1:0]            pointer_enable;
  wire [15:0]           pointer_address;

  genvar pointer;
  generate
    for (pointer = 0; pointer < 2; pointer = pointer + 1) begin : traceback_pointer
      wire [31:0] data = (pointer == 0) ? read0_data : read1_data;
      reg         issue;
      reg  [6:0]  count;
      reg  [7:0]  address;
      reg  [1:0]  data_valid;          // read data reaches the register two cycles after the address
      reg  [1:0]  decode;
      reg  [1:0]  last;
      reg  [3*CHANNELS-1:0] state;

      wire begin_pass = pass_start && (next_pointer == pointer);

      always @(posedge clk) begin
        if (clear) begin
          issue <= 1'b0;
          count <= 7'd0;
          data_valid <= 2'd0;
          decode <= 2'd0;
          last <= 2'd0;
        end else begin
          if (begin_pass) begin
            issue <= 1'b1;
            count <= 7'd0;
            address <= write_address;
          end else if (issue) begin
            if (count == LAST_STEP)
              issue <= 1'b0;
            count <= count + 7'd1;
            address <= address - 8'd1;
          end
          data_valid <= {data_valid[0], issue};
          decode <= {decode[0], issue && (count >= DECODE_FROM)};
          last <= {last[0], issue && (count == LAST_STEP)};
        end
      end

      // The start state is the best state of the newest column, valid in the
      // first issue cycle.
      genvar channel;
      for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : channel_state
        wire [2:0] current = state[3*channel +: 3];
        wire       decision = data[8*channel + current];

        always @(posedge clk) begin
          if (issue && count == 7'd0)
            state[3*channel +: 3] <= best_states[3*channel +: 3];
          else if (data_valid[1])
            state[3*channel +: 3] <= {current[1:0], decision};
        end

        assign pointer_bits[CHANNELS*pointer + channel] = current[2];
      end

      assign pointer_decode[pointer] = decode[1];
      assign pointer_last[pointer] = last[1];
      assign pointer_enable[pointer] = issue;
      assign pointer_address[8*pointer +: 8] = address;
    end
  endgenerate

  assign read0_enable = pointer_enable[0];
  assign read0_address = pointer_address[7:0];
  assign read1_enable = pointer_enable[1];
  assign read1_address = pointer_address[15:8];

  // DECODED BITS
  // The two passes decode in turn, one bit per cycle and channel.
  assign bits = pointer_decode[0] ? pointer_bits[CHANNELS-1:0] : pointer_bits[2*CHANNELS-1:CHANNELS];
  assign bit_valid = pointer_decode[0] || pointer_decode[1];
  assign block_end = (pointer_decode[0] && pointer_last[0]) || (pointer_decode[1] && pointer_last[1]);

  // CHECKS
  // The check is armed by the first clear, so that a random power-up state
  // before reset has acted is not judged. The flag feeds nothing else.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (clear) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !clear && write_enable && read0_enable) begin
      assert (read0_address != write_address);
    end
    if (checks_armed && !clear && write_enable && read1_enable) begin
      assert (read1_address != write_address);
    end
  end

endmodule
