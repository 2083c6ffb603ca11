// Counter pipeline

module fcm_counter_pipe #(
  parameter int WINDOW_DEPTH = 6,
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] time_now,
  input  logic        clear_busy,
  input  logic [6:0]  clear_row,

  input  logic        s0_valid,
  input  logic [8:0]  s0_flow,
  input  logic [15:0] s0_bytes,

  input  logic        scan_start,
  input  logic        snap_credit,
  output logic        snap_valid,
  output logic        snap_second,
  output logic [8:0]  snap_flow,
  output logic [95:0] snap_data
);

  logic        c1_valid;
  logic [8:0]  c1_flow;
  logic [15:0] c1_bytes;
  logic        c1_match_c2;
  logic        c1_match_c3;
  logic        c1_match_c4;
  logic        c1_miss;

  logic        c2_valid;
  logic [8:0]  c2_flow;
  logic [15:0] c2_bytes;
  logic        c2_match_c3;
  logic        c2_match_c4;
  logic        c2_miss;
  logic [63:0] c2_base_bytes;
  logic [63:0] c2_base_packets;

  logic        c3_valid;
  logic [8:0]  c3_flow;
  logic [15:0] c3_bytes;
  logic        c3_forward;
  logic [63:0] c3_base_bytes;
  logic [63:0] c3_base_packets;

  logic        c4_valid;
  logic [8:0]  c4_flow;
  logic [63:0] c4_bytes;
  logic [63:0] c4_packets;

  logic        window_hit;
  logic [63:0] window_bytes;
  logic [63:0] window_packets;
  logic        scan_window_lookup;
  logic [8:0]  scan_window_flow;
  logic        scan_window_hit;
  logic [63:0] scan_window_bytes;
  logic [63:0] scan_window_packets;
  logic        evict_valid;
  logic [8:0]  evict_flow;
  logic [63:0] evict_bytes;
  logic [63:0] evict_packets;

  logic        scan_read;
  logic [8:0]  scan_read_flow;

  logic [3:0]  bank_busy;
  logic [3:0]  bank_read_clock_en;
  logic        bank_ren     [4];
  logic [6:0]  bank_raddr   [4];
  logic        bank_wen     [4];
  logic [6:0]  bank_waddr;
  logic [63:0] bytes_wdata;
  logic [63:0] packets_wdata;
  logic [63:0] bytes_rdata   [4];
  logic [63:0] packets_rdata [4];

  // C0, compare with the updates that will be ahead in C2 to C4
  logic c1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c1_valid <= 1'b0;
    else
      c1_valid <= s0_valid;
  end

  clock_gate u_c1_gate (
    .clk     (clk),
    .en      (s0_valid),
    .test_en (scan_en),
    .gclk    (c1_clock)
  );

  always_ff @(posedge c1_clock) begin
    c1_flow <= s0_flow;
    c1_bytes <= s0_bytes;
    c1_match_c2 <= c1_valid && (c1_flow == s0_flow);
    c1_match_c3 <= c2_valid && (c2_flow == s0_flow);
    c1_match_c4 <= c3_valid && (c3_flow == s0_flow);
  end

  // C1, look up the window and read the banks on a miss
  assign c1_miss = c1_valid && !c1_match_c2 && !c1_match_c3 && !c1_match_c4 && !window_hit;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_busy[b] = c1_miss && (c1_flow[1:0] == 2'(b));
  end

  // Open a bank's read clock for an update in C1 or a scanner lookup
  // These cover every read of the bank below, from registers alone.
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_read_clock_en[b] = (c1_valid && c1_flow[1:0] == 2'(b))
                           || (scan_window_lookup && scan_window_flow[1:0] == 2'(b));
  end

  // Give idle read ports to the scanner
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ren[b] = bank_busy[b] || (scan_read && (scan_read_flow[1:0] == 2'(b)));
      bank_raddr[b] = bank_busy[b] ? c1_flow[8:2] : scan_read_flow[8:2];
    end
  end

  logic c2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  clock_gate u_c2_gate (
    .clk     (clk),
    .en      (c1_valid),
    .test_en (scan_en),
    .gclk    (c2_clock)
  );

  always_ff @(posedge c2_clock) begin
    c2_flow <= c1_flow;
    c2_bytes <= c1_bytes;
    c2_match_c3 <= c1_match_c2;
    c2_match_c4 <= c1_match_c3;
    c2_miss <= c1_miss;
    c2_base_bytes <= c1_match_c4 ? c4_bytes : window_bytes;
    c2_base_packets <= c1_match_c4 ? c4_packets : window_packets;
  end

  // C2, take the bank data or the update now in C4
  logic c3_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid;
  end

  clock_gate u_c3_gate (
    .clk     (clk),
    .en      (c2_valid),
    .test_en (scan_en),
    .gclk    (c3_clock)
  );

  always_ff @(posedge c3_clock) begin
    c3_flow <= c2_flow;
    c3_bytes <= c2_bytes;
    c3_forward <= c2_match_c3;
    if (c2_match_c4) begin
      c3_base_bytes <= c4_bytes;
      c3_base_packets <= c4_packets;
    end else if (c2_miss) begin
      c3_base_bytes <= bytes_rdata[c2_flow[1:0]];
      c3_base_packets <= packets_rdata[c2_flow[1:0]];
    end else begin
      c3_base_bytes <= c2_base_bytes;
      c3_base_packets <= c2_base_packets;
    end
  end

  // C3, forward the previous result and add
  // Both sums are formed before the forward select, so the loop from c4 back
  // to c4 holds one adder and one multiplexer.
  logic        c4_clock;
  logic [63:0] forward_bytes;
  logic [63:0] forward_packets;
  logic [63:0] base_bytes;
  logic [63:0] base_packets;

  assign forward_bytes = c4_bytes + {48'd0, c3_bytes};
  assign forward_packets = c4_packets + 64'd1;
  assign base_bytes = c3_base_bytes + {48'd0, c3_bytes};
  assign base_packets = c3_base_packets + 64'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c4_valid <= 1'b0;
    else
      c4_valid <= c3_valid;
  end

  clock_gate u_c4_gate (
    .clk     (clk),
    .en      (c3_valid),
    .test_en (scan_en),
    .gclk    (c4_clock)
  );

  always_ff @(posedge c4_clock) begin
    c4_flow <= c3_flow;
    c4_bytes <= c3_forward ? forward_bytes : base_bytes;
    c4_packets <= c3_forward ? forward_packets : base_packets;
  end

  // C4, write the window and evict
  fcm_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (c1_valid),
    .lookup_flow    (c1_flow),
    .lookup_hit     (window_hit),
    .lookup_bytes   (window_bytes),
    .lookup_packets (window_packets),
    .scan_lookup    (scan_window_lookup),
    .scan_flow      (scan_window_flow),
    .scan_hit       (scan_window_hit),
    .scan_bytes     (scan_window_bytes),
    .scan_packets   (scan_window_packets),
    .write_valid    (c4_valid),
    .write_flow     (c4_flow),
    .write_bytes    (c4_bytes),
    .write_packets  (c4_packets),
    .evict_valid    (evict_valid),
    .evict_flow     (evict_flow),
    .evict_bytes    (evict_bytes),
    .evict_packets  (evict_packets)
  );

  // Scanner
  fcm_scanner #(
    .CREDITS (CREDITS)
  ) u_scanner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .time_now       (time_now),
    .clear_busy     (clear_busy),
    .scan_start     (scan_start),
    .snap_credit    (snap_credit),
    .bank_busy      (bank_busy),
    .c2_valid       (c2_valid),
    .c2_flow        (c2_flow),
    .c3_valid       (c3_valid),
    .c3_flow        (c3_flow),
    .c4_valid       (c4_valid),
    .c4_flow        (c4_flow),
    .c4_bytes       (c4_bytes),
    .c4_packets     (c4_packets),
    .window_lookup  (scan_window_lookup),
    .window_flow    (scan_window_flow),
    .window_hit     (scan_window_hit),
    .window_bytes   (scan_window_bytes),
    .window_packets (scan_window_packets),
    .bank_read      (scan_read),
    .bank_flow      (scan_read_flow),
    .bank_bytes     (bytes_rdata),
    .bank_packets   (packets_rdata),
    .snap_valid     (snap_valid),
    .snap_second    (snap_second),
    .snap_flow      (snap_flow),
    .snap_data      (snap_data)
  );

  // Bank write port, clear after reset or evicted entry
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_wen[b] = clear_busy || (evict_valid && (evict_flow[1:0] == 2'(b)));
  end

  assign bank_waddr = clear_busy ? clear_row : evict_flow[8:2];
  assign bytes_wdata = clear_busy ? 64'd0 : evict_bytes;
  assign packets_wdata = clear_busy ? 64'd0 : evict_packets;

  // Hold the write data for the banks' same-row bypass
  logic        held_clock;
  logic [63:0] held_bytes;
  logic [63:0] held_packets;

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (clear_busy || evict_valid),
    .test_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_bytes <= bytes_wdata;
    held_packets <= packets_wdata;
  end

  // Byte banks
  sram_128x64_1r1w u_bytes_bank0 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[0]),
    .ren           (bank_ren[0]),
    .raddr         (bank_raddr[0]),
    .rdata         (bytes_rdata[0]),
    .wen           (bank_wen[0]),
    .waddr         (bank_waddr),
    .wdata         (bytes_wdata),
    .held_wdata    (held_bytes)
  );

  sram_128x64_1r1w u_bytes_bank1 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[1]),
    .ren           (bank_ren[1]),
    .raddr         (bank_raddr[1]),
    .rdata         (bytes_rdata[1]),
    .wen           (bank_wen[1]),
    .waddr         (bank_waddr),
    .wdata         (bytes_wdata),
    .held_wdata    (held_bytes)
  );

  sram_128x64_1r1w u_bytes_bank2 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[2]),
    .ren           (bank_ren[2]),
    .raddr         (bank_raddr[2]),
    .rdata         (bytes_rdata[2]),
    .wen           (bank_wen[2]),
    .waddr         (bank_waddr),
    .wdata         (bytes_wdata),
    .held_wdata    (held_bytes)
  );

  sram_128x64_1r1w u_bytes_bank3 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[3]),
    .ren           (bank_ren[3]),
    .raddr         (bank_raddr[3]),
    .rdata         (bytes_rdata[3]),
    .wen           (bank_wen[3]),
    .waddr         (bank_waddr),
    .wdata         (bytes_wdata),
    .held_wdata    (held_bytes)
  );

  // Packet banks
  sram_128x64_1r1w u_packets_bank0 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[0]),
    .ren           (bank_ren[0]),
    .raddr         (bank_raddr[0]),
    .rdata         (packets_rdata[0]),
    .wen           (bank_wen[0]),
    .waddr         (bank_waddr),
    .wdata         (packets_wdata),
    .held_wdata    (held_packets)
  );

  sram_128x64_1r1w u_packets_bank1 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[1]),
    .ren           (bank_ren[1]),
    .raddr         (bank_raddr[1]),
    .rdata         (packets_rdata[1]),
    .wen           (bank_wen[1]),
    .waddr         (bank_waddr),
    .wdata         (packets_wdata),
    .held_wdata    (held_packets)
  );

  sram_128x64_1r1w u_packets_bank2 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[2]),
    .ren           (bank_ren[2]),
    .raddr         (bank_raddr[2]),
    .rdata         (packets_rdata[2]),
    .wen           (bank_wen[2]),
    .waddr         (bank_waddr),
    .wdata         (packets_wdata),
    .held_wdata    (held_packets)
  );

  sram_128x64_1r1w u_packets_bank3 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (bank_read_clock_en[3]),
    .ren           (bank_ren[3]),
    .raddr         (bank_raddr[3]),
    .rdata         (packets_rdata[3]),
    .wen           (bank_wen[3]),
    .waddr         (bank_waddr),
    .wdata         (packets_wdata),
    .held_wdata    (held_packets)
  );

endmodule
