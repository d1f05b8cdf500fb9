// Model of the ASAP7 fakeregfile_128x64 macro with the pins of its LEF and
// Liberty views; the kit's own model has other ports
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Usage check: a transform writes each word once per stage, so a write
  // that repeats the previous cycle's address, data and mask is a fault. It
  // is checked only in runs of the top-level testbench (+test=) and only
  // once the write port has been seen idle, which leaves out scan shift and
  // the cycles before a reset has acted.
  reg        usage_check;
  reg        write_idle_seen;
  reg        wrote_before;
  reg [6:0]  waddr_before;
  reg [63:0] wdata_before;
  reg [63:0] wmask_before;

  initial begin
    usage_check = $test$plusargs("test=");
    write_idle_seen = 1'b0;
    wrote_before = 1'b0;
  end

  always @(posedge wclk) begin
    if (usage_check && write_idle_seen && wrote_before && wen_in === 1'b1
        && waddr_in === waddr_before && wdata_in === wdata_before && wmask_in === wmask_before) begin
      $display("BENCH ERROR: %m writes %h to address %0d again in the next cycle", wdata_in, waddr_in);
      $display("BENCH FAIL");
      $finish;
    end
    if (wen_in === 1'b0) begin
      write_idle_seen <= 1'b1;
    end
    wrote_before <= wen_in === 1'b1;
    waddr_before <= waddr_in;
    wdata_before <= wdata_in;
    wmask_before <= wmask_in;
  end

endmodule
