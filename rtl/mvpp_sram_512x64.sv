// ============================================================================
// mvpp_sram_512x64.sv
// Single-port 512x64 SRAM with launch and capture registers
// ============================================================================

module mvpp_sram_512x64 (
  input  logic          clock,
  input  logic          test_enable,
  input  logic          request,
  input  logic          write,
  input  logic [8:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  logic          launch_enable;
  logic          launch_write;
  logic          launch_read;
  logic [8:0]    launch_address;
  logic [63:0]   launch_data;
  logic [63:0]   macro_data;
  logic          read_pending;
  logic          capture_clock;

  // ---------------------------------------------------------------------------
  // Falling-edge launch
  // ---------------------------------------------------------------------------

  // The enables are decoded ahead of the registers so that no gate sits
  // between a launch register and the macro's enable pins.
  always_ff @(negedge clock) begin
    launch_enable  <= request;
    launch_write   <= request & write;
    launch_read    <= request & ~write;
    launch_address <= address;
    launch_data    <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (launch_enable),
    .A_WEN       (launch_write),
    .A_REN       (launch_read),
    .A_ADDR      (launch_address),
    .A_DIN       (launch_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    read_pending <= request & ~write;
  end

  // Loaded only in the cycle after a read was sampled, so read_data holds
  // between reads.
  mvpp_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
