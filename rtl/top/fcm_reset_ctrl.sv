// Reset control

module fcm_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       test_mode,
  input  logic [1:0] row_ready,
  output logic       core_reset_n,
  output logic       apb_reset_n,
  output logic       slice_reset_n,
  output logic       engine_ready,
  output logic       req_ready
);

  logic core_release;
  logic apb_release;

  // Release each reset in its own domain
  sync_2ff u_core_sync (
    .clk   (clk),
    .clr_n (rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_2ff u_apb_sync (
    .clk   (apb_pclk),
    .clr_n (apb_presetn),
    .d     (1'b1),
    .q     (apb_release)
  );

  // Bypass the synchronizers in test mode
  assign core_reset_n = test_mode ? rst_n : core_release;
  assign apb_reset_n = test_mode ? apb_presetn : apb_release;

  // Start the reset on its way to the stations and the east end
  always_ff @(posedge clk) begin
    slice_reset_n <= core_reset_n;
  end

  // Wait for every slice to finish its clear
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      engine_ready <= 1'b0;
    else
      engine_ready <= &row_ready;
  end

  // The synchronizer output falls with rst_n itself, so no request is taken
  // on the edge that starts a reset.
  assign req_ready = engine_ready && core_reset_n;

endmodule
