// Reset synchronizer: asserts at once, releases three edges after rst_n rises.
// In scan mode the reset comes straight from the pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [2:0] stage;

  // These three flops take the pin's reset asynchronously, so they stay out
  // of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // The bypass stays a gate of its own, on a kept net: merged into the logic
  // that the reset drives, the raw pin would reach that logic directly even
  // with scan_mode low, and the reset would pass its synchronizer.
  (* keep *) logic bypass;

  assign bypass = scan_mode ? ~rst_n : ~stage[2];
  assign rst    = bypass;

endmodule
