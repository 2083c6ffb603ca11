// Counter pipeline unit testbench

module fcm_counter_pipe_tb;

  parameter int WINDOW_DEPTH = 8;
  parameter int SEED = 1;

  localparam int CREDITS = 4;
  localparam int LOG_SIZE = 1 << 16;

  // Start the engine time just below a 32-bit boundary so that the high half changes during the run
  localparam logic [63:0] TIME_BASE = 64'h0000_0001_FFFF_E000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear_busy = 1'b0;
  logic [6:0]  clear_row = '0;
  logic        s0_valid = 1'b0;
  logic [8:0]  s0_flow = '0;
  logic [15:0] s0_bytes = '0;
  logic        scan_start = 1'b0;
  logic        snap_credit = 1'b0;
  logic        snap_valid;
  logic        snap_second;
  logic [8:0]  snap_flow;
  logic [95:0] snap_data;
  logic [63:0] time_now;
  int          cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  assign time_now = TIME_BASE + 64'(cycle);

  fcm_counter_pipe #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .CREDITS      (CREDITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .time_now    (time_now),
    .clear_busy  (clear_busy),
    .clear_row   (clear_row),
    .s0_valid    (s0_valid),
    .s0_flow     (s0_flow),
    .s0_bytes    (s0_bytes),
    .scan_start  (scan_start),
    .snap_credit (snap_credit),
    .snap_valid  (snap_valid),
    .snap_second (snap_second),
    .snap_flow   (snap_flow),
    .snap_data   (snap_data)
  );

  // Reference log, one entry per update with running totals of its flow
  int          log_cycle   [LOG_SIZE];
  logic [63:0] log_bytes   [LOG_SIZE];
  logic [63:0] log_packets [LOG_SIZE];
  int          log_previous [LOG_SIZE];
  int          last_log    [512];
  int          log_count = 0;
  int          update_flow_at [8];

  int errors = 0;
  int expected_flow = 0;
  int pass_snapshots = 0;
  int snapshots = 0;
  int evictions = 0;
  int held_evictions_checked = 0;
  int r1_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic forget_all();
    for (int f = 0; f < 512; f++)
      last_log[f] = -1;
  endtask

  function automatic logic [63:0] total_bytes(input int flow, input int cutoff);
    int index = last_log[flow];
    while (index >= 0 && log_cycle[index] > cutoff)
      index = log_previous[index];
    return (index < 0) ? 64'd0 : log_bytes[index];
  endfunction

  function automatic logic [63:0] total_packets(input int flow, input int cutoff);
    int index = last_log[flow];
    while (index >= 0 && log_cycle[index] > cutoff)
      index = log_previous[index];
    return (index < 0) ? 64'd0 : log_packets[index];
  endfunction

  // Drive the update port for one cycle, from mid-cycle so that no edge races
  task automatic drive(input logic valid, input int flow, input int bytes);
    int previous;
    @(negedge clk);
    s0_valid = valid;
    s0_flow = 9'(flow);
    s0_bytes = 16'(bytes);
    update_flow_at[cycle % 8] = valid ? flow : -1;
    if (valid) begin
      previous = last_log[flow];
      log_cycle[log_count] = cycle;
      log_bytes[log_count] = ((previous < 0) ? 64'd0 : log_bytes[previous]) + 64'(bytes);
      log_packets[log_count] = ((previous < 0) ? 64'd0 : log_packets[previous]) + 64'd1;
      log_previous[log_count] = previous;
      last_log[flow] = log_count;
      log_count++;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      drive(1'b0, 0, 0);
  endtask

  task automatic reset_and_clear();
    @(negedge clk);
    rst_n = 1'b0;
    s0_valid = 1'b0;
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    clear_busy = 1'b1;
    forget_all();
    for (int row = 0; row < 128; row++) begin
      clear_row = 7'(row);
      @(negedge clk);
    end
    clear_busy = 1'b0;
  endtask

  task automatic start_pass();
    @(negedge clk);
    expected_flow = 0;
    pass_snapshots = 0;
    scan_start = 1'b1;
    s0_valid = 1'b0;
    @(negedge clk);
    scan_start = 1'b0;
  endtask

  // Station model, frees held beats at a random rate
  int station_used = 0;
  int station_free_percent = 50;

  always @(negedge clk) begin
    if (!rst_n) begin
      station_used = 0;
      snap_credit = 1'b0;
    end else begin
      if (snap_valid)
        station_used++;
      if (station_used > CREDITS)
        fail($sformatf("station holds %0d beats with %0d credits", station_used, CREDITS));
      if (station_used > 0 && $urandom_range(99) < station_free_percent) begin
        station_used--;
        snap_credit = 1'b1;
      end else begin
        snap_credit = 1'b0;
      end
    end
  end

  // Check snapshot beats against the reference
  logic [8:0]  first_flow;
  logic [63:0] first_bytes;
  logic [31:0] first_time;
  int          first_cycle;
  logic        first_seen = 1'b0;
  int          last_snapshot_cycle = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      first_seen = 1'b0;
      expected_flow = 0;
      pass_snapshots = 0;
    end else if (snap_valid && !snap_second) begin
      if (first_seen)
        fail("first beat without a second beat before it");
      first_seen = 1'b1;
      first_flow = snap_flow;
      first_bytes = snap_data[63:0];
      first_time = snap_data[95:64];
      first_cycle = cycle;
    end else if (snap_valid && snap_second) begin
      logic [63:0] snap_time;
      int lookup_cycle;
      logic [63:0] want_bytes;
      logic [63:0] want_packets;
      if (!first_seen || first_cycle != cycle - 1)
        fail("second beat does not follow a first beat");
      if (snap_flow != first_flow)
        fail("beats of one snapshot carry different flows");
      first_seen = 1'b0;
      snap_time = {snap_data[95:64], first_time};
      lookup_cycle = int'(snap_time - TIME_BASE);
      if (first_cycle != lookup_cycle + 3)
        fail($sformatf("first beat in cycle %0d for lookup in cycle %0d", first_cycle, lookup_cycle));
      if (int'(snap_flow) != expected_flow)
        fail($sformatf("snapshot of flow %0d where flow %0d was next", snap_flow, expected_flow));
      expected_flow++;
      pass_snapshots++;
      want_bytes = total_bytes(int'(snap_flow), lookup_cycle - 2);
      want_packets = total_packets(int'(snap_flow), lookup_cycle - 2);
      if (first_bytes !== want_bytes || snap_data[63:0] !== want_packets)
        fail($sformatf("flow %0d at lookup %0d: bytes %0h packets %0h, expected %0h %0h",
                       snap_flow, lookup_cycle, first_bytes, snap_data[63:0], want_bytes, want_packets));
      snapshots++;
      last_snapshot_cycle = cycle;
    end
  end

  // Check that no held entry is evicted
  int held_flow_at [4];
  int scan_flow_at [4];

  function automatic logic in_window(input int flow);
    for (int i = 0; i < WINDOW_DEPTH; i++)
      if (dut.u_window.entry_valid[i] && int'(dut.u_window.entry_flow[i]) == flow)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    int flow;
    flow = update_flow_at[(cycle + 7) % 8];
    held_flow_at[cycle % 4] = (rst_n && dut.c1_valid && flow >= 0 && in_window(flow)) ? flow : -1;
    scan_flow_at[cycle % 4] = (rst_n && dut.u_scanner.window_lookup && in_window(int'(dut.u_scanner.window_flow)))
                              ? int'(dut.u_scanner.window_flow) : -1;
    if (rst_n && dut.c1_valid && int'(dut.c1_flow) != flow)
      fail("testbench lost track of the update in C1");
    if (rst_n && dut.evict_valid) begin
      evictions++;
      for (int back = 1; back <= 3; back++)
        if (held_flow_at[(cycle - back) % 4] == int'(dut.evict_flow))
          fail($sformatf("flow %0d evicted while an update held it", dut.evict_flow));
      if (scan_flow_at[(cycle - 1) % 4] == int'(dut.evict_flow))
        fail($sformatf("flow %0d evicted while the scanner held it", dut.evict_flow));
      held_evictions_checked++;
    end
  end

  // Count the cases that the run reached
  int forwards [4];
  int window_hits = 0;
  int same_row_reads = 0;

  always @(negedge clk) begin
    if (rst_n && dut.c1_valid) begin
      if (dut.c1_match_c2)
        forwards[1]++;
      else if (dut.c1_match_c3)
        forwards[2]++;
      else if (dut.c1_match_c4)
        forwards[3]++;
      else if (dut.window_hit)
        window_hits++;
    end
    for (int b = 0; b < 4; b++)
      if (rst_n && dut.bank_ren[b] && dut.bank_wen[b] && dut.bank_raddr[b] == dut.bank_waddr)
        same_row_reads++;
  end

  // Directed case: an update hits the oldest entry in the cycle that a miss evicts it
  task automatic r1_case(input int base_flow);
    int miss_cycle;
    for (int i = 0; i < WINDOW_DEPTH; i++)
      drive(1'b1, base_flow + i, 100 + i);
    idle(6);
    drive(1'b1, base_flow + WINDOW_DEPTH, 7);
    miss_cycle = cycle;
    idle(2);
    drive(1'b1, base_flow, 9);
    while (cycle < miss_cycle + 5)
      idle(1);
    if (!dut.evict_valid)
      fail("R1 case: no eviction");
    else if (int'(dut.evict_flow) != base_flow + 1)
      fail($sformatf("R1 case: evicted flow %0d, expected %0d", dut.evict_flow, base_flow + 1));
    else
      r1_checked++;
    idle(8);
  endtask

  // Wait for a whole pass
  task automatic wait_pass(input int limit);
    int start = cycle;
    while (pass_snapshots < 512 && cycle - start < limit)
      idle(1);
    if (pass_snapshots != 512)
      fail($sformatf("pass ended with %0d snapshots", pass_snapshots));
  endtask

  int hot_flows [16];
  int seed = SEED;
  int flood_snapshots;

  initial begin
    void'($urandom(seed));
    forget_all();
    for (int i = 0; i < 8; i++)
      update_flow_at[i] = -1;

    $display("counter unit test: window depth %0d, seed %0d", WINDOW_DEPTH, SEED);

    // Reset and clear
    $display("  reset and clear");
    reset_and_clear();
    idle(4);

    // Hold an entry that is about to be evicted
    $display("  held entry against eviction");
    r1_case(16);
    r1_case(33);

    // Forward at every distance
    $display("  same flow at distances 1 to 6");
    for (int distance = 1; distance <= 6; distance++) begin
      for (int k = 0; k < 4; k++) begin
        drive(1'b1, 200 + distance, 1000 * distance + k);
        if (distance > 1)
          idle(distance - 1);
      end
    end
    idle(10);

    // First pass with idle banks
    $display("  scan pass on a quiet pipeline");
    start_pass();
    wait_pass(4000);

    // Flood one bank while a pass waits on it
    $display("  scan against a flood of misses to bank 0");
    start_pass();
    for (int i = 0; i < 300; i++) begin
      drive(1'b1, 16 + (i % 124) * 4, i);
      if (i == 60)
        flood_snapshots = pass_snapshots;
    end
    if (pass_snapshots != flood_snapshots || pass_snapshots > 8)
      fail($sformatf("scan went on during the flood (%0d snapshots, %0d at update 60)", pass_snapshots, flood_snapshots));
    wait_pass(4000);

    // Random traffic with scans and a stalling station
    $display("  random traffic with scans");
    for (int i = 0; i < 16; i++)
      hot_flows[i] = $urandom_range(511);
    start_pass();
    for (int i = 0; i < 30000; i++) begin
      int flow;
      int pick;
      pick = $urandom_range(99);
      if (pick < 40)
        flow = hot_flows[$urandom_range(WINDOW_DEPTH + 3)];
      else if (pick < 55)
        flow = hot_flows[$urandom_range(1)];
      else
        flow = $urandom_range(511);
      if (i % 5000 == 2500)
        station_free_percent = 0;
      if (i % 5000 == 2700)
        station_free_percent = 50;
      if (pass_snapshots == 512)
        start_pass();
      drive($urandom_range(99) < 85, flow, $urandom_range(65535));
    end
    wait_pass(4000);
    idle(10);
    $display("  final pass");
    start_pass();
    wait_pass(4000);

    // Reset in mid traffic, then every count reads zero
    $display("  reset in mid traffic");
    start_pass();
    for (int i = 0; i < 200; i++)
      drive(1'b1, hot_flows[i % 12], 3);
    reset_and_clear();
    start_pass();
    for (int i = 0; i < 300; i++)
      drive(1'b1, $urandom_range(511), 5);
    wait_pass(4000);

    $display("  %0d snapshots, %0d evictions checked against holds, %0d R1 cases",
             snapshots, held_evictions_checked, r1_checked);
    $display("  forwards at distance 1, 2, 3: %0d %0d %0d, window hits %0d, same-row reads %0d",
             forwards[1], forwards[2], forwards[3], window_hits, same_row_reads);
    if (forwards[1] == 0 || forwards[2] == 0 || forwards[3] == 0 || window_hits == 0 || same_row_reads == 0)
      fail("a forwarding case or the same-row read was never reached");
    if (r1_checked != 2)
      fail("R1 cases not all checked");
    if (evictions < 1000)
      fail("too few evictions to exercise the window");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
