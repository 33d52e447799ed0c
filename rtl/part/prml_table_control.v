// Target table controller: servo switches, write-backs, table requests and detection start.
module prml_table_control #(
  parameter CHANNELS = 4
) (
  input  wire                     clk,
  input  wire                     reset,
  input  wire                     enable,          // DETECT_ENABLE
  input  wire                     report_valid,
  input  wire [5:0]               report_bin,
  input  wire                     request,
  input  wire                     request_write,
  input  wire [7:0]               request_address,
  input  wire [31:0]              request_data,
  input  wire [32*CHANNELS-1:0]   live_taps,
  output wire [CHANNELS-1:0]      tap_load,
  output wire [32*CHANNELS-1:0]   tap_load_value,
  output wire                     lms_hold,
  output reg                      running,
  output reg                      table_enable,
  output reg                      table_write,
  output reg  [7:0]               table_address,
  output reg  [31:0]              table_data,
  input  wire [31:0]              table_read_data,
  output reg                      srv_drop,
  output reg                      tbl_ack,
  output reg  [31:0]              tbl_rdata,
  output reg                      run
);

  // SWITCH SCHEDULE
  // The phase counts cycles from an accepted report, which arrives with
  // sample c and switches sample c + 10. Reads of the new bin are issued in
  // phases 0 to CHANNELS-1 and land in the shadow taps three cycles later.
  // The taps swap at the end of phase 8, and the old taps go back to the
  // table from phase 9. Reports are refused until phase 15 has passed.
  localparam [3:0] CHANNEL_COUNT = CHANNELS;
  localparam [3:0] SWAP_PHASE = 4'd8;
  localparam [3:0] START_PHASE = 4'd9;
  localparam [3:0] WRITEBACK_PHASE = 4'd9;
  localparam [3:0] SHADOW_FIRST = 4'd3;
  localparam [3:0] REQUEST_FIRST = CHANNEL_COUNT + 4'd3;
  localparam [3:0] REQUEST_LAST = 4'd7;
  localparam [3:0] WRITEBACK_END = WRITEBACK_PHASE + CHANNEL_COUNT;
  localparam [3:0] SHADOW_END = SHADOW_FIRST + CHANNEL_COUNT;

  reg  [3:0]  phase;
  reg  [5:0]  incoming_bin;
  reg         incoming_live;          // the new bin is the live bin, so nothing is read
  reg         start_pending;
  reg  [5:0]  live_bin;
  reg         live_valid;
  reg  [5:0]  writeback_bin;
  reg         writeback_valid;
  reg  [3:0]  hold_count;
  wire [32*CHANNELS-1:0] shadow;

  wire        idle = (phase == 4'd0);
  wire        accept = report_valid && idle && !reset;
  wire        accept_live = live_valid && (report_bin == live_bin);
  wire        swap = (phase == SWAP_PHASE) && !reset;

  wire        read_first = accept && !accept_live;
  wire        read_next = !idle && !incoming_live && (phase < CHANNEL_COUNT) && !reset;
  wire        read_now = read_first || read_next;
  wire [7:0]  read_address = read_first ? {report_bin, 2'd0} : {incoming_bin, phase[1:0]};

  wire        writeback_now = writeback_valid && (phase >= WRITEBACK_PHASE) && (phase < WRITEBACK_END) && !reset;
  wire [3:0]  writeback_offset = phase - WRITEBACK_PHASE;
  wire [1:0]  writeback_channel = writeback_offset[1:0];   // the phase window bounds the offset
  wire [31:0] writeback_word = shadow[32*writeback_channel +: 32];

  wire [3:0]  shadow_offset = phase - SHADOW_FIRST;
  wire        shadow_fill = !idle && !incoming_live && (phase >= SHADOW_FIRST) && (phase < SHADOW_END);

  always @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
      incoming_live <= 1'b0;
      start_pending <= 1'b0;
      live_valid <= 1'b0;
      writeback_valid <= 1'b0;
      hold_count <= 4'd0;
      running <= 1'b0;
      srv_drop <= 1'b0;
    end else begin
      srv_drop <= report_valid && !idle;

      if (accept)
        phase <= 4'd1;
      else if (!idle)
        phase <= phase + 4'd1;

      if (accept) begin
        incoming_bin <= report_bin;
        incoming_live <= accept_live;
      end

      if (!enable)
        start_pending <= 1'b0;
      else if (accept && !running)
        start_pending <= 1'b1;
      else if (phase == START_PHASE)
        start_pending <= 1'b0;

      if (!enable)
        running <= 1'b0;
      else if (phase == START_PHASE && start_pending)
        running <= 1'b1;

      if (swap) begin
        live_bin <= incoming_bin;
        live_valid <= 1'b1;
        writeback_bin <= live_bin;
        writeback_valid <= live_valid;
      end

      if (swap)
        hold_count <= 4'd15;
      else if (hold_count != 4'd0)
        hold_count <= hold_count - 4'd1;
    end
  end

  // The load wins over the update that lands on the switch sample, and the
  // fifteen after it are dropped, which covers the samples S-12 to S+3.
  assign lms_hold = (hold_count != 4'd0);

  // TABLE REQUESTS
  // A request waits for a phase in which it meets no switch read, shadow
  // fill, swap or write-back, so its effect on the live or shadow taps never
  // collides with theirs. A served request is ignored until tbl_req falls.
  reg         request_seen;
  reg  [2:0]  access_pending;
  reg  [2:0]  access_table_read;

  wire        request_window = (idle && !report_valid)
                             || (phase >= REQUEST_FIRST && phase <= REQUEST_LAST)
                             || (phase >= WRITEBACK_END);
  wire        access = request && !request_seen && request_window && !reset;

  wire [5:0]  access_bin = request_address[7:2];
  wire [1:0]  access_channel = request_address[1:0];
  wire        access_is_channel = ({2'd0, access_channel} < CHANNEL_COUNT);
  wire        hit_live = live_valid && (access_bin == live_bin) && access_is_channel;
  wire        hit_incoming = !idle && !incoming_live && (phase <= SWAP_PHASE) && (access_bin == incoming_bin) && access_is_channel;

  always @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      access_pending <= 3'd0;
      access_table_read <= 3'd0;
      tbl_ack <= 1'b0;
      tbl_rdata <= 32'd0;
    end else begin
      if (access)
        request_seen <= 1'b1;
      else if (!request)
        request_seen <= 1'b0;

      access_pending <= {access_pending[1:0], access};
      access_table_read <= {access_table_read[1:0], access && !request_write && !hit_live && !hit_incoming};
      tbl_ack <= access_pending[2];

      if (access && !request_write && hit_live)
        tbl_rdata <= live_taps[32*access_channel +: 32];
      else if (access && !request_write && hit_incoming)
        tbl_rdata <= shadow[32*access_channel +: 32];
      else if (access_table_read[2])
        tbl_rdata <= table_read_data;
    end
  end

  // TABLE PORT
  // Switch reads first, write-backs second, requests last. The winner is
  // registered in front of the macro.
  always @(posedge clk) begin
    if (reset)
      table_enable <= 1'b0;
    else
      table_enable <= read_now || writeback_now || access;
    table_write <= !read_now && (writeback_now || request_write);
    table_address <= read_now ? read_address : writeback_now ? {writeback_bin, writeback_channel} : request_address;
    table_data <= writeback_now ? writeback_word : request_data;
  end

  // SHADOW AND LIVE TAPS
  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : taps
      wire [31:0] live = live_taps[32*channel +: 32];
      wire        write_here = access && request_write && (access_channel == channel);
      reg  [31:0] word;

      always @(posedge clk) begin
        if (swap)
          word <= live;
        else if (shadow_fill && shadow_offset == channel)
          word <= table_read_data;
        else if (write_here && hit_incoming)
          word <= request_data;
      end

      assign shadow[32*channel +: 32] = word;
      assign tap_load[channel] = swap || (write_here && hit_live);
      assign tap_load_value[32*channel +: 32] = !swap ? request_data
                                              : incoming_live ? live
                                              : word;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      run <= 1'b0;
    else
      run <= running;
  end

endmodule
