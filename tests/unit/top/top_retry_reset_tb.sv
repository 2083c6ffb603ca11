// Engine top retry and core reset test

module top_retry_reset_tb;

  localparam int CORE_HALF = 588;
  localparam int APB_HALF = 4000;
  localparam int OFFSET_LAST = 40;
  localparam int PHASES = 5;
  localparam int LEAD_CYCLES = 80;
  localparam int RESET_CYCLES = 8;
  localparam logic [10:0] OLD_METER = 11'd1530;
  localparam logic [10:0] READ_METER = 11'd309;
  localparam logic [63:0] OLD_CONFIG = 64'hC7DF_02E9_4789_0000;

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
  logic         rec_tready = 1'b1;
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

  int    errors = 0;
  int    cycle = 0;
  int    transfer_cycle = 0;
  time   transfer_time = 0;
  bit    traffic_on = 1'b0;
  bit    watching = 1'b0;
  int    retry_beats = 0;
  int    data_beats = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Stop a run that hangs
  initial begin
    #(64'd500_000_000);
    $display("FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // Count the read's response beats at slice 5's rsp ports
  always @(posedge clk) begin
    if (watching && u_engine.u_slice5.rsp_valid && u_engine.u_slice5.rsp_retry)
      retry_beats++;
    else if (watching && u_engine.u_slice5.rsp_valid)
      data_beats++;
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
    transfer_cycle = cycle;
    transfer_time = $time;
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

  task automatic wait_command(output logic retry, output int polls);
    logic [31:0] status;
    status = 32'd1;
    polls = 0;
    while (polls < 200 && status[0]) begin
      apb_read(12'h008, status);
      polls++;
    end
    if (status[0])
      fail("command never finished");
    retry = status[1];
  endtask

  task automatic read_data(output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(12'h010, low);
    apb_read(12'h014, high);
    data = {high, low};
  endtask

  task automatic wait_ready();
    for (int i = 0; i < 600 && !req_ready; i++)
      core_cycles(1);
    if (!req_ready)
      fail("req_ready never rose");
  endtask

  // Measure a time from the last rising edge of clk, in ps and in buckets
  function automatic int phase_ps(input time moment);
    return int'((moment - CORE_HALF) % (2 * CORE_HALF));
  endfunction

  function automatic int phase_of(input time moment);
    return phase_ps(moment) * PHASES / (2 * CORE_HALF);
  endfunction

  // Meter every cycle in slice 5, bank 0, over six meters 16 apart
  // Each meter comes back every six cycles, beyond the forwarding distance,
  // so every update reads the bank-0 macros and no read slot is idle.
  task automatic meter_traffic();
    int n;
    n = 0;
    forever begin
      @(negedge clk);
      if (!traffic_on)
        break;
      req_valid = 1'b1;
      req_data = '0;
      req_data[11:0] = {9'(n), 3'd5};
      req_data[22:12] = {8'd6 + 8'd16 * 8'(n % 6), 3'd5};
      req_data[23] = 1'b1;
      req_data[39:24] = 16'd64;
      req_data[63:42] = 22'(n);
      n++;
    end
    req_valid = 1'b0;
  endtask

  // Run one case with the core reset k cycles after the acknowledge rose
  task automatic run_case(input int k, input int phase, output bit void_case, output bit wrong);
    logic [63:0] old_word;
    logic [63:0] data;
    logic [31:0] status;
    logic        retry;
    int          polls;
    int          command_cycle;
    int          ack_cycle;
    time         command_time;
    string       outcome;
    string       note;

    void_case = 1'b0;
    wrong = 1'b0;
    old_word = OLD_CONFIG | 64'(PHASES * k + phase);

    // Leave a known word in the data registers
    wait_ready();
    apb_write(12'h00C, {21'd0, OLD_METER});
    apb_write(12'h010, old_word[31:0]);
    apb_write(12'h014, old_word[63:32]);
    apb_write(12'h018, 32'd1);
    wait_command(retry, polls);
    apb_write(12'h010, 32'd0);
    apb_write(12'h014, 32'd0);
    apb_write(12'h018, 32'd2);
    wait_command(retry, polls);
    read_data(data);
    if (retry || data != old_word)
      fail($sformatf("offset %0d phase %0d: meter %0d read back %h, retry %0d, expected %h", k, phase, OLD_METER,
                     data, retry, old_word));

    // Saturate bank 0 of slice 5, then read meter 309
    apb_write(12'h00C, {21'd0, READ_METER});
    traffic_on = 1'b1;
    fork
      meter_traffic();
    join_none
    core_cycles(LEAD_CYCLES);

    // Pick the APB edge that writes COMMAND by its place in the core cycle
    // Each later APB edge comes 232 ps earlier in the core cycle, so the wait
    // is a few APB cycles.
    for (int i = 0; i < 40; i++) begin
      @(negedge apb_pclk);
      if (phase_of($time + 5 * APB_HALF) == phase)
        break;
    end
    retry_beats = 0;
    data_beats = 0;
    watching = 1'b1;
    apb_write(12'h018, 32'd2);
    command_cycle = transfer_cycle;
    command_time = transfer_time;

    // Wait for the acknowledge, then reset the core k cycles later
    // The acknowledge is watched inside the design, at the command core's
    // output (u_engine.u_cmd_core.command_ack), because no port shows when it
    // rises. It is sampled at the falling edge, so the reset for k = 0 falls
    // half a cycle after the rise.
    ack_cycle = -1;
    for (int i = 0; i < 300 && ack_cycle < 0; i++) begin
      core_cycles(1);
      if (u_engine.u_cmd_core.command_ack)
        ack_cycle = cycle;
    end
    if (ack_cycle < 0)
      fail($sformatf("offset %0d phase %0d: read never acknowledged", k, phase));
    core_cycles(k);
    watching = 1'b0;
    traffic_on = 1'b0;
    req_valid = 1'b0;
    rst_n = 1'b0;
    if (ack_cycle < 0 || retry_beats != 1 || data_beats != 0)
      void_case = 1'b1;
    core_cycles(RESET_CYCLES);
    rst_n = 1'b1;

    // Check the outcome seen over APB
    wait_command(retry, polls);
    apb_read(12'h008, status);
    read_data(data);
    if (status[1:0] == 2'b10 && data == old_word)
      outcome = "retry kept";
    else if (status[1:0] == 2'b00 && data == 64'd0)
      outcome = "read again";
    else
      outcome = "wrong";
    note = void_case ? ", void (no lone retry beat before the reset)" : "";
    $display("offset %2d phase %0d (%4d ps): acknowledge at cycle %0d, reset at %0d, %0d retry and %0d data beats, %s",
             k, phase, phase_ps(command_time), ack_cycle - command_cycle, ack_cycle - command_cycle + k, retry_beats,
             data_beats, $sformatf("status %0d, data %h, %s%s", status[1:0], data, outcome, note));
    if (phase_of(command_time) != phase)
      fail($sformatf("offset %0d phase %0d: COMMAND written %0d ps after the rising edge of clk", k, phase,
                     phase_ps(command_time)));
    if (outcome == "wrong") begin
      wrong = 1'b1;
      fail($sformatf("offset %0d phase %0d: status %0d, data %h, expected retry with %h or a fresh read of zero",
                     k, phase, status[1:0], data, old_word));
    end
  endtask

  initial begin
    bit    void_case;
    bit    wrong;
    int    voids;
    int    wrongs;
    int    wrong_phases [OFFSET_LAST + 1];
    string failed;

    // Reset both domains
    $display("reset");
    core_cycles(8);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // Sweep the reset across the acknowledge's crossing at every phase
    voids = 0;
    wrongs = 0;
    for (int k = 0; k <= OFFSET_LAST; k++) begin
      wrong_phases[k] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        run_case(k, phase, void_case, wrong);
        voids += int'(void_case);
        wrongs += int'(wrong);
        wrong_phases[k] += int'(wrong);
      end
    end

    // Summarize the failing offsets
    failed = "";
    for (int k = 0; k <= OFFSET_LAST; k++)
      if (wrong_phases[k] != 0)
        failed = $sformatf("%s %0d (%0d of %0d phases)", failed, k, wrong_phases[k], PHASES);
    if (failed == "")
      failed = " none";
    $display("%0d cases, %0d void, %0d wrong, failing offsets:%s", PHASES * (OFFSET_LAST + 1), voids, wrongs, failed);
    if (voids != 0)
      fail($sformatf("%0d void cases", voids));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
