// Engine timestamp

module fcm_timestamp (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [1:0]  row_ready,
  input  logic        engine_ready,
  output logic [63:0] engine_time
);

  // The slices' ready reaches req_ready five cycles after each slice copy read
  // 2^64-2, so the copies read 3 in the first cycle of req_ready
  localparam logic [63:0] READY_TIME = 64'd3;

  logic waiting;

  // Hold until both rows report every slice ready, so that the count equals
  // the slice copies from the first cycle of req_ready on
  assign waiting = !engine_ready && !(&row_ready);

  // Count core cycles
  always_ff @(posedge clk) begin
    if (!core_reset_n || waiting)
      engine_time <= READY_TIME - 64'd1;
    else
      engine_time <= engine_time + 64'd1;
  end

endmodule
