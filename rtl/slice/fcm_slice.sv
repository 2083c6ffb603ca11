// Flow counter and meter slice

module fcm_slice #(
  parameter int WINDOW_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        upd_valid,
  input  logic [8:0]  upd_flow,
  input  logic [7:0]  upd_meter,
  input  logic        upd_meter_en,
  input  logic [15:0] upd_bytes,
  input  logic [1:0]  upd_color,
  output logic        res_valid,
  output logic [1:0]  res_color,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_meter,
  input  logic [31:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [31:0] rsp_data,

  input  logic        scan_start,
  input  logic        snap_credit,
  output logic        snap_valid,
  output logic        snap_second,
  output logic [8:0]  snap_flow,
  output logic [95:0] snap_data,

  output logic        slice_ready,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The copy reads 2^64 - 2 in the first cycle of slice_ready, 128 cycles
  // after the reset is released.
  localparam logic [63:0] TIME_AT_RESET = 64'hFFFF_FFFF_FFFF_FF7E;

  // Register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the update port
  logic        s0_valid;
  logic        s0_clock;
  logic [8:0]  s0_flow;
  logic [7:0]  s0_meter;
  logic        s0_meter_en;
  logic [15:0] s0_bytes;
  logic [1:0]  s0_color;

  always_ff @(posedge clk) begin
    if (!reset_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= upd_valid;
  end

  clock_gate u_s0_gate (
    .clk     (clk),
    .en      (upd_valid),
    .test_en (scan_en),
    .gclk    (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    s0_flow <= upd_flow;
    s0_meter <= upd_meter;
    s0_meter_en <= upd_meter_en;
    s0_bytes <= upd_bytes;
    s0_color <= upd_color;
  end

  // Register the command port
  logic        command_valid;
  logic        command_clock;
  logic [1:0]  command_op;
  logic [7:0]  command_meter;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= cmd_valid;
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (cmd_valid),
    .test_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_op <= cmd_op;
    command_meter <= cmd_meter;
    command_data <= cmd_data;
  end

  // Register the scan control pulses
  logic scan_start_pulse;
  logic snap_credit_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_start_pulse <= 1'b0;
      snap_credit_pulse <= 1'b0;
    end else begin
      scan_start_pulse <= scan_start;
      snap_credit_pulse <= snap_credit;
    end
  end

  // Count engine time
  logic [63:0] time_now;

  always_ff @(posedge clk) begin
    if (!reset_n)
      time_now <= TIME_AT_RESET;
    else
      time_now <= time_now + 64'd1;
  end

  // Clear every row after reset
  // clear_busy is also high during reset, which only rewrites row 0.
  logic       clear_busy;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
      slice_ready <= 1'b0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_busy <= 1'b0;
        slice_ready <= 1'b1;
      end
    end
  end

  // Meter pipeline
  fcm_meter_pipe u_meter (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .time_now    (time_now[31:0]),
    .clear_busy  (clear_busy),
    .clear_row   (clear_row),
    .s0_valid    (s0_valid),
    .s0_meter    (s0_meter),
    .s0_meter_en (s0_meter_en),
    .s0_bytes    (s0_bytes),
    .s0_color    (s0_color),
    .res_valid   (res_valid),
    .res_color   (res_color),
    .cmd_valid   (command_valid),
    .cmd_op      (command_op),
    .cmd_meter   (command_meter),
    .cmd_data    (command_data),
    .rsp_valid   (rsp_valid),
    .rsp_retry   (rsp_retry),
    .rsp_data    (rsp_data)
  );

  // Counter pipeline
  fcm_counter_pipe #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_counter (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .time_now    (time_now),
    .clear_busy  (clear_busy),
    .clear_row   (clear_row),
    .s0_valid    (s0_valid),
    .s0_flow     (s0_flow),
    .s0_bytes    (s0_bytes),
    .scan_start  (scan_start_pulse),
    .snap_credit (snap_credit_pulse),
    .snap_valid  (snap_valid),
    .snap_second (snap_second),
    .snap_flow   (snap_flow),
    .snap_data   (snap_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
