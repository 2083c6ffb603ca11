// Memory wrapper with read data checks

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
  logic        read_last;
  logic [63:0] idle_word;

  // Gate the macro clocks as the design does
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

  always_ff @(posedge clk) begin
    bypass_hit <= ren && wen && (raddr == waddr);
  end

  // Return a new random word after every cycle without a read
  // With the read clock stopped the macro would hold its last word, and
  // logic that used it by mistake would still see the right data.
  always_ff @(posedge clk) begin
    read_last <= ren;
    idle_word <= {$urandom, $urandom};
  end

  assign rdata = bypass_hit ? held_wdata : (read_last ? macro_rdata : idle_word);

  // Report every read outside the read clock's enable
  always @(posedge clk) begin
    if (ren === 1'b1 && read_clock_en !== 1'b1)
      $error("read clock check: %m read row %0d with read_clock_en low", raddr);
  end

endmodule
