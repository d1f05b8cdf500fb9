// Two-stage signed multiplier: partial products, then their sum. Operands up
// to 19 bits wide split b in two; wider ones split both operands, which keeps
// the first stage of a 25 x 25 product within the cycle. With SUM_REG = 0 the
// sum is left to the user's accumulator, which then forms the second stage.
module wgt_mult #(
  parameter int AW = 25,
  parameter int BW = 25,
  parameter bit SUM_REG = 1'b1
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] p
);

  localparam int PW = AW + BW;
  localparam int BL = BW / 2;
  localparam int BH = BW - BL;

  logic signed [BL:0]   b_low;
  logic signed [BH-1:0] b_high;

  assign b_low = $signed({1'b0, b[BL-1:0]});
  assign b_high = b[BW-1:BL];

  if (AW <= 19) begin : g_two
    logic signed [AW+BL:0]   low_part;
    logic signed [AW+BH-1:0] high_part;

    always_ff @(posedge clk) begin
      low_part <= a * b_low;
      high_part <= a * b_high;
    end

    if (SUM_REG) begin : g_sum
      always_ff @(posedge clk) begin
        p <= (PW'(high_part) <<< BL) + PW'(low_part);
      end
    end else begin : g_open
      assign p = (PW'(high_part) <<< BL) + PW'(low_part);
    end
  end else begin : g_four
    localparam int AL = AW / 2;
    localparam int AH = AW - AL;

    logic signed [AL:0]      a_low;
    logic signed [AH-1:0]    a_high;
    logic signed [AL+BL+1:0] low_low;
    logic signed [AL+BH:0]   low_high;
    logic signed [AH+BL:0]   high_low;
    logic signed [AH+BH-1:0] high_high;

    assign a_low = $signed({1'b0, a[AL-1:0]});
    assign a_high = a[AW-1:AL];

    always_ff @(posedge clk) begin
      low_low <= a_low * b_low;
      low_high <= a_low * b_high;
      high_low <= a_high * b_low;
      high_high <= a_high * b_high;
    end

    always_ff @(posedge clk) begin
      p <= (PW'(high_high) <<< (AL + BL)) + (PW'(low_high) <<< BL) + (PW'(high_low) <<< AL) + PW'(low_low);
    end
  end

endmodule
