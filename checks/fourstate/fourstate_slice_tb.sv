// Slice four-state check
`timescale 1ns/1ps

module fourstate_slice_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 1000;
  localparam int UPDATES = 32;
  localparam int RESPONSE_LIMIT = 200;
  localparam int TRAILING_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic        clk;
  logic        rst_n;
  logic        upd_valid;
  logic [8:0]  upd_flow;
  logic [7:0]  upd_meter;
  logic        upd_meter_en;
  logic [15:0] upd_bytes;
  logic [1:0]  upd_color;
  logic        res_valid;
  logic [1:0]  res_color;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_meter;
  logic [31:0] cmd_data;
  logic        rsp_valid;
  logic        rsp_retry;
  logic [31:0] rsp_data;
  logic        scan_start;
  logic        snap_credit;
  logic        snap_valid;
  logic        snap_second;
  logic [8:0]  snap_flow;
  logic [95:0] snap_data;
  logic        slice_ready;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  fcm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_flow     (upd_flow),
    .upd_meter    (upd_meter),
    .upd_meter_en (upd_meter_en),
    .upd_bytes    (upd_bytes),
    .upd_color    (upd_color),
    .res_valid    (res_valid),
    .res_color    (res_color),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_meter    (cmd_meter),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid),
    .rsp_retry    (rsp_retry),
    .rsp_data     (rsp_data),
    .scan_start   (scan_start),
    .snap_credit  (snap_credit),
    .snap_valid   (snap_valid),
    .snap_second  (snap_second),
    .snap_flow    (snap_flow),
    .snap_data    (snap_data),
    .slice_ready  (slice_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock
  initial clk = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;

  // Unknown output reporting
  int unknown_count = 0;
  int fault_count = 0;
  int cycle = 0;
  bit checking = 1'b0;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("fourstate: UNKNOWN %s = %b at %0.3f ns, clk cycle %0d after reset", name, value, $realtime, cycle);
    end
  endtask

  // Check control outputs in every cycle
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known("res_valid", res_valid);
      check_known("rsp_valid", rsp_valid);
      check_known("rsp_retry", rsp_retry);
      check_known("snap_valid", snap_valid);
      check_known("snap_second", snap_second);
      check_known("slice_ready", slice_ready);
    end
  end

  // Count results, responses and snapshot beats
  int results = 0;
  int responses = 0;
  int beats = 0;

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1)
      results++;
    if (checking && rsp_valid === 1'b1)
      responses++;
    if (checking && snap_valid === 1'b1)
      beats++;
  end

  // Return one credit for each snapshot beat
  always @(posedge clk) begin
    snap_credit <= checking && snap_valid === 1'b1;
  end

  // Send one command beat
  task automatic command_beat(input logic [1:0] op, input logic [7:0] meter, input logic [31:0] data);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_meter = meter;
    cmd_data = data;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_data = '0;
  endtask

  // Wait for a read's response
  task automatic wait_response(input string name);
    int start;
    int waited;
    start = responses;
    waited = 0;
    while (responses == start && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (responses == start) begin
      $display("fourstate: FAIL no response to %s within %0d cycles", name, RESPONSE_LIMIT);
      fault_count++;
    end else begin
      $display("fourstate: %s answered after %0d cycles, retry %b", name, waited, rsp_retry);
    end
    repeat (2) @(negedge clk);
  endtask

  initial begin
    // Hold inputs quiet
    rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_flow = '0;
    upd_meter = '0;
    upd_meter_en = 1'b0;
    upd_bytes = '0;
    upd_color = '0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_meter = '0;
    cmd_data = '0;
    scan_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("fourstate: fcm_slice, every flop and memory unknown at the start");

    // Hold the reset for its minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: rst_n released after %0d clk cycles at %0.3f ns", RESET_CYCLES, $realtime);

    // Wait for the clear
    while (slice_ready !== 1'b1 && cycle < CLEAR_LIMIT)
      @(negedge clk);
    if (slice_ready !== 1'b1) begin
      $display("fourstate: FAIL slice_ready did not rise within %0d cycles", CLEAR_LIMIT);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: slice_ready rose %0d cycles after reset", cycle);

    fork
      // Send updates
      begin
        for (int index = 0; index < UPDATES; index++) begin
          upd_valid = 1'b1;
          upd_flow = 9'((index / 2) * 29 + 3);
          upd_meter = 8'(index * 7);
          upd_meter_en = index % 3 != 0;
          upd_bytes = 16'(64 + index * 97);
          upd_color = 2'(index);
          @(negedge clk);
        end
        upd_valid = 1'b0;
        $display("fourstate: sent %0d updates", UPDATES);
      end

      // Configure a meter, read it back and start a pass
      begin
        command_beat(2'd0, 8'd14, 32'h0001_0010);
        command_beat(2'd1, 8'd14, 32'h0200_0040);
        $display("fourstate: wrote the configuration of meter 14");
        repeat (4) @(negedge clk);
        command_beat(2'd2, 8'd14, '0);
        wait_response("configuration read");
        command_beat(2'd3, 8'd21, '0);
        wait_response("state read");
        scan_start = 1'b1;
        @(negedge clk);
        scan_start = 1'b0;
        $display("fourstate: started a snapshot pass");
      end
    join

    repeat (TRAILING_CYCLES) @(negedge clk);

    // Summarize
    $display("fourstate: checked %0d clk cycles", cycle);
    $display("fourstate: %0d results, %0d response beats, %0d snapshot beats", results, responses, beats);
    if (results != UPDATES) begin
      $display("fourstate: FAIL %0d results for %0d updates", results, UPDATES);
      fault_count++;
    end
    if (beats == 0) begin
      $display("fourstate: FAIL no snapshot beat after scan_start");
      fault_count++;
    end
    if (unknown_count != 0)
      $display("fourstate: %0d unknown control output samples", unknown_count);
    if (unknown_count == 0 && fault_count == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
