// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 200;
  localparam int REPORT_EVERY = 2000;

  int chain_length [16];
  bit chain_inverted [16];

  `include "chains.svh"

  localparam int CYCLES = LONGEST + MARGIN;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef ENGINE
  fcm_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_data    (64'd0),
    .res_valid   (),
    .res_data    (),
    .rec_tvalid  (),
    .rec_tready  (1'b0),
    .rec_tdata   (),
    .rec_tlast   (),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  fcm_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .upd_valid    (1'b0),
    .upd_flow     (9'd0),
    .upd_meter    (8'd0),
    .upd_meter_en (1'b0),
    .upd_bytes    (16'd0),
    .upd_color    (2'd0),
    .res_valid    (),
    .res_color    (),
    .cmd_valid    (1'b0),
    .cmd_op       (2'd0),
    .cmd_meter    (8'd0),
    .cmd_data     (32'd0),
    .rsp_valid    (),
    .rsp_retry    (),
    .rsp_data     (),
    .scan_start   (1'b0),
    .snap_credit  (1'b0),
    .snap_valid   (),
    .snap_second  (),
    .snap_flow    (),
    .snap_data    (),
    .slice_ready  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Shift clock
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  bit   sent [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  // Next bit of a 31-bit LFSR
  function automatic bit [30:0] advance(input bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Count mismatches at one lag and polarity
  function automatic int mismatches(input int chain, input int lag, input bit invert, input int window);
    int count;
    count = 0;
    for (int cycle = 0; cycle < window; cycle++)
      if (received[chain][cycle + lag] !== (sent[chain][cycle] ^ invert))
        count++;
    return count;
  endfunction

  bit [30:0] lfsr [CHAINS];
  int failed;
  int errors;
  int unknown;
  int window;
  int found_lag;
  bit found_invert;

  initial begin
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0badcafe;
    scan_in = '0;
    $display("scan: shifting %0d cycles at %0.1f ns through %0d chains", CYCLES, PERIOD, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d traced at %0d flops, %0s", chain, chain_length[chain],
               chain_inverted[chain] ? "inverted" : "true");

    // Sample, then drive the next bit, once a cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        lfsr[chain] = advance(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle > 0 && cycle % REPORT_EVERY == 0)
        $display("scan: %0d of %0d cycles", cycle, CYCLES);
    end

    // Compare each chain at its traced length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      window = CYCLES - chain_length[chain];
      errors = mismatches(chain, chain_length[chain], chain_inverted[chain], window);
      unknown = 0;
      for (int cycle = chain_length[chain]; cycle < CYCLES; cycle++)
        if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1)
          unknown++;
      if (errors == 0) begin
        $display("scan: chain %0d PASS, %0d bits emerged after exactly %0d cycles, %0s", chain, window,
                 chain_length[chain], chain_inverted[chain] ? "inverted" : "true");
        continue;
      end
      failed++;
      $display("scan: chain %0d FAIL, %0d of %0d bits wrong at %0d cycles (%0d unknown)", chain, errors,
               window, chain_length[chain], unknown);

      // Look for the pattern at another length
      found_lag = -1;
      for (int lag = 0; lag <= CYCLES - MARGIN / 2 && found_lag < 0; lag++)
        for (int invert = 0; invert < 2 && found_lag < 0; invert++)
          if (mismatches(chain, lag, invert[0], MARGIN / 2) == 0) begin
            found_lag = lag;
            found_invert = invert[0];
          end
      if (found_lag >= 0)
        $display("scan: chain %0d emerges after %0d cycles, %0s, instead", chain, found_lag,
                 found_invert ? "inverted" : "true");
      else
        $display("scan: chain %0d: the pattern never emerges", chain);
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
