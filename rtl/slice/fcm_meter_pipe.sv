// Meter pipeline

module fcm_meter_pipe #(
  parameter int TIME_SHIFT = 10,
  parameter int LAST_BITS = 22
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] time_now,
  input  logic        clear_busy,
  input  logic [6:0]  clear_row,

  input  logic        s0_valid,
  input  logic [7:0]  s0_meter,
  input  logic        s0_meter_en,
  input  logic [15:0] s0_bytes,
  input  logic [1:0]  s0_color,
  output logic        res_valid,
  output logic [1:0]  res_color,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_meter,
  input  logic [31:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [31:0] rsp_data
);

  localparam int PRODUCT_BITS = LAST_BITS + 16;

  // Stage registers. The logic under each stage heading below loads that
  // stage's registers, and forwarding reads registers of later stages.
  logic                    s1_valid;
  logic                    s1_metered;
  logic [1:0]              s1_color;
  logic [7:0]              s1_meter;
  logic [15:0]             s1_bytes;
  logic [5:1]              s1_forward;

  logic                    s2_valid;
  logic                    s2_metered;
  logic [1:0]              s2_color;
  logic [7:0]              s2_meter;
  logic [15:0]             s2_bytes;
  logic [5:1]              s2_forward;
  logic [62:0]             s2_config;
  logic [LAST_BITS-1:0]    s2_now;
  logic [LAST_BITS-1:0]    s2_elapsed;
  logic [20:0]             s2_stored_committed;
  logic [20:0]             s2_stored_peak;

  logic                    s3_valid;
  logic                    s3_metered;
  logic                    s3_marked;
  logic [1:0]              s3_color;
  logic [7:0]              s3_meter;
  logic [15:0]             s3_bytes;
  logic [5:1]              s3_forward;
  logic [62:0]             s3_config;
  logic [LAST_BITS-1:0]    s3_now;
  logic [20:0]             s3_stored_committed;
  logic [20:0]             s3_stored_peak;
  logic                    s3_full;
  logic [PRODUCT_BITS-1:0] s3_committed_sum;
  logic [PRODUCT_BITS-1:0] s3_committed_carry;
  logic [PRODUCT_BITS-1:0] s3_peak_sum;
  logic [PRODUCT_BITS-1:0] s3_peak_carry;
  logic [20:0]             s3_committed_burst_debit;
  logic [20:0]             s3_peak_burst_debit;
  logic                    s3_committed_burst_short;
  logic                    s3_peak_burst_short;

  logic                    s4_valid;
  logic                    s4_metered;
  logic                    s4_marked;
  logic [1:0]              s4_color;
  logic [7:0]              s4_meter;
  logic                    s4_use_previous;
  logic [62:0]             s4_config;
  logic [LAST_BITS-1:0]    s4_now;
  logic                    s4_ticked;
  logic [20:0]             s4_base_committed;
  logic [20:0]             s4_base_peak;
  logic                    s4_committed_force_cap;
  logic [20:0]             s4_committed_refill;
  logic [20:0]             s4_committed_ceiling_gap;
  logic [20:0]             s4_committed_short_limit;
  logic [20:0]             s4_committed_debit_offset;
  logic [20:0]             s4_committed_burst_debit;
  logic                    s4_committed_burst_short;
  logic                    s4_peak_force_cap;
  logic [20:0]             s4_peak_refill;
  logic [20:0]             s4_peak_ceiling_gap;
  logic [20:0]             s4_peak_short_limit;
  logic [20:0]             s4_peak_debit_offset;
  logic [20:0]             s4_peak_burst_debit;
  logic                    s4_peak_burst_short;

  logic                    s5_valid;
  logic                    s5_metered;
  logic                    s5_marked;
  logic [1:0]              s5_color;
  logic [7:0]              s5_meter;
  logic [62:0]             s5_config;
  logic [LAST_BITS-1:0]    s5_now;
  logic                    s5_ticked;
  logic [20:0]             s5_committed;
  logic [20:0]             s5_peak;

  logic                    s6_metered;
  logic                    s6_marked;
  logic [7:0]              s6_meter;
  logic [62:0]             s6_config;
  logic [LAST_BITS-1:0]    s6_now;
  logic                    s6_ticked;
  logic [20:0]             s6_committed;
  logic [20:0]             s6_peak;

  logic                    s7_metered;
  logic [20:0]             s7_committed;
  logic [20:0]             s7_peak;

  logic [20:0]             s8_committed;
  logic [20:0]             s8_peak;

  // Engine time in meter units
  logic                 tick;
  logic [LAST_BITS-1:0] meter_time_next;

  assign tick = time_now[TIME_SHIFT+LAST_BITS-2:0] == '0;

  // Take the meter time of the next cycle, in which the update reaches S2,
  // because the elapsed time is formed one cycle before that. This relies on
  // the engine time advancing by exactly one every cycle.
  assign meter_time_next = time_now[TIME_SHIFT+LAST_BITS-1:TIME_SHIFT]
                         + LAST_BITS'(&time_now[TIME_SHIFT-1:0]);

  // Commands
  logic        write_apply;
  logic [7:0]  write_meter;
  logic [63:0] write_data;
  logic [1:0]  bank_busy;
  logic        read_waiting;
  logic        read_issue;
  logic        read_state;
  logic        read_bank;
  logic [6:0]  read_row;
  logic [63:0] config_rdata [2];
  logic [63:0] state_rdata [2];

  fcm_meter_cmd u_cmd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_meter     (cmd_meter),
    .cmd_data      (cmd_data),
    .write_apply   (write_apply),
    .write_meter   (write_meter),
    .write_data    (write_data),
    .bank_busy     (bank_busy),
    .read_waiting  (read_waiting),
    .read_issue    (read_issue),
    .read_state    (read_state),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .config_rdata0 (config_rdata[0]),
    .config_rdata1 (config_rdata[1]),
    .state_rdata0  (state_rdata[0]),
    .state_rdata1  (state_rdata[1]),
    .rsp_valid     (rsp_valid),
    .rsp_retry     (rsp_retry),
    .rsp_data      (rsp_data)
  );

  // Find updates that a configuration write marks in this cycle
  logic write_hit1;
  logic write_hit2;
  logic write_hit3;
  logic write_hit4;
  logic write_hit5;

  assign write_hit1 = write_apply && s1_metered && s1_meter == write_meter;
  assign write_hit2 = write_apply && s2_metered && s2_meter == write_meter;
  assign write_hit3 = write_apply && s3_metered && s3_meter == write_meter;
  assign write_hit4 = write_apply && s4_metered && s4_meter == write_meter;
  assign write_hit5 = write_apply && s5_metered && s5_meter == write_meter;

  // S1: compare with updates in flight at distances 1 to 5
  logic       s0_metered;
  logic [5:1] candidate;
  logic [5:1] candidate_marked;
  logic [5:1] newest;
  logic [5:1] s0_forward;
  logic       s0_reads;

  assign s0_metered = s0_valid && s0_meter_en;

  assign candidate[1] = s1_metered && s1_meter == s0_meter;
  assign candidate[2] = s2_metered && s2_meter == s0_meter;
  assign candidate[3] = s3_metered && s3_meter == s0_meter;
  assign candidate[4] = s4_metered && s4_meter == s0_meter;
  assign candidate[5] = s5_metered && s5_meter == s0_meter;

  assign candidate_marked = {s5_marked || write_hit5, s4_marked || write_hit4, s3_marked || write_hit3, write_hit2, 1'b0};

  assign newest[1] = candidate[1];
  assign newest[2] = candidate[2] && !candidate[1];
  assign newest[3] = candidate[3] && candidate[2:1] == '0;
  assign newest[4] = candidate[4] && candidate[3:1] == '0;
  assign newest[5] = candidate[5] && candidate[4:1] == '0;

  // Forward only from the newest update, and never from a marked one. If the
  // newest is marked, so is every older one, and the age proves a full bucket.
  assign s0_forward = (newest & candidate_marked) != '0 ? '0 : newest;
  assign s0_reads = s0_metered && s0_forward == '0;

  assign bank_busy[0] = s0_reads && !s0_meter[0];
  assign bank_busy[1] = s0_reads && s0_meter[0];

  logic s1_clock;

  clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s0_metered),
    .test_en (scan_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_metered <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_metered <= s0_metered;
    end
  end

  always_ff @(posedge clk) begin
    s1_color <= s0_color;
  end

  always_ff @(posedge s1_clock) begin
    s1_meter <= s0_meter;
    s1_bytes <= s0_bytes;
    s1_forward <= s0_forward;
  end

  // Memories
  logic [1:0]  config_read_clock_en;
  logic [1:0]  state_read_clock_en;
  logic [1:0]  config_ren;
  logic [1:0]  state_ren;
  logic [6:0]  read_address [2];
  logic [1:0]  config_wen;
  logic [1:0]  state_wen;
  logic [6:0]  config_waddr;
  logic [6:0]  state_waddr;
  logic [63:0] config_wdata;
  logic [63:0] state_wdata;
  logic [63:0] state_word;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      config_read_clock_en[b] = (s0_metered && s0_meter[0] == b[0])
                              || (read_waiting && read_bank == b[0] && !read_state);
      state_read_clock_en[b] = (s0_metered && s0_meter[0] == b[0])
                             || (read_waiting && read_bank == b[0] && read_state);
      config_ren[b] = bank_busy[b] || (read_issue && read_bank == b[0] && !read_state);
      state_ren[b] = bank_busy[b] || (read_issue && read_bank == b[0] && read_state);
      read_address[b] = bank_busy[b] ? s0_meter[7:1] : read_row;
      config_wen[b] = clear_busy || (write_apply && write_meter[0] == b[0]);
      state_wen[b] = clear_busy || (s6_metered && s6_meter[0] == b[0]);
    end
  end

  always_comb begin
    state_word = '0;
    state_word[20:0] = s6_committed;
    state_word[41:21] = s6_peak;
    state_word[42 +: LAST_BITS] = s6_now;
  end

  assign config_waddr = clear_busy ? clear_row : write_meter[7:1];
  assign config_wdata = clear_busy ? '0 : write_data;
  assign state_waddr = clear_busy ? clear_row : s6_meter[7:1];
  assign state_wdata = clear_busy ? '0 : state_word;

  // Hold the write data for the banks' same-row bypass
  logic        held_config_clock;
  logic        held_state_clock;
  logic [63:0] held_config;
  logic [63:0] held_state;

  clock_gate u_held_config_gate (
    .clk     (clk),
    .en      (clear_busy || write_apply),
    .test_en (scan_en),
    .gclk    (held_config_clock)
  );

  always_ff @(posedge held_config_clock) begin
    held_config <= config_wdata;
  end

  clock_gate u_held_state_gate (
    .clk     (clk),
    .en      (clear_busy || s6_metered),
    .test_en (scan_en),
    .gclk    (held_state_clock)
  );

  always_ff @(posedge held_state_clock) begin
    held_state <= state_wdata;
  end

  sram_128x64_1r1w u_cfg_bank0 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (config_read_clock_en[0]),
    .ren           (config_ren[0]),
    .raddr         (read_address[0]),
    .rdata         (config_rdata[0]),
    .wen           (config_wen[0]),
    .waddr         (config_waddr),
    .wdata         (config_wdata),
    .held_wdata    (held_config)
  );

  sram_128x64_1r1w u_cfg_bank1 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (config_read_clock_en[1]),
    .ren           (config_ren[1]),
    .raddr         (read_address[1]),
    .rdata         (config_rdata[1]),
    .wen           (config_wen[1]),
    .waddr         (config_waddr),
    .wdata         (config_wdata),
    .held_wdata    (held_config)
  );

  sram_128x64_1r1w u_state_bank0 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (state_read_clock_en[0]),
    .ren           (state_ren[0]),
    .raddr         (read_address[0]),
    .rdata         (state_rdata[0]),
    .wen           (state_wen[0]),
    .waddr         (state_waddr),
    .wdata         (state_wdata),
    .held_wdata    (held_state)
  );

  sram_128x64_1r1w u_state_bank1 (
    .clk           (clk),
    .test_en       (scan_en),
    .read_clock_en (state_read_clock_en[1]),
    .ren           (state_ren[1]),
    .raddr         (read_address[1]),
    .rdata         (state_rdata[1]),
    .wen           (state_wen[1]),
    .waddr         (state_waddr),
    .wdata         (state_wdata),
    .held_wdata    (held_state)
  );

  // S2: take read data or the forwarding source's configuration and meter time
  logic [5:1]           s1_source;
  logic [62:0]          s1_config_read;
  logic [63:0]          s1_state_read;
  logic [62:0]          s1_config;
  logic [LAST_BITS-1:0] s1_last;

  // An update in S1 during a configuration write to its meter stays unmarked,
  // so it must not forward from the updates that the write marks.
  assign s1_source = write_hit1 ? '0 : s1_forward;

  assign s1_config_read = s1_meter[0] ? config_rdata[1][62:0] : config_rdata[0][62:0];
  assign s1_state_read = s1_meter[0] ? state_rdata[1] : state_rdata[0];

  always_comb begin
    if (write_hit1)
      s1_config = write_data[62:0];
    else if (s1_source[1])
      s1_config = s2_config;
    else if (s1_source[2])
      s1_config = s3_config;
    else if (s1_source[3])
      s1_config = s4_config;
    else if (s1_source[4])
      s1_config = s5_config;
    else if (s1_source[5])
      s1_config = s6_config;
    else
      s1_config = s1_config_read;
  end

  always_comb begin
    if (s1_source[1])
      s1_last = s2_now;
    else if (s1_source[2])
      s1_last = s3_now;
    else if (s1_source[3])
      s1_last = s4_now;
    else if (s1_source[4])
      s1_last = s5_now;
    else if (s1_source[5])
      s1_last = s6_now;
    else
      s1_last = s1_state_read[42 +: LAST_BITS];
  end

  logic s2_clock;

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_metered),
    .test_en (scan_en),
    .gclk    (s2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_metered <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_metered <= s1_metered;
    end
  end

  always_ff @(posedge clk) begin
    s2_color <= s1_color;
  end

  always_ff @(posedge s2_clock) begin
    s2_meter <= s1_meter;
    s2_bytes <= s1_bytes;
    s2_forward <= s1_source;
    s2_config <= s1_config;
    s2_now <= meter_time_next;
    s2_elapsed <= meter_time_next - s1_last;
    s2_stored_committed <= s1_state_read[20:0];
    s2_stored_peak <= s1_state_read[41:21];
  end

  // S3: sample the age while the update is in S2, and start both refill products
  logic                    s2_full;
  logic [PRODUCT_BITS-1:0] s2_committed_sum;
  logic [PRODUCT_BITS-1:0] s2_committed_carry;
  logic [PRODUCT_BITS-1:0] s2_peak_sum;
  logic [PRODUCT_BITS-1:0] s2_peak_carry;
  logic [20:0]             s2_committed_burst;
  logic [20:0]             s2_peak_burst;

  fcm_meter_age u_age (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tick         (tick),
    .sample_meter (s2_meter),
    .sample_full  (s2_full),
    .config_write (write_apply),
    .config_meter (write_meter),
    .state_write  (s6_metered && !s6_marked),
    .state_meter  (s6_meter),
    .state_ticked (s6_ticked || tick)
  );

  fcm_meter_product #(
    .ELAPSED_BITS (LAST_BITS)
  ) u_committed_product (
    .rate    (s2_config[15:0]),
    .elapsed (s2_elapsed),
    .sum     (s2_committed_sum),
    .carry   (s2_committed_carry)
  );

  fcm_meter_product #(
    .ELAPSED_BITS (LAST_BITS)
  ) u_peak_product (
    .rate    (s2_config[31:16]),
    .elapsed (s2_elapsed),
    .sum     (s2_peak_sum),
    .carry   (s2_peak_carry)
  );

  assign s2_committed_burst = {s2_config[46:32], 6'b0};
  assign s2_peak_burst = {s2_config[61:47], 6'b0};

  logic s3_clock;

  clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_metered),
    .test_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_metered <= 1'b0;
      s3_marked <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_metered <= s2_metered;
      s3_marked <= write_hit2;
    end
  end

  always_ff @(posedge clk) begin
    s3_color <= s2_color;
  end

  always_ff @(posedge s3_clock) begin
    s3_meter <= s2_meter;
    s3_bytes <= s2_bytes;
    s3_forward <= s2_forward;
    s3_config <= s2_config;
    s3_now <= s2_now;
    s3_stored_committed <= s2_stored_committed;
    s3_stored_peak <= s2_stored_peak;
    s3_full <= s2_full;
    s3_committed_sum <= s2_committed_sum;
    s3_committed_carry <= s2_committed_carry;
    s3_peak_sum <= s2_peak_sum;
    s3_peak_carry <= s2_peak_carry;
    s3_committed_burst_debit <= s2_committed_burst - 21'(s2_bytes);
    s3_peak_burst_debit <= s2_peak_burst - 21'(s2_bytes);
    s3_committed_burst_short <= s2_committed_burst < 21'(s2_bytes);
    s3_peak_burst_short <= s2_peak_burst < 21'(s2_bytes);
  end

  // S4: finish both refills and take the base state for distances 2 to 5
  logic        s3_full_base;
  logic        s3_committed_force_cap;
  logic [20:0] s3_committed_refill;
  logic [20:0] s3_committed_ceiling_gap;
  logic [20:0] s3_committed_short_limit;
  logic [20:0] s3_committed_debit_offset;
  logic        s3_peak_force_cap;
  logic [20:0] s3_peak_refill;
  logic [20:0] s3_peak_ceiling_gap;
  logic [20:0] s3_peak_short_limit;
  logic [20:0] s3_peak_debit_offset;
  logic [20:0] s3_base_committed;
  logic [20:0] s3_base_peak;
  logic [1:0]  s3_input_color;
  logic [1:0]  s3_effective_color;

  // Forwarded state takes precedence over a full bucket
  assign s3_full_base = s3_full && s3_forward == '0;

  fcm_meter_bound #(
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_committed_bound (
    .sum          (s3_committed_sum),
    .carry        (s3_committed_carry),
    .burst        ({s3_config[46:32], 6'b0}),
    .bytes        (s3_bytes),
    .full         (s3_full_base),
    .force_cap    (s3_committed_force_cap),
    .refill       (s3_committed_refill),
    .ceiling_gap  (s3_committed_ceiling_gap),
    .short_limit  (s3_committed_short_limit),
    .debit_offset (s3_committed_debit_offset)
  );

  fcm_meter_bound #(
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_peak_bound (
    .sum          (s3_peak_sum),
    .carry        (s3_peak_carry),
    .burst        ({s3_config[61:47], 6'b0}),
    .bytes        (s3_bytes),
    .full         (s3_full_base),
    .force_cap    (s3_peak_force_cap),
    .refill       (s3_peak_refill),
    .ceiling_gap  (s3_peak_ceiling_gap),
    .short_limit  (s3_peak_short_limit),
    .debit_offset (s3_peak_debit_offset)
  );

  always_comb begin
    if (s3_forward[2]) begin
      s3_base_committed = s5_committed;
      s3_base_peak = s5_peak;
    end else if (s3_forward[3]) begin
      s3_base_committed = s6_committed;
      s3_base_peak = s6_peak;
    end else if (s3_forward[4]) begin
      s3_base_committed = s7_committed;
      s3_base_peak = s7_peak;
    end else if (s3_forward[5]) begin
      s3_base_committed = s8_committed;
      s3_base_peak = s8_peak;
    end else begin
      s3_base_committed = s3_stored_committed;
      s3_base_peak = s3_stored_peak;
    end
  end

  // Treat uncolored as green, and every input as green when color-blind
  assign s3_input_color = s3_color == 2'd3 ? 2'd0 : s3_color;
  assign s3_effective_color = (s3_metered && !s3_config[62]) ? 2'd0 : s3_input_color;

  logic s4_clock;

  clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_metered),
    .test_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_metered <= 1'b0;
      s4_marked <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_metered <= s3_metered;
      s4_marked <= s3_metered && (s3_marked || write_hit3);
    end
  end

  always_ff @(posedge clk) begin
    s4_color <= s3_effective_color;
  end

  always_ff @(posedge s4_clock) begin
    s4_meter <= s3_meter;
    s4_use_previous <= s3_forward[1];
    s4_config <= s3_config;
    s4_now <= s3_now;
    s4_ticked <= tick;
    s4_base_committed <= s3_base_committed;
    s4_base_peak <= s3_base_peak;
    s4_committed_force_cap <= s3_committed_force_cap;
    s4_committed_refill <= s3_committed_refill;
    s4_committed_ceiling_gap <= s3_committed_ceiling_gap;
    s4_committed_short_limit <= s3_committed_short_limit;
    s4_committed_debit_offset <= s3_committed_debit_offset;
    s4_committed_burst_debit <= s3_committed_burst_debit;
    s4_committed_burst_short <= s3_committed_burst_short;
    s4_peak_force_cap <= s3_peak_force_cap;
    s4_peak_refill <= s3_peak_refill;
    s4_peak_ceiling_gap <= s3_peak_ceiling_gap;
    s4_peak_short_limit <= s3_peak_short_limit;
    s4_peak_debit_offset <= s3_peak_debit_offset;
    s4_peak_burst_debit <= s3_peak_burst_debit;
    s4_peak_burst_short <= s3_peak_burst_short;
  end

  // S5: the recurrence, with distance 1 taken from the result register
  logic [1:0]  s4_result_color;
  logic [20:0] s4_next_committed;
  logic [20:0] s4_next_peak;

  fcm_meter_decide u_decide (
    .use_previous           (s4_use_previous),
    .previous_committed     (s5_committed),
    .previous_peak          (s5_peak),
    .base_committed         (s4_base_committed),
    .base_peak              (s4_base_peak),
    .color                  (s4_color),
    .committed_force_cap    (s4_committed_force_cap),
    .committed_refill       (s4_committed_refill),
    .committed_ceiling_gap  (s4_committed_ceiling_gap),
    .committed_short_limit  (s4_committed_short_limit),
    .committed_debit_offset (s4_committed_debit_offset),
    .committed_burst        ({s4_config[46:32], 6'b0}),
    .committed_burst_debit  (s4_committed_burst_debit),
    .committed_burst_short  (s4_committed_burst_short),
    .peak_force_cap         (s4_peak_force_cap),
    .peak_refill            (s4_peak_refill),
    .peak_ceiling_gap       (s4_peak_ceiling_gap),
    .peak_short_limit       (s4_peak_short_limit),
    .peak_debit_offset      (s4_peak_debit_offset),
    .peak_burst             ({s4_config[61:47], 6'b0}),
    .peak_burst_debit       (s4_peak_burst_debit),
    .peak_burst_short       (s4_peak_burst_short),
    .result_color           (s4_result_color),
    .next_committed         (s4_next_committed),
    .next_peak              (s4_next_peak)
  );

  logic s5_clock;

  clock_gate u_s5_gate (
    .clk     (clk),
    .en      (s4_metered),
    .test_en (scan_en),
    .gclk    (s5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_metered <= 1'b0;
      s5_marked <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_metered <= s4_metered;
      s5_marked <= s4_metered && (s4_marked || write_hit4);
    end
  end

  always_ff @(posedge clk) begin
    if (!s4_valid)
      s5_color <= 2'd0;
    else if (s4_metered)
      s5_color <= s4_result_color;
    else
      s5_color <= s4_color;
  end

  always_ff @(posedge s5_clock) begin
    s5_meter <= s4_meter;
    s5_config <= s4_config;
    s5_now <= s4_now;
    s5_ticked <= s4_ticked || tick;
    s5_committed <= s4_next_committed;
    s5_peak <= s4_next_peak;
  end

  assign res_valid = s5_valid;
  assign res_color = s5_color;

  // S6: write the new state. The write lands one cycle after the result
  // register, so a read at distance 6 meets it and takes the wrapper bypass.
  logic s6_clock;

  clock_gate u_s6_gate (
    .clk     (clk),
    .en      (s5_metered),
    .test_en (scan_en),
    .gclk    (s6_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_metered <= 1'b0;
      s6_marked <= 1'b0;
    end else begin
      s6_metered <= s5_metered;
      s6_marked <= s5_metered && (s5_marked || write_hit5);
    end
  end

  always_ff @(posedge s6_clock) begin
    s6_meter <= s5_meter;
    s6_config <= s5_config;
    s6_now <= s5_now;
    s6_ticked <= s5_ticked || tick;
    s6_committed <= s5_committed;
    s6_peak <= s5_peak;
  end

  // Keep two more results for forwarding at distances 4 and 5
  logic s7_clock;
  logic s8_clock;

  clock_gate u_s7_gate (
    .clk     (clk),
    .en      (s6_metered),
    .test_en (scan_en),
    .gclk    (s7_clock)
  );

  clock_gate u_s8_gate (
    .clk     (clk),
    .en      (s7_metered),
    .test_en (scan_en),
    .gclk    (s8_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s7_metered <= 1'b0;
    else
      s7_metered <= s6_metered;
  end

  always_ff @(posedge s7_clock) begin
    s7_committed <= s6_committed;
    s7_peak <= s6_peak;
  end

  always_ff @(posedge s8_clock) begin
    s8_committed <= s7_committed;
    s8_peak <= s7_peak;
  end

endmodule
