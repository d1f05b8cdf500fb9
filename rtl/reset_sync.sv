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

  // Each leg of the bypass is a gate of its own on a kept net, and scan_mode
  // closes the pin's leg. Merged into one mux gate, synthesis adds the
  // consensus term (rst_n or stage[2]), through which the raw pin still
  // reaches the reset's logic with scan_mode low; merged into the logic that
  // the reset drives, it reaches that logic directly.
  (* keep *) logic pin_leg;
  (* keep *) logic sync_leg;

  assign pin_leg  = scan_mode & ~rst_n;
  assign sync_leg = ~scan_mode & ~stage[2];
  assign rst      = pin_leg | sync_leg;

endmodule
