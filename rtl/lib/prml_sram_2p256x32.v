// Two-port 256x32 survivor memory with its BIST port and read register.
module prml_sram_2p256x32 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [7:0]  read_address,
  output reg  [31:0] read_data,      // B_DOUT one cycle after the access
  input  wire        bist_request,
  output wire        bist_ready,
  output wire        bist_active,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [7:0]  bist_address,
  input  wire [31:0] bist_data
);

  // BIST HANDOVER
  // The macro allows no access in the cycle before and the cycle after
  // BIST_EN changes, so BIST_EN follows the request one cycle late and both
  // sides are masked until it has settled for a cycle.
  reg  bist_enable;
  reg  bist_enable_delayed;

  always @(posedge clk) begin
    bist_enable <= bist_request;
    bist_enable_delayed <= bist_enable;
  end

  wire functional_allowed = !(bist_request || bist_enable || bist_enable_delayed);
  assign bist_ready = bist_request && bist_enable && bist_enable_delayed;
  assign bist_active = bist_enable || bist_enable_delayed;

  // MACRO PINS
  wire        port_a_enable = write_enable && functional_allowed;
  wire        port_b_enable = read_enable && functional_allowed;
  wire        port_a_bist_enable = bist_write && bist_ready;
  wire        port_b_bist_enable = bist_read && bist_ready;
  wire [31:0] port_b_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (port_a_bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (port_b_bist_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ REGISTER
  // Captured straight from the pins, because the read access leaves little
  // of the period.
  always @(posedge clk)
    read_data <= port_b_data;

  // CHECKS
  always @(posedge clk) begin
    if (bist_request != bist_enable || bist_enable != bist_enable_delayed) begin
      assert (!(port_a_enable || port_b_enable || port_a_bist_enable || port_b_bist_enable));
    end
  end

endmodule
