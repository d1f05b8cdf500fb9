// Butterfly datapath of the transform. It computes the radix-2 butterflies of
// two words (MODE_PAIR) or of the two halves of one word (MODE_WORD), and the
// scaled radix-3 butterflies of three words (MODE_RADIX3), with four real
// multipliers. Each cycle the control unit names the operation at the adder
// stage and the word to be written at the assembly stage.
module dft_datapath #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic        shift,
  input  logic        odd_power,

  input  logic [63:0] rdata,
  input  logic        window_load,
  input  logic        op_valid,
  input  logic [1:0]  op_pos,
  input  logic [5:0]  op_exponent,

  input  logic [1:0]  wr_pos,
  output logic [63:0] wdata
);

  localparam logic [1:0] MODE_PAIR = 2'd0;
  localparam logic [1:0] MODE_WORD = 2'd1;
  localparam logic [1:0] MODE_RADIX3 = 2'd2;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } sample_t;

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end
    if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // operand window
  logic [63:0] word_1;
  logic [63:0] word_2;
  sample_t     held_x0;
  logic        x0_load;
  logic        x0_clk;
  logic        window_clk;

  // Each stage below loads only under its valid, and its registers are read
  // only under the valid that follows, so a stage keeps its last operation
  // while the control sends none.
  clock_gate u_cg_window (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    word_1 <= rdata;
    word_2 <= word_1;
  end

  // held_x0, u_held, v_held and t_held are read only by the second and third
  // operation of a radix-3 triple, so they load only at a valid operation of
  // that stage. The triples of a stage follow each other without a gap.
  assign x0_load = op_valid && mode == MODE_RADIX3 && op_pos == 2'd0;

  clock_gate u_cg_x0 (
    .clk     (clk),
    .enable  (x0_load),
    .scan_en (scan_en),
    .gclk    (x0_clk)
  );

  always_ff @(posedge x0_clk) begin
    held_x0 <= word_2[63:32];
  end

  // adder stage
  sample_t            op_x;
  sample_t            op_y;
  sample_t            op_x0;
  logic signed [13:0] w_re;
  logic signed [13:0] w_im;

  always_comb begin
    if (mode == MODE_WORD) begin
      op_x = rdata[31:0];
      op_y = rdata[63:32];
    end else if (op_pos == 2'd0) begin
      op_x = word_1[31:0];
      op_y = rdata[31:0];
    end else begin
      op_x = word_2[63:32];
      op_y = word_1[63:32];
    end
    op_x0 = (op_pos == 2'd0) ? sample_t'(word_2[31:0]) : held_x0;
  end

  dft_twiddle #(.INVERSE(INVERSE)) u_twiddle (
    .exponent (op_exponent),
    .w_re     (w_re),
    .w_im     (w_im)
  );

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] dif_re;
  logic signed [16:0] dif_im;
  sample_t            x0_1;
  logic signed [13:0] w_re_1;
  logic signed [13:0] w_im_1;
  logic               valid_1;
  logic [1:0]         pos_1;
  logic               add_clk;

  clock_gate u_cg_add (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    sum_re <= 17'(op_x.re) + 17'(op_y.re);
    sum_im <= 17'(op_x.im) + 17'(op_y.im);
    dif_re <= 17'(op_x.re) - 17'(op_y.re);
    dif_im <= 17'(op_x.im) - 17'(op_y.im);
    x0_1 <= op_x0;
    w_re_1 <= w_re;
    w_im_1 <= w_im;
    pos_1 <= op_pos;
  end

  always_ff @(posedge clk) begin
    valid_1 <= op_valid;
  end

  // operand preparation
  logic signed [17:0] u_re;
  logic signed [17:0] u_im;
  logic signed [17:0] v_re;
  logic signed [17:0] v_im;
  logic signed [17:0] u_held_re;
  logic signed [17:0] u_held_im;
  logic signed [17:0] v_held_re;
  logic signed [17:0] v_held_im;
  logic signed [16:0] t_held_re;
  logic signed [16:0] t_held_im;
  logic signed [13:0] coef_u;
  logic signed [13:0] coef_v;
  logic signed [13:0] coef_t;
  logic signed [17:0] mul_a [4];
  logic signed [13:0] mul_b [4];
  logic signed [17:0] next_a [4];
  logic signed [13:0] next_b [4];
  sample_t            sum_rounded;

  assign u_re = 18'(x0_1.re) + 18'(sum_re);
  assign u_im = 18'(x0_1.im) + 18'(sum_im);
  assign v_re = 18'(x0_1.re) + 18'(x0_1.re) - 18'(sum_re);
  assign v_im = 18'(x0_1.im) + 18'(x0_1.im) - 18'(sum_im);
  assign coef_u = odd_power ? 14'sd3344 : 14'sd2365;
  assign coef_v = odd_power ? 14'sd1672 : 14'sd1182;
  assign coef_t = odd_power ? 14'sd2896 : 14'sd2048;

  // The radix-3 stage multiplies (v, t) of the low triple, then u of both
  // triples, then (v, t) of the high triple, so that the output sums of both
  // triples see the same multiplier lanes.
  always_comb begin
    if (mode != MODE_RADIX3) begin
      next_a[0] = 18'(dif_re);
      next_a[1] = 18'(dif_im);
      next_a[2] = 18'(dif_re);
      next_a[3] = 18'(dif_im);
      next_b[0] = w_re_1;
      next_b[1] = -w_im_1;
      next_b[2] = w_im_1;
      next_b[3] = w_re_1;
    end else if (pos_1 == 2'd0) begin
      next_a[0] = v_re;
      next_a[1] = v_im;
      next_a[2] = 18'(dif_re);
      next_a[3] = 18'(dif_im);
      next_b[0] = coef_v;
      next_b[1] = coef_v;
      next_b[2] = coef_t;
      next_b[3] = coef_t;
    end else if (pos_1 == 2'd1) begin
      next_a[0] = u_held_re;
      next_a[1] = u_held_im;
      next_a[2] = u_re;
      next_a[3] = u_im;
      next_b[0] = coef_u;
      next_b[1] = coef_u;
      next_b[2] = coef_u;
      next_b[3] = coef_u;
    end else begin
      next_a[0] = v_held_re;
      next_a[1] = v_held_im;
      next_a[2] = 18'(t_held_re);
      next_a[3] = 18'(t_held_im);
      next_b[0] = coef_v;
      next_b[1] = coef_v;
      next_b[2] = coef_t;
      next_b[3] = coef_t;
    end
  end

  always_comb begin
    if (shift) begin
      sum_rounded.re = sat16((21'(sum_re) + 21'sd1) >>> 1);
      sum_rounded.im = sat16((21'(sum_im) + 21'sd1) >>> 1);
    end else begin
      sum_rounded.re = sat16(21'(sum_re));
      sum_rounded.im = sat16(21'(sum_im));
    end
  end

  sample_t    sum_2;
  sample_t    sum_3;
  sample_t    sum_4;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic [1:0] pos_2;
  logic [1:0] pos_3;
  logic [1:0] pos_4;
  logic       u_load;
  logic       u_clk;
  logic       vt_load;
  logic       vt_clk;
  logic       prepare_clk;
  logic       product_clk;
  logic       round_clk;

  // radix-3 holds
  assign u_load = valid_1 && mode == MODE_RADIX3 && pos_1 == 2'd0;
  assign vt_load = valid_1 && mode == MODE_RADIX3 && pos_1 == 2'd1;

  clock_gate u_cg_u (
    .clk     (clk),
    .enable  (u_load),
    .scan_en (scan_en),
    .gclk    (u_clk)
  );

  clock_gate u_cg_vt (
    .clk     (clk),
    .enable  (vt_load),
    .scan_en (scan_en),
    .gclk    (vt_clk)
  );

  always_ff @(posedge u_clk) begin
    u_held_re <= u_re;
    u_held_im <= u_im;
  end

  always_ff @(posedge vt_clk) begin
    v_held_re <= v_re;
    v_held_im <= v_im;
    t_held_re <= dif_re;
    t_held_im <= dif_im;
  end

  // operands, products and rounded products
  clock_gate u_cg_prepare (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (prepare_clk)
  );

  clock_gate u_cg_product (
    .clk     (clk),
    .enable  (valid_2),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_cg_round (
    .clk     (clk),
    .enable  (valid_3),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge prepare_clk) begin
    mul_a <= next_a;
    mul_b <= next_b;
    sum_2 <= sum_rounded;
    pos_2 <= pos_1;
  end

  always_ff @(posedge product_clk) begin
    sum_3 <= sum_2;
    pos_3 <= pos_2;
  end

  always_ff @(posedge round_clk) begin
    sum_4 <= sum_3;
    pos_4 <= pos_3;
  end

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    valid_3 <= valid_2;
    valid_4 <= valid_3;
  end

  // multipliers
  logic signed [19:0] q [4];

  dft_multiplier u_multiplier (
    .product_clk  (product_clk),
    .round_clk    (round_clk),
    .complex_mode (mode != MODE_RADIX3),
    .shift        (shift),
    .a            (mul_a),
    .b            (mul_b),
    .q            (q)
  );

  // output assembly
  sample_t first_pair;
  sample_t second_pair;
  sample_t radix3_second;
  sample_t radix3_third;
  sample_t hold_a;
  sample_t hold_b;
  sample_t hold_c;

  assign first_pair.re = sat16(21'(q[0]));
  assign first_pair.im = sat16(21'(q[1]));
  assign second_pair.re = sat16(21'(q[2]));
  assign second_pair.im = sat16(21'(q[3]));

  // V in lanes 0 and 1, Z in lanes 2 and 3; the rotation of Z by -j (+j for
  // the inverse) swaps its parts
  always_comb begin
    if (INVERSE) begin
      radix3_second.re = sat16(21'(q[0]) - 21'(q[3]));
      radix3_second.im = sat16(21'(q[1]) + 21'(q[2]));
      radix3_third.re = sat16(21'(q[0]) + 21'(q[3]));
      radix3_third.im = sat16(21'(q[1]) - 21'(q[2]));
    end else begin
      radix3_second.re = sat16(21'(q[0]) + 21'(q[3]));
      radix3_second.im = sat16(21'(q[1]) - 21'(q[2]));
      radix3_third.re = sat16(21'(q[0]) - 21'(q[3]));
      radix3_third.im = sat16(21'(q[1]) + 21'(q[2]));
    end
  end

  // assembly holds
  logic hold_a_load;
  logic hold_b_load;
  logic hold_c_load;
  logic hold_a_clk;
  logic hold_b_clk;
  logic hold_c_clk;

  assign hold_a_load = valid_4 && (mode == MODE_RADIX3 ? pos_4 == 2'd2 : pos_4 == 2'd0);
  assign hold_b_load = valid_4 && pos_4 == 2'd0;
  assign hold_c_load = valid_4 && (mode == MODE_RADIX3 ? pos_4 == 2'd0 : pos_4 != 2'd0);

  clock_gate u_cg_hold_a (
    .clk     (clk),
    .enable  (hold_a_load),
    .scan_en (scan_en),
    .gclk    (hold_a_clk)
  );

  clock_gate u_cg_hold_b (
    .clk     (clk),
    .enable  (hold_b_load),
    .scan_en (scan_en),
    .gclk    (hold_b_clk)
  );

  clock_gate u_cg_hold_c (
    .clk     (clk),
    .enable  (hold_c_load),
    .scan_en (scan_en),
    .gclk    (hold_c_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    hold_a <= (mode == MODE_RADIX3) ? radix3_third : sum_4;
  end

  always_ff @(posedge hold_b_clk) begin
    hold_b <= (mode == MODE_RADIX3) ? radix3_second : first_pair;
  end

  always_ff @(posedge hold_c_clk) begin
    hold_c <= (mode == MODE_RADIX3) ? radix3_third : first_pair;
  end

  // The word goes to the register file in the cycle it is assembled.
  always_comb begin
    case (mode)
      MODE_WORD: wdata = {first_pair, sum_4};
      MODE_PAIR: wdata = (wr_pos == 2'd0) ? {sum_4, hold_a} : {hold_c, hold_b};
      default: begin
        case (wr_pos)
          2'd0: wdata = {second_pair, first_pair};
          2'd1: wdata = {radix3_second, hold_b};
          default: wdata = {hold_a, hold_c};
        endcase
      end
    endcase
  end

endmodule
