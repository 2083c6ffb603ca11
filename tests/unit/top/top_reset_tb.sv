// Engine top reset test

module top_reset_tb;

  localparam int CORE_HALF = 588;
  localparam int APB_HALF = 4000;
  localparam int STREAM_RESETS = 40;
  localparam logic [10:0] FLOOD_METER = 11'd254;
  localparam logic [63:0] OLD_CONFIG = 64'h0000_1234_0BAD_CAFE;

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

  int errors = 0;
  int cycle = 0;
  int start_cycle = -1;
  int finish_cycle = -1;
  int low_edges = 0;
  int low_valid_edges = 0;
  int low_moves = 0;
  int records = 0;
  bit reset_seen = 1'b0;
  logic held_valid = 1'b0;
  logic [256:0] held_word;

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Stop a run that hangs
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // Watch the record stream and the command core
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      if (rec_tvalid)
        low_valid_edges++;
      if (rec_tvalid && rec_tready)
        low_moves++;
    end else if (rec_tvalid && rec_tready) begin
      records++;
    end

    // A refused record holds unless a reset came in between
    if (!rst_n)
      reset_seen = 1'b1;
    if (held_valid && !reset_seen && (!rec_tvalid || {rec_tlast, rec_tdata} != held_word))
      fail("record changed while refused");
    held_valid <= rec_tvalid && !rec_tready;
    held_word <= {rec_tlast, rec_tdata};
    if (rec_tvalid && rec_tready)
      reset_seen = 1'b0;

    if (u_engine.u_cmd_core.start)
      start_cycle = cycle;
    if (u_engine.u_cmd_core.finish && finish_cycle < 0)
      finish_cycle = cycle;
    cycle++;
  end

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

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("APB write %h = %h refused", addr, data));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read %h refused", addr));
  endtask

  // Poll STATUS until busy falls, and count the polls
  task automatic wait_command(output logic retry, output int polls);
    logic [31:0] status;
    status = 32'd1;
    polls = 0;
    while (polls < 100 && status[0]) begin
      apb_read(12'h008, status);
      polls++;
    end
    if (status[0])
      fail("command never finished");
    retry = status[1];
  endtask

  task automatic run_command(input logic [2:0] code, output logic retry);
    int polls;
    apb_write(12'h018, {29'd0, code});
    wait_command(retry, polls);
  endtask

  task automatic read_data(output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(12'h010, low);
    apb_read(12'h014, high);
    data = {high, low};
  endtask

  task automatic write_meter(input logic [10:0] index, input logic [63:0] data);
    logic retry;
    apb_write(12'h00C, {21'd0, index});
    apb_write(12'h010, data[31:0]);
    apb_write(12'h014, data[63:32]);
    run_command(3'd1, retry);
  endtask

  task automatic read_meter(input logic [10:0] index, output logic retry, output logic [63:0] data);
    apb_write(12'h00C, {21'd0, index});
    run_command(3'd2, retry);
    read_data(data);
  endtask

  // Start a state read that waits under the stand-in's flood, reset the APB
  // domain while it waits, and write the next command as the first transfer
  task automatic drop_waiting_read(input int column, input logic [2:0] next_code, output int polls,
                                   output logic retry);
    int started;
    apb_write(12'h00C, {21'd0, FLOOD_METER, 3'(column)});
    start_cycle = -1;
    apb_write(12'h018, 32'd3);
    for (int i = 0; i < 100 && start_cycle < 0; i++)
      core_cycles(1);
    if (start_cycle < 0)
      fail("waiting read never started");
    started = start_cycle;
    finish_cycle = -1;
    core_cycles(8);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    $display("  read started at cycle %0d, APB reset from %0d to %0d", started, started + 8, cycle);
    apb_write(12'h018, {29'd0, next_code});
    wait_command(retry, polls);

    // The next command starts only after the dropped one has ended
    $display("  dropped read ended at c + %0d, next command started at c + %0d", finish_cycle - started,
             start_cycle - started);
    if (finish_cycle < 0 || start_cycle <= finish_cycle)
      fail("next command started before the dropped read ended");
  endtask

  task automatic reset_core_during_records(input int count);
    int offset;
    for (int n = 0; n < count; n++) begin
      // Wait for records to flow, then a random number of cycles more
      for (int i = 0; i < 20000 && !rec_tvalid; i++)
        core_cycles(1);
      if (!rec_tvalid)
        fail("no record before the reset");
      core_cycles($urandom_range(40));
      rec_tready = $urandom_range(3) != 0;

      // Assert rst_n between edges at a random point, clear of both edges
      offset = $urandom_range(1170, 10);
      if (offset > CORE_HALF - 10 && offset < CORE_HALF + 10)
        offset = CORE_HALF + 20;
      @(posedge clk);
      #(offset);
      rst_n = 1'b0;
      #(1);
      if (rec_tvalid)
        fail("rec_tvalid high just after rst_n fell");
      core_cycles(7 + $urandom_range(3));
      @(negedge clk);
      rst_n = 1'b1;
      for (int i = 0; i < 400 && !req_ready; i++)
        core_cycles(1);
      if (!req_ready)
        fail("req_ready never rose after the reset");
    end
  endtask

  initial begin
    logic        retry;
    logic [63:0] data;
    logic [63:0] time_before;
    logic [63:0] time_after;
    int          polls;

    // Reset both domains
    $display("reset");
    core_cycles(8);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    for (int i = 0; i < 400 && !req_ready; i++)
      core_cycles(1);
    if (!req_ready)
      fail("req_ready never rose");

    // Show that the stand-in's flooded read ends with retry
    $display("flooded read");
    apb_write(12'h00C, {21'd0, FLOOD_METER, 3'd3});
    start_cycle = -1;
    apb_write(12'h018, 32'd3);
    wait_command(retry, polls);
    if (!retry)
      fail("flooded read ended without retry");
    $display("  retry after %0d polls of STATUS", polls);

    // APB reset during a waiting read, then each kind of command at once
    for (int column = 0; column < 4; column += 3) begin
      $display("APB reset during a waiting read in column %0d, then a time read", column);
      time_before = u_engine.engine_time;
      drop_waiting_read(column, 3'd5, polls, retry);
      time_after = u_engine.engine_time;
      read_data(data);
      $display("  busy for %0d polls, retry %0d, time %0d", polls, retry, data);
      if (retry)
        fail($sformatf("time read after an APB reset ended with retry (column %0d)", column));
      if (data < time_before || data > time_after)
        fail($sformatf("time read after an APB reset returned %0d, outside %0d to %0d", data, time_before,
                       time_after));

      $display("APB reset during a waiting read in column %0d, then a configuration write", column);
      write_meter(11'd0, OLD_CONFIG);
      drop_waiting_read(column, 3'd1, polls, retry);
      read_meter(11'd0, retry, data);
      $display("  busy for %0d polls, meter 0 reads %h", polls, data);
      if (retry || data != 64'd0)
        fail($sformatf("write of zero after an APB reset was lost: meter 0 reads %h, retry %0d (column %0d)",
                       data, retry, column));

      $display("APB reset during a waiting read in column %0d, then a configuration read", column);
      write_meter(11'd0, OLD_CONFIG);
      drop_waiting_read(column, 3'd2, polls, retry);
      read_data(data);
      $display("  busy for %0d polls, retry %0d, data %h", polls, retry, data);
      if (retry || data != OLD_CONFIG)
        fail($sformatf("configuration read after an APB reset: retry %0d, data %h (column %0d)", retry, data,
                       column));
    end

    // Commands run normally afterwards
    write_meter(11'd9, 64'h0102_0304_0506_0708);
    read_meter(11'd9, retry, data);
    if (retry || data != 64'h0102_0304_0506_0708)
      fail("configuration read back after the APB resets");

    // Core resets while records wait at the east edge
    $display("core resets during snapshot passes");
    rec_tready = 1'b1;
    apb_write(12'h004, 32'd1);
    reset_core_during_records(STREAM_RESETS);
    $display("  %0d resets, %0d records moved, %0d edges with rst_n low", STREAM_RESETS, records, low_edges);
    $display("  rec_tvalid high at %0d of them, a record moved at %0d", low_valid_edges, low_moves);
    if (low_valid_edges != 0)
      fail($sformatf("rec_tvalid high at %0d edges with rst_n low", low_valid_edges));
    if (records == 0)
      fail("no record moved");

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
