// Snapshot record builder

module fcm_record_builder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         north_valid,
  input  logic         north_second,
  input  logic [2:0]   north_slice,
  input  logic [8:0]   north_flow,
  input  logic [95:0]  north_data,
  output logic         north_stall,

  input  logic         south_valid,
  input  logic         south_second,
  input  logic [2:0]   south_slice,
  input  logic [8:0]   south_flow,
  input  logic [95:0]  south_data,
  output logic         south_stall,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [235:0] record_data,
  output logic         record_last,

  input  logic         rec_tvalid,
  input  logic         rec_tready,
  input  logic         rec_tlast,
  output logic         pass_done
);

  localparam int FIRST_WIDTH = 108;
  localparam int SECOND_WIDTH = 96;

  logic [FIRST_WIDTH-1:0]  north_first;
  logic [SECOND_WIDTH-1:0] north_second_beat;
  logic                    north_full;
  logic [FIRST_WIDTH-1:0]  south_first;
  logic [SECOND_WIDTH-1:0] south_second_beat;
  logic                    south_full;
  logic                    north_take;
  logic                    south_take;
  logic                    north_grant;
  logic                    south_grant;
  logic                    south_priority;
  logic [FIRST_WIDTH-1:0]  first;
  logic [SECOND_WIDTH-1:0] second;
  logic [11:0]             record_count;
  logic [31:0]             pass_number;
  logic                    north_first_clk;
  logic                    north_second_clk;
  logic                    south_first_clk;
  logic                    south_second_clk;

  // Stall a row while it holds a complete record. The stall register is the
  // full flag itself, so a row never moves a second beat into a full slot.
  assign north_stall = north_full;
  assign south_stall = south_full;
  assign north_take = north_valid && !north_full;
  assign south_take = south_valid && !south_full;

  // Collect the two beats of each row
  clock_gate u_north_first_gate (
    .clk     (clk),
    .en      (north_take && !north_second),
    .test_en (scan_en),
    .gclk    (north_first_clk)
  );

  always_ff @(posedge north_first_clk) begin
    north_first <= {north_slice, north_flow, north_data};
  end

  clock_gate u_north_second_gate (
    .clk     (clk),
    .en      (north_take && north_second),
    .test_en (scan_en),
    .gclk    (north_second_clk)
  );

  always_ff @(posedge north_second_clk) begin
    north_second_beat <= north_data;
  end

  clock_gate u_south_first_gate (
    .clk     (clk),
    .en      (south_take && !south_second),
    .test_en (scan_en),
    .gclk    (south_first_clk)
  );

  always_ff @(posedge south_first_clk) begin
    south_first <= {south_slice, south_flow, south_data};
  end

  clock_gate u_south_second_gate (
    .clk     (clk),
    .en      (south_take && south_second),
    .test_en (scan_en),
    .gclk    (south_second_clk)
  );

  always_ff @(posedge south_second_clk) begin
    south_second_beat <= south_data;
  end

  // Alternate between rows that both hold a record
  assign north_grant = record_ready && north_full && (!south_full || !south_priority);
  assign south_grant = record_ready && south_full && (!north_full || south_priority);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_full <= 1'b0;
      south_full <= 1'b0;
      south_priority <= 1'b0;
    end else begin
      north_full <= (north_full && !north_grant) || (north_take && north_second);
      south_full <= (south_full && !south_grant) || (south_take && south_second);
      if (north_grant)
        south_priority <= 1'b1;
      else if (south_grant)
        south_priority <= 1'b0;
    end
  end

  // Build the record
  assign first = south_grant ? south_first : north_first;
  assign second = south_grant ? south_second_beat : north_second_beat;
  assign record_valid = north_full || south_full;
  assign record_last = record_count == 12'd4095;
  assign record_data = {pass_number, first[104:96], first[107:105], second[95:64], first[95:64], second[63:0], first[63:0]};

  // Count the records of a pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_count <= '0;
      pass_number <= '0;
    end else if (north_grant || south_grant) begin
      record_count <= record_count + 12'd1;
      if (record_last)
        pass_number <= pass_number + 32'd1;
    end
  end

  // Report the last record of a pass once it has left
  always_ff @(posedge clk) begin
    if (!reset_n)
      pass_done <= 1'b0;
    else
      pass_done <= rec_tvalid && rec_tready && rec_tlast;
  end

endmodule
