// Meter command handling

module fcm_meter_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_meter,
  input  logic [31:0] cmd_data,

  output logic        write_apply,
  output logic [7:0]  write_meter,
  output logic [63:0] write_data,

  input  logic [1:0]  bank_busy,
  output logic        read_waiting,
  output logic        read_issue,
  output logic        read_state,
  output logic        read_bank,
  output logic [6:0]  read_row,
  input  logic [63:0] config_rdata0,
  input  logic [63:0] config_rdata1,
  input  logic [63:0] state_rdata0,
  input  logic [63:0] state_rdata1,

  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [31:0] rsp_data
);

  // Hold the low word
  logic        low_clock;
  logic [31:0] low_word;

  clock_gate u_low_gate (
    .clk     (clk),
    .en      (cmd_valid && cmd_op == 2'd0),
    .test_en (scan_en),
    .gclk    (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= cmd_data;
  end

  // Apply the write in the cycle after its high word
  logic write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_apply <= 1'b0;
    else
      write_apply <= cmd_valid && cmd_op == 2'd1;
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (cmd_valid && cmd_op == 2'd1),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_meter <= cmd_meter;
    write_data <= {cmd_data, low_word};
  end

  // Wait up to 64 cycles for an idle read port
  logic       read_timeout;
  logic [5:0] read_count;
  logic [7:0] read_meter;

  assign read_bank = read_meter[0];
  assign read_row = read_meter[7:1];
  assign read_issue = read_waiting && !bank_busy[read_bank];
  assign read_timeout = read_waiting && bank_busy[read_bank] && read_count == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_waiting <= 1'b0;
    else if (cmd_valid && cmd_op[1])
      read_waiting <= 1'b1;
    else if (read_issue || read_timeout)
      read_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_op[1]) begin
      read_count <= '0;
      read_meter <= cmd_meter;
      read_state <= cmd_op[0];
    end else if (read_waiting) begin
      read_count <= read_count + 6'd1;
    end
  end

  // Select the word read one cycle earlier
  logic        read_capture;
  logic        read_second;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_capture <= read_issue;
      read_second <= read_capture;
    end
  end

  always_comb begin
    case ({read_state, read_bank})
      2'b00:   read_word = config_rdata0;
      2'b01:   read_word = config_rdata1;
      2'b10:   read_word = state_rdata0;
      default: read_word = state_rdata1;
    endcase
  end

  // Keep the high word for the second beat
  logic        high_clock;
  logic [31:0] high_word;

  clock_gate u_high_gate (
    .clk     (clk),
    .en      (read_capture),
    .test_en (scan_en),
    .gclk    (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_word <= read_word[63:32];
  end

  // Drive the response beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_retry <= 1'b0;
    end else begin
      rsp_valid <= read_capture || read_second || read_timeout;
      rsp_retry <= read_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture)
      rsp_data <= read_word[31:0];
    else if (read_second)
      rsp_data <= high_word;
    else
      rsp_data <= '0;
  end

endmodule
