// One delay-feedback stage of the time-domain Hadamard transform
module dec_fht_stage #(
  parameter int SPAN = 4,
  parameter int IN_W = 18,
  parameter int OUT_W = 20
) (
  input  logic                    clk,
  input  logic                    pair,
  input  logic signed [IN_W-1:0]  in_value,
  output logic signed [OUT_W-1:0] out_value
);

  // In the first half of each block of 2 SPAN samples the input waits in the
  // delay line while the differences of the previous block leave. In the
  // second half the sums leave at once and the differences take their place.
  logic signed [OUT_W-1:0] delay [SPAN];
  logic signed [OUT_W-1:0] head;
  logic signed [OUT_W-1:0] value;

  assign head = delay[SPAN-1];
  assign value = OUT_W'(in_value);

  always_ff @(posedge clk) begin
    if (pair) begin
      out_value <= head + value;
      delay[0] <= head - value;
    end else begin
      out_value <= head;
      delay[0] <= value;
    end
    for (int d = 1; d < SPAN; d++) begin
      delay[d] <= delay[d-1];
    end
  end

endmodule
