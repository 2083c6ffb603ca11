// Meter ages

module fcm_meter_age (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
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
  // The ages change only on a tick, a reset or a write to one of their
  // meters, so each group of 16 meters has a clock gate that opens for those.
  for (genvar group = 0; group < 16; group++) begin : gen_group
    logic       group_clock;
    logic [1:0] group_age [16];

    clock_gate u_group_gate (
      .clk     (clk),
      .en      (!rst_n || tick || (config_write && config_meter[7:4] == 4'(group))
                || (state_write && state_meter[7:4] == 4'(group))),
      .test_en (scan_en),
      .gclk    (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int j = 0; j < 16; j++) begin
        if (!rst_n)
          group_age[j] <= 2'd2;
        else if (config_write && config_meter == 8'(16 * group + j))
          group_age[j] <= 2'd2;
        else if (state_write && state_meter == 8'(16 * group + j))
          group_age[j] <= {1'b0, state_ticked};
        else if (tick && group_age[j] != 2'd3)
          group_age[j] <= group_age[j] + 2'd1;
      end
    end

    for (genvar j = 0; j < 16; j++) begin : gen_meter
      assign age[16 * group + j] = group_age[j];
    end
  end

  // Count a tick in the sampling cycle itself
  logic [1:0] sample_age;

  assign sample_age = age[sample_meter];
  assign sample_full = sample_age[1] | (sample_age[0] & tick);

endmodule
