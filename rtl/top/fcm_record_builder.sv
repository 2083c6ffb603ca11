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

  input  logic         sent_last,
  output logic         pass_done
);

  logic         north_pair;
  logic [107:0] north_first;
  logic [95:0]  north_second_beat;
  logic         south_pair;
  logic [107:0] south_first;
  logic [95:0]  south_second_beat;
  logic         north_grant;
  logic         south_grant;
  logic         south_priority;
  logic [107:0] first;
  logic [95:0]  second;
  logic [11:0]  record_count;
  logic [31:0]  pass_number;

  // Hold the beats of each row
  fcm_row_buffer u_north_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .beat_valid  (north_valid),
    .beat_second (north_second),
    .beat_slice  (north_slice),
    .beat_flow   (north_flow),
    .beat_data   (north_data),
    .stall       (north_stall),
    .pair_valid  (north_pair),
    .pair_first  (north_first),
    .pair_second (north_second_beat),
    .pop         (north_grant)
  );

  fcm_row_buffer u_south_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .beat_valid  (south_valid),
    .beat_second (south_second),
    .beat_slice  (south_slice),
    .beat_flow   (south_flow),
    .beat_data   (south_data),
    .stall       (south_stall),
    .pair_valid  (south_pair),
    .pair_first  (south_first),
    .pair_second (south_second_beat),
    .pop         (south_grant)
  );

  // Alternate between rows that both hold a record
  assign north_grant = record_ready && north_pair && (!south_pair || !south_priority);
  assign south_grant = record_ready && south_pair && (!north_pair || south_priority);

  always_ff @(posedge clk) begin
    if (!reset_n)
      south_priority <= 1'b0;
    else if (north_grant)
      south_priority <= 1'b1;
    else if (south_grant)
      south_priority <= 1'b0;
  end

  // Build the record
  assign first = south_grant ? south_first : north_first;
  assign second = south_grant ? south_second_beat : north_second_beat;
  assign record_valid = north_pair || south_pair;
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
      pass_done <= sent_last;
  end

endmodule
