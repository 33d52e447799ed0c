// Decision packing with byte erasure flags, output buffer and credit link.
module prml_packer #(
  parameter CHANNELS = 4
) (
  input  wire                 clk,
  input  wire                 clear,           // reset or detection stopped
  input  wire                 sample_valid,    // the sample in the input register is detected
  input  wire [CHANNELS-1:0]  dropouts,        // input register
  input  wire [CHANNELS-1:0]  bits,
  input  wire                 bit_valid,
  input  wire                 block_end,
  input  wire                 credit,          // input register of dec_credit
  output reg  [31:0]          dec_data,
  output reg  [3:0]           dec_erasure,
  output reg  [1:0]           dec_channel,
  output reg                  dec_valid,
  output reg                  dec_lost
);

  localparam [5:0] CHANNEL_COUNT = CHANNELS;
  localparam [5:0] HIGH_FIRST = 6'd32;
  localparam [5:0] HIGH_END = HIGH_FIRST + CHANNEL_COUNT;
  localparam integer SPAN = CHANNELS + 95;       // the block and the 32 + CHANNELS shifts that follow

  // ERASURE FLAGS
  // Byte flags are collected at the input, aligned to the blocks from S0.
  // A block's decisions are complete 190 cycles after its flags, so the
  // flags wait in a queue three blocks deep, whose oldest entry belongs to
  // the block that is being completed.
  reg  [5:0] position;

  always @(posedge clk) begin
    if (clear)
      position <= 6'd0;
    else if (sample_valid)
      position <= position + 6'd1;
  end

  wire [2:0] byte_index = position[5:3];
  wire       block_input_end = sample_valid && (position == 6'd63);
  wire       block_complete = bit_valid && block_end;

  // ASSEMBLY
  // Decisions arrive newest first and shift in every cycle, so sample S0+64k
  // lands at bit 0 and moves up one bit per cycle after that.
  wire [32*CHANNELS-1:0] low_words;
  wire [32*CHANNELS-1:0] high_words;
  wire [8*CHANNELS-1:0]  block_flags;

  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : channel_packing
      reg  [7:0]      collect;
      reg  [7:0]      queue0;
      reg  [7:0]      queue1;
      reg  [7:0]      queue2;
      reg  [7:0]      held;
      reg  [SPAN-1:0] assembly;

      wire [7:0] marked = collect | ({7'd0, dropouts[channel]} << byte_index);

      always @(posedge clk) begin
        if (clear) begin
          collect <= 8'd0;
          queue0 <= 8'd0;
          queue1 <= 8'd0;
          queue2 <= 8'd0;
        end else if (block_input_end) begin
          collect <= 8'd0;
          queue0 <= marked;
          queue1 <= queue0;
          queue2 <= queue1;
        end else if (sample_valid) begin
          collect <= marked;
        end
      end

      always @(posedge clk) begin
        assembly <= {assembly[SPAN-2:0], bits[channel]};
        if (block_complete)
          held <= queue2;
      end

      // Word 2k of channel c leaves c cycles after the block is complete,
      // and word 2k+1 another 32 cycles later.
      assign low_words[32*channel +: 32] = assembly[channel +: 32];
      assign high_words[32*channel +: 32] = assembly[channel + 64 +: 32];
      assign block_flags[8*channel +: 8] = held;
    end
  endgenerate

  // UNLOAD SEQUENCE
  // A completed block offers word 2k of every channel, one per cycle in
  // channel order, and word 2k+1 of every channel 32 cycles later. Every
  // word then leaves at the same delay after its own samples.
  reg        block_active;
  reg  [5:0] block_cycle;

  always @(posedge clk) begin
    if (clear) begin
      block_active <= 1'b0;
      block_cycle <= 6'd0;
    end else if (block_complete) begin
      block_active <= 1'b1;
      block_cycle <= 6'd0;
    end else if (block_active) begin
      if (block_cycle == 6'd63)
        block_active <= 1'b0;
      block_cycle <= block_cycle + 6'd1;
    end
  end

  wire        low_half = (block_cycle < CHANNEL_COUNT);
  wire        high_half = (block_cycle >= HIGH_FIRST) && (block_cycle < HIGH_END);
  wire        unloading = block_active && (low_half || high_half);
  wire [2:0]  word_channel = block_cycle[2:0];
  wire [31:0] word_data = high_half ? high_words[32*word_channel +: 32] : low_words[32*word_channel +: 32];
  wire [7:0]  word_flags = block_flags[8*word_channel +: 8];
  wire [3:0]  word_erasure = high_half ? word_flags[7:4] : word_flags[3:0];

  // OUTPUT BUFFER
  // Eight words wait for credits. A word that finds the buffer full is
  // lost, and dec_lost pulses once for it.
  reg  [3:0] count;
  reg  [2:0] write_pointer;
  reg  [2:0] read_pointer;
  reg  [2:0] credits;
  reg  [37:0] buffer [0:7];

  wire full = (count == 4'd8);
  wire store = unloading && !full;
  wire send = (count != 4'd0) && (credits != 3'd0);

  always @(posedge clk) begin
    if (store)
      buffer[write_pointer] <= {word_channel[1:0], word_erasure, word_data};
  end

  wire [37:0] head = buffer[read_pointer];

  always @(posedge clk) begin
    if (clear) begin
      count <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      credits <= 3'd4;
      dec_valid <= 1'b0;
      dec_lost <= 1'b0;
    end else begin
      count <= count + {3'd0, store} - {3'd0, send};
      if (store)
        write_pointer <= write_pointer + 3'd1;
      if (send)
        read_pointer <= read_pointer + 3'd1;
      credits <= credits + {2'd0, credit} - {2'd0, send};
      dec_valid <= send;
      dec_lost <= unloading && full;
    end
  end

  // LINK REGISTERS
  always @(posedge clk) begin
    if (clear) begin
      dec_data <= 32'd0;
      dec_erasure <= 4'd0;
      dec_channel <= 2'd0;
    end else if (send) begin
      dec_data <= head[31:0];
      dec_erasure <= head[35:32];
      dec_channel <= head[37:36];
    end
  end

endmodule
