// 128x64 one-read one-write memory

module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;
  logic        bypass_hit;
  logic [63:0] bypass_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // The macro returns unknown data when one row is read and written in the
  // same cycle, so the write data is kept for the next cycle and returned instead.
  always_ff @(posedge clk) begin
    bypass_hit <= ren && wen && (raddr == waddr);
    bypass_data <= wdata;
  end

  assign rdata = bypass_hit ? bypass_data : macro_rdata;

endmodule
