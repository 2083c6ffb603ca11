// Refill and debit of one bucket

module fcm_meter_bucket (
  input  logic [20:0] base,
  input  logic        force_cap,
  input  logic [20:0] refill,
  input  logic [20:0] ceiling_gap,
  input  logic [20:0] short_limit,
  input  logic [20:0] debit_offset,
  input  logic [20:0] burst,
  input  logic [20:0] burst_debit,
  input  logic        burst_short,
  output logic [20:0] level,
  output logic [20:0] debited,
  output logic        short
);

  logic capped;

  // Compare the base against limits prepared one stage earlier
  assign capped = force_cap | (base > ceiling_gap);

  assign level = capped ? burst : base + refill;
  assign short = capped ? burst_short : (base < short_limit);
  assign debited = capped ? burst_debit : base + debit_offset;

endmodule
