// Core-side command unit

module fcm_cmd_core (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        engine_ready,
  input  logic [63:0] engine_time,
  input  logic        misrouted_event,

  input  logic        command_request,
  input  logic [2:0]  command_code,
  input  logic [10:0] command_index,
  input  logic [63:0] command_data,
  output logic        command_ack,
  output logic        response_retry,
  output logic [63:0] response_data,

  output logic [7:0]  cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_meter,
  output logic [31:0] cmd_data,
  input  logic        rsp_valid,
  input  logic        rsp_retry,
  input  logic [31:0] rsp_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_HIGH,
    WRITE_WAIT,
    READ_LOW,
    READ_HIGH,
    ACKNOWLEDGE
  } state_t;

  localparam logic [1:0] OP_WRITE_LOW = 2'd0;
  localparam logic [1:0] OP_WRITE_HIGH = 2'd1;
  localparam logic [2:0] CODE_WRITE = 3'd1;
  localparam logic [2:0] CODE_READ_CONFIG = 3'd2;
  localparam logic [2:0] CODE_READ_STATE = 3'd3;
  localparam logic [2:0] CODE_MISROUTED = 3'd4;
  localparam logic [2:0] CODE_TIME = 3'd5;

  // Wait long enough for the high word to pass the wire stations of column 3,
  // its station, the slice port register and S1, so the write is applied in
  // every column before the acknowledge leaves
  localparam logic [3:0] WRITE_SETTLE = 4'd9;

  state_t      state;
  logic        request_sync;
  logic        in_progress;
  logic        request_dropped;
  logic [3:0]  settle_count;
  logic [31:0] misrouted_count;
  logic        response_valid;
  logic        response_fail;
  logic [31:0] response_word;
  logic [7:0]  target;
  logic        send;
  logic        send_high;
  logic        finish;
  logic        take_low;
  logic        take_high;
  logic        command_clk;
  logic        low_clk;
  logic        high_clk;
  logic [1:0]  send_op;
  logic        start;
  logic        serve;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [10:0] held_index;
  logic [31:0] held_high;
  logic [10:0] beat_index;
  logic        held_clk;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (clk),
    .clr_n (core_reset_n),
    .d     (command_request),
    .q     (request_sync)
  );

  // Count misrouted meters, saturating
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      misrouted_count <= '0;
    else if (misrouted_event && (misrouted_count != '1))
      misrouted_count <= misrouted_count + 32'd1;
  end

  // Register the response from the station rows
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      response_valid <= 1'b0;
    else
      response_valid <= rsp_valid;
  end

  always_ff @(posedge clk) begin
    response_fail <= rsp_retry;
    response_word <= rsp_data;
  end

  // Take no command before the post-reset clear has finished
  assign start = (state == IDLE) && request_sync && engine_ready && !command_ack;
  assign send = start && ((command_code == CODE_WRITE) || (command_code == CODE_READ_CONFIG) || (command_code == CODE_READ_STATE));
  assign serve = start && ((command_code == CODE_MISROUTED) || (command_code == CODE_TIME));
  assign send_high = state == WRITE_HIGH;
  assign send_op = send_high ? OP_WRITE_HIGH : (command_code == CODE_WRITE) ? OP_WRITE_LOW : command_code[1:0];

  // Keep the index and high word from the start, because an APB reset can
  // clear the APB registers between the two beats of a write
  clock_gate u_held_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= command_index;
    held_high <= command_data[63:32];
  end

  assign beat_index = send_high ? held_index : command_index;

  for (genvar s = 0; s < 8; s++) begin : g_target
    assign target[s] = beat_index[2:0] == 3'(s);
  end

  // Drive one command beat toward the target slice
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      cmd_valid <= '0;
    else if (send || send_high)
      cmd_valid <= target;
    else
      cmd_valid <= '0;
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (send || send_high),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= send_op;
    cmd_meter <= beat_index[10:3];
    cmd_data <= send_high ? held_high : command_data[31:0];
  end

  // Note a fall of the request during a command
  // After an APB reset the request can rise again for the next command while
  // the dropped one still runs. The dropped one must then end without an
  // acknowledge, or the next command would take its result.
  assign in_progress = (state != IDLE) && (state != ACKNOWLEDGE);

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      request_dropped <= 1'b0;
    else if (finish)
      request_dropped <= 1'b0;
    else if (in_progress && !request_sync)
      request_dropped <= 1'b1;
  end

  // Sequence the command
  assign take_low = (state == READ_LOW) && response_valid && !response_fail;
  assign take_high = (state == READ_HIGH) && response_valid;
  assign finish = ((state == WRITE_WAIT) && (settle_count == 4'd0))
               || ((state == READ_LOW) && response_valid && response_fail)
               || take_high;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      command_ack <= 1'b0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (command_code == CODE_WRITE) begin
              state <= WRITE_HIGH;
            end else if (send) begin
              state <= READ_LOW;
            end else begin
              state <= ACKNOWLEDGE;
              command_ack <= 1'b1;
            end
          end
        end
        WRITE_HIGH: begin
          state <= WRITE_WAIT;
          settle_count <= WRITE_SETTLE;
        end
        WRITE_WAIT: begin
          settle_count <= settle_count - 4'd1;
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            command_ack <= 1'b0;
          end
        end
        READ_LOW: begin
          if (take_low)
            state <= READ_HIGH;
        end
        default: begin
        end
      endcase

      // Acknowledge only a request that stayed up throughout, and drop the
      // others, so that a new request starts from IDLE
      if (finish && request_sync && !request_dropped) begin
        state <= ACKNOWLEDGE;
        command_ack <= 1'b1;
      end else if (finish) begin
        state <= IDLE;
      end
    end
  end

  // Hold the result for the APB side
  // The result has no reset, because the APB side can take it after a core
  // reset has cleared the acknowledge that it has already synchronized.
  always_ff @(posedge clk) begin
    if (start)
      response_retry <= 1'b0;
    else if (finish && (state == READ_LOW))
      response_retry <= 1'b1;
  end

  clock_gate u_low_gate (
    .clk     (clk),
    .en      (serve || take_low),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (take_low)
      result_low <= response_word;
    else if (command_code == CODE_TIME)
      result_low <= engine_time[31:0];
    else
      result_low <= misrouted_count;
  end

  clock_gate u_high_gate (
    .clk     (clk),
    .en      (serve || take_high),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (take_high)
      result_high <= response_word;
    else if (command_code == CODE_TIME)
      result_high <= engine_time[63:32];
    else
      result_high <= 32'd0;
  end

  assign response_data = {result_high, result_low};

endmodule
