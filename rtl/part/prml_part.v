// Detector partition: CHANNELS Viterbi channels with their target table and survivor memories.
module prml_part #(
  parameter CHANNELS = 3
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire [6*CHANNELS-1:0]   smp_sample,
  input  wire [CHANNELS-1:0]     smp_dropout,
  input  wire [5:0]              srv_bin,
  input  wire                    srv_valid,
  output wire                    srv_drop,
  input  wire                    tbl_req,
  input  wire                    tbl_write,
  input  wire [7:0]              tbl_addr,
  input  wire [31:0]             tbl_wdata,
  output wire                    tbl_ack,
  output wire [31:0]             tbl_rdata,
  input  wire                    cfg_enable,
  input  wire                    cfg_lms_enable,
  input  wire [3:0]              cfg_lms_step,
  output wire [31:0]             dec_data,
  output wire [3:0]              dec_erasure,
  output wire [1:0]              dec_channel,
  output wire                    dec_valid,
  input  wire                    dec_credit,
  output wire                    dec_lost,
  output wire                    run,
  input  wire                    bist_run,
  output wire                    bist_done,
  output wire                    bist_fail,
  input  wire [3:0]              scan_in,
  output wire [3:0]              scan_out,
  input  wire                    scan_en,
  input  wire                    test_mode
);

  // INPUT REGISTERS
  // Inputs are registered without reset, so a transfer in the first cycle
  // after rst_n rises reaches logic that has just left reset.
  reg                   rst_n_q;
  reg [6*CHANNELS-1:0]  sample_q;
  reg [CHANNELS-1:0]    dropout_q;
  reg [5:0]             srv_bin_q;
  reg                   srv_valid_q;
  reg                   tbl_req_q;
  reg                   tbl_write_q;
  reg [7:0]             tbl_addr_q;
  reg [31:0]            tbl_wdata_q;
  reg                   cfg_enable_q;
  reg                   cfg_lms_enable_q;
  reg [3:0]             cfg_lms_step_q;
  reg                   dec_credit_q;
  reg                   bist_run_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    sample_q <= smp_sample;
    dropout_q <= smp_dropout;
    srv_bin_q <= srv_bin;
    srv_valid_q <= srv_valid;
    tbl_req_q <= tbl_req;
    tbl_write_q <= tbl_write;
    tbl_addr_q <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
    cfg_enable_q <= cfg_enable;
    cfg_lms_enable_q <= cfg_lms_enable;
    cfg_lms_step_q <= cfg_lms_step;
    dec_credit_q <= dec_credit;
    bist_run_q <= bist_run;
  end

  // RESETS
  // The pipelines are held in reset while BIST runs, and until every memory
  // wrapper has handed its port back. Stopped before bist_done, BIST takes up
  // to three cycles to leave the memories, and a table write in that time
  // was lost. The BIST engine and the memory wrappers follow rst_n alone.
  wire table_bist_active;
  wire survivor0_bist_active;
  wire survivor1_bist_active;
  wire reset = !rst_n_q;
  wire memories_in_bist = table_bist_active || survivor0_bist_active || survivor1_bist_active;
  wire pipeline_reset = reset || bist_run_q || memories_in_bist;
  wire detect_clear = pipeline_reset || !cfg_enable_q;

  // TABLE CONTROL
  wire [32*CHANNELS-1:0] live_taps;
  wire [CHANNELS-1:0]    tap_load;
  wire [32*CHANNELS-1:0] tap_load_value;
  wire                   lms_hold;
  wire                   running;
  wire                   table_enable;
  wire                   table_write;
  wire [7:0]             table_address;
  wire [31:0]            table_data;
  wire [31:0]            table_read_data;

  prml_table_control #(
    .CHANNELS (CHANNELS)
  ) table_control (
    .clk             (clk),
    .reset           (pipeline_reset),
    .enable          (cfg_enable_q),
    .report_valid    (srv_valid_q),
    .report_bin      (srv_bin_q),
    .request         (tbl_req_q),
    .request_write   (tbl_write_q),
    .request_address (tbl_addr_q),
    .request_data    (tbl_wdata_q),
    .live_taps       (live_taps),
    .tap_load        (tap_load),
    .tap_load_value  (tap_load_value),
    .lms_hold        (lms_hold),
    .running         (running),
    .table_enable    (table_enable),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_read_data (table_read_data),
    .srv_drop        (srv_drop),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .run             (run)
  );

  // The sample in the input register is detected.
  wire detect = running && cfg_enable_q;

  // CHANNELS
  wire [8*CHANNELS-1:0] columns;
  wire [CHANNELS-1:0]   columns_valid;
  wire [3*CHANNELS-1:0] best_states;

  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : detector
      prml_channel channel_unit (
        .clk             (clk),
        .reset           (pipeline_reset),
        .enable          (cfg_enable_q),
        .lms_enable      (cfg_lms_enable_q),
        .lms_step        (cfg_lms_step_q),
        .lms_hold        (lms_hold),
        .sample          (sample_q[6*channel +: 6]),
        .dropout         (dropout_q[channel]),
        .detect          (detect),
        .load            (tap_load[channel]),
        .load_taps       (tap_load_value[32*channel +: 32]),
        .taps            (live_taps[32*channel +: 32]),
        .decisions       (columns[8*channel +: 8]),
        .decisions_valid (columns_valid[channel]),
        .best_state      (best_states[3*channel +: 3])
      );
    end
  endgenerate

  // TRACEBACK
  wire                survivor_write_enable;
  wire [7:0]          survivor_write_address;
  wire [31:0]         survivor_write_data;
  wire                survivor0_read_enable;
  wire [7:0]          survivor0_read_address;
  wire [31:0]         survivor0_read_data;
  wire                survivor1_read_enable;
  wire [7:0]          survivor1_read_address;
  wire [31:0]         survivor1_read_data;
  wire [CHANNELS-1:0] decoded_bits;
  wire                decoded_valid;
  wire                decoded_block_end;

  prml_traceback #(
    .CHANNELS (CHANNELS)
  ) traceback (
    .clk           (clk),
    .clear         (detect_clear),
    .column_valid  (columns_valid[0]),
    .column        (columns),
    .best_states   (best_states),
    .write_enable  (survivor_write_enable),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .read0_enable  (survivor0_read_enable),
    .read0_address (survivor0_read_address),
    .read0_data    (survivor0_read_data),
    .read1_enable  (survivor1_read_enable),
    .read1_address (survivor1_read_address),
    .read1_data    (survivor1_read_data),
    .bits          (decoded_bits),
    .bit_valid     (decoded_valid),
    .block_end     (decoded_block_end)
  );

  // PACKING AND LINK
  prml_packer #(
    .CHANNELS (CHANNELS)
  ) packer (
    .clk          (clk),
    .clear        (detect_clear),
    .sample_valid (detect),
    .dropouts     (dropout_q),
    .bits         (decoded_bits),
    .bit_valid    (decoded_valid),
    .block_end    (decoded_block_end),
    .credit       (dec_credit_q),
    .dec_data     (dec_data),
    .dec_erasure  (dec_erasure),
    .dec_channel  (dec_channel),
    .dec_valid    (dec_valid),
    .dec_lost     (dec_lost)
  );

  // MEMORY BIST
  wire        bist_request;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_address;
  wire [31:0] bist_data;
  wire        table_bist_ready;
  wire        survivor0_bist_ready;
  wire        survivor1_bist_ready;

  prml_memory_bist memory_bist (
    .clk            (clk),
    .reset          (reset),
    .run            (bist_run_q),
    .ready          (table_bist_ready && survivor0_bist_ready && survivor1_bist_ready),
    .active         (memories_in_bist),
    .table_data     (table_read_data),
    .survivor0_data (survivor0_read_data),
    .survivor1_data (survivor1_read_data),
    .request        (bist_request),
    .write          (bist_write),
    .read           (bist_read),
    .address        (bist_address),
    .data           (bist_data),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // MEMORIES
  prml_sram_1p256x32 target_table (
    .clk          (clk),
    .enable       (table_enable),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read_data),
    .bist_request (bist_request),
    .bist_ready   (table_bist_ready),
    .bist_active  (table_bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  prml_sram_2p256x32 survivor0 (
    .clk           (clk),
    .write_enable  (survivor_write_enable),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .read_enable   (survivor0_read_enable),
    .read_address  (survivor0_read_address),
    .read_data     (survivor0_read_data),
    .bist_request  (bist_request),
    .bist_ready    (survivor0_bist_ready),
    .bist_active   (survivor0_bist_active),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  prml_sram_2p256x32 survivor1 (
    .clk           (clk),
    .write_enable  (survivor_write_enable),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .read_enable   (survivor1_read_enable),
    .read_address  (survivor1_read_address),
    .read_data     (survivor1_read_data),
    .bist_request  (bist_request),
    .bist_ready    (survivor1_bist_ready),
    .bist_active   (survivor1_bist_active),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  // SCAN
  // Chains are stitched by the flow, which replaces these ties.
  assign scan_out = 4'd0;

endmodule
