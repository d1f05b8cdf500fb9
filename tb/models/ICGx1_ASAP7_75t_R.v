// Behavioural model of the kit's clock gate for RTL simulation
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // the gate's enable latch is transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
