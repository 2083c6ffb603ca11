// Result merge

module fcm_result_merge (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [1:0]  row_valid,
  input  logic [3:0]  row_color,
  input  logic [21:0] tag,
  input  logic        forced_red,
  output logic        res_valid,
  output logic [23:0] res_data
);

  localparam logic [1:0] RED = 2'd2;

  logic       merge_valid;
  logic [1:0] merge_color;
  logic       result_clk;

  // OR the rows together, since every slice has the same latency and at most
  // one returns a result in a cycle
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      merge_valid <= 1'b0;
      merge_color <= '0;
    end else begin
      merge_valid <= |row_valid;
      merge_color <= row_color[1:0] | row_color[3:2];
    end
  end

  // Drive the result port
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= merge_valid;
  end

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (merge_valid || !core_reset_n),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_reset_n)
      res_data <= '0;
    else
      res_data <= {tag, forced_red ? RED : merge_color};
  end

endmodule
