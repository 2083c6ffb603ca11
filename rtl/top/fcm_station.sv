// Slice station

module fcm_station #(
  parameter int SLICE = 0,
  parameter int UPDATE_DELAY = 0,
  parameter int RESULT_DELAY = 0,
  parameter int RESET_DELAY = 0,
  parameter int STALL_DELAY = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  input  logic        upd_valid,
  input  logic [8:0]  upd_flow,
  input  logic [7:0]  upd_meter,
  input  logic        upd_meter_en,
  input  logic [15:0] upd_bytes,
  input  logic [1:0]  upd_color,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_meter,
  input  logic [31:0] cmd_data,
  input  logic        scan_start,

  output logic        slice_rst_n,
  output logic        slice_upd_valid,
  output logic [8:0]  slice_upd_flow,
  output logic [7:0]  slice_upd_meter,
  output logic        slice_upd_meter_en,
  output logic [15:0] slice_upd_bytes,
  output logic [1:0]  slice_upd_color,
  output logic        slice_cmd_valid,
  output logic [1:0]  slice_cmd_op,
  output logic [7:0]  slice_cmd_meter,
  output logic [31:0] slice_cmd_data,
  output logic        slice_scan_start,
  output logic        slice_snap_credit,

  input  logic        slice_res_valid,
  input  logic [1:0]  slice_res_color,
  input  logic        slice_rsp_valid,
  input  logic        slice_rsp_retry,
  input  logic [31:0] slice_rsp_data,
  input  logic        slice_snap_valid,
  input  logic        slice_snap_second,
  input  logic [8:0]  slice_snap_flow,
  input  logic [95:0] slice_snap_data,
  input  logic        slice_ready,

  output logic        res_valid,
  output logic [1:0]  res_color,
  input  logic        rsp_valid_in,
  input  logic        rsp_retry_in,
  input  logic [31:0] rsp_data_in,
  output logic        rsp_valid_out,
  output logic        rsp_retry_out,
  output logic [31:0] rsp_data_out,
  output logic        ready,

  input  logic        row_stall,
  input  logic        beat_in_valid,
  input  logic        beat_in_second,
  input  logic [2:0]  beat_in_slice,
  input  logic [8:0]  beat_in_flow,
  input  logic [95:0] beat_in_data,
  output logic        beat_out_valid,
  output logic        beat_out_second,
  output logic [2:0]  beat_out_slice,
  output logic [8:0]  beat_out_flow,
  output logic [95:0] beat_out_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 106;
  localparam logic [2:0] SLICE_NUMBER = 3'(SLICE);
  localparam logic FIRST_PARITY = SLICE_NUMBER[0];

  logic                   update_clk;
  logic                   command_clk;
  logic                   rsp_valid_reg;
  logic                   result_valid;
  logic [1:0]             result_color;
  logic                   rsp_retry_reg;
  logic [31:0]            rsp_data_reg;
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic                   push;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_valid;
  logic                   parity;
  logic                   sending_second;
  logic                   move;
  logic                   take_first;
  logic                   take_second;
  logic                   next_valid;
  logic                   beat_clk;
  logic                   reset_line [RESET_DELAY+1];
  logic                   update_valid_line [UPDATE_DELAY+1];
  logic [35:0]            update_data_line [UPDATE_DELAY+1];
  logic                   result_valid_line [RESULT_DELAY+1];
  logic [1:0]             result_color_line [RESULT_DELAY+1];
  logic                   stall_line [STALL_DELAY+1];
  logic                   row_stall_seen;

  // Delay the reset to the cycle that every column shares
  assign reset_line[0] = reset_n;

  for (genvar i = 0; i < RESET_DELAY; i++) begin : g_reset_delay
    logic delayed;

    always_ff @(posedge clk) begin
      delayed <= reset_line[i];
    end

    assign reset_line[i+1] = delayed;
  end

  // Register the reset on its way to the slice
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_line[RESET_DELAY];
  end

  // Delay the update to the cycle that every column shares
  assign update_valid_line[0] = upd_valid;
  assign update_data_line[0] = {upd_flow, upd_meter, upd_meter_en, upd_bytes, upd_color};

  for (genvar i = 0; i < UPDATE_DELAY; i++) begin : g_update_delay
    logic        delayed_valid;
    logic [35:0] delayed_data;
    logic        delay_clk;

    always_ff @(posedge clk) begin
      if (!slice_rst_n)
        delayed_valid <= 1'b0;
      else
        delayed_valid <= update_valid_line[i];
    end

    clock_gate u_delay_gate (
      .clk     (clk),
      .en      (update_valid_line[i]),
      .test_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delayed_data <= update_data_line[i];
    end

    assign update_valid_line[i+1] = delayed_valid;
    assign update_data_line[i+1] = delayed_data;
  end

  // Register the update
  always_ff @(posedge clk) begin
    if (!slice_rst_n)
      slice_upd_valid <= 1'b0;
    else
      slice_upd_valid <= update_valid_line[UPDATE_DELAY];
  end

  clock_gate u_update_gate (
    .clk     (clk),
    .en      (update_valid_line[UPDATE_DELAY]),
    .test_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    {slice_upd_flow, slice_upd_meter, slice_upd_meter_en, slice_upd_bytes, slice_upd_color} <= update_data_line[UPDATE_DELAY];
  end

  // Register the command beat
  always_ff @(posedge clk) begin
    if (!slice_rst_n)
      slice_cmd_valid <= 1'b0;
    else
      slice_cmd_valid <= cmd_valid;
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (cmd_valid),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    slice_cmd_op <= cmd_op;
    slice_cmd_meter <= cmd_meter;
    slice_cmd_data <= cmd_data;
  end

  // Register scan start and the slice status
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      slice_scan_start <= 1'b0;
      ready <= 1'b0;
      result_valid <= 1'b0;
      result_color <= '0;
      rsp_valid_reg <= 1'b0;
    end else begin
      slice_scan_start <= scan_start;
      ready <= slice_ready;
      result_valid <= slice_res_valid;
      result_color <= slice_res_valid ? slice_res_color : 2'd0;
      rsp_valid_reg <= slice_rsp_valid;
    end
  end

  // Delay the result to the cycle that every column shares
  assign result_valid_line[0] = result_valid;
  assign result_color_line[0] = result_color;

  for (genvar i = 0; i < RESULT_DELAY; i++) begin : g_result_delay
    logic       delayed_valid;
    logic [1:0] delayed_color;

    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        delayed_valid <= 1'b0;
        delayed_color <= '0;
      end else begin
        delayed_valid <= result_valid_line[i];
        delayed_color <= result_color_line[i];
      end
    end

    assign result_valid_line[i+1] = delayed_valid;
    assign result_color_line[i+1] = delayed_color;
  end

  assign res_valid = result_valid_line[RESULT_DELAY];
  assign res_color = result_color_line[RESULT_DELAY];

  // Zero idle responses so the row can OR them
  always_ff @(posedge clk) begin
    rsp_retry_reg <= slice_rsp_valid && slice_rsp_retry;
    rsp_data_reg <= slice_rsp_valid ? slice_rsp_data : 32'd0;
  end

  assign rsp_valid_out = rsp_valid_in || rsp_valid_reg;
  assign rsp_retry_out = rsp_retry_in || rsp_retry_reg;
  assign rsp_data_out = rsp_data_in | rsp_data_reg;

  // Write snapshot beats straight into the FIFO
  assign push = slice_snap_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (write_pointer == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {slice_snap_second, slice_snap_flow, slice_snap_data};
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];
  assign head_valid = fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      slice_snap_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
      slice_snap_credit <= pop;
    end
  end

  // Delay the row stall so that every station of the row sees it in the same
  // cycle. The stall needs no reset, because the record builder's reset
  // clears the whole path within the reset pulse.
  assign stall_line[0] = row_stall;

  for (genvar i = 0; i < STALL_DELAY; i++) begin : g_stall_delay
    logic delayed;

    always_ff @(posedge clk) begin
      delayed <= stall_line[i];
    end

    assign stall_line[i+1] = delayed;
  end

  assign row_stall_seen = stall_line[STALL_DELAY];

  // Insert a local snapshot into an empty pair of row slots. Every station of
  // a row moves together and flips its parity on each move, so pairs stay
  // aligned and a first beat enters this station only when the parity equals
  // the slice number's low bit.
  assign move = !row_stall_seen;
  assign take_first = move && !sending_second && (parity == FIRST_PARITY) && !beat_in_valid && head_valid && !head[ENTRY_WIDTH-1];
  assign take_second = move && sending_second;
  assign pop = take_first || take_second;
  assign next_valid = beat_in_valid || pop;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      parity <= 1'b0;
      sending_second <= 1'b0;
      beat_out_valid <= 1'b0;
    end else if (move) begin
      parity <= !parity;
      sending_second <= take_first;
      beat_out_valid <= next_valid;
    end
  end

  // Drive the next station east
  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (move && next_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (pop) begin
      beat_out_second <= head[ENTRY_WIDTH-1];
      beat_out_slice <= SLICE_NUMBER;
      beat_out_flow <= head[ENTRY_WIDTH-2 -: 9];
      beat_out_data <= head[95:0];
    end else begin
      beat_out_second <= beat_in_second;
      beat_out_slice <= beat_in_slice;
      beat_out_flow <= beat_in_flow;
      beat_out_data <= beat_in_data;
    end
  end

endmodule
