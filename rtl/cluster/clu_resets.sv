// ============================================================================
// clu_resets.sv : reset synchronizers and cross-domain reset state
// ============================================================================

module clu_resets (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic mbist_request,
  input  logic mbist_mode,
  output logic bist_rst_n,
  output logic core_rst_n,
  output logic lane_rst_n,
  output logic fabric_rst_n,
  output logic core_available,
  output logic fabric_available
);

  // ==========================================================================
  // Domain synchronizers
  // ==========================================================================

  cell_reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (bist_rst_n)
  );

  cell_reset_sync u_fabric_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // ==========================================================================
  // Core and lane resets
  // ==========================================================================

  logic lane_stage;

  // Both assert with bist_rst_n at once and release on the clock. Registered
  // alone, they held their power-up value for up to two cycles while the chip
  // reset was already asserted, so a lane could run from a random state.
  // The core waits for the lane stages, by which time the MBIST request has
  // passed its own synchronizer, so a core reset that ends with MBIST_RUN at
  // 1 never releases the core before MBIST takes it again.
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= lane_rst_n & ~mbist_request & ~mbist_mode;
    end
  end

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      lane_stage <= 1'b0;
      lane_rst_n <= 1'b0;
    end else begin
      lane_stage <= 1'b1;
      lane_rst_n <= lane_stage;
    end
  end

  // ==========================================================================
  // Reset state into the other domain
  // ==========================================================================

  // Each copy is cleared by a reset of the domain it is clocked in, so the
  // other domain sees an assertion and a release only through its two
  // stages. The core state travels inverted, so a copy that a fabric reset
  // clears reads as a core that is available. Its clear is the hresetn pin,
  // which is released synchronously to hclk two cycles before fabric_rst_n,
  // so the copy holds the core's true level when the slave leaves reset.
  logic core_down_sync;

  cell_sync2 u_core_state_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~core_rst_n),
    .q     (core_down_sync)
  );

  assign core_available = ~core_down_sync;

  cell_sync2 u_fabric_state_sync (
    .clk   (clk),
    .rst_n (bist_rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_available)
  );

endmodule
