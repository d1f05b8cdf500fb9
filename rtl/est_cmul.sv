// Complex multiply-add over two stages: p = add + a * b, or add + a * conj(b)
// with CONJ. Stage 1 sums the products with the low and with the high half of
// b, stage 2 adds the two sums. Stage 2 is registered only with OUT_REG, so a
// caller can fold its own rounding or accumulation into that cycle.
module est_cmul #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter int DW = 32,
  parameter int PW = 34,
  parameter bit CONJ = 1'b0,
  parameter bit OUT_REG = 1'b1
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a_i,
  input  logic signed [AW-1:0] a_q,
  input  logic signed [BW-1:0] b_i,
  input  logic signed [BW-1:0] b_q,
  input  logic signed [DW-1:0] add_i,
  input  logic signed [DW-1:0] add_q,
  output logic signed [PW-1:0] p_i,
  output logic signed [PW-1:0] p_q
);

  // the low half of b is unsigned, the high half signed
  localparam int LW = BW / 2;
  localparam int HW = BW - LW;
  localparam int PLW = AW + LW + 1;
  localparam int PHW = AW + HW;
  localparam int SLW = ((PLW + 1 > DW) ? PLW + 1 : DW) + 1;
  localparam int SHW = PHW + 1;

  logic signed [LW:0]    bi_low;
  logic signed [LW:0]    bq_low;
  logic signed [HW-1:0]  bi_high;
  logic signed [HW-1:0]  bq_high;
  logic signed [PLW-1:0] ii_low;
  logic signed [PLW-1:0] qq_low;
  logic signed [PLW-1:0] iq_low;
  logic signed [PLW-1:0] qi_low;
  logic signed [PHW-1:0] ii_high;
  logic signed [PHW-1:0] qq_high;
  logic signed [PHW-1:0] iq_high;
  logic signed [PHW-1:0] qi_high;

  assign bi_low = $signed({1'b0, b_i[LW-1:0]});
  assign bq_low = $signed({1'b0, b_q[LW-1:0]});
  assign bi_high = b_i[BW-1:LW];
  assign bq_high = b_q[BW-1:LW];

  assign ii_low = a_i * bi_low;
  assign qq_low = a_q * bq_low;
  assign iq_low = a_i * bq_low;
  assign qi_low = a_q * bi_low;
  assign ii_high = a_i * bi_high;
  assign qq_high = a_q * bq_high;
  assign iq_high = a_i * bq_high;
  assign qi_high = a_q * bi_high;

  // stage 1
  logic signed [SLW-1:0] re_low;
  logic signed [SLW-1:0] im_low;
  logic signed [SHW-1:0] re_high;
  logic signed [SHW-1:0] im_high;

  always_ff @(posedge clk) begin
    if (CONJ) begin
      re_low <= SLW'(add_i) + SLW'(ii_low) + SLW'(qq_low);
      im_low <= SLW'(add_q) + SLW'(qi_low) - SLW'(iq_low);
      re_high <= SHW'(ii_high) + SHW'(qq_high);
      im_high <= SHW'(qi_high) - SHW'(iq_high);
    end else begin
      re_low <= SLW'(add_i) + SLW'(ii_low) - SLW'(qq_low);
      im_low <= SLW'(add_q) + SLW'(iq_low) + SLW'(qi_low);
      re_high <= SHW'(ii_high) - SHW'(qq_high);
      im_high <= SHW'(iq_high) + SHW'(qi_high);
    end
  end

  // stage 2
  logic signed [PW-1:0] sum_i;
  logic signed [PW-1:0] sum_q;

  assign sum_i = (PW'(re_high) <<< LW) + PW'(re_low);
  assign sum_q = (PW'(im_high) <<< LW) + PW'(im_low);

  if (OUT_REG) begin : g_out_reg
    always_ff @(posedge clk) begin
      p_i <= sum_i;
      p_q <= sum_q;
    end
  end else begin : g_out_comb
    assign p_i = sum_i;
    assign p_q = sum_q;
  end

endmodule
