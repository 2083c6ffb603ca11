// Macro clock gating unit testbench

package gating_pkg;
  int     cycle = 0;
  bit     checking = 1'b0;
  int     violations = 0;
  longint reads = 0;
  longint read_clocks = 0;
  longint writes = 0;
  longint write_clocks = 0;
  longint collisions = 0;
  longint idle_read_clocks = 0;
  longint held_clocks = 0;
  longint idle_held_clocks = 0;
  longint held_checks = 0;
  bit     report_now = 1'b0;
  int     monitors = 0;
  int     group_monitors = 0;
endpackage

// Check one wrapper's reads and writes against its gated clocks
module gating_monitor (
  input logic       clk,
  input logic       ren,
  input logic       read_clock_en,
  input logic [6:0] raddr,
  input logic       wen,
  input logic [6:0] waddr,
  input logic       macro_read_clock,
  input logic       macro_write_clock
);
  import gating_pkg::*;

  logic read_due = 1'b0;
  logic read_enabled = 1'b0;
  logic write_due = 1'b0;
  logic collision = 1'b0;
  logic read_ran = 1'b0;
  logic write_ran = 1'b0;
  int   local_reads = 0;
  int   local_read_clocks = 0;
  int   local_writes = 0;
  bit   reported = 1'b0;
  string where;

  initial where = $sformatf("%m");

  // Sample the enables as the edge finds them
  always @(posedge clk) begin
    read_due = ren;
    read_enabled = read_clock_en;
    write_due = wen;
    collision = ren && wen && raddr == waddr;
  end

  // Take gated edges that come with the rising edge of clk
  // A gated clock that rises while clk is low has lost its phase, which no
  // output shows while the data at the macro holds for the whole cycle.
  always @(posedge macro_read_clock) begin
    if (clk) read_ran = 1'b1;
    else if (checking) report("macro read clock rose with clk low");
  end

  always @(posedge macro_write_clock) begin
    if (clk) write_ran = 1'b1;
    else if (checking) report("macro write clock rose with clk low");
  end

  // Judge the cycle at the falling edge, once every gated clock has had its edge
  always @(negedge clk) begin
    if (checking) begin
      if (read_due && !read_enabled)
        report("read with read_clock_en low");
      if (read_due && !read_ran)
        report("read without an edge on the macro's read clock");
      if (write_due && !write_ran)
        report("write without an edge on the macro's write clock");
      if (read_due) begin
        reads++;
        local_reads++;
      end
      if (read_ran) begin
        read_clocks++;
        local_read_clocks++;
        if (!read_due) idle_read_clocks++;
      end
      if (write_due) begin
        writes++;
        local_writes++;
      end
      if (write_ran) write_clocks++;
      if (collision) collisions++;
    end
    read_ran = 1'b0;
    write_ran = 1'b0;

    if (report_now && !reported) begin
      reported = 1'b1;
      monitors++;
      $display("  %s: %0d reads, read clock on in %0d cycles, %0d writes", where, local_reads, local_read_clocks,
               local_writes);
      if (local_reads == 0 || local_writes == 0)
        report("no read or no write reached this macro");
    end
  end

  function automatic void report(input string message);
    violations++;
    if (violations <= 20)
      $display("FAIL cycle %0d: %s: %s", cycle, where, message);
  endfunction
endmodule

// Ungated clock for the reference copy's wrappers
module open_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule

bind sram_128x64_1r1w gating_monitor u_gating_monitor (
  .clk               (clk),
  .ren               (ren),
  .read_clock_en     (read_clock_en),
  .raddr             (raddr),
  .wen               (wen),
  .waddr             (waddr),
  .macro_read_clock  (u_macro.rclk),
  .macro_write_clock (u_macro.wclk)
);

