// Four 18 x 14 products, summed in pairs for a complex product, then rounded
module dft_multiplier (
  input  logic               product_clk,
  input  logic               round_clk,
  input  logic               complex_mode,
  input  logic               shift,
  input  logic signed [17:0] a [4],
  input  logic signed [13:0] b [4],
  output logic signed [19:0] q [4]
);

  logic signed [31:0] product [4];
  logic signed [32:0] pair_sum [2];
  logic signed [32:0] rounded [4];

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= a[i] * b[i];
    end
  end

  assign pair_sum[0] = 33'(product[0]) + 33'(product[1]);
  assign pair_sum[1] = 33'(product[2]) + 33'(product[3]);

  // round half up at bit 12, or 13 in a halving radix-2 stage
  always_comb begin
    if (complex_mode) begin
      for (int i = 0; i < 2; i++) begin
        if (shift) begin
          rounded[i] = (pair_sum[i] + 33'sd4096) >>> 13;
        end else begin
          rounded[i] = (pair_sum[i] + 33'sd2048) >>> 12;
        end
      end
      rounded[2] = '0;
      rounded[3] = '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        rounded[i] = (33'(product[i]) + 33'sd2048) >>> 12;
      end
    end
  end

  always_ff @(posedge round_clk) begin
    for (int i = 0; i < 4; i++) begin
      q[i] <= rounded[i][19:0];
    end
  end

endmodule
