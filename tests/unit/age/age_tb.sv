// Meter age unit testbench

module age_tb;

  int cycles = 200000;
  int seed = 1;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tick = 1'b0;
  logic [7:0] sample_meter = '0;
  logic       sample_full;
  logic       config_write = 1'b0;
  logic [7:0] config_meter = '0;
  logic       state_write = 1'b0;
  logic [7:0] state_meter = '0;
  logic       state_ticked = 1'b0;

  always #5 clk = !clk;

  fcm_meter_age dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tick         (tick),
    .sample_meter (sample_meter),
    .sample_full  (sample_full),
    .config_write (config_write),
    .config_meter (config_meter),
    .state_write  (state_write),
    .state_meter  (state_meter),
    .state_ticked (state_ticked)
  );

  // Reference ages, as the specification's Time unit and age section defines them
  int expected [256];
  int cycle = 0;
  int errors = 0;
  int port_errors = 0;
  int checked_samples = 0;
  int full_samples = 0;
  int ticked_samples = 0;
  int age_counts [4];
  int group [8];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic void new_group();
    for (int i = 0; i < 8; i++)
      group[i] = $urandom_range(0, 255);
    // pair meters that differ in one index bit
    group[1] = group[0] ^ (1 << $urandom_range(0, 7));
    group[3] = group[2] ^ (1 << $urandom_range(0, 7));
  endfunction

  function automatic int pick();
    return $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : group[$urandom_range(0, 7)];
  endfunction

  // Check the cycle before the edge, then step the reference and drive the next
  always @(posedge clk) begin
    cycle++;

    if (rst_n) begin
      logic want;
      want = expected[sample_meter] >= 2 || (expected[sample_meter] == 1 && tick);
      if (sample_full !== want) port_errors++;
      if (sample_full !== want)
        fail($sformatf("meter %0d at age %0d, tick %0d: sample_full %0d", sample_meter,
                       expected[sample_meter], tick, sample_full));
      checked_samples++;
      if (want) full_samples++;
      if (tick) ticked_samples++;
      age_counts[expected[sample_meter]]++;
      for (int i = 0; i < 256; i++)
        if (dut.age[i] !== 2'(expected[i]))
          fail($sformatf("meter %0d holds age %0d, expected %0d", i, dut.age[i], expected[i]));
    end

    // step the reference with the inputs of this cycle
    for (int i = 0; i < 256; i++) begin
      if (!rst_n)
        expected[i] = 2;
      else if (config_write && config_meter == 8'(i))
        expected[i] = 2;
      else if (state_write && state_meter == 8'(i))
        expected[i] = state_ticked ? 1 : 0;
      else if (tick && expected[i] < 3)
        expected[i]++;
    end

    // drive the next cycle
    if (cycle % 2000 == 0) new_group();
    rst_n <= !(cycle % 50000 < 3);
    tick <= $urandom_range(0, 5) == 0;
    config_write <= $urandom_range(0, 15) == 0;
    config_meter <= 8'(pick());
    state_write <= $urandom_range(0, 2) == 0;
    state_meter <= 8'(pick());
    state_ticked <= $urandom_range(0, 3) == 0;
    sample_meter <= 8'(pick());

    if (cycle % 50000 == 0)
      $display("  cycle %0d: %0d samples checked, %0d errors", cycle, checked_samples, errors);
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("age unit test: %0d cycles, seed %0d", cycles, seed);
    new_group();

    wait (cycle == cycles);
    @(negedge clk);
    $display("  %0d samples, %0d full, %0d in a tick cycle; at ages 0 to 3: %0d %0d %0d %0d", checked_samples,
             full_samples, ticked_samples, age_counts[0], age_counts[1], age_counts[2], age_counts[3]);
    if (age_counts[0] < 1000 || age_counts[1] < 1000 || age_counts[2] < 1000 || age_counts[3] < 1000)
      fail("some age was sampled fewer than 1000 times");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors, %0d of them at sample_full", errors, port_errors);
    $finish;
  end

endmodule
