// 128x64 one-read one-write memory

module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read_clock_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] held_wdata
);

  logic        read_clock;
  logic        write_clock;
  logic [63:0] macro_rdata;
  logic        bypass_hit;

  // Gate the macro clocks
  // The macro charges its clock pins on every edge, whatever ren and wen
  // say. read_clock_en must be high in every cycle in which ren is, and is
  // built from registers because ren itself arrives too late for the gate.
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_clock_en),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // The macro returns unknown data when one row is read and written in the
  // same cycle, so the write data is returned in the next cycle instead.
  // held_wdata is that write data, held outside the wrapper by one register
  // for all the banks that share wdata.
  always_ff @(posedge clk) begin
    bypass_hit <= ren && wen && (raddr == waddr);
  end

  assign rdata = bypass_hit ? held_wdata : macro_rdata;

endmodule
