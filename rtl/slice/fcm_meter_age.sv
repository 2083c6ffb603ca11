// Meter ages

module fcm_meter_age (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tick,

  input  logic [7:0] sample_meter,
  output logic       sample_full,

  input  logic       config_write,
  input  logic [7:0] config_meter,

  input  logic       state_write,
  input  logic [7:0] state_meter,
  input  logic       state_ticked
);

  logic [1:0] age [256];

  // Advance, clear or set every age
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (!rst_n)
        age[i] <= 2'd2;
      else if (config_write && config_meter == 8'(i))
        age[i] <= 2'd2;
      else if (state_write && state_meter == 8'(i))
        age[i] <= {1'b0, state_ticked};
      else if (tick && age[i] != 2'd3)
        age[i] <= age[i] + 2'd1;
    end
  end

  // Count a tick in the sampling cycle itself
  logic [1:0] sample_age;

  assign sample_age = age[sample_meter];
  assign sample_full = sample_age[1] | (sample_age[0] & tick);

endmodule