// Check one write-data group's held register against its banks
module held_monitor (
  input logic        clk,
  input logic [3:0]  wen,
  input logic [3:0]  bypass_hit,
  input logic        held_clock,
  input logic [63:0] wdata,
  input logic [63:0] held
);
  import gating_pkg::*;

  logic        write_due = 1'b0;
  logic        held_ran = 1'b0;
  logic [63:0] written = '0;
  int          local_writes = 0;
  int          local_held_clocks = 0;
  int          local_hits = 0;
  bit          reported = 1'b0;
  string       where;

  initial where = $sformatf("%m");

  // Sample the group's writes as the edge finds them
  always @(posedge clk) begin
    write_due = |wen;
    written = wdata;
  end

  always @(posedge held_clock) begin
    if (clk) held_ran = 1'b1;
    else if (checking) report("held register clock rose with clk low");
  end

  // Judge the cycle at the falling edge, after the held register has loaded
  // bypass_hit is high in the cycle after a same-row read and write, when the
  // bank returns held in place of the macro's data.
  always @(negedge clk) begin
    if (checking) begin
      if (write_due && !held_ran)
        report("write without an edge on the held register's clock");
      if (|bypass_hit) begin
        held_checks++;
        local_hits++;
        if (held !== written)
          report($sformatf("held word %h after a same-row read and write of %h", held, written));
      end
      if (write_due) local_writes++;
      if (held_ran) begin
        held_clocks++;
        local_held_clocks++;
        if (!write_due) idle_held_clocks++;
      end
    end
    held_ran = 1'b0;

    if (report_now && !reported) begin
      reported = 1'b1;
      group_monitors++;
      $display("  %s: %0d cycles with a write, held clock on in %0d, %0d same-row bypasses", where, local_writes,
               local_held_clocks, local_hits);
      if (local_writes == 0 || local_hits == 0)
        report("no write or no same-row bypass reached this group");
    end
  end

  function automatic void report(input string message);
    violations++;
    if (violations <= 20)
      $display("FAIL cycle %0d: %s: %s", cycle, where, message);
  endfunction
endmodule

bind fcm_counter_pipe held_monitor u_held_bytes_monitor (
  .clk        (clk),
  .wen        ({bank_wen[3], bank_wen[2], bank_wen[1], bank_wen[0]}),
  .bypass_hit ({u_bytes_bank3.bypass_hit, u_bytes_bank2.bypass_hit, u_bytes_bank1.bypass_hit,
                u_bytes_bank0.bypass_hit}),
  .held_clock (held_clock),
  .wdata      (bytes_wdata),
  .held       (held_bytes)
);

bind fcm_counter_pipe held_monitor u_held_packets_monitor (
  .clk        (clk),
  .wen        ({bank_wen[3], bank_wen[2], bank_wen[1], bank_wen[0]}),
  .bypass_hit ({u_packets_bank3.bypass_hit, u_packets_bank2.bypass_hit, u_packets_bank1.bypass_hit,
                u_packets_bank0.bypass_hit}),
  .held_clock (held_clock),
  .wdata      (packets_wdata),
  .held       (held_packets)
);

