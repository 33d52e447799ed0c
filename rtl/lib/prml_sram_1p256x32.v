// Single-port 256x32 target table memory with its BIST port and read register.
module prml_sram_1p256x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output reg  [31:0] read_data,      // A_DOUT one cycle after the access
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
  wire        port_enable = enable && functional_allowed;
  wire        port_bist_enable = (bist_write || bist_read) && bist_ready;
  wire [31:0] port_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (port_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_data),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (port_bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hffff_ffff)
  );

  // READ REGISTER
  always @(posedge clk)
    read_data <= port_data;

  // CHECKS
  always @(posedge clk) begin
    if (bist_request != bist_enable || bist_enable != bist_enable_delayed) begin
      assert (!(port_enable || port_bist_enable));
    end
  end

endmodule
