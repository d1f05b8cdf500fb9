// Unit testbench of re_ingest: tag rules, retries, ring space and admission
module re_ingest_tb;
  import pucch_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic               re_valid;
  logic               re_ready;
  logic [RE_W-1:0]    re_data;
  logic [15:0]        re_tag;
  logic               head_valid;
  logic [QW-1:0]      head_slot;
  occ_t               head_occ;
  logic               head_hold;
  logic               occ_start;
  logic [RING_AW-1:0] occ_base;
  logic               sym_written;
  logic [3:0]         sym_index;
  logic               occ_done;
  logic               occ_tag_error;
  logic               last_accept;
  logic               discard;
  logic [RING_PW-1:0] ring_tail;
  logic               wr_valid;
  logic [RING_AW-1:0] wr_addr;
  logic [RE_W-1:0]    wr_data;
  logic               wr_ready;

  re_ingest dut (.*);

  // scenario
  typedef struct {
    logic [15:0]     tag;
    logic [RE_W-1:0] data;
  } re_t;

  typedef struct {
    logic [RING_PW-1:0] pointer;
    logic [RE_W-1:0]    data;
    int                 occasion;
    int                 symbol;
  } write_t;

  re_t    stream [$];
  occ_t   descs [$];
  int     arrive [$];

  // expected results
  write_t expect_writes [$];
  int     expect_base [$];
  int     expect_symbols [$];
  bit     expect_done_error [$];
  int     expect_done_writes [$];
  int     expect_symbol_writes [$];
  int     expect_discards;
  int     expect_last_index [$];
  int     expect_last_count;
  int     role_position [$];
  int     role_last_start [$];

  int cycle = 0;
  int errors = 0;
  int run_start = 0;
  int stream_pointer;
  bit taken;
  int full_cycles;

  always @(posedge clk) begin
    taken = re_valid & re_ready;
  end

  task automatic fail(string text);
    $error("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic logic [RE_W-1:0] random_word();
    logic [RE_W-1:0] word;
    for (int i = 0; i < RE_W / 32; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic int size_sc(int size);
    return 12 << size;
  endfunction

  function automatic void add_desc(int id, int size, int symbols, bit rejected, int at);
    occ_t occ;
    occ = '0;
    occ.valid = 1'b1;
    occ.rejected = rejected;
    occ.occ_id = 8'(id);
    occ.size = 2'(size);
    occ.n_symb = 4'(symbols);
    descs.push_back(occ);
    arrive.push_back(at);
  endfunction

  function automatic void add_re(int id, int symbol);
    re_t re;
    re.tag = {8'(id), 4'(symbol), 4'd0};
    re.data = random_word();
    stream.push_back(re);
  endfunction

  // REs of one occasion; a symbol or id fault may be placed at one RE
  function automatic void add_occasion(int id, int size, int symbols, int fault_at, int fault_kind);
    int k;
    k = 0;
    for (int s = 0; s < symbols; s++) begin
      for (int c = 0; c < size_sc(size); c++) begin
        if (k == fault_at) begin
          if (fault_kind == 0) begin
            add_re(id, (s + 1) % 16);
          end else begin
            add_re((id + 1) % 256, s);
          end
          return;
        end
        add_re(id, s);
        k++;
      end
    end
  endfunction

  function automatic void add_garbage(int count, int id);
    for (int i = 0; i < count; i++) begin
      add_re(id, 1 + ($urandom % 13));
    end
  endfunction

  // The reference follows the tag rules of the interface RE by RE.
  function automatic void build_expect();
    int head;
    bit started;
    int position;
    int total;
    int size;
    int pointer;
    int occasion;
    expect_writes.delete();
    expect_base.delete();
    expect_symbols.delete();
    expect_done_error.delete();
    expect_done_writes.delete();
    expect_symbol_writes.delete();
    expect_last_index.delete();
    role_position.delete();
    role_last_start.delete();
    expect_discards = 0;
    expect_last_count = 0;
    head = 0;
    started = 1'b0;
    position = 0;
    pointer = 0;
    occasion = 0;
    for (int k = 0; k < stream.size(); k++) begin
      bit placed;
      placed = 1'b0;
      role_position.push_back(-1);
      role_last_start.push_back(0);
      while (!placed) begin
        occ_t d;
        d = descs[head];
        size = size_sc(int'(d.size));
        total = size * int'(d.n_symb);
        if (d.rejected) begin
          if (stream[k].tag[15:8] == d.occ_id) begin
            expect_discards++;
            placed = 1'b1;
          end else begin
            expect_done_error.push_back(1'b0);
            expect_done_writes.push_back(expect_writes.size());
            head++;
          end
        end else if (!started) begin
          if (stream[k].tag[15:4] == {d.occ_id, 4'd0}) begin
            started = 1'b1;
            position = 0;
            expect_base.push_back(pointer);
            occasion = head;
            expect_last_count++;
          end else begin
            expect_discards++;
            placed = 1'b1;
          end
        end else begin
          if (stream[k].tag[15:4] == {d.occ_id, 4'(position / size)}) begin
            write_t w;
            w.pointer = RING_PW'(pointer);
            w.data = stream[k].data;
            w.occasion = head;
            w.symbol = position / size;
            expect_writes.push_back(w);
            role_position[k] = position;
            role_last_start[k] = total - size;
            if (position % size == size - 1) begin
              expect_symbols.push_back(position / size);
              expect_symbol_writes.push_back(expect_writes.size());
            end
            pointer++;
            position++;
            if (position == total) begin
              expect_last_index.push_back(k);
              expect_done_error.push_back(1'b0);
              expect_done_writes.push_back(expect_writes.size());
              started = 1'b0;
              head++;
            end
          end else begin
            expect_discards++;
            while (position < total) begin
              write_t w;
              w.pointer = RING_PW'(pointer);
              w.data = '0;
              w.occasion = head;
              w.symbol = position / size;
              expect_writes.push_back(w);
              if (position % size == size - 1) begin
                expect_symbols.push_back(position / size);
                expect_symbol_writes.push_back(expect_writes.size());
              end
              pointer++;
              position++;
            end
            expect_last_index.push_back(-1);
            expect_done_error.push_back(1'b1);
            expect_done_writes.push_back(expect_writes.size());
            started = 1'b0;
            head++;
          end
          placed = 1'b1;
        end
      end
    end
  endfunction

  // environment settings of a run
  int  ready_rate = 75;
  int  valid_rate = 90;
  int  release_rate = 100;
  bit  hold_random = 1'b0;
  int  ring_lag = 0;

  // sequencer side: head moves on occ_done, the ring is released behind the writes
  int head_index;
  int written;
  int next_re;
  int accepted;
  int seen_writes;
  int seen_starts;
  int seen_symbols;
  int seen_done;
  int seen_discards;
  int seen_last;
  int last_pointer;
  bit hold_before;
  bit fill_before;
  logic [RING_PW-1:0] tail;

  assign head_slot = QW'(head_index);
  assign ring_tail = tail;

  always_comb begin
    head_valid = 1'b0;
    head_occ = '0;
    if (head_index < descs.size()) begin
      head_valid = cycle - run_start >= arrive[head_index];
      head_occ = descs[head_index];
    end
  end

  // ring: random bank conflicts, or the real ring with three readers at full rate
  bit                               use_ring = 1'b0;
  logic                             random_ready;
  logic                             ring_ready;
  logic [READERS-1:0]               rd_req_valid;
  logic [READERS-1:0][RING_AW-1:0]  rd_req_addr;
  logic [READERS-1:0][15:0]         rd_req_tag;
  logic [READERS-1:0]               rd_req_ready;
  logic [READERS-1:0]               smp_valid;
  logic [READERS-1:0][1:0]          smp_ant;
  logic [READERS-1:0][32*LANES-1:0] smp_data;
  logic [READERS-1:0][15:0]         smp_tag;
  logic [READERS-1:0]               smp_last;

  re_ring u_ring (
    .clk          (clk),
    .rst          (rst),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (ring_ready),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_tag   (rd_req_tag),
    .rd_req_ready (rd_req_ready),
    .smp_valid    (smp_valid),
    .smp_ant      (smp_ant),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .smp_last     (smp_last)
  );

  assign wr_ready = use_ring ? ring_ready : random_ready;
  assign rd_req_tag = '0;

  // at two lanes the estimator stays idle, as it never reads with the residual path
  always @(posedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      if (rst) begin
        rd_req_valid[r] <= 1'b0;
        rd_req_addr[r] <= RING_AW'(r * 500);
      end else begin
        rd_req_valid[r] <= use_ring && !(LANES == 2 && r == RD_EST);
        if (rd_req_valid[r] && rd_req_ready[r]) begin
          rd_req_addr[r] <= rd_req_addr[r] + 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    random_ready <= ($urandom % 100) < ready_rate;
    if (hold_random && ($urandom % 200) == 0) begin
      head_hold <= !head_hold;
    end
  end

  // re_ready is a flop, so it falls at the first edge that takes the reset
  bit rst_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_before <= head_hold;
    rst_before <= rst;
    if (rst) begin
      if (re_ready && rst_before) begin
        fail("re_ready high in reset");
      end
    end else begin
      if (re_ready && !head_valid) begin
        fail("re_ready high with no head");
      end
      if (dut.ring_full) begin
        full_cycles++;
      end
      if (re_ready && fill_before && dut.state == dut.S_FILL) begin
        fail("re_ready high during the zero fill");
      end
      fill_before <= dut.state == dut.S_FILL;

      // accepted REs
      if (re_valid && re_ready) begin
        if (role_position[next_re] >= role_last_start[next_re] && hold_before) begin
          fail($sformatf("RE %0d of the last symbol accepted under head_hold", next_re));
        end
        if (seen_last < expect_last_index.size() && expect_last_index[seen_last] == next_re
            && !last_accept) begin
          fail($sformatf("no last_accept at RE %0d", next_re));
        end
        next_re++;
        accepted++;
      end
      if (last_accept) begin
        if (seen_last >= expect_last_index.size()) begin
          fail("last_accept beyond the expected ones");
        end else if (expect_last_index[seen_last] >= 0
                     && !(re_valid && re_ready && next_re - 1 == expect_last_index[seen_last])) begin
          fail($sformatf("last_accept at RE %0d, expected at RE %0d", next_re - 1, expect_last_index[seen_last]));
        end
      end
      if (last_accept) begin
        seen_last++;
      end

      // writes
      if (wr_valid && wr_ready) begin
        write_t w;
        if (seen_writes >= expect_writes.size()) begin
          fail("write beyond the expected ones");
        end else begin
          w = expect_writes[seen_writes];
          if (wr_addr != w.pointer[RING_AW-1:0] || wr_data != w.data) begin
            fail($sformatf("write %0d at %0d, expected at %0d (occasion %0d symbol %0d), data %0s",
                           seen_writes, wr_addr, w.pointer[RING_AW-1:0], w.occasion, w.symbol,
                           wr_data == w.data ? "right" : "wrong"));
          end
          if (RING_PW'(w.pointer - tail) >= RING_PW'(2048)) begin
            fail("write with the ring full");
          end
          last_pointer = int'(w.pointer);
        end
        seen_writes++;
      end

      // events
      if (occ_start) begin
        if (seen_starts >= expect_base.size() || int'(occ_base) != expect_base[seen_starts] % 2048) begin
          fail($sformatf("occ_start with base %0d", occ_base));
        end
        seen_starts++;
      end
      if (sym_written) begin
        if (seen_symbols >= expect_symbols.size() || int'(sym_index) != expect_symbols[seen_symbols]) begin
          fail($sformatf("sym_written %0d out of order", sym_index));
        end else if (seen_writes < expect_symbol_writes[seen_symbols]) begin
          fail($sformatf("sym_written %0d before its last RE was written", sym_index));
        end
        seen_symbols++;
      end
      if (occ_done) begin
        if (seen_done >= expect_done_error.size() || occ_tag_error != expect_done_error[seen_done]) begin
          fail($sformatf("occ_done %0d with tag error %0b", seen_done, occ_tag_error));
        end else if (seen_writes < expect_done_writes[seen_done]) begin
          fail($sformatf("occ_done %0d before its last write", seen_done));
        end
        seen_done++;
      end
      if (discard) begin
        seen_discards++;
      end
    end
  end

  // head and ring release
  int released;
  int head_delay = 0;
  int move_in = 0;

  assign tail = RING_PW'(released);

  always @(posedge clk) begin
    if (rst) begin
      head_index <= 0;
      released <= 0;
      written <= 0;
    end else begin
      // the head moves on occ_done, at once or up to head_delay cycles later
      if (occ_done) begin
        int delay;
        delay = head_delay == 0 ? 0 : $urandom % (head_delay + 1);
        if (delay == 0) begin
          head_index <= head_index + 1;
        end else begin
          move_in <= delay;
        end
      end else if (move_in > 0) begin
        move_in <= move_in - 1;
        if (move_in == 1) begin
          head_index <= head_index + 1;
        end
      end
      if (wr_valid && wr_ready) begin
        written <= written + 1;
      end
      if (released + ring_lag < written && ($urandom % 100) < release_rate) begin
        released <= released + 1;
      end
    end
  end

  // RE source
  always @(negedge clk) begin
    if (rst) begin
      re_valid <= 1'b0;
    end else if (re_valid && !taken) begin
    end else if (stream_pointer < stream.size() && ($urandom % 100) < valid_rate) begin
      re_valid <= 1'b1;
      re_tag <= stream[stream_pointer].tag;
      re_data <= stream[stream_pointer].data;
      stream_pointer++;
    end else begin
      re_valid <= 1'b0;
    end
  end


  task automatic start_run();
    rst <= 1'b1;
    stream_pointer = 0;
    next_re = 0;
    accepted = 0;
    seen_writes = 0;
    seen_starts = 0;
    seen_symbols = 0;
    seen_done = 0;
    seen_discards = 0;
    seen_last = 0;
    full_cycles = 0;
    repeat (4) @(posedge clk);
    build_expect();
    run_start = cycle;
    rst <= 1'b0;
  endtask

  task automatic finish_run(string name);
    int limit;
    limit = 0;
    while ((seen_done < expect_done_error.size() || seen_writes < expect_writes.size()) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (accepted != stream.size()) begin
      fail($sformatf("%s: %0d of %0d REs accepted", name, accepted, stream.size()));
    end
    if (seen_writes != expect_writes.size()) begin
      fail($sformatf("%s: %0d of %0d writes", name, seen_writes, expect_writes.size()));
    end
    if (seen_done != expect_done_error.size()) begin
      fail($sformatf("%s: %0d of %0d occ_done", name, seen_done, expect_done_error.size()));
    end
    if (seen_starts != expect_base.size()) begin
      fail($sformatf("%s: %0d of %0d occ_start", name, seen_starts, expect_base.size()));
    end
    if (seen_symbols != expect_symbols.size()) begin
      fail($sformatf("%s: %0d of %0d sym_written", name, seen_symbols, expect_symbols.size()));
    end
    if (seen_discards != expect_discards) begin
      fail($sformatf("%s: %0d of %0d discards", name, seen_discards, expect_discards));
    end
    if (seen_last != expect_last_count) begin
      fail($sformatf("%s: %0d of %0d last_accept", name, seen_last, expect_last_count));
    end
    $display("%s: %0d REs, %0d writes, %0d occasions, %0d discards, %0d cycles with the ring full, %0d cycles",
             name, accepted, seen_writes, seen_done, seen_discards, full_cycles, cycle - run_start);
  endtask

  task automatic clear_scenario();
    stream.delete();
    descs.delete();
    arrive.delete();
  endtask

  // sustained rate: REs of full-size occasions at one per cycle
  task automatic run_rate();
    int first;
    int span;
    clear_scenario();
    for (int i = 0; i < 3; i++) begin
      add_desc(10 + i, 3, 14, 1'b0, 0);
      add_occasion(10 + i, 3, 14, -1, 0);
    end
    ready_rate = 100;
    valid_rate = 100;
    release_rate = 100;
    ring_lag = 0;
    start_run();
    wait (accepted == 1);
    first = cycle;
    wait (accepted == 1344);
    span = cycle - first;
    finish_run("rate");
    if (span != 1343) begin
      fail($sformatf("1,344 REs took %0d cycles", span + 1));
    end
  endtask

  initial begin
    int first;
    head_hold = 1'b0;
    re_tag = '0;
    re_data = '0;
    random_ready = 1'b1;

    run_rate();

    // the same with the real ring and its readers at full rate
    use_ring = 1'b1;
    clear_scenario();
    for (int i = 0; i < 3; i++) begin
      add_desc(10 + i, 3, 14, 1'b0, 0);
      add_occasion(10 + i, 3, 14, -1, 0);
    end
    start_run();
    wait (accepted == 1);
    first = cycle;
    wait (accepted == 1344);
    $display("ring: 1,344 REs in %0d cycles with three readers at full rate", cycle - first + 1);
    finish_run("ring");
    use_ring = 1'b0;

    // every tag rule, with bank conflicts
    clear_scenario();
    add_garbage(5, 1);
    add_desc(1, 0, 4, 1'b0, 0);
    add_occasion(1, 0, 4, -1, 0);
    add_desc(2, 1, 7, 1'b0, 0);
    add_re(2, 3);
    add_re(9, 0);
    add_occasion(2, 1, 7, 40, 0);
    add_desc(3, 2, 10, 1'b1, 0);
    add_occasion(3, 2, 10, -1, 0);
    add_desc(4, 3, 14, 1'b0, 0);
    add_occasion(4, 3, 14, 700, 1);
    add_desc(5, 0, 5, 1'b1, 0);
    add_desc(6, 0, 6, 1'b0, 0);
    add_occasion(6, 0, 6, 12, 0);
    add_desc(7, 2, 14, 1'b0, 0);
    add_occasion(7, 2, 14, 48 * 13, 0);
    add_desc(8, 0, 4, 1'b0, 0);
    add_occasion(8, 0, 4, 47, 1);
    add_desc(9, 1, 8, 1'b0, 0);
    add_occasion(9, 1, 8, -1, 0);
    ready_rate = 70;
    valid_rate = 90;
    start_run();
    finish_run("tags");

    // late descriptors, admission hold and a ring that fills up
    clear_scenario();
    for (int i = 0; i < 8; i++) begin
      int size;
      int symbols;
      size = $urandom % 4;
      symbols = 4 + $urandom % 11;
      add_desc(20 + i, size, symbols, 1'b0, i * 900);
      add_occasion(20 + i, size, symbols, -1, 0);
    end
    ready_rate = 85;
    valid_rate = 100;
    release_rate = 5;
    ring_lag = 100;
    hold_random = 1'b1;
    start_run();
    finish_run("space");
    if (full_cycles == 0) begin
      fail("the ring never filled up");
    end
    hold_random = 1'b0;
    head_hold = 1'b0;

    // random occasions with random faults
    clear_scenario();
    for (int i = 0; i < 30; i++) begin
      int size;
      int symbols;
      int kind;
      size = $urandom % 4;
      symbols = 4 + $urandom % 11;
      kind = $urandom % 6;
      if (kind == 0) begin
        add_desc(40 + i, size, symbols, 1'b1, 0);
        if ($urandom % 2) begin
          add_occasion(40 + i, size, symbols, -1, 0);
        end
      end else begin
        add_desc(40 + i, size, symbols, 1'b0, 0);
        if (kind == 1) begin
          add_garbage(1 + $urandom % 6, 40 + i);
        end
        if (kind == 2) begin
          add_occasion(40 + i, size, symbols, 1 + $urandom % (size_sc(size) * symbols - 1), $urandom % 2);
        end else begin
          add_occasion(40 + i, size, symbols, -1, 0);
        end
      end
    end
    add_desc(99, 0, 4, 1'b0, 0);
    add_occasion(99, 0, 4, -1, 0);
    ready_rate = 60;
    valid_rate = 80;
    release_rate = 100;
    ring_lag = 0;
    head_delay = 3;
    start_run();
    finish_run("random");
    head_delay = 0;

    // reset in mid-occasion, then a clean run from the first cycle after it
    clear_scenario();
    add_desc(1, 3, 14, 1'b0, 0);
    add_occasion(1, 3, 14, -1, 0);
    ready_rate = 80;
    valid_rate = 100;
    start_run();
    wait (accepted == 500);
    rst <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (re_ready) begin
      fail("re_ready high in reset");
    end
    clear_scenario();
    add_desc(2, 1, 6, 1'b0, 0);
    add_occasion(2, 1, 6, -1, 0);
    start_run();
    finish_run("reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
