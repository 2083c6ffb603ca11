// Request register

module fcm_request_reg (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [63:0] req_data,
  output logic        request_valid,
  output logic [63:0] request_data
);

  logic accept;
  logic data_clk;

  assign accept = req_valid && req_ready;

  // Capture the request word
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

endmodule
