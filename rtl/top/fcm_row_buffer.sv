// Snapshot row buffer

module fcm_row_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [2:0]   beat_slice,
  input  logic [8:0]   beat_flow,
  input  logic [95:0]  beat_data,
  output logic         stall,

  output logic         pair_valid,
  output logic [107:0] pair_first,
  output logic [95:0]  pair_second,
  input  logic         pop
);

  // The stall reaches every station of the row three cycles after this
  // register, and the last station's output register holds one more beat, so
  // up to four beats arrive after the stall rises. Six beats therefore hold
  // everything that can arrive once two are waiting.
  localparam int STALL_DELAY = 3;
  localparam int PAIRS = 3;
  localparam logic [2:0] STALL_LEVEL = 3'd2;

  logic [STALL_DELAY:0] stall_history;
  logic                 push;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic [1:0]           write_pair;
  logic [1:0]           read_pair;
  logic [107:0]         first_entries [PAIRS];
  logic [95:0]          second_entries [PAIRS];

  // Take a beat only when the last station moved in the cycle before, which
  // it did unless it saw a stall then
  always_ff @(posedge clk) begin
    if (!reset_n)
      stall_history <= '0;
    else
      stall_history <= {stall_history[STALL_DELAY-1:0], stall};
  end

  assign push = beat_valid && !stall_history[STALL_DELAY];

  // Count the beats held and stall the row early enough
  assign count_next = count + {2'd0, push} - (pop ? 3'd2 : 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      stall <= 1'b0;
      write_pair <= '0;
      read_pair <= '0;
    end else begin
      count <= count_next;
      stall <= count_next >= STALL_LEVEL;
      if (push && beat_second)
        write_pair <= (write_pair == 2'(PAIRS - 1)) ? 2'd0 : write_pair + 2'd1;
      if (pop)
        read_pair <= (read_pair == 2'(PAIRS - 1)) ? 2'd0 : read_pair + 2'd1;
    end
  end

  // Store the two beats of each record
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic         first_clk;
    logic         second_clk;
    logic [107:0] first;
    logic [95:0]  second;

    clock_gate u_first_gate (
      .clk     (clk),
      .en      (push && !beat_second && (write_pair == 2'(i))),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= {beat_slice, beat_flow, beat_data};
    end

    clock_gate u_second_gate (
      .clk     (clk),
      .en      (push && beat_second && (write_pair == 2'(i))),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second <= beat_data;
    end

    assign first_entries[i] = first;
    assign second_entries[i] = second;
  end

  // Beats arrive in pairs, first then second, so two held beats are a record
  assign pair_valid = count >= 3'd2;
  assign pair_first = first_entries[read_pair];
  assign pair_second = second_entries[read_pair];

endmodule
