// Record stream skid buffer

module fcm_skid_buffer #(
  parameter int WIDTH = 236
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  output logic             sent_last
);

  logic             stream_release;
  logic             stream_open;
  logic             moved;
  logic             taken;
  logic             taken_last;
  logic             head;
  logic [1:0]       level;
  logic             tail;
  logic             push;
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_last;

  // Close the stream as soon as rst_n falls
  // The buffer's own reset comes through the wire stations and arrives up to
  // six edges later, so a copy of the core reset that rst_n clears at once
  // holds out_valid low until then. Test mode bypasses it like the core's.
  sync_2ff u_stream_reset_sync (
    .clk   (clk),
    .clr_n (rst_n),
    .d     (1'b1),
    .q     (stream_release)
  );

  assign stream_open = test_mode ? rst_n : stream_release;

  // Register the port's ready before it drives anything
  // A record moves at an edge where out_valid and out_ready are both high.
  // The entry on show and the fill level for the next cycle are registered
  // at that edge, so the ready reaches only these few registers, and the
  // outputs come from the entries through one select from a register.
  assign moved = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
      taken_last <= 1'b0;
      head <= 1'b0;
      level <= '0;
    end else begin
      taken <= moved;
      taken_last <= out_last;
      head <= head ^ moved;
      level <= level + {1'b0, push} - {1'b0, moved};
    end
  end

  assign sent_last = taken && taken_last;

  // Show the entry at the head
  assign out_valid = (level != 2'd0) && stream_open;
  assign out_data = entry_data[head];
  assign out_last = entry_last[head];

  // Accept while an entry is free
  assign in_ready = level != 2'd2;
  assign push = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= 1'b0;
      entry_last <= '0;
    end else if (push) begin
      tail <= !tail;
      entry_last[tail] <= in_last;
    end
  end

  // Load the entry at the tail
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (tail == 1'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

endmodule
