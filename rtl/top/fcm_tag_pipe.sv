// Tag pipe

module fcm_tag_pipe #(
  parameter int LENGTH = 13
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [21:0] in_tag,
  input  logic        in_forced_red,
  output logic [21:0] out_tag,
  output logic        out_forced_red
);

  logic [LENGTH-2:0] stage_valid;
  logic [22:0]       stage_data [LENGTH];

  // Track occupied stages
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LENGTH-3:0], in_valid};
  end

  // Shift each stage only when it takes a valid entry
  for (genvar k = 0; k < LENGTH; k++) begin : g_stage
    logic        stage_clk;
    logic        load;
    logic [22:0] source;
    logic [22:0] data;

    if (k == 0) begin : g_first
      assign load = in_valid;
      assign source = {in_forced_red, in_tag};
    end else begin : g_next
      assign load = stage_valid[k-1];
      assign source = stage_data[k-1];
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= source;
    end

    assign stage_data[k] = data;
  end

  assign out_tag = stage_data[LENGTH-1][21:0];
  assign out_forced_red = stage_data[LENGTH-1][22];

endmodule
