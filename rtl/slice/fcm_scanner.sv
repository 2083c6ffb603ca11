// Counter snapshot scanner

module fcm_scanner #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] time_now,
  input  logic        clear_busy,

  input  logic        scan_start,
  input  logic        snap_credit,

  input  logic [3:0]  bank_busy,
  input  logic        c2_valid,
  input  logic [8:0]  c2_flow,
  input  logic        c3_valid,
  input  logic [8:0]  c3_flow,
  input  logic        c4_valid,
  input  logic [8:0]  c4_flow,
  input  logic [63:0] c4_bytes,
  input  logic [63:0] c4_packets,

  output logic        window_lookup,
  output logic [8:0]  window_flow,
  input  logic        window_hit,
  input  logic [63:0] window_bytes,
  input  logic [63:0] window_packets,

  output logic        bank_read,
  output logic [8:0]  bank_flow,
  input  logic [63:0] bank_bytes   [4],
  input  logic [63:0] bank_packets [4],

  output logic        snap_valid,
  output logic        snap_second,
  output logic [8:0]  snap_flow,
  output logic [95:0] snap_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   active;
  logic [8:0]             next_flow;
  logic [CREDIT_BITS-1:0] credits;
  logic                   recent;
  logic                   candidate;
  logic                   lookup;
  logic                   match_c2;
  logic                   match_c3;
  logic                   match_c4;
  logic                   miss;

  // Lookup when the bank port is idle and two credits are held
  assign candidate = active && !clear_busy && !recent && (credits >= CREDIT_BITS'(2));
  assign lookup = candidate && !bank_busy[next_flow[1:0]];

  // Hold the entry of the next flow while the scanner waits for a port, so
  // that the victim choice does not wait for the read port arbitration.
  assign window_lookup = candidate;
  assign window_flow = next_flow;

  // Compare with updates in flight
  assign match_c2 = c2_valid && (c2_flow == next_flow);
  assign match_c3 = c3_valid && (c3_flow == next_flow);
  assign match_c4 = c4_valid && (c4_flow == next_flow);
  assign miss = !match_c2 && !match_c3 && !match_c4 && !window_hit;

  assign bank_read = lookup && miss;
  assign bank_flow = next_flow;

  // Walk the pass
  // A lookup never follows another in the next cycle, so the two beats of
  // one snapshot never meet the first beat of the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_flow <= '0;
      recent <= 1'b0;
    end else begin
      recent <= lookup;
      if (scan_start) begin
        active <= 1'b1;
        next_flow <= '0;
      end else if (lookup) begin
        next_flow <= next_flow + 9'd1;
        if (next_flow == 9'd511)
          active <= 1'b0;
      end
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(CREDITS);
    else
      credits <= credits - (lookup ? CREDIT_BITS'(2) : '0) + (snap_credit ? CREDIT_BITS'(1) : '0);
  end

  // Stage 2, take the window or the update in C4
  logic        stage2_valid;
  logic        stage2_clock;
  logic [8:0]  stage2_flow;
  logic [63:0] stage2_time;
  logic        stage2_match_c3;
  logic        stage2_match_c2;
  logic        stage2_miss;
  logic [63:0] stage2_bytes;
  logic [63:0] stage2_packets;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= lookup;
  end

  clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (lookup),
    .test_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_flow <= next_flow;
    stage2_time <= time_now;
    stage2_match_c2 <= match_c2;
    stage2_match_c3 <= match_c3;
    stage2_miss <= miss;
    stage2_bytes <= match_c4 ? c4_bytes : window_bytes;
    stage2_packets <= match_c4 ? c4_packets : window_packets;
  end

  // Stage 3, take the bank data or the update now in C4
  logic        stage3_valid;
  logic        stage3_clock;
  logic [8:0]  stage3_flow;
  logic [63:0] stage3_time;
  logic        stage3_match_c2;
  logic [63:0] stage3_bytes;
  logic [63:0] stage3_packets;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (stage2_valid),
    .test_en (scan_en),
    .gclk    (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_flow <= stage2_flow;
    stage3_time <= stage2_time;
    stage3_match_c2 <= stage2_match_c2;
    if (stage2_match_c3) begin
      stage3_bytes <= c4_bytes;
      stage3_packets <= c4_packets;
    end else if (stage2_miss) begin
      stage3_bytes <= bank_bytes[stage2_flow[1:0]];
      stage3_packets <= bank_packets[stage2_flow[1:0]];
    end else begin
      stage3_bytes <= stage2_bytes;
      stage3_packets <= stage2_packets;
    end
  end

  // Select the newest counts
  logic [63:0] final_bytes;
  logic [63:0] final_packets;

  assign final_bytes = stage3_match_c2 ? c4_bytes : stage3_bytes;
  assign final_packets = stage3_match_c2 ? c4_packets : stage3_packets;

  // Send two beats
  logic        second_pending;
  logic        second_clock;
  logic [95:0] second_data;
  logic        beat_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_second <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      snap_valid <= stage3_valid || second_pending;
      snap_second <= second_pending;
      second_pending <= stage3_valid;
    end
  end

  clock_gate u_second_gate (
    .clk     (clk),
    .en      (stage3_valid),
    .test_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= {stage3_time[63:32], final_packets};
  end

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (stage3_valid || second_pending),
    .test_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (stage3_valid) begin
      snap_flow <= stage3_flow;
      snap_data <= {stage3_time[31:0], final_bytes};
    end else begin
      snap_data <= second_data;
    end
  end

endmodule
