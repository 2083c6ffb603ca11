// Engine four-state check
`timescale 1ns/1ps

module fourstate_engine_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real APB_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 7;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 1000;
  localparam int REQUESTS = 32;
  localparam int TRAILING_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         res_valid;
  logic [23:0]  res_data;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [255:0] rec_tdata;
  logic         rec_tlast;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  fcm_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial clk = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial apb_pclk = 1'b0;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Unknown output reporting
  int unknown_count = 0;
  int fault_count = 0;
  int core_cycle = 0;
  int apb_cycle = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  task automatic check_known(input string name, input logic value, input string domain, input int cycle);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("fourstate: UNKNOWN %s = %b at %0.3f ns, %s cycle %0d after reset", name, value, $realtime,
                 domain, cycle);
    end
  endtask

  // Check core outputs in every cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycle++;
      check_known("req_ready", req_ready, "clk", core_cycle);
      check_known("res_valid", res_valid, "clk", core_cycle);
      check_known("rec_tvalid", rec_tvalid, "clk", core_cycle);
      check_known("rec_tlast", rec_tlast, "clk", core_cycle);
    end
  end

  // Check APB outputs in every cycle
  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      apb_cycle++;
      check_known("apb_pready", apb_pready, "apb_pclk", apb_cycle);
      check_known("apb_pslverr", apb_pslverr, "apb_pclk", apb_cycle);
    end
  end

  // Count results and records
  int results = 0;
  int records = 0;
  int last_records = 0;

  always @(posedge clk) begin
    if (core_checking && res_valid === 1'b1)
      results++;
    if (core_checking && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      records++;
      if (rec_tlast === 1'b1)
        last_records++;
    end
  end

  // APB transfer without wait states
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("fourstate: FAIL apb_pready was %b in the access phase at %0.3f ns", apb_pready, $realtime);
      fault_count++;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Request word
  function automatic logic [63:0] request_word(input int index);
    logic [11:0] flow;
    logic [10:0] meter;
    logic        meter_en;
    logic [15:0] bytes;
    logic [1:0]  color;
    logic [21:0] tag;
    flow = 12'((index / 2) * 37 + 5);
    meter = 11'({index[7:0], flow[2:0]});
    if (index % 5 == 4)
      meter[2:0] = flow[2:0] + 3'd1;
    meter_en = index % 3 != 0;
    bytes = 16'(64 + index * 97);
    color = 2'(index);
    tag = 22'(index + 1);
    return {tag, color, bytes, meter_en, meter, flow};
  endfunction

  logic [31:0] read_data;
  logic        read_error;

  initial begin
    // Hold inputs quiet
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rec_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("fourstate: fcm_engine, every flop and memory unknown at the start");

    // Hold each reset for its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("fourstate: rst_n released after %0d clk cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_checking = 1'b1;
        $display("fourstate: apb_presetn released after %0d apb_pclk cycles at %0.3f ns", APB_RESET_CYCLES,
                 $realtime);
      end
    join

    // Wait for the clear
    while (req_ready !== 1'b1 && core_cycle < CLEAR_LIMIT)
      @(negedge clk);
    if (req_ready !== 1'b1) begin
      $display("fourstate: FAIL req_ready did not rise within %0d cycles", CLEAR_LIMIT);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: req_ready rose %0d cycles after reset", core_cycle);

    fork
      // Send requests
      begin
        for (int index = 0; index < REQUESTS; index++) begin
          req_valid = 1'b1;
          req_data = request_word(index);
          @(posedge clk);
          while (req_ready !== 1'b1)
            @(posedge clk);
          @(negedge clk);
        end
        req_valid = 1'b0;
        req_data = '0;
        $display("fourstate: sent %0d requests", REQUESTS);
      end

      // Read ID, start the scanner, write ID
      begin
        apb_transfer(1'b0, 12'h000, '0, read_data, read_error);
        $display("fourstate: APB read ID = %h, pslverr %b", read_data, read_error);
        apb_transfer(1'b1, 12'h004, 32'h1, read_data, read_error);
        $display("fourstate: APB write CTRL = 1, pslverr %b", read_error);
        apb_transfer(1'b1, 12'h000, 32'h0, read_data, read_error);
        $display("fourstate: APB write ID, pslverr %b", read_error);
        apb_transfer(1'b0, 12'h008, '0, read_data, read_error);
        $display("fourstate: APB read STATUS = %h, pslverr %b", read_data, read_error);
      end
    join

    repeat (TRAILING_CYCLES) @(negedge clk);

    // Summarize
    $display("fourstate: checked %0d clk cycles and %0d apb_pclk cycles", core_cycle, apb_cycle);
    $display("fourstate: %0d results, %0d records (%0d last)", results, records, last_records);
    if (results != REQUESTS) begin
      $display("fourstate: FAIL %0d results for %0d requests", results, REQUESTS);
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
