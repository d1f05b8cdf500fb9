// Unit bench of the sequencer with fixed-latency models of the other units
module sequencer_tb;
  import pucch_pkg::*;

  localparam int MAX_OCC = 40;
  localparam int WEIGHT_LAT = 700;
  localparam int DECODE_LAT = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  // DUT ports
  logic               desc_valid = 1'b0;
  logic               desc_ready;
  logic [63:0]        desc_data = '0;
  occ_t [QDEPTH-1:0]  occ_table;
  logic               ing_valid;
  logic [QW-1:0]      ing_slot;
  logic               ing_hold;
  logic               ing_start = 1'b0;
  logic [RING_AW-1:0] ing_base = '0;
  logic               ing_sym_written = 1'b0;
  logic [3:0]         ing_sym = '0;
  logic               ing_done = 1'b0;
  logic               ing_tag_error = 1'b0;
  logic               ing_last_accept = 1'b0;
  logic [RING_PW-1:0] ring_tail;
  logic               est_job_valid;
  logic               est_job_ready = 1'b0;
  job_t               est_job;
  logic               est_job_cov;
  logic               est_job_done = 1'b0;
  logic               wgt_done = 1'b0;
  job_t               wgt_done_job = '0;
  logic               comb_job_valid;
  logic               comb_job_ready = 1'b0;
  job_t               comb_job;
  logic               comb_job_done = 1'b0;
  logic               pass_done = 1'b0;
  logic [QW-1:0]      pass_done_slot = '0;
  logic [1:0]         pass_done_pass = '0;
  logic               wgt_progress_valid = 1'b0;
  job_t               wgt_progress_job = '0;
  logic               rej_valid;
  logic [QW-1:0]      rej_slot;
  logic               rej_ready = 1'b1;
  logic               result_offer = 1'b0;
  logic [QW-1:0]      result_slot = '0;
  logic               reb_job_valid;
  logic               reb_job_ready = 1'b0;
  job_t               reb_job;
  logic               reb_job_done = 1'b0;
  logic               res_job_valid;
  logic               res_job_ready = 1'b0;
  job_t               res_job;
  logic               res_job_done = 1'b0;
  logic               ret_start = 1'b0;
  logic               ret_end = 1'b0;
  logic               st_idle;
  logic [2:0]         st_queue;
  logic               ev_malformed;
  logic               ev_unsupported;
  logic               ev_tag_error;
  logic               ev_result;
  logic               mon_ret_valid;
  logic [15:0]        mon_ret_value;
  logic               mon_occ_valid;
  logic [15:0]        mon_occ_value;

  // the core reset's two retiming flops, as the top has them
  logic [1:0] rst_stage;

  always @(posedge clk) rst_stage <= {rst_stage[0], rst};

  sequencer dut (.*,
    .cfg_group     (5'd3),
    .cfg_n_id      (10'd77),
    .cfg_llr_shift (3'd4),
    .cfg_diag_load (16'd16),
    .cfg_phi12     (24'd0),
    .cfg_phi24     (48'd0)
  );

  //--------------------------------------------------------------------------
  // occasions of a run

  typedef struct {
    int n_prb;
    int n_symb;
    bit hopping;
    bit add_dmrs;
    bit pi2bpsk;
    int rm_bits;
    bit reserved;
    int gap;
    int tag_error_symbol;
  } occ_def_t;

  occ_def_t occ_defs[MAX_OCC];
  int       n_occ;

  function automatic int dmrs_list(int n_symb, bit add, bit hop, output int pos[4]);
    pos = '{0, 0, 0, 0};
    if (n_symb < 10) add = 0;
    case (n_symb)
      4: if (hop) begin pos[0] = 0; pos[1] = 2; return 2; end else begin pos[0] = 1; return 1; end
      5: begin pos[0] = 0; pos[1] = 3; return 2; end
      6, 7: begin pos[0] = 1; pos[1] = 4; return 2; end
      8: begin pos[0] = 1; pos[1] = 5; return 2; end
      9: begin pos[0] = 1; pos[1] = 6; return 2; end
      10: if (add) begin pos = '{1, 3, 6, 8}; return 4; end else begin pos[0] = 2; pos[1] = 7; return 2; end
      11: if (add) begin pos = '{1, 3, 6, 9}; return 4; end else begin pos[0] = 2; pos[1] = 7; return 2; end
      12: if (add) begin pos = '{1, 4, 7, 10}; return 4; end else begin pos[0] = 2; pos[1] = 8; return 2; end
      13: if (add) begin pos = '{1, 4, 7, 11}; return 4; end else begin pos[0] = 2; pos[1] = 9; return 2; end
      default: if (add) begin pos = '{1, 5, 8, 12}; return 4; end else begin pos[0] = 3; pos[1] = 10; return 2; end
    endcase
  endfunction

  function automatic bit rejected_def(occ_def_t d);
    return d.reserved || !(d.n_prb inside {1, 2, 4, 8}) || d.rm_bits inside {1, 2} || d.rm_bits > 11;
  endfunction

  // the sequencer's conservative processing time of an occasion
  function automatic int cost_of(occ_def_t d);
    int pos[4];
    int nd;
    int m;
    nd = dmrs_list(d.n_symb, d.add_dmrs, d.hopping, pos);
    m = 12 * d.n_prb;
    return SLOT_PERIOD * m * (2 * nd + 3 * (d.n_symb - nd) + 3) + (d.hopping ? 3 : 2) * 1152 + 2 * 320 + 256;
  endfunction

  function automatic int size_code(int n_prb);
    return n_prb == 8 ? 3 : n_prb == 4 ? 2 : n_prb == 2 ? 1 : 0;
  endfunction

  function automatic logic [63:0] make_desc(int id, occ_def_t d);
    logic [63:0] w;
    w = '0;
    w[7:0] = 8'(id);
    w[11:8] = 4'(d.n_prb);
    w[15:12] = 4'(d.n_symb);
    w[16] = d.hopping;
    w[17] = d.add_dmrs;
    w[18] = d.pi2bpsk;
    w[19] = d.reserved;
    w[23:20] = 4'(d.rm_bits);
    w[39:24] = 16'(1000 + id);
    w[55:40] = 16'h5a3b;
    return w;
  endfunction

  function automatic occ_def_t def(int n_prb, int n_symb, bit hop, bit add, int rm, int gap);
    occ_def_t d;
    d.n_prb = n_prb;
    d.n_symb = n_symb;
    d.hopping = hop;
    d.add_dmrs = add;
    d.pi2bpsk = 0;
    d.rm_bits = rm;
    d.reserved = 0;
    d.gap = gap;
    d.tag_error_symbol = -1;
    return d;
  endfunction

  // expected jobs
  typedef struct {
    int  occ;
    int  pass;
    bit  cov;
    int  symbol;
    int  data_index;
    int  dmrs_index;
    int  hop;
    bit  first;
    bit  last;
    bit  last_of_pass;
  } exp_job_t;

  exp_job_t exp_est[$];
  exp_job_t exp_comb[$];
  exp_job_t exp_reb[$];
  exp_job_t exp_res[$];

  function automatic int hop_of(occ_def_t d, int s);
    return (d.hopping && s >= d.n_symb / 2) ? 1 : 0;
  endfunction

  task automatic expect_jobs();
    int pos[4];
    int nd;
    int hops;
    int data[$];
    exp_job_t j;
    for (int o = 0; o < n_occ; o++) begin
      if (rejected_def(occ_defs[o])) continue;
      nd = dmrs_list(occ_defs[o].n_symb, occ_defs[o].add_dmrs, occ_defs[o].hopping, pos);
      hops = occ_defs[o].hopping ? 2 : 1;
      for (int h = 0; h < hops; h++) begin
        for (int c = 0; c < 2; c++) begin
          int first_j = -1;
          int last_j = -1;
          for (int k = 0; k < nd; k++) begin
            if (hop_of(occ_defs[o], pos[k]) == h) begin
              if (first_j < 0) first_j = k;
              last_j = k;
            end
          end
          for (int k = first_j; k <= last_j; k++) begin
            j = '{o, 0, c[0], pos[k], 0, k, h, k == first_j, k == last_j, k == last_j && h == hops - 1};
            exp_est.push_back(j);
          end
        end
      end
      data = {};
      for (int s = 0; s < occ_defs[o].n_symb; s++) begin
        bit is_dmrs = 0;
        for (int k = 0; k < nd; k++) if (pos[k] == s) is_dmrs = 1;
        if (!is_dmrs) data.push_back(s);
      end
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < data.size(); i++) begin
          int h = hop_of(occ_defs[o], data[i]);
          bit first = i == 0 || hop_of(occ_defs[o], data[i - 1]) != h;
          bit last = i == data.size() - 1 || hop_of(occ_defs[o], data[i + 1]) != h;
          j = '{o, p, 0, data[i], i, 0, h, first, last, i == data.size() - 1};
          if (p == 1) begin
            exp_reb.push_back(j);
            exp_res.push_back(j);
          end else begin
            exp_comb.push_back(j);
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // bench state

  int  cycle = 0;
  int  errors = 0;
  int  slot_occ[QDEPTH];
  int  alloc_seq = 0;
  bit  prev_valid[QDEPTH];

  int  base_abs[MAX_OCC];
  int  written[MAX_OCC];
  int  half0[MAX_OCC];
  bit  w1[MAX_OCC][2];
  bit  w2[MAX_OCC][2];
  bit  p1_done[MAX_OCC];
  bit  pass2_issued[MAX_OCC];
  int  res_done[MAX_OCC];
  int  n_data[MAX_OCC];
  int  last_accept_cycle[MAX_OCC];
  int  result_cycle[MAX_OCC];
  bit  result_sent[MAX_OCC];
  bit  result_ready[MAX_OCC];
  int  next_result = 0;
  int  ce_holder[2] = '{-1, -1};
  int  w_holder[2] = '{-1, -1};
  int  w_hop_owner[2] = '{-1, -1};
  int  acc_mode = 0;
  int  tail_abs = 0;
  int  worst_latency = 0;
  int  worst_interval = 0;
  int  worst_return = 0;

  task automatic fail(string what);
    $display("ERROR at cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic int slot_to_occ(logic [QW-1:0] slot);
    return slot_occ[slot];
  endfunction

  function automatic int m_of(int o);
    return 12 * occ_defs[o].n_prb;
  endfunction

  // the table entry against the descriptor and the configuration
  task automatic check_entry(logic [QW-1:0] slot, int o);
    occ_t t;
    occ_def_t d;
    int pos[4];
    int nd;
    int e;
    t = occ_table[slot];
    d = occ_defs[o];
    nd = dmrs_list(d.n_symb, d.add_dmrs, d.hopping, pos);
    e = 12 * d.n_prb * (d.n_symb - nd) * (d.pi2bpsk ? 1 : 2);
    if (rejected_def(d)) begin
      if (!t.rejected || t.rm_bits != 0) fail($sformatf("entry of rejected occasion %0d", o));
      if (int'(t.status) != (d.reserved || d.rm_bits inside {1, 2} || d.rm_bits > 11 || d.n_prb > 8 ? 3 : 2))
        fail($sformatf("status %0d of rejected occasion %0d", t.status, o));
    end else begin
      if (int'(t.n_llr) != e) fail($sformatf("n_llr %0d of occasion %0d, expected %0d", t.n_llr, o, e));
      if (int'(t.n_symb) != d.n_symb || t.hopping != d.hopping || t.pi2bpsk != d.pi2bpsk
          || t.add_dmrs != (d.add_dmrs && d.n_symb >= 10) || int'(t.rm_bits) != d.rm_bits
          || int'(t.rnti) != 1000 + o || t.dmrs_cs != 16'h5a3b || t.n_id != 10'd77 || t.group != 5'd3
          || t.llr_shift != 3'd4 || t.diag_load != 16'd16)
        fail($sformatf("fields of occasion %0d", o));
      if (d.tag_error_symbol < 0 && int'(t.status) != (d.rm_bits == 0 ? 1 : 0))
        fail($sformatf("status %0d of occasion %0d", t.status, o));
    end
  endtask

  task automatic check_job(string unit, exp_job_t e, job_t j, bit cov);
    int o;
    int m;
    o = slot_to_occ(j.slot);
    m = m_of(e.occ);
    if (o != e.occ) fail($sformatf("%s job for occasion %0d, expected %0d", unit, o, e.occ));
    if (int'(j.symbol) != e.symbol) fail($sformatf("%s job symbol %0d, expected %0d (occasion %0d)", unit, j.symbol, e.symbol, e.occ));
    if (int'(j.pass) != e.pass) fail($sformatf("%s job pass %0d, expected %0d", unit, j.pass, e.pass));
    if (cov != e.cov) fail($sformatf("%s job cov %0d, expected %0d", unit, cov, e.cov));
    if (int'(j.data_index) != e.data_index) fail($sformatf("%s data index %0d, expected %0d", unit, j.data_index, e.data_index));
    if (int'(j.dmrs_index) != e.dmrs_index) fail($sformatf("%s dmrs index %0d, expected %0d", unit, j.dmrs_index, e.dmrs_index));
    if (int'(j.hop) != e.hop) fail($sformatf("%s hop %0d, expected %0d", unit, j.hop, e.hop));
    if (j.first_of_hop != e.first || j.last_of_hop != e.last || j.last_of_pass != e.last_of_pass)
      fail($sformatf("%s flags %b%b%b, expected %b%b%b (occasion %0d symbol %0d)", unit, j.first_of_hop, j.last_of_hop,
                     j.last_of_pass, e.first, e.last, e.last_of_pass, e.occ, e.symbol));
    if (int'(j.size) != size_code(occ_defs[e.occ].n_prb)) fail($sformatf("%s size %0d", unit, j.size));
    if (int'(j.ring_addr) != (base_abs[e.occ] + e.symbol * m) % 2048)
      fail($sformatf("%s ring address %0d, expected %0d", unit, j.ring_addr, (base_abs[e.occ] + e.symbol * m) % 2048));
    if (half0[e.occ] < 0) half0[e.occ] = int'(j.half) ^ e.hop;
    if (int'(j.half) != (half0[e.occ] ^ e.hop)) fail($sformatf("%s half %0d not constant for the occasion", unit, j.half));
    if (written[e.occ] <= e.symbol) fail($sformatf("%s job for symbol %0d before it was written", unit, e.symbol));
    if (base_abs[e.occ] + e.symbol * m < tail_abs) fail($sformatf("%s job reads a released symbol", unit));
  endtask

  //--------------------------------------------------------------------------
  // unit models

  typedef struct {
    job_t job;
    bit   cov;
    int   occ;
    int   finish;
  } work_t;

  function automatic bit reads_released(work_t w);
    return base_abs[w.occ] + int'(w.job.symbol) * m_of(w.occ) < tail_abs;
  endfunction

  work_t est_work[$];
  work_t comb_work[$];
  work_t reb_work[$];
  work_t res_work[$];
  work_t wgt_queue[$];
  int    reb_done_cycle[MAX_OCC][14];
  int    pass_done_at[$];
  int    pass_done_occ[$];
  int    pass_done_pass_q[$];
  int    ret_end_at[$];

  // ingest
  int  ing_occ = 0;
  int  ing_symbol = 0;
  int  ing_re = 0;
  int  ing_wait = 0;
  int  wp = 0;
  bit  ing_filling = 0;
  int  desc_next = 0;
  int  last_result_cycle = -1;
  int  results_seen = 0;

  int  wgt_busy_until = 0;
  bit  wgt_busy = 0;
  work_t wgt_current;

  bit trace = 0;
  bit randomize_units = 0;
  int last_pass_done = 0;

  function automatic int jitter(int range);
    return randomize_units ? int'($urandom_range(0, range)) : 0;
  endfunction

  function automatic bit stall();
    return randomize_units && $urandom_range(0, 3) == 0;
  endfunction
  bit ignore_hold = 0;
  bit check_latency = 1;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      int o;

      // no control output is unknown once reset has acted
      if ($isunknown({desc_ready, ing_valid, ing_slot, ing_hold, ring_tail, est_job_valid, est_job_cov,
                      comb_job_valid, rej_valid, rej_slot, reb_job_valid, res_job_valid, st_idle, st_queue,
                      ev_malformed, ev_unsupported, ev_tag_error, ev_result, mon_ret_valid, mon_occ_valid}))
        fail("unknown control output");
      if (est_job_valid && $isunknown(est_job)) fail("unknown estimator job");
      if (comb_job_valid && $isunknown(comb_job)) fail("unknown combiner job");
      if (reb_job_valid && $isunknown(reb_job)) fail("unknown rebuild job");
      if (res_job_valid && $isunknown(res_job)) fail("unknown residual job");
      for (int s = 0; s < QDEPTH; s++) begin
        if ($isunknown(occ_table[s].valid) || (occ_table[s].valid && $isunknown(occ_table[s]))) fail("unknown table entry");
      end

      // defaults for pulses
      ing_start <= 1'b0;
      ing_sym_written <= 1'b0;
      ing_done <= 1'b0;
      ing_tag_error <= 1'b0;
      ing_last_accept <= 1'b0;
      est_job_done <= 1'b0;
      comb_job_done <= 1'b0;
      reb_job_done <= 1'b0;
      res_job_done <= 1'b0;
      wgt_done <= 1'b0;
      pass_done <= 1'b0;
      result_offer <= 1'b0;
      ret_start <= 1'b0;
      ret_end <= 1'b0;

      // allocation seen on the table
      for (int s = 0; s < QDEPTH; s++) begin
        if (occ_table[s].valid && !prev_valid[s]) begin
          slot_occ[s] = alloc_seq;
          if (int'(occ_table[s].occ_id) != alloc_seq) fail("slot allocated out of order");
          if (occ_table[s].rejected != rejected_def(occ_defs[alloc_seq])) fail("wrong rejection");
          alloc_seq++;
        end
        prev_valid[s] = occ_table[s].valid;
      end

      // descriptors
      if (desc_valid && desc_ready) begin
        desc_next++;
      end
      if (desc_next < n_occ) begin
        desc_valid <= 1'b1;
        desc_data <= make_desc(desc_next, occ_defs[desc_next]);
      end else begin
        desc_valid <= 1'b0;
      end

      // ingest: one RE a cycle, held before the last symbol and by ring space
      if (ing_valid && ing_occ < n_occ && slot_to_occ(ing_slot) == ing_occ && !ing_done) begin
        o = ing_occ;
        if (ing_wait < occ_defs[o].gap) begin
          ing_wait++;
        end else if (occ_table[ing_slot].rejected) begin
          ing_done <= 1'b1;
          ing_occ++;
          ing_wait = 0;
        end else if ((ing_symbol < occ_defs[o].n_symb - 1 || !ing_hold || ignore_hold || ing_filling || ing_re > 0)
                     && wp - tail_abs < 2048) begin
          if (ing_symbol == 0 && ing_re == 0) begin
            ing_start <= 1'b1;
            ing_base <= RING_AW'(wp);
            base_abs[o] = wp;
          end
          if (ing_symbol == occ_defs[o].tag_error_symbol && ing_re == 0) ing_filling = 1;
          wp++;
          ing_re++;
          if (ing_re == m_of(o)) begin
            ing_re = 0;
            ing_sym_written <= 1'b1;
            ing_sym <= 4'(ing_symbol);
            written[o] = ing_symbol + 1;
            ing_symbol++;
            if (ing_symbol == occ_defs[o].n_symb) begin
              if (!ing_filling) begin
                ing_last_accept <= 1'b1;
                last_accept_cycle[o] = cycle + 1;
              end
              ing_done <= 1'b1;
              ing_tag_error <= ing_filling;
              ing_filling = 0;
              ing_symbol = 0;
              ing_occ++;
              ing_wait = 0;
            end
          end
        end
      end

      // estimator: LS and covariance jobs, one queued behind the one in work
      if (est_job_valid && est_job_ready) begin
        exp_job_t e;
        o = slot_to_occ(est_job.slot);
        if (exp_est.size() == 0) fail("unexpected estimator job");
        else begin
          e = exp_est.pop_front();
          check_job("estimator", e, est_job, est_job_cov);
          check_entry(est_job.slot, o);
        end
        if (est_job.first_of_hop && !est_job_cov) begin
          if (ce_holder[est_job.half] >= 0 && ce_holder[est_job.half] != o)
            fail($sformatf("estimate half %0d written while occasion %0d still needs it", est_job.half, ce_holder[est_job.half]));
          ce_holder[est_job.half] = o;
        end
        if (est_job_cov && est_job.first_of_hop) begin
          int p;
          if (acc_mode == 2) fail("DMRS covariance during a residual pass");
          acc_mode = 1;
          p = 0;
          while (p < n_occ && (rejected_def(occ_defs[p]) || pass2_issued[p])) p++;
          if (p < o && !(w2[p][0] && (w2[p][1] || !occ_defs[p].hopping)))
            fail($sformatf("covariance hop of occasion %0d before occasion %0d has its pass-2 weights", o, p));
        end
        est_work.push_back('{est_job, est_job_cov, o, 0});
      end
      if (est_work.size() > 0 && est_work[0].finish == 0) begin
        est_work[0].finish = cycle + SLOT_PERIOD * m_of(est_work[0].occ) + 6 + jitter(20);
      end
      if (est_work.size() > 0 && est_work[0].finish == cycle) begin
        work_t w;
        w = est_work.pop_front();
        est_job_done <= 1'b1;
        if (w.cov && w.job.last_of_hop) begin
          wgt_queue.push_back(w);
          acc_mode = 0;
        end
      end
      est_job_ready <= est_work.size() < 2 && !stall();

      // weight unit
      if (!wgt_busy && wgt_queue.size() > 0) begin
        wgt_current = wgt_queue.pop_front();
        wgt_busy = 1;
        wgt_busy_until = cycle + WEIGHT_LAT - (randomize_units ? 200 : 0) + jitter(500);
        if (wgt_current.job.pass == PASS_1) begin
          if (w_holder[wgt_current.job.half] >= 0 && w_holder[wgt_current.job.half] != wgt_current.occ)
            fail($sformatf("weight half %0d written while occasion %0d still reads it", wgt_current.job.half,
                           w_holder[wgt_current.job.half]));
          w_holder[wgt_current.job.half] = wgt_current.occ;
        end
      end
      if (wgt_busy && cycle == wgt_busy_until) begin
        wgt_busy = 0;
        wgt_done <= 1'b1;
        wgt_done_job <= wgt_current.job;
        if (wgt_current.job.pass == PASS_1) begin
          w1[wgt_current.occ][wgt_current.job.hop] = 1;
        end else begin
          w2[wgt_current.occ][wgt_current.job.hop] = 1;
          ce_holder[wgt_current.job.half] = -1;
        end
      end

      // combiner, inverse transform and decoder
      if (comb_job_valid && comb_job_ready) begin
        exp_job_t e;
        o = slot_to_occ(comb_job.slot);
        if (exp_comb.size() == 0) fail("unexpected combiner job");
        else begin
          e = exp_comb.pop_front();
          check_job("combiner", e, comb_job, 1'b0);
        end
        if (comb_job.pass == PASS_1 && !w1[o][comb_job.hop]) fail("pass 1 before its weights");
        if (comb_job.pass == PASS_2 && !w2[o][comb_job.hop]) fail("pass 2 before its weights");
        if (comb_job.pass == PASS_2 && res_done[o] != n_data[o]) fail("pass 2 before the residual pass ended");
        if (comb_job.pass == PASS_2 && comb_job.last_of_pass) pass2_issued[o] = 1;
        comb_work.push_back('{comb_job, 1'b0, o, 0});
      end
      if (comb_work.size() > 0 && comb_work[0].finish == 0) begin
        comb_work[0].finish = cycle + SLOT_PERIOD * m_of(comb_work[0].occ) + 8 + jitter(20);
      end
      if (comb_work.size() > 0 && comb_work[0].finish == cycle) begin
        work_t w;
        w = comb_work.pop_front();
        comb_job_done <= 1'b1;
        if (w.job.pass == PASS_2 && w.job.last_of_hop) w_holder[w.job.half] = -1;
        if (w.job.last_of_pass) begin
          int at;
          at = cycle + SLOT_PERIOD * m_of(w.occ) + DECODE_LAT - (randomize_units ? 150 : 0) + jitter(200);
          last_pass_done = at > last_pass_done ? at : last_pass_done + 1;
          pass_done_at.push_back(last_pass_done);
          pass_done_occ.push_back(w.occ);
          pass_done_pass_q.push_back(w.job.pass);
        end
      end
      comb_job_ready <= comb_work.size() < 2 && !stall();
      if (pass_done_at.size() > 0 && pass_done_at[0] == cycle) begin
        o = pass_done_occ.pop_front();
        void'(pass_done_at.pop_front());
        pass_done <= 1'b1;
        pass_done_pass <= 2'(pass_done_pass_q[0]);
        pass_done_slot <= QW'(0);
        for (int s = 0; s < QDEPTH; s++) if (slot_occ[s] == o && occ_table[s].valid) pass_done_slot <= QW'(s);
        if (pass_done_pass_q.pop_front() == 0) p1_done[o] = 1;
        else result_ready[o] = 1;
      end

      // rebuild and forward transform
      if (reb_job_valid && reb_job_ready) begin
        exp_job_t e;
        o = slot_to_occ(reb_job.slot);
        if (!p1_done[o]) fail("rebuild before the pass-1 decision");
        if (exp_reb.size() == 0) fail("unexpected rebuild job");
        else begin
          e = exp_reb.pop_front();
          check_job("rebuild", e, reb_job, 1'b0);
        end
        reb_work.push_back('{reb_job, 1'b0, o, 0});
      end
      if (reb_work.size() > 0 && reb_work[0].finish == 0) begin
        reb_work[0].finish = cycle + m_of(reb_work[0].occ) + 4 + jitter(30);
      end
      if (reb_work.size() > 0 && reb_work[0].finish == cycle) begin
        work_t w;
        w = reb_work.pop_front();
        reb_job_done <= 1'b1;
        reb_done_cycle[w.occ][w.job.data_index] = cycle + SLOT_PERIOD * m_of(w.occ);
      end
      reb_job_ready <= reb_work.size() < 2 && !stall();

      // residual path, waiting for the forward transform's symbol
      if (res_job_valid && res_job_ready) begin
        exp_job_t e;
        o = slot_to_occ(res_job.slot);
        if (!p1_done[o]) fail("residual before the pass-1 decision");
        if (exp_res.size() == 0) fail("unexpected residual job");
        else begin
          e = exp_res.pop_front();
          check_job("residual", e, res_job, 1'b0);
        end
        if (res_job.first_of_hop) begin
          if (acc_mode == 1) fail("residual pass during a DMRS covariance");
          acc_mode = 2;
        end
        res_work.push_back('{res_job, 1'b0, o, 0});
      end
      if (res_work.size() > 0 && res_work[0].finish == 0) begin
        int start;
        start = reb_done_cycle[res_work[0].occ][res_work[0].job.data_index];
        if (start > 0 && cycle >= start) begin
          res_work[0].finish = cycle + SLOT_PERIOD * m_of(res_work[0].occ) + 3 + jitter(10);
        end
      end
      if (res_work.size() > 0 && res_work[0].finish > 0 && (res_work[0].finish - cycle) % SLOT_PERIOD == 0
          && res_work[0].finish - cycle >= SLOT_PERIOD) begin
        ret_start <= 1'b1;
        ret_end_at.push_back(cycle + 11);
      end
      if (ret_end_at.size() > 0 && ret_end_at[0] == cycle) begin
        void'(ret_end_at.pop_front());
        ret_end <= 1'b1;
      end
      if (res_work.size() > 0 && res_work[0].finish == cycle) begin
        work_t w;
        w = res_work.pop_front();
        res_job_done <= 1'b1;
        res_done[w.occ]++;
        if (w.job.last_of_hop) begin
          wgt_queue.push_back(w);
          acc_mode = 0;
        end
      end
      res_job_ready <= res_work.size() < 2 && !stall();
      if (randomize_units) rej_ready <= !stall();

      // at two lanes the estimator and the residual path share a fetch slot
      if (LANES == 2 && est_work.size() > 0 && est_work[0].finish > 0 && res_work.size() > 0
          && res_work[0].finish > 0) begin
        fail("estimator and residual path read the ring together");
      end

      // results in order, rejected ones through the queue port
      if (rej_valid && rej_ready) begin
        o = slot_to_occ(rej_slot);
        if (o != next_result) fail("rejected result out of order");
        check_entry(rej_slot, o);
        result_ready[o] = 1;
      end
      if (next_result < n_occ && result_ready[next_result] && !result_sent[next_result] && cycle % 3 == 0) begin
        o = next_result;
        result_offer <= 1'b1;
        for (int s = 0; s < QDEPTH; s++) if (slot_occ[s] == o && occ_table[s].valid) result_slot <= QW'(s);
        result_sent[o] = 1;
        result_cycle[o] = cycle + 1;
        if (!rejected_def(occ_defs[o])) begin
          if (last_result_cycle >= 0 && cycle + 1 - last_result_cycle > worst_interval && results_seen >= 3)
            worst_interval = cycle + 1 - last_result_cycle;
          if (last_accept_cycle[o] > 0 && check_latency) begin
            int reference;
            reference = last_accept_cycle[o] > last_result_cycle ? last_accept_cycle[o] : last_result_cycle;
            if (result_cycle[o] - reference > cost_of(occ_defs[o]))
              fail($sformatf("occasion %0d took %0d cycles from its reference, cost %0d", o,
                             result_cycle[o] - reference, cost_of(occ_defs[o])));
          end
          last_result_cycle = cycle + 1;
          results_seen++;
          if (last_accept_cycle[o] > 0 && result_cycle[o] - last_accept_cycle[o] > worst_latency)
            worst_latency = result_cycle[o] - last_accept_cycle[o];
        end
        next_result++;
      end

      // ring release: never past a symbol still to be read
      begin
        int delta;
        delta = (int'(ring_tail) - (tail_abs % 4096) + 4096) % 4096;
        tail_abs += delta;
        foreach (est_work[i]) if (reads_released(est_work[i])) fail("ring released under an estimator read");
        foreach (comb_work[i]) if (reads_released(comb_work[i])) fail("ring released under a combiner read");
        foreach (res_work[i]) if (reads_released(res_work[i])) fail("ring released under a residual read");
        if (tail_abs > wp) fail("ring tail passed the write pointer");
      end

      // monitors
      if (mon_occ_valid) begin
        int found;
        found = 0;
        for (int q = 0; q < n_occ; q++) begin
          if (result_cycle[q] == cycle - 1 && last_accept_cycle[q] > 0) begin
            found = 1;
            if (int'(mon_occ_value) != result_cycle[q] - last_accept_cycle[q])
              fail($sformatf("occasion monitor %0d, bench %0d", mon_occ_value, result_cycle[q] - last_accept_cycle[q]));
          end
        end
        if (!found) fail("occasion monitor without a measured occasion");
      end
      if (mon_ret_valid) begin
        if (int'(mon_ret_value) != 11) fail($sformatf("return monitor %0d, expected 11", mon_ret_value));
        if (int'(mon_ret_value) > worst_return) worst_return = int'(mon_ret_value);
      end
    end
  end

  //--------------------------------------------------------------------------
  // runs

  string test;

  task automatic add(occ_def_t d);
    occ_defs[n_occ] = d;
    n_occ++;
  endtask

  initial begin
    occ_def_t d;
    if (!$value$plusargs("test=%s", test)) test = "types";
    trace = $test$plusargs("trace");
    ignore_hold = $test$plusargs("ignore_hold");
    for (int o = 0; o < MAX_OCC; o++) begin
      half0[o] = -1;
      written[o] = 0;
      base_abs[o] = 0;
      last_accept_cycle[o] = -1;
      res_done[o] = 0;
    end
    for (int s = 0; s < QDEPTH; s++) slot_occ[s] = -1;
    n_occ = 0;

    if (test == "types") begin
      add(def(8, 14, 0, 0, 11, 0));
      add(def(1, 4, 1, 0, 0, 20));
      d = def(2, 5, 0, 0, 3, 5);
      d.pi2bpsk = 1;
      add(d);
      add(def(3, 14, 0, 0, 5, 0));
      add(def(4, 10, 1, 1, 7, 40));
      add(def(2, 8, 0, 0, 2, 0));
      add(def(8, 14, 1, 1, 0, 0));
      d = def(2, 8, 1, 0, 6, 0);
      d.tag_error_symbol = 5;
      add(d);
      d = def(1, 6, 0, 0, 4, 0);
      d.reserved = 1;
      add(d);
      add(def(1, 9, 1, 0, 4, 0));
      add(def(2, 12, 0, 1, 0, 0));
      add(def(4, 13, 1, 1, 9, 0));
      add(def(1, 11, 0, 1, 8, 0));
      add(def(2, 7, 1, 0, 10, 0));
    end else if (test == "workload") begin
      for (int o = 0; o < 6; o++) add(def(8, 14, 0, 0, 11, 0));
      for (int o = 0; o < 6; o++) add(def(8, 14, 1, 0, 11, 0));
    end else if (test == "idle") begin
      add(def(8, 14, 0, 0, 11, 0));
      add(def(8, 14, 1, 0, 11, 25000));
      add(def(8, 14, 1, 1, 11, 25000));
      add(def(8, 14, 0, 1, 0, 25000));
      add(def(1, 4, 0, 0, 3, 25000));
    end else if (test == "random") begin
      int seed;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));
      randomize_units = 1;
      check_latency = 0;
      for (int o = 0; o < 30; o++) begin
        int prbs[4] = '{1, 2, 4, 8};
        d = def(prbs[$urandom_range(0, 3)], $urandom_range(4, 14), $urandom_range(0, 1), $urandom_range(0, 1),
                $urandom_range(0, 2) == 0 ? 0 : $urandom_range(3, 11), $urandom_range(0, 3) == 0 ? $urandom_range(0, 3000) : 0);
        d.pi2bpsk = $urandom_range(0, 1);
        case ($urandom_range(0, 9))
          0: d.n_prb = $urandom_range(5, 7);
          1: d.rm_bits = $urandom_range(1, 2);
          2: d.reserved = 1;
          3: d.tag_error_symbol = $urandom_range(0, d.n_symb - 1);
          default: ;
        endcase
        add(d);
      end
    end else if (test == "llr_space") begin
      add(def(8, 14, 1, 1, 0, 0));
      add(def(4, 12, 0, 0, 0, 0));
      d = def(2, 9, 1, 0, 0, 0);
      d.pi2bpsk = 1;
      add(d);
    end else if (test == "queued") begin
      add(def(4, 14, 0, 0, 11, 0));
      add(def(8, 14, 0, 0, 11, 0));
      add(def(8, 14, 1, 1, 11, 3000));
      add(def(1, 14, 0, 0, 11, 0));
      add(def(1, 14, 0, 0, 11, 0));
      add(def(8, 14, 0, 0, 11, 0));
    end else begin
      $display("unknown test %s", test);
    end

    for (int o = 0; o < n_occ; o++) begin
      int pos[4];
      n_data[o] = occ_defs[o].n_symb - dmrs_list(occ_defs[o].n_symb, occ_defs[o].add_dmrs, occ_defs[o].hopping, pos);
    end
    expect_jobs();

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    fork
      begin
        wait (next_result == n_occ);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail("watchdog: results missing");
        $display("state: est %0d/%0d hop %0d cov %0d index %0d, comb %0d/%0d pass2 %0d symbol %0d, results %0d",
                 dut.est_ptr, dut.est_state, dut.est_hop, dut.est_cov, dut.est_index, dut.pass_ptr,
                 dut.comb_state, dut.comb_pass2, dut.comb_symbol, next_result);
        $display("flags: w1 %b w2 %b p1i %b p1d %b rs %b rf %b ce %b w %b acc %b written %h ingfin %b",
                 dut.w1_done, dut.w2_done, dut.p1_issued, dut.p1_done, dut.resid_started, dut.resid_fin,
                 dut.ce_busy, dut.w_busy, dut.acc_open, dut.written, dut.ing_fin);
      end
    join_any

    if (exp_est.size() != 0 || exp_comb.size() != 0 || exp_reb.size() != 0 || exp_res.size() != 0)
      fail($sformatf("jobs not issued: est %0d comb %0d reb %0d res %0d", exp_est.size(), exp_comb.size(),
                     exp_reb.size(), exp_res.size()));
    if (!st_idle) fail("not idle at the end");
    if (worst_latency > 20000 && check_latency) fail($sformatf("occasion latency %0d above 20000", worst_latency));
    if (test == "workload" && worst_interval > 16128) fail($sformatf("interval %0d above 16128", worst_interval));
    if (trace) begin
      for (int o = 0; o < n_occ; o++) begin
        $display("occasion %0d: last RE %0d, result %0d, latency %0d", o, last_accept_cycle[o], result_cycle[o],
                 result_cycle[o] - last_accept_cycle[o]);
      end
    end
    $display("FIGURE occasion_latency_cycles %0d", worst_latency);
    $display("FIGURE occasion_interval_cycles %0d", worst_interval);
    $display("FIGURE return_latency_cycles %0d", worst_return);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
