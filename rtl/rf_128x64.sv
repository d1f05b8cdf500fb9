// 128 x 64 register file, one read and one write port, both on clk;
// read data appears the cycle after the read. Each port's clock runs only
// on its own access, so the read data holds between reads.
module rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (re),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_cg_write (
    .clk     (clk),
    .enable  (we),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // A transform writes each word once per stage, so two writes in a row
  // never go to one address. The macro model checked this (for equal data
  // too) on its write clock, which now stops between writes and so never
  // shows the model an idle cycle; the wrapper checks it on its own clock.
  a_write_repeat: assert property (@(posedge clk)
    !(we === 1'b1 && $past(we) === 1'b1 && waddr === $past(waddr)))
    else $error("rf_128x64: %m writes %h to address %0d again in the next cycle", wdata, waddr);

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
