// Engine timestamp

module fcm_timestamp (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [7:0]  slice_ready,
  input  logic        engine_ready,
  output logic [63:0] engine_time
);

  logic waiting;

  // Hold at all ones until the stations report every slice ready, so that the
  // count wraps to 0 in the first cycle of req_ready. That is the cycle in which
  // each slice copy, 2^64-2 at its first slice_ready, also reads 0.
  assign waiting = !engine_ready && !(&slice_ready);

  // Count core cycles
  always_ff @(posedge clk) begin
    if (!core_reset_n || waiting)
      engine_time <= '1;
    else
      engine_time <= engine_time + 64'd1;
  end

endmodule
