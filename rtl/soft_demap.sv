// Soft demapper. We pull every finished symbol of the inverse transform, one
// sample a cycle, and turn each sample into two QPSK LLRs or one pi/2-BPSK LLR:
// the component (or the derotated I+Q) is rounded right by the occasion's LLR
// shift, saturated to 8 bits and negated where the scrambling bit is 1. The
// scrambling sequence restarts at the first data symbol of every pass.
module soft_demap
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en = 1'b0,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  input  logic              in_avail,
  input  tag_t              in_tag,
  input  size_t             in_size,
  output logic              in_req,
  input  logic              in_valid,
  input  logic [2*SW-1:0]   in_data,
  input  logic              in_last,

  // free words of the decoder's LLR store
  input  logic [9:0]        llr_free,

  output logic              llr_valid,
  output logic [1:0]        llr_count,
  output logic [15:0]       llr_data,
  output tag_t              llr_tag,
  output logic              llr_last
);

  // We look at in_avail again only three cycles after a symbol's last pull.
  // By then out_avail has moved on, and the last sample has left the input
  // register, so the next symbol's parameters cannot overtake it.
  logic       pulling;
  logic [1:0] settle;
  logic [6:0] pull_count;
  logic [6:0] pull_end;
  logic       start;
  logic       llr_hold;

  assign start = in_avail && !pulling && settle == 2'd0 && !llr_hold;
  assign in_req = pulling;

  always_ff @(posedge clk) begin
    if (rst) begin
      pulling <= 1'b0;
      settle <= 2'd0;
      pull_count <= 7'd0;
    end else if (start) begin
      pulling <= 1'b1;
      pull_count <= 7'd0;
    end else if (pulling) begin
      pull_count <= pull_count + 7'd1;
      if (pull_count == pull_end) begin
        pulling <= 1'b0;
        settle <= 2'd3;
      end
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // The store takes all ceil(E/8) words of a polar occasion at its first
  // pass-1 LLR, so that symbol waits here until they are free. The inverse
  // transform and the combiner then stall behind it, never the store. The
  // room of each table slot is registered: the store's count only falls at
  // such an allocation, a few cycles after a start, and the next start
  // comes a whole symbol later.
  //
  // Our clock is gated while we idle, and a descriptor can take a table slot
  // meanwhile, so the room bits may be left from the slot's last occasion.
  // A first symbol therefore starts no earlier than the second edge of
  // in_avail, by which the room bits have been sampled again.
  logic [QDEPTH-1:0] llr_room;
  logic              avail_seen;

  always_ff @(posedge clk) begin
    for (int s = 0; s < QDEPTH; s++) begin
      llr_room[s] <= llr_free >= {1'b0, occ_table[s].n_llr[11:3]} + 10'(occ_table[s].n_llr[2:0] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_seen <= 1'b0;
    end else begin
      avail_seen <= in_avail;
    end
  end

  assign llr_hold = in_tag.pass == PASS_1 && in_tag.data_index == 4'd0
                    && occ_table[in_tag.slot].rm_bits == 4'd0 && !(llr_room[in_tag.slot] && avail_seen);

  // The symbol's parameters are taken when its pull starts and stay until the
  // next start, which is later than its last sample.
  tag_t        sym_tag;
  logic        sym_bpsk;
  logic [2:0]  sym_shift;
  logic [30:0] sym_c_init;
  logic        restart;
  occ_t        start_occ;
  logic        sym_clk;

  assign start_occ = occ_table[in_tag.slot];

  clock_gate u_cg_sym (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (sym_clk)
  );

  always_ff @(posedge sym_clk) begin
    sym_tag <= in_tag;
    pull_end <= 7'(n_sc(in_size) - 1);
    sym_bpsk <= start_occ.pi2bpsk;
    sym_shift <= start_occ.llr_shift;
    sym_c_init <= {start_occ.rnti, 5'd0, start_occ.n_id};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= start && in_tag.data_index == 4'd0;
    end
  end

  // input register
  logic            s0_valid;
  logic [2*SW-1:0] s0_data;
  logic            s0_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s0_data <= in_data;
      s0_last <= in_last;
    end
  end

  // scrambling bits of the sample in the input register
  logic [1:0] c_bits;
  logic       take;

  assign take = s0_valid && !restart;

  demap_gold u_gold (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (restart),
    .c_init   (sym_c_init),
    .step_one (take && sym_bpsk),
    .step_two (take && !sym_bpsk),
    .bits     (c_bits)
  );

  // stage 1: component or derotated sum
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic               odd;
  logic               s1_valid;
  logic               s1_bpsk;
  logic               s1_last;
  logic [3:0]         s1_shift;
  logic [1:0]         s1_c;
  tag_t               s1_tag;
  logic signed [16:0] s1_a;
  logic signed [16:0] s1_b;

  assign in_i = s0_data[SW-1:0];
  assign in_q = s0_data[2*SW-1:SW];

  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
    end else if (s0_valid) begin
      odd <= s0_last ? 1'b0 : !odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  // One adder serves every case: I alone for QPSK, Q + I and Q - I (as
  // Q + ~I + 1) for the even and odd pi/2-BPSK samples.
  logic [16:0] q_term;
  logic [16:0] i_term;
  logic        negate_i;

  assign negate_i = sym_bpsk && odd;
  assign q_term = sym_bpsk ? 17'(in_q) : 17'd0;
  assign i_term = 17'(in_i) ^ {17{negate_i}};

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_bpsk <= sym_bpsk;
      s1_last <= s0_last && sym_tag.last_of_pass;
      s1_tag <= sym_tag;
      s1_c <= c_bits;
      s1_b <= 17'(in_q);
      s1_a <= q_term + i_term + 17'(negate_i);
      s1_shift <= {1'b0, sym_shift} + 4'(sym_bpsk);
    end
  end

  // stage 2: rounding constant
  logic               s2_valid;
  logic               s2_bpsk;
  logic               s2_last;
  logic [3:0]         s2_shift;
  logic [1:0]         s2_c;
  tag_t               s2_tag;
  logic signed [17:0] s2_a;
  logic signed [17:0] s2_b;
  logic [16:0]        half;

  always_comb begin
    half = 17'd0;
    if (s1_shift != 4'd0) begin
      half[5'(s1_shift) - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_bpsk <= s1_bpsk;
      s2_last <= s1_last;
      s2_shift <= s1_shift;
      s2_c <= s1_c;
      s2_tag <= s1_tag;
      s2_a <= 18'(s1_a) + 18'(signed'({1'b0, half}));
      s2_b <= 18'(s1_b) + 18'(signed'({1'b0, half}));
    end
  end

  // stage 3: shift and saturate
  logic               s3_valid;
  logic               s3_bpsk;
  logic               s3_last;
  logic [1:0]         s3_c;
  tag_t               s3_tag;
  logic signed [7:0]  s3_a;
  logic signed [7:0]  s3_b;
  logic signed [17:0] shifted_a;
  logic signed [17:0] shifted_b;

  assign shifted_a = s2_a >>> s2_shift;
  assign shifted_b = s2_b >>> s2_shift;

  function automatic logic signed [7:0] sat8(input logic signed [17:0] value);
    if (value > 18'sd127) begin
      return 8'sd127;
    end
    if (value < -18'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_bpsk <= s2_bpsk;
      s3_last <= s2_last;
      s3_c <= s2_c;
      s3_tag <= s2_tag;
      s3_a <= sat8(shifted_a);
      s3_b <= sat8(shifted_b);
    end
  end

  // stage 4: descrambling, where -128 turns into 127
  function automatic logic [7:0] descramble(input logic signed [7:0] value, input logic c);
    if (!c) begin
      return value;
    end
    if (value == -8'sd128) begin
      return 8'd127;
    end
    return -value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      llr_count <= s3_bpsk ? 2'd1 : 2'd2;
      llr_data[7:0] <= descramble(s3_a, s3_c[0]);
      llr_data[15:8] <= s3_bpsk ? 8'd0 : descramble(s3_b, s3_c[1]);
      llr_tag <= s3_tag;
      llr_last <= s3_last;
    end
  end

  assign active = in_avail || pulling || settle != 2'd0 || restart || in_valid || s0_valid
                  || s1_valid || s2_valid || s3_valid || llr_valid;

endmodule
