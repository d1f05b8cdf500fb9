// Unit testbench of the weight unit and the combiner against the model's vectors
module irc_weights_tb;
  import pucch_pkg::*;

  localparam int MAX_HOPS = 1024;
  localparam int MAX_LINES = MAX_HOPS * 96;
  localparam int GROUPS = ANTENNAS / LANES;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors
  logic [39:0]  meta    [MAX_HOPS + 1];
  logic [43:0]  cov_mem [MAX_HOPS * 16];
  logic [127:0] h_mem   [MAX_LINES];
  logic [127:0] w_mem   [MAX_LINES];
  logic [127:0] y_mem   [MAX_LINES];
  logic [31:0]  x_mem   [MAX_LINES];

  // weight unit ports
  occ_t [QDEPTH-1:0]          occ_table;
  logic                       cov_valid;
  logic                       cov_ready;
  logic [COV_TERMS*ACC_W-1:0] cov_data;
  logic [10:0]                cov_count;
  job_t                       cov_job;
  logic                       ce_rd_valid;
  logic [7:0]                 ce_rd_addr;
  logic                       ce_rd_ready;
  logic                       ce_rvalid;
  logic [RE_W-1:0]            ce_rdata;
  logic                       w_rd_valid;
  logic [7:0]                 w_rd_addr;
  logic                       w_rvalid;
  logic [RE_W-1:0]            w_rdata;
  logic [1:0][4:0]            w_shift;
  logic                       done;
  job_t                       done_job;
  logic                       wgt_active;

  // combiner ports
  logic                 job_valid;
  logic                 job_ready;
  job_t                 job;
  logic                 job_done;
  logic                 rd_req_valid;
  logic [RING_AW-1:0]   rd_req_addr;
  logic [15:0]          rd_req_tag;
  logic                 rd_req_ready;
  logic                 smp_valid;
  logic [1:0]           smp_ant;
  logic [32*LANES-1:0]  smp_data;
  logic [15:0]          smp_tag;
  logic                 smp_last;
  logic                 comb_rd_valid;
  logic [7:0]           comb_rd_addr;
  logic                 out_valid;
  logic                 out_ready;
  logic [2*SW-1:0]      out_data;
  logic                 out_last;
  size_t                out_size;
  tag_t                 out_tag;
  logic                 comb_active;

  // direct weight reads of the bench
  logic                 tb_rd_valid;
  logic [7:0]           tb_rd_addr;

  assign w_rd_valid = comb_rd_valid || tb_rd_valid;
  assign w_rd_addr = comb_rd_valid ? comb_rd_addr : tb_rd_addr;

  irc_weights u_wgt (
    .clk         (clk),
    .rst         (rst),
    .active      (wgt_active),
    .occ_table   (occ_table),
    .cov_valid   (cov_valid),
    .cov_ready   (cov_ready),
    .cov_data    (cov_data),
    .cov_count   (cov_count),
    .cov_job     (cov_job),
    .ce_rd_valid (ce_rd_valid),
    .ce_rd_addr  (ce_rd_addr),
    .ce_rd_ready (ce_rd_ready),
    .ce_rvalid   (ce_rvalid),
    .ce_rdata    (ce_rdata),
    .w_rd_valid  (w_rd_valid),
    .w_rd_addr   (w_rd_addr),
    .w_rvalid    (w_rvalid),
    .w_rdata     (w_rdata),
    .w_shift     (w_shift),
    .done        (done),
    .done_job    (done_job)
  );

  combiner u_comb (
    .clk          (clk),
    .rst          (rst),
    .active       (comb_active),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .job_done     (job_done),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_tag   (rd_req_tag),
    .rd_req_ready (rd_req_ready),
    .smp_valid    (smp_valid),
    .smp_ant      (smp_ant),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .smp_last     (smp_last),
    .w_rd_valid   (comb_rd_valid),
    .w_rd_addr    (comb_rd_addr),
    .w_rvalid     (w_rvalid),
    .w_rdata      (w_rdata),
    .w_shift      (w_shift),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_size     (out_size),
    .out_tag      (out_tag)
  );

  // channel-estimate memory: granted at random, data two cycles later
  logic [127:0] ce_mem [256];
  logic         ce_d1;
  logic         ce_d2;
  logic [7:0]   ce_addr_d1;
  logic [7:0]   ce_addr_d2;

  // grant rate of the channel-estimate reads in percent (+ce_ready=N)
  int ce_ready_pct = 75;

  always_ff @(posedge clk) begin
    ce_rd_ready <= ($urandom % 100) < ce_ready_pct;
    ce_d1 <= ce_rd_valid && ce_rd_ready;
    ce_addr_d1 <= ce_rd_addr;
    ce_d2 <= ce_d1;
    ce_addr_d2 <= ce_addr_d1;
  end

  assign ce_rvalid = ce_d2;
  assign ce_rdata = ce_d2 ? ce_mem[ce_addr_d2] : 'x;

  // ring reader 1: fetch slots, fixed latency, one antenna group per cycle
  logic [127:0]       ring [2048];
  logic [1:0]         slot_count;
  logic [RING_LAT:1]  fetch_d;
  logic [RING_AW-1:0] fetch_addr [RING_LAT + 1];
  logic [15:0]        fetch_tag [RING_LAT + 1];
  int                 group;
  logic [RING_AW-1:0] stream_addr;
  logic [15:0]        stream_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  assign rd_req_ready = (LANES == 1) ? (slot_count == 2'(RD_COMB)) : (slot_count[0] == 1'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_d <= '0;
      group <= GROUPS;
    end else begin
      fetch_d <= {fetch_d[RING_LAT-1:1], rd_req_valid && rd_req_ready};
      fetch_addr[1] <= rd_req_addr;
      fetch_tag[1] <= rd_req_tag;
      for (int n = 2; n <= RING_LAT; n++) begin
        fetch_addr[n] <= fetch_addr[n - 1];
        fetch_tag[n] <= fetch_tag[n - 1];
      end
      if (fetch_d[RING_LAT - 1]) begin
        group <= 0;
        stream_addr <= fetch_addr[RING_LAT - 1];
        stream_tag <= fetch_tag[RING_LAT - 1];
      end else if (group < GROUPS) begin
        group <= group + 1;
      end
    end
  end

  assign smp_valid = (group < GROUPS);
  assign smp_ant = 2'(group * LANES);
  assign smp_data = ring[stream_addr][32 * LANES * (group % GROUPS) +: 32 * LANES];
  assign smp_tag = stream_tag;
  assign smp_last = (group == GROUPS - 1);

  // output check against the model's x
  int  expect_queue [$];
  int  expect_last [$];
  int  errors = 0;
  int  outputs = 0;
  job_t out_job;

  // output backpressure; +ready_always measures the symbol time instead
  int ready_always = 0;
  int job_start;
  int symbol_cycles = 0;

  always_ff @(posedge clk) begin
    out_ready <= (ready_always != 0) || (($urandom % 5) != 0);
  end

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_start = int'($time / 2);
    end
    if (job_done && out_job.size == 2'd3 && int'($time / 2) - job_start > symbol_cycles) begin
      symbol_cycles = int'($time / 2) - job_start;
    end
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (expect_queue.size() == 0) begin
        $display("FAIL unexpected combiner output %h", out_data);
        errors = errors + 1;
      end else begin
        int want;
        int want_last;
        want = expect_queue.pop_front();
        want_last = expect_last.pop_front();
        outputs = outputs + 1;
        if (out_data !== 32'(want) || out_last !== 1'(want_last)) begin
          if (errors < 20) begin
            $display("FAIL x %0d: got %h last %0d, want %h last %0d", outputs, out_data, out_last,
                     32'(want), want_last);
          end
          errors = errors + 1;
        end
        if (out_size !== out_job.size || out_tag.data_index !== out_job.data_index) begin
          $display("FAIL output size or tag");
          errors = errors + 1;
        end
      end
    end
  end

  // hop sequence
  int hops;
  int line;
  int m;
  int expect_shift;
  int longest [4];
  int started_at;
  int reset_hop;
  string cases;

  task automatic read_weights(input int half, input int base, input int size);
    for (int k = 0; k < size; k++) begin
      @(negedge clk);
      tb_rd_valid = 1'b1;
      tb_rd_addr = {1'(half), 7'(k)};
      @(negedge clk);
      tb_rd_valid = 1'b0;
      @(negedge clk);
      if (!w_rvalid || w_rdata !== w_mem[base + k]) begin
        if (errors < 20) begin
          $display("FAIL w line %0d k %0d: got %h want %h", base + k, k, w_rdata, w_mem[base + k]);
        end
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("ce_ready=%d", ce_ready_pct)) begin
      ce_ready_pct = 75;
    end
    if (!$value$plusargs("reset_at=%d", reset_hop)) begin
      reset_hop = -1;
    end
    if ($test$plusargs("ready_always")) begin
      ready_always = 1;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit/weights";
    end
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/cov.hex"}, cov_mem);
    $readmemh({cases, "/h.hex"}, h_mem);
    $readmemh({cases, "/w.hex"}, w_mem);
    $readmemh({cases, "/y.hex"}, y_mem);
    $readmemh({cases, "/x.hex"}, x_mem);
    hops = int'(meta[0]);
    if (!$value$plusargs("hops=%d", m)) begin
      m = hops;
    end
    if (m < hops) begin
      hops = m;
    end

    occ_table = '0;
    cov_valid = 1'b0;
    cov_data = '0;
    cov_count = '0;
    cov_job = '0;
    job_valid = 1'b0;
    job = '0;
    tb_rd_valid = 1'b0;
    tb_rd_addr = '0;
    for (int n = 0; n < 4; n++) begin
      longest[n] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    line = 0;
    for (int n = 0; n < hops; n++) begin
      logic [39:0] info;
      int half;
      info = meta[n + 1];
      m = 12 << info[1:0];
      half = int'(info[2]);
      expect_shift = int'(info[34:30]);

      for (int k = 0; k < m; k++) begin
        ce_mem[{1'(half), 7'(k)}] = h_mem[line + k];
      end

      @(negedge clk);
      occ_table[n % QDEPTH].diag_load = info[29:14];
      cov_valid = 1'b1;
      for (int t = 0; t < 16; t++) begin
        cov_data[44 * t +: 44] = cov_mem[16 * n + t];
      end
      cov_count = info[13:3];
      cov_job = '0;
      cov_job.slot = QW'(n % QDEPTH);
      cov_job.size = info[1:0];
      cov_job.half = 1'(half);
      cov_job.hop = 1'(n);
      cov_job.data_index = 4'(n);
      started_at = $time;
      do begin
        @(posedge clk);
      end while (!cov_ready);
      @(negedge clk);
      cov_valid = 1'b0;
      cov_data = 'x;

      // a core reset in the middle of this hop, then the hop once more
      if (n == reset_hop) begin
        repeat (200 + 37 * (n % 7)) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        cov_valid = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        if (done) begin
          $display("FAIL done during reset");
          errors = errors + 1;
        end
        cov_valid = 1'b1;
        for (int t = 0; t < 16; t++) begin
          cov_data[44 * t +: 44] = cov_mem[16 * n + t];
        end
        do begin
          @(posedge clk);
        end while (!cov_ready);
        @(negedge clk);
        cov_valid = 1'b0;
        cov_data = 'x;
        $display("core reset in hop %0d", n);
      end

      do begin
        @(posedge clk);
      end while (!done);
      if (done_job !== cov_job) begin
        $display("FAIL done_job");
        errors = errors + 1;
      end
      if (($time - started_at) / 2 > longest[info[1:0]]) begin
        longest[info[1:0]] = ($time - started_at) / 2;
      end

      // combiner idle, then direct reads of the new half
      while (job_valid || !job_ready || expect_queue.size() != 0) begin
        @(posedge clk);
      end
      if (int'(w_shift[half]) != expect_shift) begin
        $display("FAIL hop %0d shift %0d want %0d", n, w_shift[half], expect_shift);
        errors = errors + 1;
      end
      read_weights(half, line, m);

      // combine one symbol while the next hop is computed
      @(negedge clk);
      job = '0;
      job.slot = QW'(n % QDEPTH);
      job.size = info[1:0];
      job.half = 1'(half);
      job.data_index = 4'(n);
      job.ring_addr = RING_AW'(2048 - 17 * n);
      out_job = job;
      for (int k = 0; k < m; k++) begin
        ring[RING_AW'(job.ring_addr + RING_AW'(k))] = y_mem[line + k];
        expect_queue.push_back(int'(x_mem[line + k]));
        expect_last.push_back((k == m - 1) ? 1 : 0);
      end
      job_valid = 1'b1;
      do begin
        @(posedge clk);
      end while (!job_ready);
      @(negedge clk);
      job_valid = 1'b0;
      line = line + m;
    end

    while (expect_queue.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("hops %0d, combined samples %0d, longest hop in cycles: 12 %0d, 24 %0d, 48 %0d, 96 %0d",
             hops, outputs, longest[0], longest[1], longest[2], longest[3]);
    $display("longest 96-subcarrier symbol in the combiner: %0d cycles", symbol_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
