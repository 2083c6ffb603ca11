// Request distributor

module fcm_distributor (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [63:0] request_data,
  output logic [7:0]  update_valid,
  output logic [8:0]  update_flow,
  output logic [7:0]  update_meter,
  output logic        update_meter_en,
  output logic [15:0] update_bytes,
  output logic [1:0]  update_color,
  output logic        update_any,
  output logic [21:0] update_tag,
  output logic        update_forced_red,
  output logic        misrouted_event
);

  logic [11:0] flow;
  logic [10:0] meter;
  logic        meter_en;
  logic        misrouted;
  logic        data_clk;

  // Split the request word
  assign flow = request_data[11:0];
  assign meter = request_data[22:12];
  assign meter_en = request_data[23];

  // A meter in another slice cannot be reached from the flow's slice
  assign misrouted = meter_en && (meter[2:0] != flow[2:0]);

  // Select the slice by flow[2:0]
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      update_valid <= '0;
      update_any <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++)
        update_valid[s] <= request_valid && (flow[2:0] == 3'(s));
      update_any <= request_valid;
    end
  end

  // Load the update bus of both rows
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (request_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    update_flow <= flow[11:3];
    update_meter <= meter[10:3];
    update_meter_en <= meter_en && !misrouted;
    update_bytes <= request_data[39:24];
    update_color <= request_data[41:40];
    update_tag <= request_data[63:42];
    update_forced_red <= misrouted;
  end

  assign misrouted_event = update_any && update_forced_red;

endmodule
