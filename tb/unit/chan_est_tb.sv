// Unit testbench of chan_est and residual against model/estimator.py
`timescale 1ns / 1ps

module chan_est_tb;
  import pucch_pkg::*;

  localparam int GROUPS = ANTENNAS / LANES;
  localparam int VEC_WORDS = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // design under test
  occ_t [QDEPTH-1:0]          occ_table;
  logic [23:0]                phi12;
  logic [47:0]                phi24;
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
  logic [9:0]                 cov_count;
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
    .phi12           (phi12),
    .phi24           (phi24),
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

  always_ff @(posedge clk) begin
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

    always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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
  int          w_errors;
  int          w_reads;
  logic        w_take_1;
  logic        w_take_2;
  logic [7:0]  w_addr_1;
  logic [7:0]  w_addr_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_take_1 <= 1'b0;
      w_take_2 <= 1'b0;
    end else begin
      w_take_1 <= ce_w_valid & ce_w_ready;
      w_take_2 <= w_take_1;
    end
    w_addr_1 <= ce_w_addr;
    w_addr_2 <= w_addr_1;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (ce_w_rvalid != w_take_2) begin
        $display("ERROR: weight read return at the wrong cycle");
        w_errors <= w_errors + 1;
      end
      if (ce_w_rvalid && w_check && ce_rdata !== w_expect[w_addr_2]) begin
        $display("ERROR: h word %0d is %h, model %h", w_addr_2, ce_rdata, w_expect[w_addr_2]);
        w_errors <= w_errors + 1;
      end
      if (ce_w_rvalid) begin
        w_reads <= w_reads + 1;
      end
    end
  end

  // residual reads return after two cycles
  logic [1:0] r_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_take <= 2'd0;
    end else begin
      r_take <= {r_take[0], ce_r_valid};
      if (ce_r_rvalid != r_take[1]) begin
        $display("ERROR: residual read return at the wrong cycle");
        w_errors <= w_errors + 1;
      end
    end
  end

  // return latency
  longint ret_times [$];
  int     ret_worst;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (ret_start) begin
        ret_times.push_back(cycle);
      end
      if (ret_end) begin
        if (ret_times.size() == 0) begin
          $display("ERROR: ret_end without ret_start");
          w_errors <= w_errors + 1;
        end else begin
          automatic longint start = ret_times.pop_front();
          if (int'(cycle - start) > ret_worst) begin
            ret_worst <= int'(cycle - start);
          end
        end
      end
    end
  end

  // clock enable check: a unit that works keeps active high
  always_ff @(posedge clk) begin
    if (!rst) begin
      if ((est_job_done || cov_valid || ce_w_rvalid || ce_r_rvalid || smp_valid[RD_EST]
           || res_valid) && !est_active) begin
        $display("ERROR: chan_est works with active low");
        w_errors <= w_errors + 1;
      end
      if ((res_valid || ret_valid || smp_valid[RD_RESID] || res_job_done) && !res_active) begin
        $display("ERROR: residual works with active low");
        w_errors <= w_errors + 1;
      end
    end
  end

  // vectors
  logic [31:0] vec [VEC_WORDS];
  int          errors;
  int          cases;

  function automatic logic [ACC_W-1:0] expect_term(int at);
    return {vec[at+1][ACC_W-33:0], vec[at]};
  endfunction

  task automatic check_cov(int at, string what, job_t expect_job);
    int wait_cycles;
    wait_cycles = 0;
    while (!(cov_valid && cov_ready)) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        $display("ERROR: %s covariance never offered", what);
        errors++;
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
    if (cov_count !== vec[at+32][9:0]) begin
      $display("ERROR: %s count %0d, model %0d", what, cov_count, vec[at+32]);
      errors++;
    end
    if (cov_job !== expect_job) begin
      $display("ERROR: %s job %h, expected %h", what, cov_job, expect_job);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic send_est(job_t j, logic cov);
    est_job <= j;
    est_job_cov <= cov;
    est_job_valid <= 1'b1;
    @(posedge clk);
    while (!est_job_ready) begin
      @(posedge clk);
    end
    est_job_valid <= 1'b0;
  endtask

  task automatic send_res(job_t j);
    res_job <= j;
    res_job_valid <= 1'b1;
    @(posedge clk);
    while (!res_job_ready) begin
      @(posedge clk);
    end
    res_job_valid <= 1'b0;
  endtask

  task automatic run_case(inout int p, input int index);
    int          size;
    int          m_sc;
    int          dmrs_count;
    int          n_data;
    int          dmrs_at [4];
    logic        half;
    logic [RING_AW-1:0] base;
    int          y_at;
    int          s_at;
    int          h_at;
    int          dcov_at;
    int          rcov_at;
    job_t        j;
    logic [QW-1:0] occ_slot;

    size = vec[p];
    m_sc = 12 << size;
    occ_slot = QW'(index);
    occ_table[occ_slot].size = size_t'(size);
    occ_table[occ_slot].group = vec[p+1][4:0];
    occ_table[occ_slot].n_symb = vec[p+2][3:0];
    occ_table[occ_slot].hopping = vec[p+3][0];
    occ_table[occ_slot].add_dmrs = vec[p+3][1];
    half = vec[p+3][2];
    occ_table[occ_slot].dmrs_cs = vec[p+4][15:0];
    phi12 = vec[p+5][23:0];
    phi24 = {vec[p+7][15:0], vec[p+6]};
    dmrs_count = vec[p+8];
    n_data = vec[p+9];
    for (int d = 0; d < dmrs_count; d++) begin
      dmrs_at[d] = vec[p+10+d];
    end
    y_at = p + 10 + dmrs_count;
    s_at = y_at + (dmrs_count + n_data) * m_sc * 4;
    h_at = s_at + n_data * m_sc;
    dcov_at = h_at + m_sc * 4;
    rcov_at = dcov_at + 33;
    p = rcov_at + 33;

    // symbols into the ring, wrapping at its end
    base = RING_AW'(index * 613);
    for (int n = 0; n < (dmrs_count + n_data) * m_sc; n++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        ring_mem[base + RING_AW'(n)][32*a +: 32] = vec[y_at + 4 * n + a];
      end
    end
    for (int k = 0; k < m_sc; k++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        w_expect[{half, 7'(k)}][32*a +: 32] = vec[h_at + 4 * k + a];
      end
    end

    j = '0;
    j.slot = occ_slot;
    j.size = size_t'(size);
    j.half = half;

    // LS jobs, then covariance jobs
    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < dmrs_count; d++) begin
        j.pass = 2'(PASS_1);
        j.ring_addr = base + RING_AW'(d * m_sc);
        j.dmrs_index = 2'(dmrs_at[d]);
        j.first_of_hop = d == 0;
        j.last_of_hop = d == dmrs_count - 1;
        send_est(j, c == 1);
      end
      if (c == 0) begin
        while (u_est.busy) begin
          @(posedge clk);
        end
      end
    end
    check_cov(dcov_at, "DMRS", j);

    // channel estimates through the weight port
    w_random = 1'b0;
    w_check = 1'b1;
    repeat (4) @(posedge clk);
    for (int k = 0; k < m_sc; k++) begin
      ce_w_valid <= 1'b1;
      ce_w_addr <= {half, 7'(k)};
      @(posedge clk);
      while (!ce_w_ready) begin
        @(posedge clk);
      end
    end
    ce_w_valid <= 1'b0;
    repeat (4) @(posedge clk);
    w_check = 1'b0;
    w_random = 1'b1;

    // residual pass over the data symbols
    fork
      begin
        for (int d = 0; d < n_data; d++) begin
          j.pass = 2'(PASS_RESID);
          j.ring_addr = base + RING_AW'((dmrs_count + d) * m_sc);
          j.data_index = 4'(d);
          j.dmrs_index = 2'd0;
          j.first_of_hop = d == 0;
          j.last_of_hop = d == n_data - 1;
          send_res(j);
        end
      end
      begin
        for (int d = 0; d < n_data; d++) begin
          while (s_avail) begin
            @(posedge clk);
          end
          repeat ($urandom_range(0, 6)) @(posedge clk);
          for (int k = 0; k < m_sc; k++) begin
            s_mem[k] = vec[s_at + d * m_sc + k];
          end
          s_last = 7'(m_sc - 1);
          s_load_tag = '0;
          s_load_tag.slot = occ_slot;
          s_load_tag.pass = 2'(PASS_RESID);
          s_load_tag.data_index = 4'(d);
          s_load <= 1'b1;
          @(posedge clk);
          s_load <= 1'b0;
          @(posedge clk);
        end
      end
    join
    check_cov(rcov_at, "residual", j);
    cases++;
  endtask

  // random weight reads and covariance stalls in the background
  always_ff @(posedge clk) begin
    if (w_random) begin
      if (!ce_w_valid || ce_w_ready) begin
        ce_w_valid <= ($urandom_range(0, 3) == 0);
        ce_w_addr <= 8'($urandom);
      end
    end
    cov_ready <= ($urandom_range(0, 2) != 0);
  end

  initial begin
    int p;
    $readmemh("tests/cases/unit/estimator/cases.hex", vec);
    occ_table = '0;
    phi12 = '0;
    phi24 = '0;
    est_job_valid = 1'b0;
    est_job = '0;
    est_job_cov = 1'b0;
    res_job_valid = 1'b0;
    res_job = '0;
    ce_w_valid = 1'b0;
    ce_w_addr = '0;
    w_random = 1'b0;
    w_check = 1'b0;
    w_errors = 0;
    w_reads = 0;
    ret_worst = 0;
    s_load = 1'b0;
    s_load_tag = '0;
    s_last = '0;
    errors = 0;
    cases = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    w_random = 1'b1;
    p = 0;
    while (vec[p] !== 32'hffff_ffff) begin
      run_case(p, cases);
    end
    repeat (20) @(posedge clk);
    $display("cases %0d, weight reads %0d, worst return latency %0d cycles", cases, w_reads,
             ret_worst);
    if (ret_worst > 12) begin
      $display("ERROR: return latency above 12");
      errors++;
    end
    if (errors == 0 && w_errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors + w_errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