bind fcm_meter_pipe held_monitor u_held_config_monitor (
  .clk        (clk),
  .wen        ({2'b00, config_wen}),
  .bypass_hit ({2'b00, u_cfg_bank1.bypass_hit, u_cfg_bank0.bypass_hit}),
  .held_clock (held_config_clock),
  .wdata      (config_wdata),
  .held       (held_config)
);

bind fcm_meter_pipe held_monitor u_held_state_monitor (
  .clk        (clk),
  .wen        ({2'b00, state_wen}),
  .bypass_hit ({2'b00, u_state_bank1.bypass_hit, u_state_bank0.bypass_hit}),
  .held_clock (held_state_clock),
  .wdata      (state_wdata),
  .held       (held_state)
);

module gating_tb;
  import gating_pkg::*;

  int cycles = 200000;
  int seed = 1;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // Inputs, shared by both copies
  logic        rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic [8:0]  upd_flow = '0;
  logic [7:0]  upd_meter = '0;
  logic        upd_meter_en = 1'b0;
  logic [15:0] upd_bytes = '0;
  logic [1:0]  upd_color = '0;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = '0;
  logic [7:0]  cmd_meter = '0;
  logic [31:0] cmd_data = '0;
  logic        scan_start = 1'b0;
  logic        snap_credit = 1'b0;

  // Outputs of the gated design and of the reference
  logic        res_valid     [2];
  logic [1:0]  res_color     [2];
  logic        rsp_valid     [2];
  logic        rsp_retry     [2];
  logic [31:0] rsp_data      [2];
  logic        snap_valid    [2];
  logic        snap_second   [2];
  logic [8:0]  snap_flow     [2];
  logic [95:0] snap_data     [2];
  logic        slice_ready   [2];
  logic [3:0]  scan_out      [2];

  fcm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_flow     (upd_flow),
    .upd_meter    (upd_meter),
    .upd_meter_en (upd_meter_en),
    .upd_bytes    (upd_bytes),
    .upd_color    (upd_color),
    .res_valid    (res_valid[0]),
    .res_color    (res_color[0]),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_meter    (cmd_meter),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid[0]),
    .rsp_retry    (rsp_retry[0]),
    .rsp_data     (rsp_data[0]),
    .scan_start   (scan_start),
    .snap_credit  (snap_credit),
    .snap_valid   (snap_valid[0]),
    .snap_second  (snap_second[0]),
    .snap_flow    (snap_flow[0]),
    .snap_data    (snap_data[0]),
    .slice_ready  (slice_ready[0]),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out[0])
  );

  open_fcm_slice reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_flow     (upd_flow),
    .upd_meter    (upd_meter),
    .upd_meter_en (upd_meter_en),
    .upd_bytes    (upd_bytes),
    .upd_color    (upd_color),
    .res_valid    (res_valid[1]),
    .res_color    (res_color[1]),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_meter    (cmd_meter),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid[1]),
    .rsp_retry    (rsp_retry[1]),
    .rsp_data     (rsp_data[1]),
    .scan_start   (scan_start),
    .snap_credit  (snap_credit),
    .snap_valid   (snap_valid[1]),
    .snap_second  (snap_second[1]),
    .snap_flow    (snap_flow[1]),
    .snap_data    (snap_data[1]),
    .slice_ready  (slice_ready[1]),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out[1])
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Compare the two copies at every output
  // The snapshot fields load only with a beat, so they hold their power-up
  // values until the first one.
  bit beat_seen = 1'b0;
  longint compared = 0;

  task automatic compare();
    if (res_valid[0] !== res_valid[1]) fail("res_valid differs");
    if (res_color[0] !== res_color[1])
      fail($sformatf("res_color %0d, reference %0d", res_color[0], res_color[1]));
    if (rsp_valid[0] !== rsp_valid[1]) fail("rsp_valid differs");
    if (rsp_retry[0] !== rsp_retry[1]) fail("rsp_retry differs");
    if (rsp_data[0] !== rsp_data[1])
      fail($sformatf("rsp_data %h, reference %h", rsp_data[0], rsp_data[1]));
    if (snap_valid[0] !== snap_valid[1]) fail("snap_valid differs");
    if (snap_second[0] !== snap_second[1]) fail("snap_second differs");
    if (slice_ready[0] !== slice_ready[1]) fail("slice_ready differs");
    if (scan_out[0] !== scan_out[1]) fail("scan_out differs");
    if (snap_valid[0]) beat_seen = 1'b1;
    if (beat_seen) begin
      if (snap_flow[0] !== snap_flow[1])
        fail($sformatf("snap_flow %0d, reference %0d", snap_flow[0], snap_flow[1]));
      if (snap_data[0] !== snap_data[1])
        fail($sformatf("snap_data %h, reference %h", snap_data[0], snap_data[1]));
    end
    compared++;
  endtask

  // Traffic
  typedef enum int {MIXED, HOT, SPARSE, SINGLE, COUNTER_FLOOD, METER_FLOOD} traffic_t;
  typedef enum int {FAST, SLOW, BURSTY} station_t;

  traffic_t traffic = MIXED;
  station_t station = FAST;
  int       segment_end = 0;
  int       flood_bank = 0;
  int       hot_flows [8];
  int       hot_meters [6];

  // Reset and clear
  int reset_left = 0;
  int reset_at = 0;
  bit ready = 1'b0;
  bit clear_seen = 1'b0;
  int clear_start_at = -1;
  int clear_count = 0;

  // Commands, one outstanding at a time
  typedef enum int {CMD_IDLE, CMD_HIGH, CMD_READ} command_t;
  command_t    command = CMD_IDLE;
  int          command_gap = 0;
  int          write_meter = 0;
  logic [63:0] write_word = '0;
  int          read_beats = 0;
  int          read_age = 0;

  // Station credits
  int credit_due [$];

  // Scanner
  int pass_snapshots = 0;
  bit pass_active = 1'b0;
  int start_gap = 0;

  // Statistics
  longint updates = 0;
  longint metered = 0;
  longint early_updates = 0;
  longint config_writes = 0;
  longint config_reads = 0;
  longint state_reads = 0;
  longint retries = 0;
  longint snapshots = 0;
  longint scanner_reads = 0;
  longint read_waits = 0;
  longint window_hits = 0;
  longint meter_forwards = 0;
  int     resets = 0;
  int     clear_starts = 0;
  int     restarts = 0;

  function automatic void new_segment();
    traffic = traffic_t'($urandom_range(0, 5));
    station = station_t'($urandom_range(0, 2));
    flood_bank = $urandom_range(0, 3);
    segment_end = cycle + $urandom_range(800, 4000);
    for (int i = 0; i < 8; i++) hot_flows[i] = $urandom_range(0, 511);
    for (int i = 0; i < 6; i++) hot_meters[i] = $urandom_range(0, 255);
  endfunction

  function automatic int pick_flow();
    case (traffic)
      SINGLE: return hot_flows[0];
      COUNTER_FLOOD: return ($urandom_range(0, 127) << 2) | flood_bank;
      HOT: return $urandom_range(0, 9) < 8 ? hot_flows[$urandom_range(0, 7)] : $urandom_range(0, 511);
      default: return $urandom_range(0, 9) < 4 ? hot_flows[$urandom_range(0, 7)] : $urandom_range(0, 511);
    endcase
  endfunction

  function automatic int pick_meter();
    case (traffic)
      SINGLE: return hot_meters[0];
      METER_FLOOD: return ($urandom_range(0, 127) << 1) | (flood_bank & 1);
      HOT: return $urandom_range(0, 9) < 8 ? hot_meters[$urandom_range(0, 5)] : $urandom_range(0, 255);
      default: return $urandom_range(0, 9) < 5 ? hot_meters[$urandom_range(0, 5)] : $urandom_range(0, 255);
    endcase
  endfunction

  function automatic logic [63:0] config_word();
    logic [63:0] word;
    word[15:0] = 16'($urandom_range(0, 9) < 7 ? $urandom_range(0, 3000) : $urandom);
    word[31:16] = 16'($urandom_range(0, 9) < 7 ? $urandom_range(0, 6000) : $urandom);
    word[46:32] = 15'($urandom_range(0, 400));
    word[61:47] = 15'($urandom_range(0, 800));
    word[63:62] = 2'($urandom);
    return word;
  endfunction

  // Follow the slice's state before driving the next cycle
  task automatic observe();
    if (!rst_n) begin
      ready = 1'b0;
      clear_seen = 1'b0;
      command = CMD_IDLE;
      credit_due.delete();
      pass_active = 1'b0;
      return;
    end

    // wait for the clear, whose slice_ready lags the reset by two cycles
    if (!ready) begin
      if (!slice_ready[0]) clear_seen = 1'b1;
      if (!clear_seen || !slice_ready[0]) return;
      ready = 1'b1;
    end
    if (!slice_ready[0]) fail("slice_ready fell outside reset");

    // responses
    if (command == CMD_READ) begin
      read_age++;
      if (rsp_valid[0] && rsp_retry[0]) begin
        retries++;
        command = CMD_IDLE;
      end else if (rsp_valid[0]) begin
        read_beats++;
        if (read_beats == 2) command = CMD_IDLE;
      end else if (read_age > 100) begin
        fail("read without a response");
        command = CMD_IDLE;
      end
    end

    // snapshot beats
    if (snap_valid[0]) begin
      case (station)
        FAST: credit_due.push_back(cycle + $urandom_range(1, 3));
        SLOW: credit_due.push_back(cycle + $urandom_range(1, 40));
        default: credit_due.push_back(cycle + ($urandom_range(0, 19) == 0 ? $urandom_range(100, 300)
                                                                          : $urandom_range(1, 4)));
      endcase
      credit_due.sort();
      if (snap_second[0]) begin
        snapshots++;
        pass_snapshots++;
        if (pass_snapshots == 512) pass_active = 1'b0;
      end
    end
  endtask

  task automatic drive();
    bit          valid;
    bit          early;
    logic [31:0] noise;

    // reset at the start, at some segment ends and now and then in the clear
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= reset_left > 0 ? 1'b0 : 1'b1;
      if (reset_left == 0) begin
        clear_count = 0;
        clear_start_at = $urandom_range(0, 1) == 0 ? $urandom_range(1, 126) : -1;
        if (reset_at < cycle && $urandom_range(0, 3) == 0) reset_at = cycle + $urandom_range(2, 130);
      end
    end else if (cycle == reset_at) begin
      rst_n <= 1'b0;
      reset_left = $urandom_range(1, 6);
      resets++;
    end
    if (!ready && rst_n) clear_count++;

    if (cycle >= segment_end) begin
      new_segment();
      if (reset_at < cycle && $urandom_range(0, 9) == 0) reset_at = cycle + $urandom_range(1, 50);
    end

    // drive the first cycle of slice_ready too
    early = !ready && rst_n && reset_left == 0 && cycle != reset_at
            && dut.clear_busy && dut.clear_row == 7'd127;

    // updates
    valid = 1'b0;
    if ((ready || early) && reset_left == 0 && cycle != reset_at) begin
      case (traffic)
        SPARSE: valid = $urandom_range(0, 3) == 0;
        HOT: valid = $urandom_range(0, 19) != 0;
        default: valid = 1'b1;
      endcase
    end
    upd_valid <= valid;
    upd_flow <= valid ? 9'(pick_flow()) : 9'($urandom);
    upd_meter <= valid ? 8'(pick_meter()) : 8'($urandom);
    upd_meter_en <= valid ? (traffic == METER_FLOOD || traffic == SINGLE || $urandom_range(0, 6) != 0)
                          : 1'($urandom);
    upd_bytes <= $urandom_range(0, 9) == 0 ? 16'($urandom) : 16'($urandom_range(0, 1500));
    upd_color <= 2'($urandom);
    if (valid) updates++;
    if (valid && early) early_updates++;

    // commands
    noise = $urandom;
    cmd_valid <= 1'b0;
    cmd_op <= 2'(noise);
    cmd_meter <= 8'(noise >> 2);
    cmd_data <= $urandom;
    if ((ready || early) && reset_left == 0 && cycle != reset_at) begin
      if (command_gap > 0) begin
        command_gap--;
      end else if (command == CMD_IDLE) begin
        int choice = $urandom_range(0, 9);
        cmd_valid <= 1'b1;
        cmd_meter <= 8'(pick_meter());
        if (choice < 4) begin
          write_meter = pick_meter();
          write_word = config_word();
          cmd_meter <= 8'(write_meter);
          cmd_op <= 2'd0;
          cmd_data <= write_word[31:0];
          command = CMD_HIGH;
          command_gap = $urandom_range(0, 1);
        end else begin
          cmd_op <= choice < 7 ? 2'd2 : 2'd3;
          if (choice < 7) config_reads++;
          else state_reads++;
          command = CMD_READ;
          read_beats = 0;
          read_age = 0;
        end
      end else if (command == CMD_HIGH) begin
        cmd_valid <= 1'b1;
        cmd_op <= 2'd1;
        cmd_meter <= 8'(write_meter);
        cmd_data <= write_word[63:32];
        config_writes++;
        command = CMD_IDLE;
        command_gap = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 4);
      end
    end

    // return credits, one a cycle
    snap_credit <= 1'b0;
    if (rst_n && reset_left == 0 && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      void'(credit_due.pop_front());
      snap_credit <= 1'b1;
    end

    // start passes in the clear, after a pass and now and then in mid pass
    scan_start <= 1'b0;
    if (!ready && rst_n && reset_left == 0 && clear_count == clear_start_at) begin
      scan_start <= 1'b1;
      pass_active = 1'b1;
      pass_snapshots = 0;
      clear_starts++;
    end else if (ready && reset_left == 0 && cycle != reset_at) begin
      if (start_gap > 0) begin
        start_gap--;
      end else if (!pass_active || $urandom_range(0, 4999) == 0) begin
        if (pass_active) restarts++;
        scan_start <= 1'b1;
        pass_active = 1'b1;
        pass_snapshots = 0;
        start_gap = $urandom_range(0, 200);
      end
    end
  endtask

  // Count the events that the traffic must reach
  always @(posedge clk) begin
    if (checking && ready) begin
      if (dut.u_counter.scan_read) scanner_reads++;
      if (dut.u_meter.read_waiting && !dut.u_meter.read_issue) read_waits++;
      if (dut.u_counter.c1_valid && dut.u_counter.window_hit) window_hits++;
      if (dut.u_meter.s0_metered && dut.u_meter.s0_forward != '0) meter_forwards++;
      if (dut.u_meter.s0_metered) metered++;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // compare from the eighth edge, once the first reset has reached every output
    if (cycle == 8) checking = 1'b1;
    if (checking) compare();
    observe();
    drive();
    if (cycle % 20000 == 0)
      $display("  cycle %0d: %0d updates, %0d snapshots, %0d reads, %0d writes, %0d resets, %0d errors",
               cycle, updates, snapshots, config_reads + state_reads, config_writes, resets, errors + violations);
  end

  task automatic require(input string name, input longint count, input longint least);
    $display("  %-40s %0d", name, count);
    if (count < least)
      fail($sformatf("the run reached %s %0d times, at least %0d needed", name, count, least));
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("gating unit test: %0d cycles, seed %0d", cycles, seed);
    new_segment();
    reset_left = 6;
    reset_at = cycles / 3 + $urandom_range(0, 1000);

    wait (cycle == cycles);

    $display("  traffic");
    require("updates", updates, cycles / 2);
    require("metered updates", metered, cycles / 4);
    require("updates in the first cycle of slice_ready", early_updates, 2);
    require("window hits", window_hits, 100);
    require("meter forwards", meter_forwards, 100);
    require("configuration writes", config_writes, 100);
    require("configuration reads", config_reads, 100);
    require("state reads", state_reads, 100);
    require("cycles of a read waiting for its bank", read_waits, 100);
    require("retries", retries, 2);
    require("scanner bank reads", scanner_reads, 500);
    require("snapshots", snapshots, 500);
    require("resets", resets, 2);
    require("scan starts in the clear", clear_starts, 1);
    require("scan restarts in a pass", restarts, 1);
    require("cycles compared", compared, cycles - 10);

    $display("  macros");
    report_now = 1'b1;
    @(negedge clk);
    @(negedge clk);
    require("reads", reads, 1000);
    require("read clock cycles", read_clocks, 1000);
    require("read clock cycles without a read", idle_read_clocks, 0);
    require("writes", writes, 1000);
    require("write clock cycles", write_clocks, 1000);
    require("same-row reads and writes", collisions, 10);
    require("held register clock cycles", held_clocks, 1000);
    require("held clock cycles without a write", idle_held_clocks, 0);
    require("held words checked after a same-row read", held_checks, 10);
    require("wrappers watched", monitors, 12);
    require("write-data groups watched", group_monitors, 4);
    $display("  %0d gating violations, %0d output mismatches", violations, errors);

    if (errors == 0 && violations == 0)
      $display("PASS");
    else
      $display("FAIL: %0d violations, %0d errors", violations, errors);
    $finish;
  end

endmodule
