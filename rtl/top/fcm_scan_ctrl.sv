// Snapshot scanner control

module fcm_scan_ctrl (
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_enable,
  input  logic engine_ready,
  input  logic pass_done,
  output logic scan_start
);

  logic enable_sync;
  logic scanning;

  // Cross the static enable bit
  sync_2ff u_enable_sync (
    .clk   (clk),
    .clr_n (core_reset_n),
    .d     (scan_enable),
    .q     (enable_sync)
  );

  // Start a pass, then wait until its last record has left
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scanning <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      if (!scanning && enable_sync && engine_ready) begin
        scanning <= 1'b1;
        scan_start <= 1'b1;
      end else if (scanning && pass_done) begin
        scanning <= 1'b0;
      end
    end
  end

endmodule
