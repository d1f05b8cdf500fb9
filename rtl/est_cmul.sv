// Complex multiply-add over two stages: p = add + a * b, or add + a * conj(b)
// with CONJ. Both operands split in halves, stage 1 registers the sixteen
// quarter products, and stage 2 adds them. Stage 2 is registered only with
// OUT_REG, so a caller can fold its own rounding or accumulation into it.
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

  // low halves are unsigned, high halves signed
  localparam int AL = AW / 2;
  localparam int AH = AW - AL;
  localparam int BL = BW / 2;
  localparam int BH = BW - BL;
  localparam int LLW = AL + BL + 2;
  localparam int LHW = AL + BH + 1;
  localparam int HLW = AH + BL + 1;
  localparam int HHW = AH + BH;
  localparam int ADW = ((LLW > DW) ? LLW : DW) + 1;

  // products ii, qq, iq, qi; the addends ride on ii and qi
  logic signed [AW-1:0] x [4];
  logic signed [BW-1:0] y [4];

  assign x[0] = a_i;
  assign y[0] = b_i;
  assign x[1] = a_q;
  assign y[1] = b_q;
  assign x[2] = a_i;
  assign y[2] = b_q;
  assign x[3] = a_q;
  assign y[3] = b_i;

  logic signed [PW-1:0] whole [4];

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic signed [AL:0]     x_low;
    logic signed [AH-1:0]   x_high;
    logic signed [BL:0]     y_low;
    logic signed [BH-1:0]   y_high;
    logic signed [ADW-1:0]  low_low;
    logic signed [LHW-1:0]  low_high;
    logic signed [HLW-1:0]  high_low;
    logic signed [HHW-1:0]  high_high;
    logic signed [DW-1:0]   addend;
    logic signed [LLW-1:0]  product_low;

    assign x_low = $signed({1'b0, x[p][AL-1:0]});
    assign x_high = x[p][AW-1:AL];
    assign y_low = $signed({1'b0, y[p][BL-1:0]});
    assign y_high = y[p][BW-1:BL];

    if (p == 0) begin : g_add_i
      assign addend = add_i;
    end else if (p == 3) begin : g_add_q
      assign addend = add_q;
    end else begin : g_add_none
      assign addend = '0;
    end

    assign product_low = x_low * y_low;

    // stage 1
    always_ff @(posedge clk) begin
      low_low <= ADW'(addend) + ADW'(product_low);
      low_high <= x_low * y_high;
      high_low <= x_high * y_low;
      high_high <= x_high * y_high;
    end

    assign whole[p] = (PW'(high_high) <<< (AL + BL)) + (PW'(low_high) <<< BL)
                    + (PW'(high_low) <<< AL) + PW'(low_low);
  end

  // stage 2
  logic signed [PW-1:0] sum_i;
  logic signed [PW-1:0] sum_q;

  if (CONJ) begin : g_conj
    assign sum_i = whole[0] + whole[1];
    assign sum_q = whole[3] - whole[2];
  end else begin : g_plain
    assign sum_i = whole[0] - whole[1];
    assign sum_q = whole[2] + whole[3];
  end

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
