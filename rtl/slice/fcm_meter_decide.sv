// Meter decision

module fcm_meter_decide (
  input  logic        use_previous,
  input  logic [20:0] previous_committed,
  input  logic [20:0] previous_peak,
  input  logic [20:0] base_committed,
  input  logic [20:0] base_peak,
  input  logic [1:0]  color,

  input  logic        committed_force_cap,
  input  logic [20:0] committed_refill,
  input  logic [20:0] committed_ceiling_gap,
  input  logic [20:0] committed_short_limit,
  input  logic [20:0] committed_debit_offset,
  input  logic [20:0] committed_burst,
  input  logic [20:0] committed_burst_debit,
  input  logic        committed_burst_short,

  input  logic        peak_force_cap,
  input  logic [20:0] peak_refill,
  input  logic [20:0] peak_ceiling_gap,
  input  logic [20:0] peak_short_limit,
  input  logic [20:0] peak_debit_offset,
  input  logic [20:0] peak_burst,
  input  logic [20:0] peak_burst_debit,
  input  logic        peak_burst_short,

  output logic [1:0]  result_color,
  output logic [20:0] next_committed,
  output logic [20:0] next_peak
);

  // Pick the base state
  logic [20:0] committed;
  logic [20:0] peak;

  assign committed = use_previous ? previous_committed : base_committed;
  assign peak = use_previous ? previous_peak : base_peak;

  // Refill both buckets
  logic [20:0] committed_level;
  logic [20:0] committed_debited;
  logic        committed_short;
  logic [20:0] peak_level;
  logic [20:0] peak_debited;
  logic        peak_short;

  fcm_meter_bucket u_committed (
    .base         (committed),
    .force_cap    (committed_force_cap),
    .refill       (committed_refill),
    .ceiling_gap  (committed_ceiling_gap),
    .short_limit  (committed_short_limit),
    .debit_offset (committed_debit_offset),
    .burst        (committed_burst),
    .burst_debit  (committed_burst_debit),
    .burst_short  (committed_burst_short),
    .level        (committed_level),
    .debited      (committed_debited),
    .short        (committed_short)
  );

  fcm_meter_bucket u_peak (
    .base         (peak),
    .force_cap    (peak_force_cap),
    .refill       (peak_refill),
    .ceiling_gap  (peak_ceiling_gap),
    .short_limit  (peak_short_limit),
    .debit_offset (peak_debit_offset),
    .burst        (peak_burst),
    .burst_debit  (peak_burst_debit),
    .burst_short  (peak_burst_short),
    .level        (peak_level),
    .debited      (peak_debited),
    .short        (peak_short)
  );

  // Decide the color and debit
  logic red;
  logic yellow;

  assign red = (color == 2'd2) | peak_short;
  assign yellow = !red & ((color == 2'd1) | committed_short);

  assign result_color = {red, yellow};
  assign next_committed = (red | yellow) ? committed_level : committed_debited;
  assign next_peak = red ? peak_level : peak_debited;

endmodule
