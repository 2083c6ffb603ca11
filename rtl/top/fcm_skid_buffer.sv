// Record stream skid buffer

module fcm_skid_buffer #(
  parameter int WIDTH = 236
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;
  logic             out_open;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // Accept only while the skid entry is free, so in_ready comes from a flop
  assign in_ready = !skid_valid;

  assign out_open = !out_valid || out_ready;
  assign out_load = out_open && (skid_valid || in_valid);
  assign skid_load = !out_open && in_valid && !skid_valid;

  // Track both entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid || in_valid;
      out_last <= skid_valid ? skid_last : in_last;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
      skid_last <= in_last;
    end
  end

  // Load the output register
  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Park a record while the output is held
  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
