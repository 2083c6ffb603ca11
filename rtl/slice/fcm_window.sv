// Counter coalescing window

module fcm_window #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_flow,
  output logic        lookup_hit,
  output logic [63:0] lookup_bytes,
  output logic [63:0] lookup_packets,

  input  logic        scan_lookup,
  input  logic [8:0]  scan_flow,
  output logic        scan_hit,
  output logic [63:0] scan_bytes,
  output logic [63:0] scan_packets,

  input  logic        write_valid,
  input  logic [8:0]  write_flow,
  input  logic [63:0] write_bytes,
  input  logic [63:0] write_packets,

  output logic        evict_valid,
  output logic [8:0]  evict_flow,
  output logic [63:0] evict_bytes,
  output logic [63:0] evict_packets
);

  logic             entry_valid   [DEPTH];
  logic [8:0]       entry_flow    [DEPTH];
  logic [63:0]      entry_bytes   [DEPTH];
  logic [63:0]      entry_packets [DEPTH];

  // older[i][j] is set when entry i was allocated before entry j
  logic [DEPTH-1:0] older [DEPTH];

  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] scan_match;
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] hold_c2;
  logic [DEPTH-1:0] hold_c3;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] oldest_unheld;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] write_select;
  logic             allocate;
  logic             evict;

  // Compare flow indices
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] = entry_valid[i] && (entry_flow[i] == lookup_flow);
      scan_match[i] = entry_valid[i] && (entry_flow[i] == scan_flow);
      write_match[i] = entry_valid[i] && (entry_flow[i] == write_flow);
      free[i] = !entry_valid[i];
    end
  end

  assign lookup_hit = |lookup_match;
  assign scan_hit = |scan_match;

  // Read matching entries
  always_comb begin
    lookup_bytes = '0;
    lookup_packets = '0;
    scan_bytes = '0;
    scan_packets = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_bytes = lookup_bytes | ({64{lookup_match[i]}} & entry_bytes[i]);
      lookup_packets = lookup_packets | ({64{lookup_match[i]}} & entry_packets[i]);
      scan_bytes = scan_bytes | ({64{scan_match[i]}} & entry_bytes[i]);
      scan_packets = scan_packets | ({64{scan_match[i]}} & entry_packets[i]);
    end
  end

  // Track entries held by updates in C2 and C3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_c2 <= '0;
      hold_c3 <= '0;
    end else begin
      hold_c2 <= lookup_valid ? lookup_match : '0;
      hold_c3 <= hold_c2;
    end
  end

  // The lookups of this cycle hold their entries too, so an update that hits
  // the entry chosen for eviction keeps it in the window.
  assign held = (lookup_valid ? lookup_match : '0) | hold_c2 | hold_c3 | (scan_lookup ? scan_match : '0);

  // Pick the first free entry
  always_comb begin
    first_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i])
        first_free = DEPTH'(1) << i;
    end
  end

  // Pick the oldest entry not held
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_unheld[i] = !held[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && !held[j] && older[j][i])
          oldest_unheld[i] = 1'b0;
      end
    end
  end

  // Choose the entry to write
  assign allocate = write_valid && !(|write_match);
  assign target = (|free) ? first_free : oldest_unheld;
  assign write_select = allocate ? target : (write_valid ? write_match : '0);
  assign evict = allocate && !(|free);

  // Write entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clock;
    logic [8:0]  flow;
    logic [63:0] bytes;
    logic [63:0] packets;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      flow <= write_flow;
      bytes <= write_bytes;
      packets <= write_packets;
    end

    assign entry_flow[i] = flow;
    assign entry_bytes[i] = bytes;
    assign entry_packets[i] = packets;

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[i] <= 1'b0;
      else if (write_select[i])
        entry_valid[i] <= 1'b1;
    end

    // Update allocation order
    logic [DEPTH-1:0] order;

    always_ff @(posedge clk) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j == i)
          order[j] <= 1'b0;
        else if (allocate && target[j])
          order[j] <= 1'b1;
        else if (allocate && target[i])
          order[j] <= 1'b0;
      end
    end

    assign older[i] = order;
  end

  // Register the victim for its bank write
  // The bank is written in the cycle after C4, when the entry already holds
  // its new flow. A read of the victim's row in that cycle gets the data
  // through the same-row bypass of the memory wrapper.
  logic evict_clock;

  clock_gate u_evict_gate (
    .clk     (clk),
    .en      (evict),
    .test_en (scan_en),
    .gclk    (evict_clock)
  );

  always_ff @(posedge evict_clock) begin
    evict_flow <= '0;
    evict_bytes <= '0;
    evict_packets <= '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (target[i]) begin
        evict_flow <= entry_flow[i];
        evict_bytes <= entry_bytes[i];
        evict_packets <= entry_packets[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_valid <= 1'b0;
    else
      evict_valid <= evict;
  end

endmodule
