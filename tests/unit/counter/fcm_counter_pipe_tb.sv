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

  // Station model, frees held beats at a random rate or in planned cycles
  int   station_used = 0;
  int   station_free_percent = 50;
  logic manual_credits = 1'b0;
  logic credit_plan [64];

  initial
    for (int i = 0; i < 64; i++)
      credit_plan[i] = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      station_used = 0;
      snap_credit = 1'b0;
    end else begin
      if (snap_valid)
        station_used++;
      if (station_used > CREDITS)
        fail($sformatf("station holds %0d beats with %0d credits", station_used, CREDITS));
      if (manual_credits) begin
        snap_credit = 1'b0;
        if (credit_plan[cycle % 64]) begin
          credit_plan[cycle % 64] = 1'b0;
          if (station_used == 0) begin
            fail("credit planned with no beat in the station");
          end else begin
            station_used--;
            snap_credit = 1'b1;
          end
        end
      end else if (station_used > 0 && $urandom_range(99) < station_free_percent) begin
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

  // Directed cases from the pipeline models
  // The station returns credits only in planned cycles, so the scanner waits
  // on its credits at a known flow and looks it up in the cycle that the case
  // chooses. Cycles are those of C0, in which drive() presents an update.
  int case_errors;
  int cases_passed = 0;
  int snapshots_before;

  task automatic begin_case(input string name, input string trace);
    $display("  case %s (%s)", name, trace);
    case_errors = errors;
  endtask

  task automatic end_case(input string name);
    if (errors == case_errors) begin
      cases_passed++;
      $display("  case %s: passed", name);
    end else begin
      $display("  case %s: FAILED", name);
    end
  endtask

  // Return two credits just before lookup cycle L
  task automatic plan_lookup(input int lookup_cycle);
    if (lookup_cycle - 2 <= cycle)
      fail("lookup planned too late");
    credit_plan[(lookup_cycle - 2) % 64] = 1'b1;
    credit_plan[(lookup_cycle - 1) % 64] = 1'b1;
  endtask

  task automatic expect_lookup(input int flow);
    if (!dut.u_scanner.lookup || int'(dut.u_scanner.window_flow) != flow)
      fail($sformatf("scanner did not look up flow %0d in this cycle", flow));
  endtask

  // Compare the one stored copy of a flow with the reference
  task automatic check_stored(input int flow);
    int copies = 0;
    logic [63:0] bytes;
    logic [63:0] packets;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (dut.u_window.entry_valid[i] && int'(dut.u_window.entry_flow[i]) == flow) begin
        copies++;
        bytes = dut.u_window.entry_bytes[i];
        packets = dut.u_window.entry_packets[i];
      end
    end
    if (copies > 1)
      fail($sformatf("flow %0d has %0d window entries", flow, copies));
    if (copies == 0) begin
      case (flow % 4)
        0: begin bytes = dut.u_bytes_bank0.u_macro.memory[flow / 4]; packets = dut.u_packets_bank0.u_macro.memory[flow / 4]; end
        1: begin bytes = dut.u_bytes_bank1.u_macro.memory[flow / 4]; packets = dut.u_packets_bank1.u_macro.memory[flow / 4]; end
        2: begin bytes = dut.u_bytes_bank2.u_macro.memory[flow / 4]; packets = dut.u_packets_bank2.u_macro.memory[flow / 4]; end
        default: begin bytes = dut.u_bytes_bank3.u_macro.memory[flow / 4]; packets = dut.u_packets_bank3.u_macro.memory[flow / 4]; end
      endcase
    end
    if (bytes !== total_bytes(flow, cycle) || packets !== total_packets(flow, cycle))
      fail($sformatf("flow %0d stores bytes %0h packets %0h, expected %0h %0h (%s)", flow, bytes, packets,
                     total_bytes(flow, cycle), total_packets(flow, cycle), copies ? "window" : "bank"));
  endtask

  int window_order [16];

  // Allocate the window in a known order, oldest first
  task automatic fill_window(input int count);
    for (int i = 0; i < count; i++)
      drive(1'b1, window_order[i], 10 + i);
    idle(6);
    for (int i = 0; i < count; i++)
      if (!in_window(window_order[i]))
        fail($sformatf("flow %0d missing after the fill", window_order[i]));
  endtask

  // Window full, hits in three consecutive cycles, and a miss in C4 (victim
  // ignores holds, scanner lookups hold nothing, window of five entries). The
  // model lets the scanner look up in the last two of those cycles and so
  // holds five entries. This scanner starts its lookups at least two cycles
  // apart and copies the window in its lookup cycle, so it holds at most the
  // one entry that it is about to look up. With lookups in X-2 and X, four
  // entries are held in X and the lookup from X-2 must not need its entry.
  task automatic full_window_case(input int first_lookup_flow, input int lookup_gap, input int base_flow);
    string name;
    int    x;
    int    victim;
    name = lookup_gap == 2 ? "full window, lookups 2 cycles before and with the miss"
                           : "full window, lookup 1 cycle before the miss";
    begin_case(name, "victim ignores holds; scanner lookups hold nothing; window of five entries");

    // The entry looked up in X is held, the one looked up earlier is the victim
    for (int i = 0; i < 3; i++)
      window_order[i] = base_flow + i;
    window_order[3] = lookup_gap == 2 ? first_lookup_flow + 1 : first_lookup_flow;
    window_order[4] = lookup_gap == 2 ? first_lookup_flow : first_lookup_flow + 1;
    for (int i = 5; i < WINDOW_DEPTH; i++)
      window_order[i] = base_flow + 40 + i;
    fill_window(WINDOW_DEPTH);
    victim = lookup_gap == 2 ? (WINDOW_DEPTH > 4 ? first_lookup_flow : -1) : first_lookup_flow;

    x = cycle + 8;
    if (lookup_gap == 2) begin
      plan_lookup(x - 2);
      plan_lookup(x);
    end else begin
      plan_lookup(x - 1);
    end
    while (cycle < x - 5)
      idle(1);
    drive(1'b1, base_flow + 100, 77);
    drive(1'b1, base_flow, 1);
    drive(1'b1, base_flow + 1, 2);
    if (lookup_gap == 2)
      expect_lookup(first_lookup_flow);
    drive(1'b1, base_flow + 2, 3);
    if (lookup_gap == 1)
      expect_lookup(first_lookup_flow);
    idle(1);
    if (lookup_gap == 2)
      expect_lookup(first_lookup_flow + 1);
    if (!dut.c4_valid || int'(dut.c4_flow) != base_flow + 100)
      fail("the miss is not in C4 in the cycle of the holds");
    if ($countones(dut.u_window.held) != (lookup_gap == 2 ? 4 : 3))
      fail($sformatf("%0d entries held in the cycle of the miss", $countones(dut.u_window.held)));
    idle(1);
    if (!dut.evict_valid)
      fail("no victim for the miss");
    else if (int'(dut.evict_flow) != victim)
      fail($sformatf("evicted flow %0d, expected %0d", dut.evict_flow, victim));
    else if (dut.evict_bytes !== total_bytes(victim, cycle) || dut.evict_packets !== total_packets(victim, cycle))
      fail($sformatf("victim %0d evicted with bytes %0h packets %0h, expected %0h %0h", victim,
                     dut.evict_bytes, dut.evict_packets, total_bytes(victim, cycle), total_packets(victim, cycle)));
    if (!in_window(base_flow + 100))
      fail("the miss found no entry");
    idle(8);
    for (int i = 0; i < WINDOW_DEPTH; i++)
      check_stored(window_order[i]);
    check_stored(base_flow + 100);
    end_case(name);
  endtask

  // Scanner lookup with an update to the same flow in C4, C3 or C2 (C3 prefers
  // the window to C4). The flow has a window entry that is one update behind.
  // A second update enters C1 in the lookup cycle: it must take the first
  // from C4 too, and the snapshot must leave it out.
  task automatic snapshot_against_c4_case(input int flow, input int stage);
    string name;
    int    lookup_cycle;
    name = $sformatf("snapshot with the update in C%0d", stage);
    begin_case(name, "C3 prefers the window to C4");
    drive(1'b1, flow, 500);
    idle(6);
    if (!in_window(flow))
      fail($sformatf("flow %0d has no window entry", flow));
    lookup_cycle = cycle + 8;
    plan_lookup(lookup_cycle);
    while (cycle < lookup_cycle - stage - 1)
      idle(1);
    drive(1'b1, flow, 1000 + stage);
    while (cycle < lookup_cycle - 2)
      idle(1);
    drive(1'b1, flow, 3);
    idle(1);
    expect_lookup(flow);
    idle(8);
    if (snapshots != snapshots_before + 1)
      fail("no snapshot left for the lookup");
    check_stored(flow);
    end_case(name);
  endtask

  task automatic model_cases();
    manual_credits = 1'b1;
    start_pass();
    idle(12);
    if (int'(dut.u_scanner.next_flow) != 2 || dut.u_scanner.credits != 0)
      fail("scanner is not waiting at flow 2 without credits");
    full_window_case(2, 2, 300);
    full_window_case(4, 1, 320);
    for (int stage = 4; stage >= 2; stage--) begin
      snapshots_before = snapshots;
      snapshot_against_c4_case(9 - stage, stage);
    end
    manual_credits = 1'b0;
    wait_pass(4000);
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

    $display("  directed cases from the pipeline models");
    model_cases();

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
    if (cases_passed != 5)
      fail($sformatf("%0d of 5 directed cases passed", cases_passed));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
