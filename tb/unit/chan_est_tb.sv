// Unit testbench of chan_est and residual against model/estimator.py
`timescale 1ns / 1ps

module chan_est_tb;
  import pucch_pkg::*;

  localparam int GROUPS = ANTENNAS / LANES;
  localparam int VEC_WORDS = 262144;

  int errors;
  int check_case;
  logic cov_watch = 1'b0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // design under test
  occ_t [QDEPTH-1:0]          occ_table;
  logic                       est_active;
  logic                       est_job_valid;
  logic                       est_job_ready;
  job_t                       est_job;
  logic                       est_job_cov;
  logic                       est_job_done;
  logic [READERS-1:0]         rd_req_valid;
  logic [READERS-1:0][RING_AW-1:0] rd_req_addr;
  logic [READERS-1:0][15:0]   rd_req_tag;
  logic [READERS-1:0]         rd_req_ready;
  logic [READERS-1:0]         smp_valid;
  logic [READERS-1:0][1:0]    smp_ant;
  logic [READERS-1:0][32*LANES-1:0] smp_data;
  logic [READERS-1:0][15:0]   smp_tag;
  logic [READERS-1:0]         smp_last;
  logic                       res_valid;
  logic [1:0]                 res_ant;
  logic [36*LANES-1:0]        res_data;
  logic                       res_last_ant;
  logic                       res_last_of_hop;
  job_t                       res_meta;
  logic                       ret_start;
  logic                       ret_end;
  logic                       cov_valid;
  logic                       cov_ready;
  logic [COV_TERMS*ACC_W-1:0] cov_data;
  logic [10:0]                cov_count;
  job_t                       cov_job;
  logic                       ce_w_valid;
  logic [7:0]                 ce_w_addr;
  logic                       ce_w_ready;
  logic                       ce_w_rvalid;
  logic                       ce_r_valid;
  logic [7:0]                 ce_r_addr;
  logic                       ce_r_rvalid;
  logic [RE_W-1:0]            ce_rdata;
  logic                       res_active;
  logic                       res_job_valid;
  logic                       res_job_ready;
  job_t                       res_job;
  logic                       res_job_done;
  logic                       s_avail;
  tag_t                       s_tag;
  logic                       s_req;
  logic                       ret_valid;
  logic [2*SW-1:0]            ret_data;

  // The units run on gated clocks in the top; here each gets the free clock
  // and the bench checks that it keeps `active` high while it works.
  chan_est u_est (
    .clk             (clk),
    .rst             (rst),
    .active          (est_active),
    .occ_table       (occ_table),
    .job_valid       (est_job_valid),
    .job_ready       (est_job_ready),
    .job             (est_job),
    .job_cov         (est_job_cov),
    .job_done        (est_job_done),
    .rd_req_valid    (rd_req_valid[RD_EST]),
    .rd_req_addr     (rd_req_addr[RD_EST]),
    .rd_req_tag      (rd_req_tag[RD_EST]),
    .rd_req_ready    (rd_req_ready[RD_EST]),
    .smp_valid       (smp_valid[RD_EST]),
    .smp_ant         (smp_ant[RD_EST]),
    .smp_data        (smp_data[RD_EST]),
    .smp_tag         (smp_tag[RD_EST]),
    .smp_last        (smp_last[RD_EST]),
    .res_valid       (res_valid),
    .res_ant         (res_ant),
    .res_data        (res_data),
    .res_last_ant    (res_last_ant),
    .res_last_of_hop (res_last_of_hop),
    .res_meta        (res_meta),
    .ret_end         (ret_end),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .cov_data        (cov_data),
    .cov_count       (cov_count),
    .cov_job         (cov_job),
    .ce_w_valid      (ce_w_valid),
    .ce_w_addr       (ce_w_addr),
    .ce_w_ready      (ce_w_ready),
    .ce_w_rvalid     (ce_w_rvalid),
    .ce_r_valid      (ce_r_valid),
    .ce_r_addr       (ce_r_addr),
    .ce_r_rvalid     (ce_r_rvalid),
    .ce_rdata        (ce_rdata)
  );

  residual u_resid (
    .clk             (clk),
    .rst             (rst),
    .active          (res_active),
    .job_valid       (res_job_valid),
    .job_ready       (res_job_ready),
    .job             (res_job),
    .job_done        (res_job_done),
    .rd_req_valid    (rd_req_valid[RD_RESID]),
    .rd_req_addr     (rd_req_addr[RD_RESID]),
    .rd_req_tag      (rd_req_tag[RD_RESID]),
    .rd_req_ready    (rd_req_ready[RD_RESID]),
    .smp_valid       (smp_valid[RD_RESID]),
    .smp_ant         (smp_ant[RD_RESID]),
    .smp_data        (smp_data[RD_RESID]),
    .smp_tag         (smp_tag[RD_RESID]),
    .smp_last        (smp_last[RD_RESID]),
    .s_avail         (s_avail),
    .s_tag           (s_tag),
    .s_req           (s_req),
    .s_valid         (ret_valid),
    .s_data          (ret_data),
    .ce_r_valid      (ce_r_valid),
    .ce_r_addr       (ce_r_addr),
    .ce_r_rvalid     (ce_r_rvalid),
    .ce_rdata        (ce_rdata),
    .res_valid       (res_valid),
    .res_ant         (res_ant),
    .res_data        (res_data),
    .res_last_ant    (res_last_ant),
    .res_last_of_hop (res_last_of_hop),
    .res_meta        (res_meta),
    .ret_start       (ret_start)
  );

  // ring: fetch slots, three cycles to the first group, one group per cycle
  logic [RE_W-1:0] ring_mem [2048];
  logic [1:0]      slot;
  logic [63:0]     cycle;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
      cycle <= 64'd0;
    end else begin
      slot <= (LANES == 1) ? slot + 2'd1 : {1'b0, ~slot[0]};
      cycle <= cycle + 64'd1;
    end
  end

  always_comb begin
    rd_req_ready = '0;
    if (LANES == 1) begin
      rd_req_ready[RD_EST] = slot == 2'd0;
      rd_req_ready[RD_RESID] = slot == 2'd2;
    end else begin
      rd_req_ready[RD_EST] = slot == 2'd1;
      rd_req_ready[RD_RESID] = slot == 2'd1;
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic [1:0]         wait_valid;
    logic [RING_AW-1:0] wait_addr [2];
    logic [15:0]        wait_tag [2];
    logic               out_on;
    logic [1:0]         out_group;
    logic [RE_W-1:0]    out_word;
    logic [15:0]        out_tag;

    always @(posedge clk) begin
      if (rst) begin
        wait_valid <= 2'd0;
        out_on <= 1'b0;
      end else begin
        wait_valid <= {wait_valid[0], rd_req_valid[r] & rd_req_ready[r]};
        if (wait_valid[1]) begin
          out_on <= 1'b1;
          out_group <= 2'd0;
        end else if (out_on) begin
          out_on <= out_group != 2'(GROUPS - 1);
          out_group <= out_group + 2'd1;
        end
      end
      wait_addr[0] <= rd_req_addr[r];
      wait_tag[0] <= rd_req_tag[r];
      wait_addr[1] <= wait_addr[0];
      wait_tag[1] <= wait_tag[0];
      if (wait_valid[1]) begin
        out_word <= ring_mem[wait_addr[1]];
        out_tag <= wait_tag[1];
      end
    end

    assign smp_valid[r] = out_on;
    assign smp_ant[r] = 2'(32'(out_group) * LANES);
    assign smp_data[r] = out_word[32*LANES*out_group +: 32*LANES];
    assign smp_tag[r] = out_tag;
    assign smp_last[r] = out_on & (out_group == 2'(GROUPS - 1));
  end

  assign rd_req_valid[RD_COMB] = 1'b0;
  assign rd_req_addr[RD_COMB] = '0;
  assign rd_req_tag[RD_COMB] = '0;

  // transform output and the bus station: pull at t, output register at t+2,
  // station at t+3
  logic [31:0] s_mem [96];
  logic [6:0]  s_ptr;
  logic [6:0]  s_last;
  logic        pull_1;
  logic [31:0] pull_data_1;
  logic        dft_out_valid;
  logic [31:0] dft_out_data;
  logic        s_load;
  tag_t        s_load_tag;

  always @(posedge clk) begin
    if (rst) begin
      s_avail <= 1'b0;
      pull_1 <= 1'b0;
      dft_out_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      if (s_load) begin
        s_avail <= 1'b1;
        s_ptr <= 7'd0;
        s_tag <= s_load_tag;
      end else if (s_req) begin
        s_ptr <= s_ptr + 7'd1;
        if (s_ptr == s_last) begin
          s_avail <= 1'b0;
        end
      end
      pull_1 <= s_req;
      dft_out_valid <= pull_1;
      ret_valid <= dft_out_valid;
    end
    pull_data_1 <= s_mem[s_ptr];
    dft_out_data <= pull_data_1;
    ret_data <= dft_out_data;
  end

  // weight unit: random reads, checked for their latency
  logic        w_random;
  logic [1:0]  w_wait;
  logic        w_check;
  logic [7:0]  w_check_addr;
  logic [RE_W-1:0] w_expect [256];
  int          w_reads;
  logic        w_take_1;
  logic        w_seq_1;
  logic        w_seq_2;
  logic        w_take_2;
  logic [7:0]  w_addr_1;
  logic [7:0]  w_addr_2;

  always @(posedge clk) begin
    if (rst) begin
      w_take_1 <= 1'b0;
      w_take_2 <= 1'b0;
      w_seq_1 <= 1'b0;
      w_seq_2 <= 1'b0;
    end else begin
      w_take_1 <= ce_w_valid & ce_w_ready;
      w_take_2 <= w_take_1;
      w_seq_1 <= ce_w_valid & ce_w_ready & w_seq_busy;
      w_seq_2 <= w_seq_1;
    end
    w_addr_1 <= ce_w_addr;
    w_addr_2 <= w_addr_1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (ce_w_rvalid != w_take_2) begin
        $display("ERROR: weight read return at the wrong cycle");
        errors++;
      end
      if (ce_w_rvalid && w_seq_2 && ce_rdata !== w_expect[w_addr_2]) begin
        $display("ERROR: case %0d, h word %0d is %h, model %h", check_case, w_addr_2, ce_rdata,
                 w_expect[w_addr_2]);
        errors++;
      end
      if (ce_w_rvalid) begin
        w_reads <= w_reads + 1;
      end
    end
  end

  // residual reads return after two cycles
  logic [1:0] r_take;

  always @(posedge clk) begin
    if (rst) begin
      r_take <= 2'd0;
    end else begin
      r_take <= {r_take[0], ce_r_valid};
      if (ce_r_rvalid != r_take[1]) begin
        $display("ERROR: residual read return at the wrong cycle");
        errors++;
      end
    end
  end

  // return latency
  longint ret_times [$];
  int     ret_worst;

  always @(posedge clk) begin
    if (!rst) begin
      if (ret_start) begin
        ret_times.push_back(cycle);
      end
      if (ret_end) begin
        if (ret_times.size() == 0) begin
          $display("ERROR: ret_end without ret_start");
          errors++;
        end else begin
          automatic longint start = ret_times.pop_front();
          if (int'(cycle - start) > ret_worst) begin
            ret_worst <= int'(cycle - start);
          end
        end
      end
    end
  end

  // job durations beyond one slot period per RE
  longint est_take_time;
  int     est_take_size;
  logic   est_take_cov;
  int     ls_extra;
  int     cov_extra;

  always @(posedge clk) begin
    if (!rst) begin
      if (est_job_valid && est_job_ready) begin
        est_take_time <= cycle;
        est_take_size <= 12 << est_job.size;
        est_take_cov <= est_job_cov;
      end
      if (est_job_done) begin
        automatic int extra = int'(cycle - est_take_time) - est_take_size * SLOT_PERIOD;
        if (est_take_cov && extra > cov_extra) begin
          cov_extra <= extra;
        end
        if (!est_take_cov && extra > ls_extra) begin
          ls_extra <= extra;
        end
      end
    end
  end

  // cycles in which an LS job and the residual pass both use the memory
  int overlap_cycles;

  initial overlap_cycles = 0;

  always @(posedge clk) begin
    if (!rst && u_est.busy && !u_est.cov_mode && u_resid.issuing) begin
      overlap_cycles <= overlap_cycles + 1;
    end
  end

  // clock enable check: a unit that works keeps active high
  always @(posedge clk) begin
    if (!rst) begin
      if ((est_job_done || cov_valid || ce_w_rvalid || ce_r_rvalid || smp_valid[RD_EST]
           || res_valid) && !est_active) begin
        $display("ERROR: chan_est works with active low");
        errors++;
      end
      if ((res_valid || ret_valid || smp_valid[RD_RESID] || res_job_done) && !res_active) begin
        $display("ERROR: residual works with active low");
        errors++;
      end
    end
  end

  // vectors
  logic [31:0] vec [VEC_WORDS];
  int          cases;

  function automatic logic [ACC_W-1:0] expect_term(int at);
    return {vec[at+1][ACC_W-33:0], vec[at]};
  endfunction

  task automatic check_cov(int at, string what, job_t expect_job);
    int wait_cycles;
    wait_cycles = 0;
    cov_watch = 1'b1;
    while (!(cov_valid && cov_ready)) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        $display("ERROR: %s covariance never offered", what);
        errors++;
        cov_watch = 1'b0;
        return;
      end
    end
    for (int t = 0; t < COV_TERMS; t++) begin
      if (cov_data[ACC_W*t +: ACC_W] !== expect_term(at + 2 * t)) begin
        $display("ERROR: %s term %0d is %h, model %h", what, t, cov_data[ACC_W*t +: ACC_W],
                 expect_term(at + 2 * t));
        errors++;
      end
    end
    if (cov_count !== vec[at+32][10:0]) begin
      $display("ERROR: %s count %0d, model %0d", what, cov_count, vec[at+32]);
      errors++;
    end
    if (cov_job !== expect_job) begin
      $display("ERROR: %s job %h, expected %h", what, cov_job, expect_job);
      errors++;
    end
    cov_watch = 1'b0;
    @(posedge clk);
  endtask

  // A job moves at an edge with valid and ready. The edge is seen through a
  // register and valid drops in the middle of the next cycle, which keeps the
  // handshake free of races between the simulators' schedulers.
  logic est_took;
  logic res_took;

  always @(posedge clk) begin
    est_took <= est_job_valid && est_job_ready;
    res_took <= res_job_valid && res_job_ready;
  end

  task automatic send_est(job_t j, logic cov);
    est_job <= j;
    est_job_cov <= cov;
    est_job_valid <= 1'b1;
    do begin
      @(negedge clk);
    end while (!est_took);
    est_job_valid <= 1'b0;
  endtask

  task automatic send_res(job_t j);
    res_job <= j;
    res_job_valid <= 1'b1;
    do begin
      @(negedge clk);
    end while (!res_took);
    res_job_valid <= 1'b0;
  endtask

  // cases, parsed once
  localparam int MAX_CASES = 64;

  int   case_at [MAX_CASES];
  int   case_count;

  function automatic int case_size(int c);
    return 12 << vec[case_at[c]];
  endfunction

  function automatic int case_dmrs(int c);
    return vec[case_at[c]+8];
  endfunction

  function automatic int case_data(int c);
    return vec[case_at[c]+9];
  endfunction

  function automatic int case_y(int c);
    return case_at[c] + 10 + case_dmrs(c);
  endfunction

  function automatic int case_s(int c);
    return case_y(c) + (case_dmrs(c) + case_data(c)) * case_size(c) * 4;
  endfunction

  function automatic int case_h(int c);
    return case_s(c) + case_data(c) * case_size(c);
  endfunction

  function automatic int case_dcov(int c);
    return case_h(c) + case_size(c) * 4;
  endfunction

  function automatic int case_rcov(int c);
    return case_dcov(c) + 33;
  endfunction

  // Consecutive cases use other halves, table slots and ring areas, so that
  // one case's residual pass can run beside the next one's LS jobs.
  function automatic logic case_half(int c);
    return c[0];
  endfunction

  function automatic logic [RING_AW-1:0] case_base(int c);
    return RING_AW'(c * 700);
  endfunction

  function automatic job_t case_job(int c);
    job_t j;
    j = '0;
    j.slot = QW'(c);
    j.size = size_t'(vec[case_at[c]]);
    j.half = case_half(c);
    return j;
  endfunction

  // occasion entry, configuration and ring contents of a case
  task automatic load_case(int c);
    logic [QW-1:0] occ_slot;
    int            m_sc;
    int            at;
    logic [RING_AW-1:0] base;

    at = case_at[c];
    m_sc = case_size(c);
    occ_slot = QW'(c);
    occ_table[occ_slot].size = size_t'(vec[at]);
    occ_table[occ_slot].group = vec[at+1][4:0];
    occ_table[occ_slot].n_symb = vec[at+2][3:0];
    occ_table[occ_slot].hopping = vec[at+3][0];
    occ_table[occ_slot].add_dmrs = vec[at+3][1];
    occ_table[occ_slot].dmrs_cs = vec[at+4][15:0];
    occ_table[occ_slot].phi = (vec[at] == 0) ? {24'd0, vec[at+5][23:0]} : {vec[at+7][15:0], vec[at+6]};
    base = case_base(c);
    for (int n = 0; n < (case_dmrs(c) + case_data(c)) * m_sc; n++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        ring_mem[base + RING_AW'(n)][32*a +: 32] = vec[case_y(c) + 4 * n + a];
      end
    end
    for (int k = 0; k < m_sc; k++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        w_expect[{case_half(c), 7'(k)}][32*a +: 32] = vec[case_h(c) + 4 * k + a];
      end
    end
  endtask

  // LS jobs (kind 0) or covariance jobs (kind 1) of the case's DMRS symbols
  task automatic estimator_jobs(int c, int kind);
    job_t j;
    j = case_job(c);
    for (int d = 0; d < case_dmrs(c); d++) begin
      j.pass = 2'(PASS_1);
      j.ring_addr = case_base(c) + RING_AW'(d * case_size(c));
      j.dmrs_index = 2'(vec[case_at[c]+10+d]);
      j.first_of_hop = d == 0;
      j.last_of_hop = d == case_dmrs(c) - 1;
      send_est(j, kind == 1);
    end
    if (kind == 0) begin
      while (!est_job_ready || est_job_valid) begin
        @(posedge clk);
      end
    end else begin
      check_cov(case_dcov(c), "DMRS", j);
    end
  endtask

  // channel estimates through the weight port
  task automatic estimate_check(int c);
    check_case = c;
    w_check = 1'b1;
    w_seq_half = case_half(c);
    w_seq_last = 7'(case_size(c) - 1);
    w_seq_start = 1'b1;
    @(posedge clk);
    w_seq_start = 1'b0;
    while (w_seq_busy || w_take_1 || w_take_2) begin
      @(posedge clk);
    end
    @(posedge clk);
    w_check = 1'b0;
  endtask

  // residual pass over the data symbols, with the transform model
  task automatic residual_pass(int c);
    job_t j;
    int   m_sc;
    j = case_job(c);
    m_sc = case_size(c);
    fork
      begin
        for (int d = 0; d < case_data(c); d++) begin
          j.pass = 2'(PASS_RESID);
          j.ring_addr = case_base(c) + RING_AW'((case_dmrs(c) + d) * m_sc);
          j.data_index = 4'(d);
          j.dmrs_index = 2'd0;
          j.first_of_hop = d == 0;
          j.last_of_hop = d == case_data(c) - 1;
          send_res(j);
        end
      end
      begin
        for (int d = 0; d < case_data(c); d++) begin
          while (s_avail) begin
            @(posedge clk);
          end
          repeat ($urandom_range(0, 6)) @(posedge clk);
          for (int k = 0; k < m_sc; k++) begin
            s_mem[k] = vec[case_s(c) + d * m_sc + k];
          end
          s_last = 7'(m_sc - 1);
          s_load_tag = '0;
          s_load_tag.slot = QW'(c);
          s_load_tag.pass = 2'(PASS_RESID);
          s_load_tag.data_index = 4'(d);
          s_load <= 1'b1;
          @(posedge clk);
          s_load <= 1'b0;
          @(posedge clk);
        end
      end
    join
    j.first_of_hop = case_data(c) == 1;
    check_cov(case_rcov(c), "residual", j);
  endtask

  // weight reads: a sequence over one half when asked, else random
  logic       w_seq_start;
  logic       w_seq_busy;
  logic       w_seq_half;
  logic [6:0] w_seq_last;
  logic [6:0] w_seq_k;

  always @(posedge clk) begin
    if (rst) begin
      ce_w_valid <= 1'b0;
      w_seq_busy <= 1'b0;
    end else if (w_seq_start) begin
      w_seq_busy <= 1'b1;
      w_seq_k <= 7'd0;
      ce_w_valid <= 1'b1;
      ce_w_addr <= {w_seq_half, 7'd0};
    end else if (w_seq_busy) begin
      if (ce_w_ready) begin
        if (w_seq_k == w_seq_last) begin
          w_seq_busy <= 1'b0;
          ce_w_valid <= 1'b0;
        end else begin
          w_seq_k <= w_seq_k + 7'd1;
          ce_w_addr <= {w_seq_half, w_seq_k + 7'd1};
        end
      end
    end else if (w_random && !w_check) begin
      if (!ce_w_valid || ce_w_ready) begin
        ce_w_valid <= ($urandom_range(0, 3) == 0);
        ce_w_addr <= 8'($urandom);
      end
    end else if (ce_w_ready) begin
      ce_w_valid <= 1'b0;
    end
    cov_ready <= cov_watch && ($urandom_range(0, 2) != 0);
  end

  initial begin
    int p;
    $readmemh("tests/cases/unit/estimator/cases.hex", vec);
    occ_table = '0;
    est_job_valid = 1'b0;
    est_job = '0;
    est_job_cov = 1'b0;
    res_job_valid = 1'b0;
    res_job = '0;
    ce_w_addr = '0;
    w_random = 1'b0;
    w_check = 1'b0;
    w_seq_start = 1'b0;
    w_seq_half = 1'b0;
    w_seq_last = '0;
    w_reads = 0;
    ret_worst = 0;
    ls_extra = 0;
    cov_extra = 0;
    s_load = 1'b0;
    s_load_tag = '0;
    s_last = '0;
    errors = 0;
    cases = 0;
    p = 0;
    case_count = 0;
    while (vec[p] !== 32'hffff_ffff && case_count < MAX_CASES) begin
      case_at[case_count] = p;
      case_count++;
      p = case_rcov(case_count - 1) + 33;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    w_random = 1'b1;

    // one case after the other
    for (int c = 0; c < case_count; c++) begin
      load_case(c);
      estimator_jobs(c, 0);
      estimator_jobs(c, 1);
      estimate_check(c);
      residual_pass(c);
      cases++;
    end

    // each residual pass beside the next case's LS jobs
    load_case(0);
    estimator_jobs(0, 0);
    estimator_jobs(0, 1);
    estimate_check(0);
    for (int c = 0; c < case_count; c++) begin
      // at two lanes the two units share a fetch slot and never run together
      if (LANES == 1) begin
        fork
          residual_pass(c);
          begin
            if (c + 1 < case_count) begin
              load_case(c + 1);
              estimator_jobs(c + 1, 0);
            end
          end
        join
      end else begin
        residual_pass(c);
        if (c + 1 < case_count) begin
          load_case(c + 1);
          estimator_jobs(c + 1, 0);
        end
      end
      if (c + 1 < case_count) begin
        estimate_check(c + 1);
        estimator_jobs(c + 1, 1);
      end
      cases++;
    end

    // a reset in the middle of a residual pass and an LS job, then a clean case
    load_case(10);
    estimator_jobs(10, 0);
    estimator_jobs(10, 1);
    fork
      residual_pass(10);
      begin
        if (LANES == 1) begin
          load_case(11);
          estimator_jobs(11, 0);
        end
      end
    join_none
    repeat (200) @(posedge clk);
    if (!u_resid.issuing || (LANES == 1 && !u_est.busy)) begin
      $display("ERROR: reset test found the units idle");
      errors++;
    end
    rst <= 1'b1;
    disable fork;
    est_job_valid <= 1'b0;
    res_job_valid <= 1'b0;
    s_load <= 1'b0;
    repeat (4) @(posedge clk);
    ret_times.delete();
    rst <= 1'b0;
    @(posedge clk);
    load_case(12);
    estimator_jobs(12, 0);
    estimator_jobs(12, 1);
    estimate_check(12);
    residual_pass(12);
    cases++;

    repeat (20) @(posedge clk);
    $display("cases %0d, weight reads %0d, worst return latency %0d cycles", cases, w_reads,
             ret_worst);
    $display("LS jobs beside the residual pass for %0d cycles", overlap_cycles);
    $display("job length beyond %0d cycles per RE: LS %0d, covariance %0d", SLOT_PERIOD,
             ls_extra, cov_extra);
    if (ret_worst > 12) begin
      $display("ERROR: return latency above 12");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: watchdog after %0d cases (estimator busy %b, job valid %b, residual job valid %b, cov_valid %b)",
             cases, u_est.busy, est_job_valid, res_job_valid, cov_valid);
    $finish;
  end

endmodule
