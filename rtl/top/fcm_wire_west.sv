// Wire station between columns 0 and 1

module fcm_wire_west #(
  parameter bit NORTH_ROW = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        reset_in,
  output logic        reset_out,

  input  logic [3:1]  update_valid_in,
  input  logic [35:0] update_data_in,
  output logic [3:1]  update_valid_out,
  output logic [35:0] update_data_out,

  input  logic [3:1]  command_valid_in,
  input  logic [41:0] command_data_in,
  output logic [3:1]  command_valid_out,
  output logic [41:0] command_data_out,

  input  logic        start_in,
  output logic        start_out,

  input  logic [3:0]  result_valid_in,
  input  logic [7:0]  result_color_in,
  output logic        result_valid_out,
  output logic [1:0]  result_color_out,

  input  logic        response_valid_in,
  input  logic        response_retry_in,
  input  logic [31:0] response_data_in,
  output logic        response_valid_out,
  output logic        response_retry_out,
  output logic [31:0] response_data_out,

  input  logic        ready_in,
  input  logic        station_ready,
  output logic        ready_out,

  input  logic        stall_in,
  output logic        stall_out,

  input  logic        done_in,
  output logic        done_out
);

  logic update_clk;
  logic command_clk;
  logic response_clk;

  // Pass the reset on
  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

  // Register the update bus for columns 1 to 3
  always_ff @(posedge clk) begin
    if (!reset_out)
      update_valid_out <= '0;
    else
      update_valid_out <= update_valid_in;
  end

  clock_gate u_update_gate (
    .clk     (clk),
    .en      (|update_valid_in),
    .test_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_data_out <= update_data_in;
  end

  // Register the command bus for columns 1 to 3
  always_ff @(posedge clk) begin
    if (!reset_out)
      command_valid_out <= '0;
    else
      command_valid_out <= command_valid_in;
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (|command_valid_in),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_data_out <= command_data_in;
  end

  // OR the results of columns 0 to 2 with the one from boundary 2/3. All four
  // arrive in the same cycle and at most one is valid.
  always_ff @(posedge clk) begin
    if (!reset_out) begin
      result_valid_out <= 1'b0;
      result_color_out <= '0;
    end else begin
      result_valid_out <= |result_valid_in;
      result_color_out <= result_color_in[1:0] | result_color_in[3:2] | result_color_in[5:4] | result_color_in[7:6];
    end
  end

  // Register the read data, which is zero while idle, and load once more as
  // it falls so that the row can still OR it
  clock_gate u_response_gate (
    .clk     (clk),
    .en      (response_valid_in || response_valid_out || !reset_out),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_out) begin
      response_valid_out <= 1'b0;
      response_retry_out <= 1'b0;
      response_data_out <= '0;
    end else begin
      response_valid_out <= response_valid_in;
      response_retry_out <= response_retry_in;
      response_data_out <= response_data_in;
    end
  end

  // Register the single-bit controls
  always_ff @(posedge clk) begin
    if (!reset_out) begin
      start_out <= 1'b0;
      ready_out <= 1'b0;
    end else begin
      start_out <= start_in;
      ready_out <= ready_in && station_ready;
    end
  end

  // Only the north row carries the end of a pass
  if (NORTH_ROW) begin : g_done
    always_ff @(posedge clk) begin
      if (!reset_out)
        done_out <= 1'b0;
      else
        done_out <= done_in;
    end
  end else begin : g_no_done
    assign done_out = 1'b0;
  end

  // The stall keeps its value through reset, so that the stations of a row
  // never see different stalls while the reset travels along it
  always_ff @(posedge clk) begin
    stall_out <= stall_in;
  end

endmodule
