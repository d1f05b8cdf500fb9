// Covariance accumulator of both passes. Each new residual group is registered
// and multiplied with itself and with the earlier antennas of its RE, and the
// products are added into 44-bit sums in the cycle after the multipliers' first
// stage. At one lane two cross multipliers serve the six cross terms, because
// the product of antenna 3 with antenna 2 waits a cycle, when the next RE's
// antenna 0 needs only its square. At the end of a hop the sums move to a
// holding register that drives the cov bus, so the next hop starts at once.
module est_cov
  import pucch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic [1:0]                 in_group,
  input  logic [36*LANES-1:0]        in_data,
  input  logic                       in_last_ant,
  input  logic                       in_last_of_hop,
  input  job_t                       in_meta,
  input  logic                       in_from_res,

  output logic                       cov_valid,
  input  logic                       cov_ready,
  output logic [COV_TERMS*ACC_W-1:0] cov_data,
  output logic [10:0]                cov_count,
  output job_t                       cov_job,

  output logic                       ret_end,
  output logic                       hop_ending,
  output logic                       busy
);

  localparam int EW = 18;
  localparam int PW = 2 * EW + 1;
  localparam int CROSS = ANTENNAS * (ANTENNAS - 1) / 2;

  // input register, so that the multipliers start from flops next to them
  logic                valid_0;
  logic [1:0]          group_0;
  logic [36*LANES-1:0] data_0;
  logic                last_ant_0;
  logic                last_hop_0;
  logic                from_res_0;
  logic                input_load;
  logic                clk_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  // The input register is read only under valid_0, and at one lane also by
  // the deferred product in the cycle after antenna 3.
  clock_gate u_cg_input (.clk(clk), .enable(input_load), .scan_en(scan_en), .gclk(clk_input));

  always_ff @(posedge clk_input) begin
    group_0 <= in_group;
    data_0 <= in_data;
    last_ant_0 <= in_last_ant;
    last_hop_0 <= in_last_of_hop;
    from_res_0 <= in_from_res;
  end

  // new residuals and the earlier antennas of the RE
  logic signed [EW-1:0] new_i [LANES];
  logic signed [EW-1:0] new_q [LANES];
  logic signed [EW-1:0] kept_i [ANTENNAS-1];
  logic signed [EW-1:0] kept_q [ANTENNAS-1];
  logic [1:0]           base;

  assign base = 2'(32'(group_0) * LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      new_i[l] = data_0[36*l +: EW];
      new_q[l] = data_0[36*l+EW +: EW];
    end
  end

  // The last antenna is never a partner of a later one, so it is not kept.
  for (genvar a = 0; a < ANTENNAS - 1; a++) begin : g_kept
    logic                 kept_load;
    logic                 clk_kept;
    logic signed [EW-1:0] value_i;
    logic signed [EW-1:0] value_q;

    assign kept_load = valid_0 & (32'(group_0) == a / LANES);

    clock_gate u_cg_kept (.clk(clk), .enable(kept_load), .scan_en(scan_en), .gclk(clk_kept));

    always_ff @(posedge clk_kept) begin
      value_i <= new_i[a % LANES];
      value_q <= new_q[a % LANES];
    end

    assign kept_i[a] = value_i;
    assign kept_q[a] = value_q;
  end

  // sums, and the updates that the multiplier front end hands over each cycle
  logic signed [ACC_W-1:0] acc_diag [ANTENNAS];
  logic signed [ACC_W-1:0] acc_re [CROSS];
  logic signed [ACC_W-1:0] acc_im [CROSS];
  logic                    fresh_diag [ANTENNAS];
  logic                    fresh_cross [CROSS];
  logic                    update_diag [ANTENNAS];
  logic                    update_cross [CROSS];
  logic                    final_diag [ANTENNAS];
  logic                    final_cross [CROSS];
  logic signed [ACC_W-1:0] sum_diag [ANTENNAS];
  logic signed [ACC_W-1:0] sum_re [CROSS];
  logic signed [ACC_W-1:0] sum_im [CROSS];
  logic                    done_re;
  logic                    done_hop;
  logic                    done_res;
  logic                    closing;

  assign closing = done_re & done_hop;

  if (LANES == 1) begin : g_single
    // cross term index: (1,0) 0, (2,0) 1, (2,1) 2, (3,0) 3, (3,1) 4, (3,2) 5
    logic defer;
    logic defer_hop;
    logic defer_res;
    logic multiply_load;
    logic clk_multiply;
    logic cross_y_load;
    logic clk_cross_y;

    always_ff @(posedge clk) begin
      if (rst) begin
        defer <= 1'b0;
      end else begin
        defer <= valid_0 & (group_0 == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_0 && group_0 == 2'd3) begin
        defer_hop <= last_hop_0;
        defer_res <= from_res_0;
      end
    end

    // Multiplier X: the new antenna with antenna 0, or the deferred (3,2). Its
    // operands are picked as the group enters the input register, so that no
    // multiplexer sits in front of the multiplier.
    logic signed [EW-1:0] x_a_i;
    logic signed [EW-1:0] x_a_q;
    logic signed [EW-1:0] x_b_i;
    logic signed [EW-1:0] x_b_q;
    logic signed [PW-1:0] x_re;
    logic signed [PW-1:0] x_im;
    logic                 x_valid;
    logic [2:0]           x_term;
    logic                 x_final;
    logic                 x_hop;
    logic                 x_res;
    logic                 defer_next;
    logic                 first_now;

    assign defer_next = valid_0 & (group_0 == 2'd3);
    assign first_now = valid_0 & (group_0 == 2'd0);
    assign input_load = in_valid | defer_next;

    // multiplier X and the squares, and multiplier Y for antennas 2 and 3
    assign multiply_load = valid_0 | defer;
    assign cross_y_load = valid_0 & group_0[1];

    clock_gate u_cg_multiply (.clk(clk), .enable(multiply_load), .scan_en(scan_en), .gclk(clk_multiply));
    clock_gate u_cg_cross_y (.clk(clk), .enable(cross_y_load), .scan_en(scan_en), .gclk(clk_cross_y));

    always_ff @(posedge clk_input) begin
      x_a_i <= defer_next ? new_i[0] : in_data[EW-1:0];
      x_a_q <= defer_next ? new_q[0] : in_data[2*EW-1:EW];
      if (defer_next) begin
        x_b_i <= kept_i[2];
        x_b_q <= kept_q[2];
      end else if (first_now) begin
        x_b_i <= new_i[0];
        x_b_q <= new_q[0];
      end else begin
        x_b_i <= kept_i[0];
        x_b_q <= kept_q[0];
      end
    end

    est_cmul #(.AW(EW), .BW(EW), .DW(1), .PW(PW), .CONJ(1'b1), .OUT_REG(1'b0)) u_cross_x (
      .clk   (clk_multiply),
      .a_i   (x_a_i),
      .a_q   (x_a_q),
      .b_i   (x_b_i),
      .b_q   (x_b_q),
      .add_i (1'b0),
      .add_q (1'b0),
      .p_i   (x_re),
      .p_q   (x_im)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        x_valid <= 1'b0;
      end else begin
        x_valid <= defer | (valid_0 & (group_0 != 2'd0));
      end
    end

    always_ff @(posedge clk_multiply) begin
      x_final <= defer;
      x_hop <= defer_hop;
      x_res <= defer_res;
      if (defer) begin
        x_term <= 3'd5;
      end else begin
        case (group_0)
          2'd1: x_term <= 3'd0;
          2'd2: x_term <= 3'd1;
          default: x_term <= 3'd3;
        endcase
      end
    end

    // multiplier Y: antennas 2 and 3 with antenna 1
    logic signed [PW-1:0] y_re;
    logic signed [PW-1:0] y_im;
    logic                 y_valid;
    logic [2:0]           y_term;

    est_cmul #(.AW(EW), .BW(EW), .DW(1), .PW(PW), .CONJ(1'b1), .OUT_REG(1'b0)) u_cross_y (
      .clk   (clk_cross_y),
      .a_i   (new_i[0]),
      .a_q   (new_q[0]),
      .b_i   (kept_i[1]),
      .b_q   (kept_q[1]),
      .add_i (1'b0),
      .add_q (1'b0),
      .p_i   (y_re),
      .p_q   (y_im)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        y_valid <= 1'b0;
      end else begin
        y_valid <= valid_0 & group_0[1];
      end
    end

    always_ff @(posedge clk_cross_y) begin
      y_term <= group_0[0] ? 3'd4 : 3'd2;
    end

    // squares
    logic signed [PW-1:0] d_value;
    logic signed [2*EW-1:0] product_i;
    logic signed [2*EW-1:0] product_q;
    logic [2*EW-2:0]        square_i;
    logic [2*EW-2:0]        square_q;
    logic                   d_valid;
    logic [1:0]             d_term;

    assign product_i = new_i[0] * new_i[0];
    assign product_q = new_q[0] * new_q[0];

    always_ff @(posedge clk_multiply) begin
      square_i <= product_i[2*EW-2:0];
      square_q <= product_q[2*EW-2:0];
    end

    assign d_value = PW'(square_i) + PW'(square_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        d_valid <= 1'b0;
      end else begin
        d_valid <= valid_0;
      end
    end

    always_ff @(posedge clk_multiply) begin
      d_term <= group_0;
    end

    // one adder per multiplier; a product of the next hop in the closing cycle adds to zero
    logic signed [ACC_W-1:0] x_base_re;
    logic signed [ACC_W-1:0] x_base_im;
    logic signed [ACC_W-1:0] y_base_re;
    logic signed [ACC_W-1:0] y_base_im;
    logic signed [ACC_W-1:0] x_sum_re;
    logic signed [ACC_W-1:0] x_sum_im;
    logic signed [ACC_W-1:0] y_sum_re;
    logic signed [ACC_W-1:0] y_sum_im;
    logic signed [ACC_W-1:0] d_sum;
    logic                    x_zero;
    logic                    y_zero;
    logic                    d_zero;

    assign x_zero = fresh_cross[x_term] | (closing & !x_final);
    assign y_zero = fresh_cross[y_term] | closing;
    assign d_zero = fresh_diag[d_term] | closing;
    assign x_base_re = x_zero ? '0 : acc_re[x_term];
    assign x_base_im = x_zero ? '0 : acc_im[x_term];
    assign y_base_re = y_zero ? '0 : acc_re[y_term];
    assign y_base_im = y_zero ? '0 : acc_im[y_term];
    assign x_sum_re = x_base_re + ACC_W'(x_re);
    assign x_sum_im = x_base_im + ACC_W'(x_im);
    assign y_sum_re = y_base_re + ACC_W'(y_re);
    assign y_sum_im = y_base_im + ACC_W'(y_im);
    assign d_sum = (d_zero ? '0 : acc_diag[d_term]) + ACC_W'(d_value);

    always_comb begin
      for (int a = 0; a < ANTENNAS; a++) begin
        update_diag[a] = d_valid & (d_term == 2'(a));
        final_diag[a] = 1'b0;
        sum_diag[a] = d_sum;
      end
      for (int c = 0; c < CROSS; c++) begin
        if (c == 2 || c == 4) begin
          update_cross[c] = y_valid & (y_term == 3'(c));
          sum_re[c] = y_sum_re;
          sum_im[c] = y_sum_im;
        end else begin
          update_cross[c] = x_valid & (x_term == 3'(c));
          sum_re[c] = x_sum_re;
          sum_im[c] = x_sum_im;
        end
        final_cross[c] = c == 5;
      end
    end

    assign done_re = x_valid & x_final;
    assign done_hop = x_hop;
    assign done_res = x_res;

    assign busy = in_valid | valid_0 | defer | x_valid | y_valid | d_valid | cov_valid | ret_end;
  end else begin : g_full
    // every product of the group at once, one adder per term
    logic signed [PW-1:0] diag [LANES];
    logic signed [PW-1:0] cross_i [LANES][ANTENNAS];
    logic signed [PW-1:0] cross_q [LANES][ANTENNAS];
    logic                 valid_1;
    logic [1:0]           group_1;
    logic                 last_ant_1;
    logic                 hop_1;
    logic                 res_1;

    assign input_load = in_valid;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic signed [PW-1:0] diag_q;

      est_cmul #(.AW(EW), .BW(EW), .DW(1), .PW(PW), .CONJ(1'b1), .OUT_REG(1'b0)) u_diag (
        .clk   (clk),
        .a_i   (new_i[l]),
        .a_q   (new_q[l]),
        .b_i   (new_i[l]),
        .b_q   (new_q[l]),
        .add_i (1'b0),
        .add_q (1'b0),
        .p_i   (diag[l]),
        .p_q   (diag_q)
      );

      for (genvar j = 0; j < ANTENNAS - LANES + l; j++) begin : g_partner
        logic signed [EW-1:0] partner_i;
        logic signed [EW-1:0] partner_q;

        // a partner of this group sits in a lower lane; one of an earlier group is kept
        always_comb begin
          partner_i = kept_i[j];
          partner_q = kept_q[j];
          for (int m = 0; m < l; m++) begin
            if (32'(base) + m == j) begin
              partner_i = new_i[m];
              partner_q = new_q[m];
            end
          end
        end

        est_cmul #(.AW(EW), .BW(EW), .DW(1), .PW(PW), .CONJ(1'b1), .OUT_REG(1'b0)) u_cross (
          .clk   (clk),
          .a_i   (new_i[l]),
          .a_q   (new_q[l]),
          .b_i   (partner_i),
          .b_q   (partner_q),
          .add_i (1'b0),
          .add_q (1'b0),
          .p_i   (cross_i[l][j]),
          .p_q   (cross_q[l][j])
        );
      end

      for (genvar j = ANTENNAS - LANES + l; j < ANTENNAS; j++) begin : g_unused
        assign cross_i[l][j] = '0;
        assign cross_q[l][j] = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_1 <= 1'b0;
      end else begin
        valid_1 <= valid_0;
      end
    end

    always_ff @(posedge clk) begin
      group_1 <= group_0;
      last_ant_1 <= last_ant_0;
      hop_1 <= last_hop_0;
      res_1 <= from_res_0;
    end

    always_comb begin
      for (int a = 0; a < ANTENNAS; a++) begin
        update_diag[a] = valid_1 & (32'(group_1) == a / LANES);
        final_diag[a] = last_ant_1;
        sum_diag[a] = (fresh_diag[a] ? '0 : acc_diag[a]) + ACC_W'(diag[a % LANES]);
      end
      for (int i = 1; i < ANTENNAS; i++) begin
        for (int j = 0; j < i; j++) begin
          update_cross[i*(i-1)/2+j] = valid_1 & (32'(group_1) == i / LANES);
          final_cross[i*(i-1)/2+j] = last_ant_1;
          sum_re[i*(i-1)/2+j] = (fresh_cross[i*(i-1)/2+j] ? '0 : acc_re[i*(i-1)/2+j])
                              + ACC_W'(cross_i[i % LANES][j]);
          sum_im[i*(i-1)/2+j] = (fresh_cross[i*(i-1)/2+j] ? '0 : acc_im[i*(i-1)/2+j])
                              + ACC_W'(cross_q[i % LANES][j]);
        end
      end
    end

    assign done_re = valid_1 & last_ant_1;
    assign done_hop = hop_1;
    assign done_res = res_1;

    assign busy = in_valid | valid_0 | valid_1 | cov_valid | ret_end;
  end

  // sums, one gate per term
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_acc_diag
    logic                    clk_term;
    logic signed [ACC_W-1:0] term;

    clock_gate u_cg_term (.clk(clk), .enable(update_diag[a]), .scan_en(scan_en), .gclk(clk_term));

    always_ff @(posedge clk_term) begin
      term <= sum_diag[a];
    end

    assign acc_diag[a] = term;
  end

  for (genvar c = 0; c < CROSS; c++) begin : g_acc_cross
    logic                    clk_term;
    logic signed [ACC_W-1:0] term_re;
    logic signed [ACC_W-1:0] term_im;

    clock_gate u_cg_term (.clk(clk), .enable(update_cross[c]), .scan_en(scan_en), .gclk(clk_term));

    always_ff @(posedge clk_term) begin
      term_re <= sum_re[c];
      term_im <= sum_im[c];
    end

    assign acc_re[c] = term_re;
    assign acc_im[c] = term_im;
  end

  // first-RE flags
  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      if (rst) begin
        fresh_diag[a] <= 1'b1;
      end else if (closing) begin
        fresh_diag[a] <= !(update_diag[a] && !final_diag[a]);
      end else if (update_diag[a]) begin
        fresh_diag[a] <= 1'b0;
      end
    end
    for (int c = 0; c < CROSS; c++) begin
      if (rst) begin
        fresh_cross[c] <= 1'b1;
      end else if (closing) begin
        fresh_cross[c] <= !(update_cross[c] && !final_cross[c]);
      end else if (update_cross[c]) begin
        fresh_cross[c] <= 1'b0;
      end
    end
  end

  // hop metadata, taken with the hop's last group
  job_t        hop_job;
  logic [10:0] count;
  logic        hop_job_load;
  logic        clk_hop_job;

  assign hop_job_load = in_valid & in_last_of_hop;

  clock_gate u_cg_hop_job (.clk(clk), .enable(hop_job_load), .scan_en(scan_en), .gclk(clk_hop_job));

  always_ff @(posedge clk_hop_job) begin
    hop_job <= in_meta;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 11'd0;
    end else if (done_re) begin
      count <= closing ? 11'd0 : count + 11'd1;
    end
  end

  // a hop's last group is in the pipeline and its sums are not yet held
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_ending <= 1'b0;
    end else if (in_valid && in_last_of_hop) begin
      hop_ending <= 1'b1;
    end else if (closing) begin
      hop_ending <= 1'b0;
    end
  end

  // holding register on the cov bus
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_valid <= 1'b0;
    end else if (closing) begin
      cov_valid <= 1'b1;
    end else if (cov_ready) begin
      cov_valid <= 1'b0;
    end
  end

  logic clk_held;

  clock_gate u_cg_held (.clk(clk), .enable(closing), .scan_en(scan_en), .gclk(clk_held));

  always_ff @(posedge clk_held) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      cov_data[ACC_W*a +: ACC_W] <= (update_diag[a] && final_diag[a]) ? sum_diag[a] : acc_diag[a];
    end
    for (int c = 0; c < CROSS; c++) begin
      cov_data[ACC_W*(ANTENNAS+2*c) +: ACC_W] <= (update_cross[c] && final_cross[c]) ? sum_re[c] : acc_re[c];
      cov_data[ACC_W*(ANTENNAS+2*c+1) +: ACC_W] <= (update_cross[c] && final_cross[c]) ? sum_im[c] : acc_im[c];
    end
    cov_count <= count + 11'd1;
    cov_job <= hop_job;
  end

  // the last term of a residual RE has been added
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_end <= 1'b0;
    end else begin
      ret_end <= done_re & done_res;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && closing) begin
      assert (!cov_valid || cov_ready)
        else $error("est_cov: hop closed while the previous covariance still waits");
    end
  end

endmodule
