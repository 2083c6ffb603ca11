// Engine top smoke test

module top_smoke_tb;

  localparam int CORE_HALF = 588;
  localparam int LATENCY = 16;
  localparam int READY_DELAY = 5;
  localparam logic [63:0] READY_TIME = 64'd3;
  localparam int ROW_BEATS = 6;
  localparam int APB_HALF = 4000;
  localparam logic [31:0] ENGINE_ID = 32'h4643_4D31;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data = '0;
  logic         res_valid;
  logic [23:0]  res_data;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [255:0] rec_tdata;
  logic         rec_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  always #(CORE_HALF) clk = !clk;
  always #(APB_HALF) apb_pclk = !apb_pclk;

  fcm_engine u_engine (.*);

  // Reference state
  typedef struct packed {
    int          cycle;
    logic [23:0] data;
  } expected_t;

  expected_t   expected [$];
  int          errors = 0;
  int          cycle = 0;
  int          results = 0;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          misrouted = 0;
  int          metered = 0;
  int          slice_metered = 0;
  logic [63:0] flow_bytes [4096];
  logic [63:0] flow_packets [4096];
  int          records = 0;
  int          pass_records = 0;
  int          last_flags = 0;
  logic [31:0] current_pass = 0;
  bit          seen [4096];
  bit          check_counts = 1'b0;
  logic        held_valid = 1'b0;
  logic [256:0] held_word;
  int          ready_cycle = -1;
  int          slice_ready_cycle = -1;
  bit          checks_open = 1'b0;
  logic [31:0] read_data;
  logic        read_error;
  int          command_start = -1;
  int          command_column = 0;
  logic [2:0]  command_kind = 3'd0;
  logic        ack_before = 1'b0;
  logic [7:0]  writes_timed = 8'd0;
  logic [7:0]  reads_timed = 8'd0;
  int          row_beats_max = 0;

  // The real slice meters for real, so its colors and state words are not
  // predicted here and only the plumbing around them is checked
  bit          real_slice = $test$plusargs("real_slice");

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [1:0] expected_color(input logic [63:0] word);
    logic [11:0] flow;
    logic [10:0] meter;
    flow = word[11:0];
    meter = word[22:12];
    if (word[23] && meter[2:0] != flow[2:0])
      return 2'd2;
    if (word[23] && real_slice)
      return 2'd3;
    if (word[23])
      return 2'(({8'd0, word[39:24]} + {16'd0, meter[10:3]}) % 24'd3);
    return word[41:40] == 2'd3 ? 2'd0 : word[41:40];
  endfunction

  // Stop a run that hangs, at about twenty times the length of a good one
  initial begin
    #(64'd1_000_000_000);
    $display("FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // Check every transfer at the rising edge
  always @(posedge clk) begin
    if (checks_open && req_valid && req_ready) begin
      expected.push_back('{cycle, {req_data[63:42], expected_color(req_data)}});
      flow_bytes[req_data[11:0]] += {48'd0, req_data[39:24]};
      flow_packets[req_data[11:0]] += 64'd1;
      if (req_data[23] && req_data[14:12] != req_data[2:0])
        misrouted++;
      else if (req_data[23])
        metered++;
    end

    if (res_valid) begin
      if (expected.size() == 0) begin
        fail("result without request");
      end else begin
        expected_t head;
        head = expected.pop_front();
        if (cycle - head.cycle != LATENCY)
          fail($sformatf("latency %0d", cycle - head.cycle));
        if (real_slice && head.data[1:0] == 2'd3) begin
          if (res_data[23:2] != head.data[23:2] || res_data[1:0] == 2'd3)
            fail($sformatf("result %h, expected tag %h", res_data, head.data[23:2]));
        end else if (res_data != head.data) begin
          fail($sformatf("result %h, expected %h", res_data, head.data));
        end
        latency_min = (cycle - head.cycle < latency_min) ? cycle - head.cycle : latency_min;
        latency_max = (cycle - head.cycle > latency_max) ? cycle - head.cycle : latency_max;
        results++;
      end
    end

    // Count metered updates at the slice ports
    if (checks_open)
      slice_metered += $countones(u_engine.slice_upd_valid & u_engine.slice_upd_meter_en);

    // AXI4-Stream holds a refused word
    if (held_valid && (!rec_tvalid || {rec_tlast, rec_tdata} != held_word))
      fail("record changed while refused");
    held_valid <= rec_tvalid && !rec_tready;
    held_word <= {rec_tlast, rec_tdata};

    if (rec_tvalid && rec_tready)
      take_record();

    // First slice_ready and the rise of req_ready
    if (u_engine.slice_ready[0] && slice_ready_cycle < 0) begin
      slice_ready_cycle = cycle;
      if (u_engine.u_slice0.time_now != 64'hFFFF_FFFF_FFFF_FFFE)
        fail("slice time copy at first slice_ready");
    end
    if (req_ready && ready_cycle < 0) begin
      ready_cycle = cycle;
      if (u_engine.engine_time != READY_TIME)
        fail($sformatf("engine time %0d at first req_ready", u_engine.engine_time));
      if (u_engine.u_slice5.time_now != u_engine.engine_time)
        fail("slice copy differs from engine time");
    end
    if (checks_open && req_ready && !scan_en && u_engine.u_slice2.time_now != u_engine.engine_time)
      fail("slice copy drifted from engine time");

    // Time commands by the column of their slice
    if (u_engine.u_cmd_core.start) begin
      command_start = cycle;
      command_column = int'(u_engine.u_cmd_core.command_index[1:0]);
      command_kind = u_engine.u_cmd_core.command_code;
    end
    for (int s = 0; s < 8; s++) begin
      if (u_engine.slice_cmd_valid[s] && u_engine.slice_cmd_op[s] == 2'd1) begin
        if (cycle - command_start != 3 + s % 4)
          fail($sformatf("high word reached slice %0d %0d cycles after the start", s, cycle - command_start));
        writes_timed[s] = 1'b1;
      end
    end
    if (u_engine.command_ack && !ack_before && command_start >= 0) begin
      if (command_kind == 3'd1 && cycle - command_start != 12)
        fail($sformatf("write acknowledged %0d cycles after the start", cycle - command_start));
      if (real_slice && command_kind == 3'd2) begin
        if (cycle - command_start != 10 + 2 * command_column)
          fail($sformatf("read in column %0d acknowledged %0d cycles after the start", command_column, cycle - command_start));
        reads_timed[u_engine.u_cmd_core.held_index[2:0]] = 1'b1;
      end
    end
    ack_before = u_engine.command_ack;

    // Row buffers never hold more than the derived depth
    if (int'(u_engine.u_record_builder.u_north_buffer.count) > row_beats_max)
      row_beats_max = int'(u_engine.u_record_builder.u_north_buffer.count);
    if (int'(u_engine.u_record_builder.u_south_buffer.count) > row_beats_max)
      row_beats_max = int'(u_engine.u_record_builder.u_south_buffer.count);
    if (row_beats_max > ROW_BEATS)
      fail($sformatf("record builder holds %0d beats of a row", row_beats_max));

    cycle++;
  end

  task automatic take_record();
    logic [11:0] flow;
    flow = rec_tdata[203:192];
    records++;
    pass_records++;
    if (rec_tdata[255:236] != 20'd0)
      fail("reserved record bits set");
    if (rec_tdata[235:204] != current_pass)
      fail($sformatf("pass %0d, expected %0d", rec_tdata[235:204], current_pass));
    if (seen[flow])
      fail($sformatf("flow %0d twice in a pass", flow));
    seen[flow] = 1'b1;
    if (rec_tdata[191:128] > u_engine.engine_time)
      fail("record time ahead of engine time");
    if (check_counts && (rec_tdata[63:0] != flow_bytes[flow] || rec_tdata[127:64] != flow_packets[flow]))
      fail($sformatf("counts of flow %0d", flow));
    if (rec_tlast) begin
      last_flags++;
      if (pass_records != 4096)
        fail($sformatf("rec_tlast after %0d records", pass_records));
      pass_records = 0;
      current_pass++;
      seen = '{default: 1'b0};
    end
  endtask

  // Drivers change on the falling edge
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready)
      @(posedge apb_pclk);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [31:0] rdata, input logic error);
    logic [31:0] got;
    logic        got_error;
    apb_access(write, addr, data, got, got_error);
    if (got != rdata || got_error != error)
      fail($sformatf("APB %s %h: data %h error %0d, expected %h %0d", write ? "write" : "read", addr, got, got_error, rdata, error));
  endtask

  task automatic run_command(input logic [2:0] code, output logic retry);
    logic [31:0] status;
    logic        error;
    apb_access(1'b1, 12'h018, {29'd0, code}, status, error);
    if (error)
      fail("command refused");
    status = 32'd1;
    for (int i = 0; i < 200 && status[0]; i++)
      apb_access(1'b0, 12'h008, 32'd0, status, error);
    if (status[0])
      fail("command never finished");
    retry = status[1];
  endtask

  task automatic random_traffic(input int count, input int percent);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      req_valid = ($urandom_range(99) < percent);
      req_data = {$urandom, $urandom};
      if ($urandom_range(3) == 0)
        req_data[11:0] = 12'h0A5;
      if (req_data[23] && $urandom_range(3) != 0)
        req_data[14:12] = req_data[2:0];
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic drain_results();
    for (int i = 0; i < 40 && expected.size() != 0; i++)
      core_cycles(1);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
  endtask

  task automatic random_ready();
    forever begin
      @(negedge clk);
      rec_tready = $urandom_range(2) != 0;
    end
  endtask

  task automatic wait_passes(input int count);
    int target;
    target = last_flags + count;
    for (int i = 0; i < 200000 && last_flags < target; i++)
      core_cycles(1);
    if (last_flags < target)
      fail("scan pass did not finish");
  endtask

  initial begin
    logic retry;
    logic [63:0] time_before;
    logic [63:0] time_after;

    for (int f = 0; f < 4096; f++) begin
      flow_bytes[f] = '0;
      flow_packets[f] = '0;
    end

    // Reset both domains
    $display("reset");
    core_cycles(8);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checks_open = 1'b1;
    for (int i = 0; i < 400 && !req_ready; i++)
      core_cycles(1);
    core_cycles(1);
    if (!req_ready)
      fail("req_ready never rose");
    if (ready_cycle - slice_ready_cycle != READY_DELAY)
      fail($sformatf("req_ready %0d cycles after slice_ready", ready_cycle - slice_ready_cycle));
    $display("req_ready %0d cycles after slice_ready, %0d cycles after rst_n release", ready_cycle - slice_ready_cycle, ready_cycle - 7);

    // Requests and results
    $display("traffic");
    random_traffic(3000, 70);
    random_traffic(500, 100);
    drain_results();
    $display("%0d results, latency %0d to %0d", results, latency_min, latency_max);
    if (slice_metered != metered)
      fail($sformatf("%0d metered updates reached the slices, expected %0d", slice_metered, metered));

    // Registers
    $display("registers");
    apb_expect(1'b0, 12'h000, 32'd0, ENGINE_ID, 1'b0);
    apb_expect(1'b1, 12'h004, 32'hFFFF_FFFE, 32'd0, 1'b0);
    apb_expect(1'b0, 12'h004, 32'd0, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h00C, 32'hFFFF_FFFF, 32'd0, 1'b0);
    apb_expect(1'b0, 12'h00C, 32'd0, 32'h7FF, 1'b0);
    apb_expect(1'b0, 12'h018, 32'd0, 32'd0, 1'b0);
    apb_expect(1'b0, 12'h01C, 32'd0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h002, 32'd0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h800, 32'd0, 32'd0, 1'b1);
    apb_expect(1'b1, 12'h000, 32'd5, 32'd0, 1'b1);
    apb_expect(1'b1, 12'h008, 32'd5, 32'd0, 1'b1);
    apb_expect(1'b1, 12'h018, 32'd0, 32'd0, 1'b1);
    apb_expect(1'b1, 12'h018, 32'd6, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h008, 32'd0, 32'd0, 1'b0);

    // Configuration write and read back
    $display("commands");
    apb_expect(1'b1, 12'h00C, 32'h123, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h010, 32'h89AB_CDEF, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h014, 32'h0123_4567, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h018, 32'd1, 32'd0, 1'b0);
    apb_expect(1'b0, 12'h008, 32'd0, 32'd1, 1'b0);
    apb_expect(1'b1, 12'h010, 32'd0, 32'd0, 1'b1);
    for (int i = 0; i < 50; i++)
      apb_access(1'b0, 12'h008, 32'd0, read_data, read_error);
    if (read_data != 32'd0)
      fail("write command still busy");
    apb_expect(1'b1, 12'h010, 32'd0, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h014, 32'd0, 32'd0, 1'b0);
    run_command(3'd2, retry);
    apb_expect(1'b0, 12'h010, 32'd0, 32'h89AB_CDEF, 1'b0);
    apb_expect(1'b0, 12'h014, 32'd0, 32'h0123_4567, 1'b0);
    if (retry)
      fail("retry on configuration read");

    // State read, then one that finds no slot in the stand-in
    apb_expect(1'b1, 12'h00C, 32'h2EE, 32'd0, 1'b0);
    run_command(3'd3, retry);
    if (!real_slice) begin
      apb_expect(1'b0, 12'h010, 32'd0, 32'h5A5A_5A5D, 1'b0);
      apb_expect(1'b0, 12'h014, 32'd0, 32'hC3C3_C35D, 1'b0);
      apb_expect(1'b1, 12'h00C, 32'h7FE, 32'd0, 1'b0);
      run_command(3'd3, retry);
      if (!retry)
        fail("no retry on a blocked read");
      apb_expect(1'b0, 12'h010, 32'd0, 32'h5A5A_5A5D, 1'b0);
    end

    // Write and read back one meter in every slice, so that each column's
    // command timing is checked
    $display("commands in every column");
    for (int s = 0; s < 8; s++) begin
      apb_expect(1'b1, 12'h00C, 32'(8 * (40 + s) + s), 32'd0, 1'b0);
      apb_expect(1'b1, 12'h010, 32'hA5C3_0000 + 32'(s), 32'd0, 1'b0);
      apb_expect(1'b1, 12'h014, 32'h0F1E_0000 + 32'(s), 32'd0, 1'b0);
      run_command(3'd1, retry);
      apb_expect(1'b1, 12'h010, 32'd0, 32'd0, 1'b0);
      apb_expect(1'b1, 12'h014, 32'd0, 32'd0, 1'b0);
      run_command(3'd2, retry);
      if (retry)
        fail($sformatf("retry on configuration read in slice %0d", s));
      apb_expect(1'b0, 12'h010, 32'd0, 32'hA5C3_0000 + 32'(s), 1'b0);
      apb_expect(1'b0, 12'h014, 32'd0, 32'h0F1E_0000 + 32'(s), 1'b0);
    end
    if (writes_timed != 8'hFF)
      fail($sformatf("write timing seen in slices %b only", writes_timed));
    if (real_slice && reads_timed != 8'hFF)
      fail($sformatf("read timing seen in slices %b only", reads_timed));

    // Misrouted counter and engine time
    run_command(3'd4, retry);
    apb_expect(1'b0, 12'h010, 32'd0, misrouted, 1'b0);
    apb_expect(1'b0, 12'h014, 32'd0, 32'd0, 1'b0);
    $display("misrouted count %0d", misrouted);
    time_before = u_engine.engine_time;
    run_command(3'd5, retry);
    time_after = u_engine.engine_time;
    apb_access(1'b0, 12'h010, 32'd0, read_data, read_error);
    begin
      logic [31:0] high;
      logic        high_error;
      apb_access(1'b0, 12'h014, 32'd0, high, high_error);
      if ({high, read_data} < time_before || {high, read_data} > time_after)
        fail("engine time read out of range");
    end

    // Snapshot passes under random rec_tready
    $display("scan");
    check_counts = 1'b1;
    fork
      random_ready();
    join_none
    apb_expect(1'b1, 12'h004, 32'd1, 32'd0, 1'b0);
    wait_passes(1);
    apb_expect(1'b1, 12'h004, 32'd0, 32'd0, 1'b0);
    wait_passes(1);
    core_cycles(3000);
    if (records != 8192 || last_flags != 2)
      fail($sformatf("%0d records and %0d rec_tlast after scan_enable cleared", records, last_flags));
    $display("%0d records in %0d passes", records, last_flags);

    // Long stalls while a pass runs
    disable fork;
    rec_tready = 1'b0;
    apb_expect(1'b1, 12'h004, 32'd1, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h004, 32'd0, 32'd0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      core_cycles($urandom_range(400, 50));
      rec_tready = !rec_tready;
    end
    rec_tready = 1'b1;
    wait_passes(1);
    $display("%0d records in %0d passes", records, last_flags);

    // One pass with rec_tready held high, for the record rate
    begin
      int first_cycle;
      int first_records;
      apb_expect(1'b1, 12'h004, 32'd1, 32'd0, 1'b0);
      apb_expect(1'b1, 12'h004, 32'd0, 32'd0, 1'b0);
      for (int i = 0; i < 20000 && !rec_tvalid; i++)
        core_cycles(1);
      if (!rec_tvalid)
        fail("no record after scan_enable was set");
      first_cycle = cycle;
      first_records = records;
      wait_passes(1);
      $display("%0d records in %0d cycles with rec_tready high, row buffers held at most %0d beats",
               records - first_records, cycle - first_cycle, row_beats_max);
    end
    check_counts = 1'b0;

    // Access in the first cycle after the APB reset
    $display("apb reset");
    apb_expect(1'b1, 12'h00C, 32'h55, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h018, 32'd5, 32'd0, 1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    begin
      int waits;
      waits = 0;
      @(posedge apb_pclk);
      while (!apb_pready) begin
        waits++;
        @(posedge apb_pclk);
      end
      if (apb_prdata != ENGINE_ID || apb_pslverr)
        fail("first access after APB reset");
      $display("first access after APB reset waited %0d cycles", waits);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_expect(1'b0, 12'h008, 32'd0, 32'd0, 1'b0);
    apb_expect(1'b0, 12'h00C, 32'd0, 32'd0, 1'b0);
    run_command(3'd4, retry);
    apb_expect(1'b0, 12'h010, 32'd0, misrouted, 1'b0);

    // Core reset in mid-traffic, with a command waiting
    $display("core reset");
    fork
      random_traffic(200, 100);
    join_none
    core_cycles(100);
    #(300);
    rst_n = 1'b0;
    #(10);
    if (req_ready)
      fail("req_ready high after rst_n fell");
    checks_open = 1'b0;
    core_cycles(20);
    if (res_valid || rec_tvalid)
      fail("outputs valid during reset");
    expected.delete();
    for (int f = 0; f < 4096; f++) begin
      flow_bytes[f] = '0;
      flow_packets[f] = '0;
    end
    misrouted = 0;
    apb_access(1'b1, 12'h018, 32'd5, read_data, read_error);
    for (int i = 0; i < 20; i++)
      apb_access(1'b0, 12'h008, 32'd0, read_data, read_error);
    if (!read_data[0])
      fail("command finished during core reset");
    ready_cycle = -1;
    slice_ready_cycle = -1;
    @(negedge clk);
    rst_n = 1'b1;
    checks_open = 1'b1;
    for (int i = 0; i < 400 && !req_ready; i++)
      core_cycles(1);
    core_cycles(1);
    if (ready_cycle - slice_ready_cycle != READY_DELAY)
      fail("req_ready after the second reset");
    for (int i = 0; i < 50 && read_data[0]; i++)
      apb_access(1'b0, 12'h008, 32'd0, read_data, read_error);
    if (read_data[0])
      fail("waiting command never ran");
    apb_access(1'b0, 12'h014, 32'd0, read_data, read_error);
    if (read_data != 32'd0)
      fail("engine time after reset");
    random_traffic(300, 80);
    drain_results();

    // Scan chains
    $display("scan chains");
    test_mode = 1'b1;
    scan_en = 1'b1;
    begin
      logic [3:0] pattern [32];
      for (int i = 0; i < 32; i++) begin
        pattern[i] = 4'($urandom);
        @(negedge clk);
        scan_in = {1'b1, pattern[i]};
        @(posedge clk);
        if (!real_slice && i >= 8 && scan_out[3:0] != pattern[i-8])
          fail("scan chain");
        if (scan_out[4])
          fail("scan chain 4 not low");
      end
    end

    $display("%0d results, latency %0d to %0d cycles, %0d records", results, latency_min, latency_max, records);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
