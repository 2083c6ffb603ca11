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
  logic             ready_reg;
  logic             shown;
  logic             shown_last;
  logic             taken;
  logic [1:0]       count;
  logic [1:0]       count_now;
  logic             head;
  logic             head_now;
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

  // Register the port's ready before it drives anything. The buffer learns
  // one cycle late whether the last edge moved the record it showed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_reg <= 1'b0;
      shown <= 1'b0;
      shown_last <= 1'b0;
    end else begin
      ready_reg <= out_ready;
      shown <= out_valid;
      shown_last <= out_last;
    end
  end

  assign taken = shown && ready_reg;
  assign sent_last = taken && shown_last;

  // Drop the record that moved and show the next one
  assign count_now = count - {1'b0, taken};
  assign head_now = head ^ taken;
  assign out_valid = (count_now != 2'd0) && stream_open;
  assign out_data = entry_data[head_now];
  assign out_last = entry_last[head_now];

  // Accept while an entry is free
  assign in_ready = count_now != 2'd2;
  assign push = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      entry_last <= '0;
    end else begin
      count <= count_now + {1'b0, push};
      head <= head_now;
      if (push) begin
        tail <= !tail;
        entry_last[tail] <= in_last;
      end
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
