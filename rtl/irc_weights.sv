// MMSE-IRC weights of one hop. A small engine with two 25x25 multipliers
// normalizes the covariance, factors it (Cholesky), inverts the factor and
// forms P = R^-1 in 18 bits. Then every eight cycles one subcarrier enters a
// fixed pipeline: two complex lanes form G = P h, the engine multipliers form
// K + Re(h^H G) and later W = G / (K + Re(h^H G)), and the word is written to
// the weight memory between the combiner's reads.
module irc_weights
  import pucch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en = 1'b0,
  output logic                       active,
  input  occ_t [QDEPTH-1:0]          occ_table,

  input  logic                       cov_valid,
  output logic                       cov_ready,
  input  logic [COV_TERMS*ACC_W-1:0] cov_data,
  input  logic [10:0]                cov_count,
  input  job_t                       cov_job,

  output logic                       ce_rd_valid,
  output logic [7:0]                 ce_rd_addr,
  input  logic                       ce_rd_ready,
  input  logic                       ce_rvalid,
  input  logic [RE_W-1:0]            ce_rdata,

  // weight reads for the combiner, always granted
  input  logic                       w_rd_valid,
  input  logic [7:0]                 w_rd_addr,
  output logic                       w_rvalid,
  output logic [RE_W-1:0]            w_rdata,
  output logic [1:0][4:0]            w_shift,

  output logic                       done,
  output job_t                       done_job,

  // subcarriers written so far of the hop in hand
  output logic                       progress_valid,
  output job_t                       progress_job,
  output logic [7:0]                 progress_count
);

  localparam int BW = 25;
  localparam int AW = 56;
  localparam logic [47:0] DEN_MAX = '1;
  localparam logic [47:0] DQ_MIN = 48'd1 << 26;

  // operand codes of the two read ports (complex pairs)
  localparam logic [4:0] C_PAIR0 = 5'd4;
  localparam logic [4:0] C_PAIRS = 5'd10;
  localparam logic [4:0] C_MANT0 = 5'd11;
  localparam logic [4:0] C_COUNT = 5'd15;
  localparam logic [4:0] C_LOAD  = 5'd16;
  localparam logic [4:0] C_TRACE = 5'd17;
  localparam logic [4:0] C_ZERO  = 5'd18;
  localparam logic [4:0] C_RMC   = 5'd19;
  localparam logic [4:0] C_G     = 5'd20;
  localparam logic [4:0] C_H     = 5'd21;
  localparam logic [4:0] C_RM    = 5'd22;
  localparam logic [4:0] C_P23   = 5'd23;

  // multiplier operand patterns (A product, B product)
  typedef enum logic [2:0] {
    PT_SQ,
    PT_RR_II,
    PT_IR_RI,
    PT_RI_IR,
    PT_RR_IR,
    PT_RR_RI,
    PT_RR_RR,
    PT_IR_IR
  } pattern_t;

  // where the two products go
  typedef enum logic [2:0] {
    AC_NONE,
    AC_SPLIT,
    AC_SUM0,
    AC_SUM1,
    AC_GAMMA
  } acc_mode_t;

  // what the write-back stage does
  typedef enum logic [3:0] {
    WB_NONE,
    WB_SQRT,
    WB_PAIR,
    WB_PDIAG,
    WB_PLOW,
    WB_OR,
    WB_TRACE,
    WB_OFFSET,
    WB_WEIGHT
  } wb_kind_t;

  // solver program
  typedef enum logic [3:0] {
    OP_DQ,
    OP_N,
    OP_WAIT,
    OP_LS,
    OP_S,
    OP_AS,
    OP_PD1,
    OP_EXP,
    OP_PD2,
    OP_PO,
    OP_TC,
    OP_KO,
    OP_END
  } op_kind_t;

  typedef struct packed {
    op_kind_t   kind;
    logic [1:0] i;
    logic [1:0] j;
    logic       drain;
  } op_t;

  function automatic op_t op_at(input logic [5:0] pc);
    case (pc)
      6'd0:  op_at = '{OP_DQ,   2'd0, 2'd0, 1'b1};
      6'd1:  op_at = '{OP_N,    2'd1, 2'd0, 1'b0};
      6'd2:  op_at = '{OP_N,    2'd2, 2'd0, 1'b0};
      6'd3:  op_at = '{OP_N,    2'd3, 2'd0, 1'b0};
      6'd4:  op_at = '{OP_WAIT, 2'd0, 2'd0, 1'b1};
      6'd5:  op_at = '{OP_LS,   2'd1, 2'd0, 1'b0};
      6'd6:  op_at = '{OP_LS,   2'd2, 2'd0, 1'b0};
      6'd7:  op_at = '{OP_LS,   2'd3, 2'd0, 1'b0};
      6'd8:  op_at = '{OP_DQ,   2'd1, 2'd1, 1'b1};
      6'd9:  op_at = '{OP_N,    2'd2, 2'd1, 1'b0};
      6'd10: op_at = '{OP_N,    2'd3, 2'd1, 1'b0};
      6'd11: op_at = '{OP_WAIT, 2'd1, 2'd1, 1'b1};
      6'd12: op_at = '{OP_LS,   2'd2, 2'd1, 1'b0};
      6'd13: op_at = '{OP_LS,   2'd3, 2'd1, 1'b0};
      6'd14: op_at = '{OP_DQ,   2'd2, 2'd2, 1'b1};
      6'd15: op_at = '{OP_N,    2'd3, 2'd2, 1'b0};
      6'd16: op_at = '{OP_WAIT, 2'd2, 2'd2, 1'b1};
      6'd17: op_at = '{OP_LS,   2'd3, 2'd2, 1'b0};
      6'd18: op_at = '{OP_DQ,   2'd3, 2'd3, 1'b1};
      6'd19: op_at = '{OP_WAIT, 2'd3, 2'd3, 1'b1};
      // S(i,j) replaces L(i,j) once no other S of row i reads it
      6'd20: op_at = '{OP_S,    2'd1, 2'd0, 1'b1};
      6'd21: op_at = '{OP_AS,   2'd1, 2'd0, 1'b1};
      6'd22: op_at = '{OP_S,    2'd2, 2'd0, 1'b1};
      6'd23: op_at = '{OP_S,    2'd2, 2'd1, 1'b0};
      6'd24: op_at = '{OP_AS,   2'd2, 2'd0, 1'b1};
      6'd25: op_at = '{OP_AS,   2'd2, 2'd1, 1'b0};
      6'd26: op_at = '{OP_S,    2'd3, 2'd0, 1'b1};
      6'd27: op_at = '{OP_S,    2'd3, 2'd1, 1'b0};
      6'd28: op_at = '{OP_S,    2'd3, 2'd2, 1'b0};
      6'd29: op_at = '{OP_AS,   2'd3, 2'd0, 1'b1};
      6'd30: op_at = '{OP_AS,   2'd3, 2'd1, 1'b0};
      6'd31: op_at = '{OP_AS,   2'd3, 2'd2, 1'b0};
      6'd32: op_at = '{OP_PD1,  2'd0, 2'd0, 1'b1};
      6'd33: op_at = '{OP_PD1,  2'd1, 2'd1, 1'b0};
      6'd34: op_at = '{OP_PD1,  2'd2, 2'd2, 1'b0};
      6'd35: op_at = '{OP_PD1,  2'd3, 2'd3, 1'b0};
      6'd36: op_at = '{OP_EXP,  2'd0, 2'd0, 1'b1};
      6'd37: op_at = '{OP_KO,   2'd0, 2'd0, 1'b0};
      6'd38: op_at = '{OP_PD2,  2'd0, 2'd0, 1'b0};
      6'd39: op_at = '{OP_PD2,  2'd1, 2'd1, 1'b0};
      6'd40: op_at = '{OP_PD2,  2'd2, 2'd2, 1'b0};
      6'd41: op_at = '{OP_PD2,  2'd3, 2'd3, 1'b0};
      6'd42: op_at = '{OP_PO,   2'd1, 2'd0, 1'b0};
      6'd43: op_at = '{OP_PO,   2'd2, 2'd0, 1'b0};
      6'd44: op_at = '{OP_PO,   2'd2, 2'd1, 1'b0};
      6'd45: op_at = '{OP_PO,   2'd3, 2'd0, 1'b0};
      6'd46: op_at = '{OP_PO,   2'd3, 2'd1, 1'b0};
      6'd47: op_at = '{OP_PO,   2'd3, 2'd2, 1'b0};
      // the diagonal of P was written at least six cycles before
      6'd48: op_at = '{OP_TC,   2'd0, 2'd0, 1'b0};
      default: op_at = '{OP_END, 2'd0, 2'd0, 1'b1};
    endcase
  endfunction

  // pair code of lower-triangle entry (i, j), i > j
  function automatic logic [4:0] pair(input logic [1:0] i, input logic [1:0] j);
    logic [2:0] base;
    case (i)
      2'd1: base = 3'd0;
      2'd2: base = 3'd1;
      default: base = 3'd3;
    endcase
    pair = C_PAIR0 + 5'(base) + 5'(j);
  endfunction

  // bank slot of the real part of pair code 4 to 9
  function automatic logic [3:0] re_slot(input logic [4:0] code);
    re_slot = {code[2:0] - 3'd4, 1'b0} + 4'd4;
  endfunction

  // saturation of a write-back result
  function automatic logic signed [BW-1:0] sat25(input logic signed [AW:0] value);
    if (value > (AW+1)'(16777215)) begin
      sat25 = 25'sd16777215;
    end else if (value < -(AW+1)'(16777216)) begin
      sat25 = -25'sd16777216;
    end else begin
      sat25 = value[BW-1:0];
    end
  endfunction

  // symmetric, so that every entry of P can be negated in 18 bits
  function automatic logic signed [17:0] sat18(input logic signed [AW:0] value);
    if (value > (AW+1)'(131071)) begin
      sat18 = 18'sd131071;
    end else if (value < -(AW+1)'(131071)) begin
      sat18 = -18'sd131071;
    end else begin
      sat18 = value[17:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [AW:0] value);
    if (value > (AW+1)'(32767)) begin
      sat16 = 16'sd32767;
    end else if (value < -(AW+1)'(32768)) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [6:0] length64(input logic [63:0] value);
    length64 = '0;
    for (int n = 0; n < 64; n++) begin
      if (value[n]) begin
        length64 = 7'(n + 1);
      end
    end
  endfunction

  // hop state
  typedef enum logic [2:0] {
    HOP_IDLE,
    HOP_SCALE,
    HOP_SOLVE,
    HOP_WEIGHTS,
    HOP_FINISH
  } hop_state_t;

  hop_state_t        state;
  job_t              job;
  logic [10:0]       count;
  logic [15:0]       load;
  logic [7:0]        size_m;
  logic [4:0]        load_step;
  logic [26:0]       count_load;
  logic [45:0]       top_or;
  logic signed [6:0] cov_shift;

  // engine storage
  logic signed [BW-1:0] bank [16];
  logic [23:0]          m_mant [4];
  logic [5:0]           m_exp [4];
  logic [3:0]           m_valid;
  logic [3:0]           pivot_ready;
  logic [23:0]          rm_count;
  logic [5:0]           exp_count;
  logic signed [17:0]   p_diag [4];
  logic signed [17:0]   p_re [6];
  logic signed [17:0]   p_im [6];
  logic [51:0]          p_or;
  logic [5:0]           p_exp;
  logic signed [7:0]    safe_shift;
  logic [4:0]           shift;

  // solver state
  logic [5:0]  op_pc;
  logic [2:0]  term;
  op_t         op;
  logic [2:0]  term_count;
  logic        issue;
  logic        pipe_busy;

  // issue bundle
  logic [4:0]  x_code;
  logic [4:0]  y_code;
  pattern_t    pattern;
  acc_mode_t   acc_mode;
  logic        neg_a;
  logic        neg_b;
  logic        first;
  wb_kind_t    wb_kind;
  logic [4:0]  wb_dst;
  logic [6:0]  wb_shift;
  logic        wb_neg;
  logic [1:0]  wb_index;

  // term decoder of the solver
  logic [1:0] k_dq;
  logic [1:0] k_n;
  logic [1:0] k_s;
  logic [1:0] k_p;
  logic       imag_n;
  logic       imag_s;

  assign k_dq = 2'(term - 3'd1);
  assign k_n = 2'((term - 3'd2) >> 1);
  assign imag_n = term[0];
  assign k_s = op.j + 2'd1 + 2'((term - 3'd1) >> 1);
  assign imag_s = ~term[0];
  assign k_p = op.i + 2'd1 + 2'((term - 3'd1) >> 1);

  logic signed [7:0] ko_shift;
  assign ko_shift = 8'(p_exp) + 8'(exp_count) - 8'(cov_shift) + 8'sd8;

  always_comb begin
    term_count = 3'd1;
    x_code = C_ZERO;
    y_code = C_ZERO;
    pattern = PT_RR_II;
    acc_mode = AC_NONE;
    neg_a = 1'b0;
    neg_b = 1'b0;
    first = 1'b0;
    wb_kind = WB_NONE;
    wb_dst = pair(op.i, op.j);
    wb_shift = 7'd0;
    wb_neg = 1'b0;
    wb_index = op.i;
    case (op.kind)
      OP_DQ: begin
        term_count = 3'd1 + 3'(op.j);
        acc_mode = AC_SUM0;
        first = (term == 3'd0);
        if (term == 3'd0) begin
          x_code = 5'(op.j);
          y_code = C_P23;
          pattern = PT_RR_RR;
        end else begin
          x_code = pair(op.j, k_dq);
          pattern = PT_SQ;
          neg_a = 1'b1;
          neg_b = 1'b1;
        end
        wb_kind = WB_SQRT;
        wb_index = op.j;
      end
      OP_N: begin
        term_count = 3'd2 + {op.j, 1'b0};
        acc_mode = imag_n ? AC_SUM1 : AC_SUM0;
        first = (term < 3'd2);
        if (term < 3'd2) begin
          x_code = pair(op.i, op.j);
          y_code = C_P23;
          pattern = imag_n ? PT_IR_IR : PT_RR_RR;
        end else begin
          x_code = pair(op.i, k_n);
          y_code = pair(op.j, k_n);
          pattern = imag_n ? PT_IR_RI : PT_RR_II;
          neg_a = 1'b1;
          neg_b = ~imag_n;
        end
        wb_kind = WB_PAIR;
        wb_shift = 7'd23;
      end
      OP_LS: begin
        x_code = pair(op.i, op.j);
        y_code = C_MANT0 + 5'(op.j);
        pattern = PT_RR_IR;
        acc_mode = AC_SPLIT;
        first = 1'b1;
        wb_kind = WB_PAIR;
        wb_shift = {1'b0, m_exp[op.j]};
      end
      OP_S: begin
        term_count = 3'd1 + {op.i - op.j - 2'd1, 1'b0};
        first = (term == 3'd0);
        if (term == 3'd0) begin
          x_code = pair(op.i, op.j);
          y_code = 5'(op.j);
          pattern = PT_RR_IR;
          acc_mode = AC_SPLIT;
        end else begin
          x_code = pair(op.i, k_s);
          y_code = pair(k_s, op.j);
          pattern = imag_s ? PT_RI_IR : PT_RR_II;
          acc_mode = imag_s ? AC_SUM1 : AC_SUM0;
          neg_b = ~imag_s;
        end
        wb_kind = WB_PAIR;
        wb_shift = 7'd23;
      end
      OP_AS: begin
        x_code = pair(op.i, op.j);
        y_code = C_MANT0 + 5'(op.i);
        pattern = PT_RR_IR;
        acc_mode = AC_SPLIT;
        first = 1'b1;
        wb_kind = WB_PAIR;
        wb_shift = {1'b0, m_exp[op.i]};
        wb_neg = 1'b1;
      end
      OP_PD1, OP_PD2: begin
        term_count = 3'd4 - 3'(op.i);
        first = (term == 3'd0);
        x_code = (term == 3'd0) ? 5'(op.i) : pair(op.i + 2'(term), op.i);
        pattern = PT_SQ;
        acc_mode = AC_SUM0;
        wb_kind = (op.kind == OP_PD1) ? WB_OR : WB_PDIAG;
        wb_shift = (op.kind == OP_PD1) ? 7'd0 : {1'b0, p_exp};
      end
      OP_PO: begin
        term_count = 3'd1 + {2'd3 - op.i, 1'b0};
        first = (term == 3'd0);
        if (term == 3'd0) begin
          x_code = 5'(op.i);
          y_code = pair(op.i, op.j);
          pattern = PT_RR_RI;
          acc_mode = AC_SPLIT;
        end else begin
          x_code = pair(k_p, op.i);
          y_code = pair(k_p, op.j);
          pattern = term[0] ? PT_RR_II : PT_RI_IR;
          acc_mode = term[0] ? AC_SUM0 : AC_SUM1;
          neg_b = ~term[0];
        end
        wb_kind = WB_PLOW;
        wb_shift = {1'b0, p_exp};
      end
      OP_TC: begin
        x_code = C_COUNT;
        y_code = C_TRACE;
        acc_mode = AC_SUM0;
        first = 1'b1;
        wb_kind = WB_TRACE;
      end
      OP_KO: begin
        x_code = C_RMC;
        y_code = C_P23;
        pattern = PT_RR_RR;
        acc_mode = AC_SUM0;
        first = 1'b1;
        wb_kind = WB_OFFSET;
        wb_shift = (ko_shift > 8'sd63) ? 7'd63 : 7'(ko_shift);
        wb_neg = ko_shift < 8'sd0;
      end
      default: begin
        term_count = 3'd1;
      end
    endcase
  end

  // solver sequencer
  logic issue_ok;
  logic solve_end;

  // an operation that needs earlier results starts on an empty pipeline, and a
  // wait ends when its pivot is done
  always_comb begin
    issue_ok = (state == HOP_SOLVE) && !(op.drain && term == 3'd0 && pipe_busy);
    if (op.kind == OP_WAIT) begin
      issue_ok = issue_ok && pivot_ready[op.j];
    end
    if (op.kind == OP_END) begin
      issue_ok = 1'b0;
    end
  end

  assign issue = issue_ok && (op.kind != OP_WAIT) && (op.kind != OP_EXP);
  assign solve_end = (state == HOP_SOLVE) && (op.kind == OP_END) && !pipe_busy;

  // the program word is fetched one step ahead, so the decode starts from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      op_pc <= '0;
      term <= '0;
      op <= op_at(6'd0);
    end else if (state != HOP_SOLVE) begin
      op_pc <= '0;
      term <= '0;
      op <= op_at(6'd0);
    end else if (issue_ok) begin
      if (term == term_count - 3'd1) begin
        term <= '0;
        op_pc <= op_pc + 6'd1;
        op <= op_at(op_pc + 6'd1);
      end else begin
        term <= term + 3'd1;
      end
    end
  end

  // per-subcarrier schedule, one start every eight cycles
  logic [2:0]   phase;
  logic         sub_start;
  logic [36:1]  stage;
  logic [7:0]   started;
  logic [7:0]   written;
  logic [7:0]   issued;
  logic [1:0]   fill;
  logic [1:0]   inflight;
  logic [RE_W-1:0] h_fifo [2];
  logic         h_wr_ptr;
  logic         h_rd_ptr;
  logic [RE_W-1:0] h_head;
  logic [31:0]  h_hold [4];
  logic [1:0]   g_wr_slot;
  logic [1:0]   g_rd_slot;
  logic signed [BW-1:0] g_re [3][4];
  logic signed [BW-1:0] g_im [3][4];
  logic [24:0]  peak;
  logic         first_pending;
  logic signed [48:0] gamma;
  logic [13:0]  rm_hold;
  logic [5:0]   exp_hold;
  logic [15:0]  w_word [8];
  logic         w_pending;
  logic         w_write;

  logic         sub_issue;
  logic [1:0]   sub_a;
  logic [1:0]   sub_slot;
  logic         sub_gamma;

  assign h_head = h_fifo[h_rd_ptr];
  assign sub_start = (state == HOP_WEIGHTS) && (phase == 3'd0) && (fill != 2'd0) && (started < size_m);

  // K + gamma at stages 8, 9, 12, 13 and weights at 26, 27, 30, 31
  always_comb begin
    sub_issue = 1'b1;
    sub_gamma = 1'b1;
    sub_a = 2'd0;
    sub_slot = g_wr_slot;
    if (stage[8]) begin
      sub_a = 2'd0;
    end else if (stage[9]) begin
      sub_a = 2'd1;
    end else if (stage[12]) begin
      sub_a = 2'd2;
    end else if (stage[13]) begin
      sub_a = 2'd3;
    end else begin
      sub_gamma = 1'b0;
      sub_slot = g_rd_slot;
      if (stage[26]) begin
        sub_a = 2'd0;
      end else if (stage[27]) begin
        sub_a = 2'd1;
      end else if (stage[30]) begin
        sub_a = 2'd2;
      end else if (stage[31]) begin
        sub_a = 2'd3;
      end else begin
        sub_issue = 1'b0;
      end
    end
  end

  // operand read ports
  logic signed [BW-1:0] x_re;
  logic signed [BW-1:0] x_im;
  logic signed [BW-1:0] y_re;
  logic signed [BW-1:0] y_im;
  logic [19:0]          trace;
  logic [31:0]          h_sel;
  logic [13:0]          rm_now;
  logic                 recip_done;
  logic [23:0]          recip_mant;
  logic [5:0]           recip_exp;

  assign trace = 20'(p_diag[0]) + 20'(p_diag[1]) + 20'(p_diag[2]) + 20'(p_diag[3]);
  assign h_sel = h_hold[sub_a];
  assign rm_now = stage[26] ? recip_mant[13:0] : rm_hold;

  // Each read port has only the sources its operands come from: bank entries,
  // count, the count reciprocal and G on X, and the scale factors and h on Y.
  function automatic logic [2*BW-1:0] port_x(input logic [4:0] code);
    logic signed [BW-1:0] re;
    logic signed [BW-1:0] im;
    re = '0;
    im = '0;
    if (code < 5'd4) begin
      re = bank[4'(code[1:0])];
    end else if (code < C_PAIRS) begin
      re = bank[re_slot(code)];
      im = bank[re_slot(code) + 4'd1];
    end else begin
      case (code)
        C_COUNT: re = BW'(count);
        C_RMC: re = BW'(rm_count);
        C_G: begin
          re = g_re[sub_slot][sub_a];
          im = g_im[sub_slot][sub_a];
        end
        default: begin
          re = '0;
          im = '0;
        end
      endcase
    end
    port_x = {im, re};
  endfunction

  function automatic logic [2*BW-1:0] port_y(input logic [4:0] code);
    logic signed [BW-1:0] re;
    logic signed [BW-1:0] im;
    re = '0;
    im = '0;
    if (code < 5'd4) begin
      re = bank[4'(code[1:0])];
    end else if (code < C_PAIRS) begin
      re = bank[re_slot(code)];
      im = bank[re_slot(code) + 4'd1];
    end else begin
      case (code)
        5'd11, 5'd12, 5'd13, 5'd14: re = BW'(m_mant[2'(code - C_MANT0)]);
        C_LOAD: re = BW'(load);
        C_TRACE: re = BW'(trace);
        C_H: begin
          re = BW'($signed(h_sel[15:0]));
          im = BW'($signed(h_sel[31:16]));
        end
        C_RM: re = BW'(rm_now);
        C_P23: re = 25'sd8388608;
        default: begin
          re = '0;
          im = '0;
        end
      endcase
    end
    port_y = {im, re};
  endfunction

  // the issue bundle of this cycle: hop scale step, solver or subcarrier pipeline
  logic       any_issue;
  logic [4:0] use_x;
  logic [4:0] use_y;
  pattern_t   use_pattern;
  acc_mode_t  use_acc;
  logic       use_neg_a;
  logic       use_neg_b;
  logic       use_first;
  wb_kind_t   use_wb;
  logic [4:0] use_dst;
  logic [6:0] use_shift;
  logic       use_wneg;
  logic [1:0] use_index;
  logic       scale_issue;
  logic [4:0] shift_now;
  logic [5:0] exp_now;
  logic signed [7:0] weight_shift;
  logic signed [7:0] shift_pick;
  logic [4:0]        shift_choice;

  assign scale_issue = (state == HOP_SCALE) && (load_step == 5'd0);
  assign shift_now = first_pending ? shift_choice : shift;
  assign exp_now = stage[26] ? recip_exp : exp_hold;
  assign weight_shift = 8'(exp_now) + 8'sd2 - 8'(shift_now);

  always_comb begin
    any_issue = 1'b0;
    use_x = x_code;
    use_y = y_code;
    use_pattern = pattern;
    use_acc = acc_mode;
    use_neg_a = neg_a;
    use_neg_b = neg_b;
    use_first = first;
    use_wb = WB_NONE;
    use_dst = wb_dst;
    use_shift = wb_shift;
    use_wneg = wb_neg;
    use_index = wb_index;
    if (scale_issue) begin
      any_issue = 1'b1;
      use_x = C_COUNT;
      use_y = C_LOAD;
      use_acc = AC_NONE;
    end else if (state == HOP_SOLVE) begin
      any_issue = issue;
      use_wb = (issue && term == term_count - 3'd1) ? wb_kind : WB_NONE;
    end else if (state == HOP_WEIGHTS) begin
      any_issue = sub_issue;
      use_x = C_G;
      use_y = sub_gamma ? C_H : C_RM;
      use_pattern = sub_gamma ? PT_RR_II : PT_RR_IR;
      use_acc = sub_gamma ? AC_GAMMA : AC_SPLIT;
      use_neg_a = 1'b0;
      use_neg_b = 1'b0;
      use_first = sub_gamma ? (sub_a == 2'd0) : 1'b1;
      use_wb = (sub_issue && !sub_gamma) ? WB_WEIGHT : WB_NONE;
      use_index = sub_a;
      use_shift = (weight_shift < 8'sd0) ? 7'd0 : 7'(weight_shift);
      use_wneg = 1'b0;
    end
  end

  logic [2*BW-1:0] x_pair;
  logic [2*BW-1:0] y_pair;
  logic signed [BW-1:0] ma_a;
  logic signed [BW-1:0] ma_b;
  logic signed [BW-1:0] mb_a;
  logic signed [BW-1:0] mb_b;
  logic signed [BW-1:0] ma_a_q;
  logic signed [BW-1:0] ma_b_q;
  logic signed [BW-1:0] mb_a_q;
  logic signed [BW-1:0] mb_b_q;

  assign x_pair = port_x(use_x);
  assign y_pair = port_y(use_y);
  assign x_re = x_pair[BW-1:0];
  assign x_im = x_pair[2*BW-1:BW];
  assign y_re = y_pair[BW-1:0];
  assign y_im = y_pair[2*BW-1:BW];

  always_comb begin
    case (use_pattern)
      PT_SQ: begin
        ma_a = x_re;
        ma_b = x_re;
        mb_a = x_im;
        mb_b = x_im;
      end
      PT_IR_RI: begin
        ma_a = x_im;
        ma_b = y_re;
        mb_a = x_re;
        mb_b = y_im;
      end
      PT_RI_IR: begin
        ma_a = x_re;
        ma_b = y_im;
        mb_a = x_im;
        mb_b = y_re;
      end
      PT_RR_IR: begin
        ma_a = x_re;
        ma_b = y_re;
        mb_a = x_im;
        mb_b = y_re;
      end
      PT_RR_RI: begin
        ma_a = x_re;
        ma_b = y_re;
        mb_a = x_re;
        mb_b = y_im;
      end
      PT_RR_RR: begin
        ma_a = x_re;
        ma_b = y_re;
        mb_a = x_re;
        mb_b = y_re;
      end
      PT_IR_IR: begin
        ma_a = x_im;
        ma_b = y_re;
        mb_a = x_im;
        mb_b = y_re;
      end
      default: begin
        ma_a = x_re;
        ma_b = y_re;
        mb_a = x_im;
        mb_b = y_im;
      end
    endcase
  end

  // The engine's operands and products are used only after an issue, which
  // never happens in idle.
  logic engine_enable;
  logic clk_engine;

  assign engine_enable = (state != HOP_IDLE);

  clock_gate u_cg_engine (.clk(clk), .enable(engine_enable), .scan_en(scan_en), .gclk(clk_engine));

  // operand registers ahead of the engine multipliers
  always_ff @(posedge clk_engine) begin
    ma_a_q <= ma_a;
    ma_b_q <= ma_b;
    mb_a_q <= mb_a;
    mb_b_q <= mb_b;
  end

  logic signed [2*BW-1:0] prod_a;
  logic signed [2*BW-1:0] prod_b;

  wgt_mult #(.AW(BW), .BW(BW)) u_mult_a (
    .clk (clk_engine),
    .a   (ma_a_q),
    .b   (ma_b_q),
    .p   (prod_a)
  );

  wgt_mult #(.AW(BW), .BW(BW)) u_mult_b (
    .clk (clk_engine),
    .a   (mb_a_q),
    .b   (mb_b_q),
    .p   (prod_b)
  );

  // accumulate three cycles after issue, write back in the two cycles after that
  typedef struct packed {
    acc_mode_t  acc;
    logic       neg_a;
    logic       neg_b;
    logic       first;
  } acc_ctl_t;

  typedef struct packed {
    wb_kind_t   kind;
    logic [4:0] dst;
    logic [6:0] shift;
    logic       neg;
    logic [1:0] index;
  } wb_ctl_t;

  acc_ctl_t acc_d1;
  acc_ctl_t acc_d2;
  acc_ctl_t acc_d3;
  wb_ctl_t  wb_d1;
  wb_ctl_t  wb_d2;
  wb_ctl_t  wb_d3;
  wb_ctl_t  wb_a;
  wb_ctl_t  wb_b;

  // The control pipeline is always empty in idle and keeps its zeros there
  // without a clock.
  logic control_enable;
  logic clk_control;

  assign control_enable = (state != HOP_IDLE) || rst;

  clock_gate u_cg_control (.clk(clk), .enable(control_enable), .scan_en(scan_en), .gclk(clk_control));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      acc_d1 <= '0;
      acc_d2 <= '0;
      acc_d3 <= '0;
      wb_d1 <= '0;
      wb_d2 <= '0;
      wb_d3 <= '0;
      wb_a <= '0;
      wb_b <= '0;
    end else begin
      acc_d1 <= any_issue ? '{use_acc, use_neg_a, use_neg_b, use_first} : '0;
      acc_d2 <= acc_d1;
      acc_d3 <= acc_d2;
      wb_d1 <= any_issue ? '{use_wb, use_dst, use_shift, use_wneg, use_index} : '0;
      wb_d2 <= wb_d1;
      wb_d3 <= wb_d2;
      wb_a <= wb_d3;
      wb_b <= wb_a;
    end
  end

  assign pipe_busy = (acc_d1.acc != AC_NONE) || (acc_d2.acc != AC_NONE) || (acc_d3.acc != AC_NONE) ||
                     (wb_d1.kind != WB_NONE) || (wb_d2.kind != WB_NONE) || (wb_d3.kind != WB_NONE) ||
                     (wb_a.kind != WB_NONE) || (wb_b.kind != WB_NONE);

  // accumulators; a negated product enters as its complement plus a carry
  logic signed [AW-1:0] acc0;
  logic signed [AW-1:0] acc1;
  logic signed [AW-1:0] ext_a;
  logic signed [AW-1:0] ext_b;
  logic signed [AW-1:0] flip_a;
  logic signed [AW-1:0] flip_b;
  logic signed [AW-1:0] carry_a;
  logic signed [AW-1:0] carry_b;

  assign ext_a = AW'(prod_a);
  assign ext_b = AW'(prod_b);
  assign flip_a = acc_d3.neg_a ? ~ext_a : ext_a;
  assign flip_b = acc_d3.neg_b ? ~ext_b : ext_b;
  assign carry_a = AW'(acc_d3.neg_a);
  assign carry_b = AW'(acc_d3.neg_b);

  logic acc0_enable;
  logic clk_acc0;
  logic acc1_enable;
  logic clk_acc1;
  logic gamma_enable;
  logic clk_gamma;

  assign acc0_enable = (acc_d3.acc == AC_SPLIT) || (acc_d3.acc == AC_SUM0);
  assign acc1_enable = (acc_d3.acc == AC_SPLIT) || (acc_d3.acc == AC_SUM1);
  assign gamma_enable = (acc_d3.acc == AC_GAMMA);

  clock_gate u_cg_acc0 (.clk(clk), .enable(acc0_enable), .scan_en(scan_en), .gclk(clk_acc0));
  clock_gate u_cg_acc1 (.clk(clk), .enable(acc1_enable), .scan_en(scan_en), .gclk(clk_acc1));
  clock_gate u_cg_gamma (.clk(clk), .enable(gamma_enable), .scan_en(scan_en), .gclk(clk_gamma));

  always_ff @(posedge clk_acc0) begin
    if (acc_d3.acc == AC_SPLIT) begin
      acc0 <= (acc_d3.first ? '0 : acc0) + flip_a + carry_a;
    end else begin
      acc0 <= (acc_d3.first ? '0 : acc0) + flip_a + flip_b + carry_a + carry_b;
    end
  end

  always_ff @(posedge clk_acc1) begin
    if (acc_d3.acc == AC_SPLIT) begin
      acc1 <= (acc_d3.first ? '0 : acc1) + flip_b + carry_b;
    end else begin
      acc1 <= (acc_d3.first ? '0 : acc1) + flip_a + flip_b + carry_a + carry_b;
    end
  end

  logic [47:0] offset;

  always_ff @(posedge clk_gamma) begin
    gamma <= (acc_d3.first ? 49'(offset) : gamma) + 49'(prod_a) + 49'(prod_b);
  end

  // Write-back: shift in the first cycle, round and saturate in the second.
  // A negated result uses -rnd(x, s) = rnd(~x, s), true for s >= 1, which
  // holds for every negated write-back (the A scalings shift by 14 to 24).
  logic [5:0]          wb_amount;
  logic                 wb_flip;
  logic signed [AW-1:0] source0;
  logic signed [AW-1:0] source1;
  logic signed [AW-1:0] shifted0;
  logic signed [AW-1:0] shifted1;
  logic                 round_bit0;
  logic                 round_bit1;
  logic signed [AW-1:0] shifted0_q;
  logic signed [AW-1:0] shifted1_q;
  logic                 round_bit0_q;
  logic                 round_bit1_q;
  logic signed [AW:0]   out0;
  logic signed [AW:0]   out1;

  assign wb_amount = (wb_a.shift > 7'd55) ? 6'd55 : wb_a.shift[5:0];
  assign wb_flip = wb_a.neg && (wb_a.kind != WB_OFFSET);
  assign source0 = wb_flip ? ~acc0 : acc0;
  assign source1 = wb_flip ? ~acc1 : acc1;
  assign shifted0 = source0 >>> wb_amount;
  assign shifted1 = source1 >>> wb_amount;
  assign round_bit0 = (wb_amount == 6'd0) ? 1'b0 : source0[wb_amount - 6'd1];
  assign round_bit1 = (wb_amount == 6'd0) ? 1'b0 : source1[wb_amount - 6'd1];

  // read only in the second write-back cycle
  logic shifted_enable;
  logic clk_shifted;

  assign shifted_enable = (wb_a.kind != WB_NONE);

  clock_gate u_cg_shifted (.clk(clk), .enable(shifted_enable), .scan_en(scan_en), .gclk(clk_shifted));

  always_ff @(posedge clk_shifted) begin
    shifted0_q <= shifted0;
    shifted1_q <= shifted1;
    round_bit0_q <= round_bit0;
    round_bit1_q <= round_bit1;
  end

  assign out0 = (AW+1)'(shifted0_q) + (AW+1)'(round_bit0_q);
  assign out1 = (AW+1)'(shifted1_q) + (AW+1)'(round_bit1_q);

  // square root and reciprocal
  logic        sqrt_start;
  logic        sqrt_done;
  logic [23:0] sqrt_root;
  logic [47:0] sqrt_value;
  logic [1:0]  sqrt_column;
  logic        recip_prepare;
  logic        recip_start;
  logic        recip_wide;
  logic        recip_direct;
  logic [47:0] recip_direct_value;
  logic [47:0] den;

  // K + gamma, clamped to the reciprocal's range
  assign den = (gamma < 0) ? 48'd0 : (gamma > $signed({1'b0, DEN_MAX})) ? DEN_MAX : gamma[47:0];

  typedef enum logic [1:0] {
    RO_COUNT,
    RO_COLUMN,
    RO_DEN
  } recip_owner_t;

  recip_owner_t recip_owner;

  // a pivot counts as ready in the cycle its reciprocal is done
  assign pivot_ready = m_valid | ((recip_done && recip_owner == RO_COLUMN) ? (4'd1 << sqrt_column) : 4'd0);

  assign sqrt_start = (wb_b.kind == WB_SQRT);
  assign sqrt_value = (shifted0_q < $signed({8'd0, DQ_MIN})) ? DQ_MIN : shifted0_q[47:0];

  wgt_isqrt u_isqrt (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .start (sqrt_start),
    .value (sqrt_value),
    .done  (sqrt_done),
    .root  (sqrt_root)
  );

  // the denominator goes through the reciprocal's input register, the count and
  // a pivot's root are registers already and are normalized at once
  always_comb begin
    recip_prepare = 1'b0;
    recip_direct = 1'b0;
    recip_start = 1'b0;
    recip_wide = 1'b1;
    recip_direct_value = 48'(sqrt_root);
    if (state == HOP_WEIGHTS) begin
      recip_wide = 1'b0;
      recip_prepare = stage[17];
      recip_start = stage[19];
    end else if (scale_issue) begin
      recip_direct = 1'b1;
      recip_direct_value = 48'(count);
    end else if (sqrt_done) begin
      recip_direct = 1'b1;
    end
  end

  logic recip_prepared;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_prepared <= 1'b0;
    end else begin
      recip_prepared <= recip_direct;
    end
  end

  wgt_recip u_recip (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (recip_prepare),
    .load_direct  (recip_direct),
    .start        (recip_start || recip_prepared),
    .wide         (recip_wide),
    .value        (den),
    .value_direct (recip_direct_value),
    .done         (recip_done),
    .mant         (recip_mant),
    .exp          (recip_exp)
  );

  // hop sequencing, covariance normalization and engine storage
  logic signed [43:0] cov_term;
  logic signed [46:0] cov_diag;
  logic signed [46:0] cov_value;
  logic [3:0]         term_index;
  logic signed [46:0] cov_value_q;
  logic               cov_is_diag;
  logic signed [67:0] cov_wide;
  logic [6:0]         cov_amount;
  logic signed [67:0] cov_shifted;
  logic               cov_round;
  logic signed [67:0] cov_biased;
  logic signed [BW-1:0] cov_clip;
  logic signed [6:0]  shift_need;
  logic [6:0]         top_length;
  logic               last_write;
  logic signed [7:0]  shift_first;
  logic [5:0]         peak_length;

  assign term_index = (load_step >= 5'd9) ? 4'(load_step - 5'd9) : 4'(load_step - 5'd4);
  assign cov_is_diag = (load_step >= 5'd10) && (load_step <= 5'd13);
  assign cov_term = $signed(cov_data[ACC_W*term_index +: ACC_W]);
  assign cov_diag = 47'(cov_term) + 47'(count_load);
  assign cov_value = (term_index < 4'd4) ? ((cov_diag < 0) ? 47'sd0 : cov_diag) : 47'(cov_term);
  assign top_length = length64(64'(top_or | 46'd0));
  assign shift_need = (top_length == 7'd0) ? -7'sd22 : 7'(top_length) - 7'sd23;

  // second cycle of a term: shift, round and add the floor to the diagonal
  assign cov_wide = 68'(cov_value_q) <<< 22;
  assign cov_amount = 7'(cov_shift + 7'sd22);
  assign cov_shifted = cov_wide >>> cov_amount;
  assign cov_round = (cov_amount == 7'd0) ? 1'b0 : cov_wide[cov_amount - 7'd1];
  assign cov_biased = cov_shifted + 68'(cov_round) + (cov_is_diag ? 68'sd8 : 68'sd0);
  assign cov_clip = (cov_biased > 68'sd16777215) ? 25'sd16777215 :
                    (cov_biased < -68'sd16777216) ? -25'sd16777216 : cov_biased[BW-1:0];

  assign last_write = w_write && (written == size_m - 8'd1);
  assign peak_length = 6'(length64(64'(peak)));
  assign shift_first = 8'(recip_exp) - 8'(peak_length) - 8'sd1;

  always_comb begin
    shift_pick = (shift_first > safe_shift) ? shift_first : safe_shift;
    if (shift_pick > safe_shift + 8'sd12) begin
      shift_pick = safe_shift + 8'sd12;
    end
    if (shift_pick < 8'sd0) begin
      shift_pick = 8'sd0;
    end
    if (shift_pick > 8'sd31) begin
      shift_pick = 8'sd31;
    end
  end

  assign cov_ready = (state == HOP_SCALE) && (load_step == 5'd24);

  // term register, read only in the scale steps
  logic scale_enable;
  logic clk_scale;

  assign scale_enable = (state == HOP_SCALE);

  clock_gate u_cg_scale (.clk(clk), .enable(scale_enable), .scan_en(scan_en), .gclk(clk_scale));

  always_ff @(posedge clk_scale) begin
    cov_value_q <= cov_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HOP_IDLE;
      load_step <= '0;
      done <= 1'b0;
      m_valid <= '0;
      w_shift <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        HOP_IDLE: begin
          load_step <= '0;
          if (cov_valid) begin
            state <= HOP_SCALE;
            m_valid <= '0;
          end
        end
        HOP_SCALE: begin
          load_step <= load_step + 5'd1;
          if (load_step == 5'd25) begin
            state <= HOP_SOLVE;
          end
        end
        HOP_SOLVE: begin
          if (solve_end) begin
            state <= HOP_WEIGHTS;
          end
        end
        HOP_WEIGHTS: begin
          if (stage[26] && first_pending) begin
            w_shift[job.half] <= shift_choice;
          end
          if (last_write) begin
            state <= HOP_FINISH;
          end
        end
        default: begin
          state <= HOP_IDLE;
          done <= 1'b1;
        end
      endcase
      if (recip_done && recip_owner == RO_COLUMN) begin
        m_valid[sqrt_column] <= 1'b1;
      end
    end
  end

  // Hop parameters load only with cov_valid. Nothing reads them in idle, and
  // progress_job counts only under progress_valid.
  logic hop_enable;
  logic clk_hop;

  assign hop_enable = (state == HOP_IDLE) && cov_valid;

  clock_gate u_cg_hop (.clk(clk), .enable(hop_enable), .scan_en(scan_en), .gclk(clk_hop));

  always_ff @(posedge clk_hop) begin
    job <= cov_job;
    count <= (cov_count == '0) ? 11'd1 : 11'(cov_count);
    load <= occ_table[cov_job.slot].diag_load;
    size_m <= 8'(n_sc(cov_job.size));
  end

  always_ff @(posedge clk) begin
    if (state == HOP_FINISH) begin
      done_job <= job;
    end
    if (solve_end) begin
      first_pending <= 1'b1;
    end else if (stage[26]) begin
      first_pending <= 1'b0;
    end
    if (stage[26] && first_pending) begin
      shift <= shift_choice;
    end
  end

  // covariance scale: count times load, the largest diagonal, then every term
  logic count_load_enable;
  logic clk_count_load;
  logic top_or_enable;
  logic clk_top_or;

  assign count_load_enable = (state == HOP_SCALE) && (load_step == 5'd3);
  assign top_or_enable = (state == HOP_SCALE) && ((load_step == 5'd3) || (load_step >= 5'd5 && load_step <= 5'd8));

  clock_gate u_cg_count_load (.clk(clk), .enable(count_load_enable), .scan_en(scan_en), .gclk(clk_count_load));
  clock_gate u_cg_top_or (.clk(clk), .enable(top_or_enable), .scan_en(scan_en), .gclk(clk_top_or));

  always_ff @(posedge clk_count_load) begin
    count_load <= 27'(prod_a);
  end

  always_ff @(posedge clk_top_or) begin
    if (load_step == 5'd3) begin
      top_or <= '0;
    end else begin
      top_or <= top_or | 46'(cov_value_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state == HOP_SCALE && load_step == 5'd9) begin
      cov_shift <= shift_need;
    end
  end

  // recip owner and results
  always_ff @(posedge clk) begin
    if (recip_prepare || recip_direct) begin
      if (state == HOP_WEIGHTS) begin
        recip_owner <= RO_DEN;
      end else if (scale_issue) begin
        recip_owner <= RO_COUNT;
      end else begin
        recip_owner <= RO_COLUMN;
      end
    end
    if (sqrt_start) begin
      sqrt_column <= wb_b.index;
    end
  end

  logic count_recip_enable;
  logic clk_count_recip;

  assign count_recip_enable = recip_done && (recip_owner == RO_COUNT);

  clock_gate u_cg_count_recip (.clk(clk), .enable(count_recip_enable), .scan_en(scan_en), .gclk(clk_count_recip));

  always_ff @(posedge clk_count_recip) begin
    rm_count <= recip_mant;
    exp_count <= recip_exp;
  end

  // pivot reciprocals, one gate per column
  for (genvar j = 0; j < 4; j++) begin : g_pivot
    logic        enable;
    logic        gclk;
    logic [23:0] mant;
    logic [5:0]  exponent;

    assign enable = recip_done && (recip_owner == RO_COLUMN) && (sqrt_column == 2'(j));

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      mant <= recip_mant;
      exponent <= recip_exp;
    end

    assign m_mant[j] = mant;
    assign m_exp[j] = exponent;
  end

  // bank writes
  logic [3:0]  a_amount;
  logic [24:0] a_shifted;
  logic [24:0] a_fixed;

  assign a_amount = 4'(recip_exp - 6'd14);
  assign a_shifted = {1'b0, recip_mant} >> a_amount;
  assign a_fixed = a_shifted + ((a_amount == 4'd0) ? 25'd0 : 25'(recip_mant[5'(a_amount) - 5'd1]));

  // one gate per entry (a pair result wins over a pivot, a pivot over a term)
  for (genvar e = 0; e < 16; e++) begin : g_bank
    logic                 write_term;
    logic                 write_pivot;
    logic                 write_pair;
    logic                 enable;
    logic                 gclk;
    logic signed [BW-1:0] entry;

    assign write_term = (state == HOP_SCALE) && (load_step >= 5'd10) && (4'(load_step - 5'd10) == 4'(e));
    assign write_pivot = recip_done && (recip_owner == RO_COLUMN) && (4'(sqrt_column) == 4'(e));
    assign write_pair = (wb_b.kind == WB_PAIR) && (re_slot(wb_b.dst) == 4'(e - e % 2));
    assign enable = write_term || write_pivot || write_pair;

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      if (write_pair) begin
        entry <= (e % 2 == 0) ? sat25(out0) : sat25(out1);
      end else if (write_pivot) begin
        entry <= $signed(a_fixed);
      end else begin
        entry <= cov_clip;
      end
    end

    assign bank[e] = entry;
  end

  // inverse, its exponent and the hop constants
  logic [6:0] trace_length;
  assign trace_length = length64(64'(shifted0_q));

  logic p_or_enable;
  logic clk_p_or;
  logic offset_enable;
  logic clk_offset;

  assign p_or_enable = (state == HOP_SCALE) || (wb_b.kind == WB_OR);
  assign offset_enable = (wb_b.kind == WB_OFFSET);

  clock_gate u_cg_p_or (.clk(clk), .enable(p_or_enable), .scan_en(scan_en), .gclk(clk_p_or));
  clock_gate u_cg_offset (.clk(clk), .enable(offset_enable), .scan_en(scan_en), .gclk(clk_offset));

  always_ff @(posedge clk_p_or) begin
    if (wb_b.kind == WB_OR) begin
      p_or <= p_or | shifted0_q[51:0];
    end else begin
      p_or <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HOP_SOLVE && op.kind == OP_EXP && issue_ok) begin
      p_exp <= 6'(length64(64'(p_or)) - 7'd17);
    end
    if (wb_b.kind == WB_TRACE) begin
      safe_shift <= $signed(8'sd60 - 8'(p_exp) + 8'(cov_shift) - 8'(trace_length)) >>> 1;
    end
  end

  always_ff @(posedge clk_offset) begin
    if (wb_b.neg || out0 > $signed({9'd0, DEN_MAX})) begin
      offset <= DEN_MAX;
    end else begin
      offset <= out0[47:0];
    end
  end

  // diagonal and lower triangle of P, one gate per entry
  for (genvar i = 0; i < 4; i++) begin : g_p_diag
    logic               enable;
    logic               gclk;
    logic signed [17:0] entry;

    assign enable = (wb_b.kind == WB_PDIAG) && (wb_b.index == 2'(i));

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      entry <= sat18(out0);
    end

    assign p_diag[i] = entry;
  end

  for (genvar n = 0; n < 6; n++) begin : g_p_low
    logic               enable;
    logic               gclk;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;

    assign enable = (wb_b.kind == WB_PLOW) && (3'(wb_b.dst - C_PAIR0) == 3'(n));

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      real_part <= sat18(out0);
      imag_part <= sat18(out1);
    end

    assign p_re[n] = real_part;
    assign p_im[n] = imag_part;
  end

  // channel-estimate reads into a two-word queue
  assign ce_rd_valid = (state == HOP_SOLVE || state == HOP_WEIGHTS) &&
                       (fill + inflight < 2'd2) && (issued < size_m);
  assign ce_rd_addr = {job.half, issued[6:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      inflight <= '0;
      fill <= '0;
      h_wr_ptr <= 1'b0;
      h_rd_ptr <= 1'b0;
    end else begin
      if (state == HOP_IDLE) begin
        issued <= '0;
        inflight <= '0;
        fill <= '0;
        h_wr_ptr <= 1'b0;
        h_rd_ptr <= 1'b0;
      end else begin
        if (ce_rd_valid && ce_rd_ready) begin
          issued <= issued + 8'd1;
        end
        inflight <= inflight + 2'(ce_rd_valid && ce_rd_ready) - 2'(ce_rvalid);
        fill <= fill + 2'(ce_rvalid) - 2'(stage[7]);
        if (ce_rvalid) begin
          h_wr_ptr <= ~h_wr_ptr;
        end
        if (stage[7]) begin
          h_rd_ptr <= ~h_rd_ptr;
        end
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_h_fifo
    logic            enable;
    logic            gclk;
    logic [RE_W-1:0] entry;

    assign enable = ce_rvalid && (h_wr_ptr == 1'(n));

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      entry <= ce_rdata;
    end

    assign h_fifo[n] = entry;
  end

  logic clk_h_hold;

  clock_gate u_cg_h_hold (.clk(clk), .enable(stage[7]), .scan_en(scan_en), .gclk(clk_h_hold));

  always_ff @(posedge clk_h_hold) begin
    for (int a = 0; a < 4; a++) begin
      h_hold[a] <= h_head[32*a +: 32];
    end
  end

  // subcarrier lanes: lane l forms G[l] in phases 0-3 and G[l+2] in phases 4-7,
  // each complex product with three multipliers:
  // re = p_r (h_r + h_i) - (p_r + p_i) h_i, im = p_r (h_r + h_i) + (p_i - p_r) h_r
  logic [1:0]  lane_phase_d1;
  logic [1:0]  lane_phase_d2;
  logic        lane_on;
  logic        lane_on_d1;
  logic        lane_on_d2;
  logic signed [35:0] lane_re [2];
  logic signed [35:0] lane_im [2];

  assign lane_on = sub_start || (|stage[7:1]);

  // The lane registers and multipliers are used only while weights are
  // formed, and the sums load only under lane_on_d2.
  logic lane_enable;
  logic clk_lane;
  logic clk_lane_sum;

  assign lane_enable = (state == HOP_WEIGHTS);

  clock_gate u_cg_lane (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(clk_lane));
  clock_gate u_cg_lane_sum (.clk(clk), .enable(lane_on_d2), .scan_en(scan_en), .gclk(clk_lane_sum));

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [1:0] a;
    logic [1:0] b;
    logic signed [17:0] p_r;
    logic signed [17:0] p_i;
    logic signed [15:0] h_r;
    logic signed [15:0] h_i;
    logic signed [17:0] p_r_q;
    logic signed [18:0] p_diff_q;
    logic signed [18:0] p_sum_q;
    logic signed [16:0] h_sum_q;
    logic signed [15:0] h_r_q;
    logic signed [15:0] h_i_q;
    logic signed [34:0] common;
    logic signed [34:0] imag_part;
    logic signed [34:0] real_part;

    assign a = 2'(l) + {phase[2], 1'b0};
    assign b = phase[1:0];

    always_comb begin
      if (a == b) begin
        p_r = p_diag[a];
        p_i = '0;
      end else if (a > b) begin
        p_r = p_re[3'(pair(a, b) - C_PAIR0)];
        p_i = p_im[3'(pair(a, b) - C_PAIR0)];
      end else begin
        p_r = p_re[3'(pair(b, a) - C_PAIR0)];
        p_i = -p_im[3'(pair(b, a) - C_PAIR0)];
      end
    end

    assign h_r = $signed(h_head[32*b +: 16]);
    assign h_i = $signed(h_head[32*b+16 +: 16]);

    always_ff @(posedge clk_lane) begin
      p_r_q <= p_r;
      p_diff_q <= 19'(p_i) - 19'(p_r);
      p_sum_q <= 19'(p_r) + 19'(p_i);
      h_sum_q <= 17'(h_r) + 17'(h_i);
      h_r_q <= h_r;
      h_i_q <= h_i;
    end

    wgt_mult #(.AW(18), .BW(17), .SUM_REG(1'b0)) u_common (.clk(clk_lane), .a(p_r_q), .b(h_sum_q), .p(common));
    wgt_mult #(.AW(19), .BW(16), .SUM_REG(1'b0)) u_imag (.clk(clk_lane), .a(p_diff_q), .b(h_r_q), .p(imag_part));
    wgt_mult #(.AW(19), .BW(16), .SUM_REG(1'b0)) u_real (.clk(clk_lane), .a(p_sum_q), .b(h_i_q), .p(real_part));

    // the multipliers' second stage is this accumulator
    always_ff @(posedge clk_lane_sum) begin
      if (lane_phase_d2 == 2'd0) begin
        lane_re[l] <= 36'(common) - 36'(real_part);
        lane_im[l] <= 36'(common) + 36'(imag_part);
      end else begin
        lane_re[l] <= lane_re[l] + 36'(common) - 36'(real_part);
        lane_im[l] <= lane_im[l] + 36'(common) + 36'(imag_part);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_phase_d1 <= phase[1:0];
    lane_phase_d2 <= lane_phase_d1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_on_d1 <= 1'b0;
      lane_on_d2 <= 1'b0;
    end else begin
      lane_on_d1 <= lane_on;
      lane_on_d2 <= lane_on_d1;
    end
  end

  // G capture at stages 6 and 10, peak of the first subcarrier. Subcarrier k+3
  // reuses the slot of k from stage 30 on: G0 and G1 of k are read by then,
  // and G2 and G3 are overwritten only at stage 34.
  logic signed [25:0] g_round [2][2];
  logic [24:0]        peak_new;
  logic               g_first;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      g_round[l][0] = 26'((37'(lane_re[l]) + 37'sd1024) >>> 11);
      g_round[l][1] = 26'((37'(lane_im[l]) + 37'sd1024) >>> 11);
    end
  end

  always_comb begin
    peak_new = '0;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        peak_new = peak_new | 25'((g_round[l][c] < 0) ? -g_round[l][c] : g_round[l][c]);
      end
    end
  end

  // one gate per slot and pair of antennas (G0, G1 at stage 6, G2, G3 at 10)
  for (genvar n = 0; n < 3; n++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                 enable;
      logic                 gclk;
      logic signed [BW-1:0] real_part [2];
      logic signed [BW-1:0] imag_part [2];

      if (h == 0) begin : g_low
        assign enable = stage[6] && !stage[10] && (g_wr_slot == 2'(n));
      end else begin : g_high
        assign enable = stage[10] && (g_wr_slot == 2'(n));
      end

      clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

      always_ff @(posedge gclk) begin
        for (int l = 0; l < 2; l++) begin
          real_part[l] <= sat25((AW+1)'(g_round[l][0]));
          imag_part[l] <= sat25((AW+1)'(g_round[l][1]));
        end
      end

      for (genvar l = 0; l < 2; l++) begin : g_copy
        assign g_re[n][2*h + l] = real_part[l];
        assign g_im[n][2*h + l] = imag_part[l];
      end
    end
  end

  // The peak is read only in the weights, so it is cleared during the scale
  // steps instead of in every cycle outside them.
  logic peak_enable;
  logic clk_peak;

  assign peak_enable = (state == HOP_SCALE) || ((state == HOP_WEIGHTS) && (stage[6] || stage[10]) && g_first);

  clock_gate u_cg_peak (.clk(clk), .enable(peak_enable), .scan_en(scan_en), .gclk(clk_peak));

  always_ff @(posedge clk_peak) begin
    if (state != HOP_WEIGHTS) begin
      peak <= '0;
    end else begin
      peak <= peak | peak_new;
    end
  end

  always_ff @(posedge clk) begin
    if (state != HOP_WEIGHTS) begin
      g_first <= 1'b1;
    end else if (stage[13]) begin
      g_first <= 1'b0;
    end
  end

  // The hop's output shift is chosen from the first subcarrier, whose
  // reciprocal exponent is known from stage 20 on.
  always_ff @(posedge clk) begin
    if (stage[20] && first_pending) begin
      shift_choice <= 5'(shift_pick);
    end
  end

  // reciprocal of the subcarrier in flight is held for its weights
  logic clk_hold;

  clock_gate u_cg_hold (.clk(clk), .enable(stage[26]), .scan_en(scan_en), .gclk(clk_hold));

  always_ff @(posedge clk_hold) begin
    rm_hold <= recip_mant[13:0];
    exp_hold <= recip_exp;
  end

  // weight words, one gate per antenna, and their write between combiner reads
  for (genvar a = 0; a < 4; a++) begin : g_word
    logic        enable;
    logic        gclk;
    logic [15:0] real_part;
    logic [15:0] imag_part;

    assign enable = (wb_b.kind == WB_WEIGHT) && (wb_b.index == 2'(a));

    clock_gate u_cg (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      real_part <= sat16(out0);
      imag_part <= sat16(out1);
    end

    assign w_word[2 * a] = real_part;
    assign w_word[2 * a + 1] = imag_part;
  end

  assign w_write = w_pending && !w_rd_valid;

  // The schedule is cleared in the cycle after the weights and stays clear
  // until the next weights, so its clock runs only then and in reset.
  logic schedule_enable;
  logic clk_schedule;

  assign schedule_enable = (state == HOP_WEIGHTS) || (state == HOP_FINISH) || rst;

  clock_gate u_cg_schedule (.clk(clk), .enable(schedule_enable), .scan_en(scan_en), .gclk(clk_schedule));

  always_ff @(posedge clk_schedule) begin
    if (rst) begin
      phase <= '0;
      stage <= '0;
      started <= '0;
      written <= '0;
      g_wr_slot <= '0;
      g_rd_slot <= '0;
      w_pending <= 1'b0;
    end else begin
      if (state != HOP_WEIGHTS) begin
        phase <= '0;
        stage <= '0;
        started <= '0;
        written <= '0;
        g_wr_slot <= '0;
        g_rd_slot <= '0;
        w_pending <= 1'b0;
      end else begin
        phase <= phase + 3'd1;
        stage <= {stage[35:1], sub_start};
        if (sub_start) begin
          started <= started + 8'd1;
        end
        if (stage[13]) begin
          g_wr_slot <= (g_wr_slot == 2'd2) ? 2'd0 : g_wr_slot + 2'd1;
        end
        if (stage[31]) begin
          g_rd_slot <= (g_rd_slot == 2'd2) ? 2'd0 : g_rd_slot + 2'd1;
        end
        if (stage[36]) begin
          w_pending <= 1'b1;
        end else if (w_write) begin
          w_pending <= 1'b0;
        end
        if (w_write) begin
          written <= written + 8'd1;
        end
      end
    end
  end

  assign progress_valid = state == HOP_WEIGHTS;
  assign progress_job = job;
  assign progress_count = written;

  // weight memory
  logic            mem_ce;
  logic            mem_we;
  logic [7:0]      mem_addr;
  logic [RE_W-1:0] mem_wdata;
  logic [RE_W-1:0] mem_rdata;
  logic            read_d1;

  assign mem_ce = w_rd_valid || w_write;
  assign mem_we = w_write;
  assign mem_addr = w_rd_valid ? w_rd_addr : {job.half, written[6:0]};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      mem_wdata[16*n +: 16] = w_word[n];
    end
  end

  sram_256x128 u_w_mem (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      w_rvalid <= 1'b0;
    end else begin
      read_d1 <= w_rd_valid;
      w_rvalid <= read_d1;
    end
  end

  // read data is only looked at with w_rvalid, so it is taken only after a read
  logic rdata_enable;
  logic clk_rdata;

  assign rdata_enable = read_d1;

  clock_gate u_cg_rdata (.clk(clk), .enable(rdata_enable), .scan_en(scan_en), .gclk(clk_rdata));

  always_ff @(posedge clk_rdata) begin
    w_rdata <= mem_rdata;
  end

  assign active = (state != HOP_IDLE) || cov_valid || done || w_rd_valid || read_d1 || w_rvalid;

  // the covariance bus must hold its word until cov_ready, and a read's data
  // must find room in the estimate queue
  a_cov_held: assert property (@(posedge clk) disable iff (rst)
    (state == HOP_SCALE && load_step <= 5'd24) |-> cov_valid)
    else $error("irc_weights: covariance withdrawn before cov_ready");

  a_queue_room: assert property (@(posedge clk) disable iff (rst)
    !(ce_rvalid && fill == 2'd2 && !stage[7]))
    else $error("irc_weights: estimate arrived without room");

  // weight read data, taken only in the cycle after a read
  a_w_read_data: assert property (@(posedge clk) disable iff (rst)
    rdata_enable |-> $past(mem_ce && !mem_we))
    else $error("irc_weights: weight read data taken without a read");

endmodule
