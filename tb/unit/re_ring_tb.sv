// Unit testbench of re_ring: full-rate readers against a retrying writer
module re_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pucch_pkg::*;

  localparam int GROUPS = ANTENNAS / LANES;
  localparam int GROUP_W = 32 * LANES;
  localparam int DEPTH = 1 << RING_AW;
  localparam int HISTORY = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                             wr_valid;
  logic [RING_AW-1:0]               wr_addr;
  logic [RE_W-1:0]                  wr_data;
  logic                             wr_ready;
  logic [READERS-1:0]               rd_req_valid;
  logic [READERS-1:0][RING_AW-1:0]  rd_req_addr;
  logic [READERS-1:0][15:0]         rd_req_tag;
  logic [READERS-1:0]               rd_req_ready;
  logic [READERS-1:0]               smp_valid;
  logic [READERS-1:0][1:0]          smp_ant;
  logic [READERS-1:0][GROUP_W-1:0]  smp_data;
  logic [READERS-1:0][15:0]         smp_tag;
  logic [READERS-1:0]               smp_last;

  re_ring dut (.*);

  // reference contents and expected sample streams
  logic [RE_W-1:0] shadow [DEPTH];
  logic            expect_valid [READERS][HISTORY];
  logic [RE_W-1:0] expect_word [READERS][HISTORY];
  logic [15:0]     expect_tag [READERS][HISTORY];
  logic [RING_AW-1:0] expect_addr [READERS][HISTORY];
  int              expect_group [READERS][HISTORY];

  int cycle = 0;
  int errors = 0;
  int reads [READERS];
  int writes = 0;
  int blocked = 0;
  int read_rate = 100;
  int write_rate = 100;
  bit random_addr = 1'b0;
  bit manual = 1'b0;
  bit trace = 1'b0;

  // At two lanes the estimator and the residual path take turns, as the
  // sequencer schedules them.
  int idle_reader = RD_RESID;
  bit switching = 1'b0;

  always @(posedge clk) begin
    if (LANES == 2 && cycle % 1000 == 999) begin
      switching <= 1'b1;
    end else if (switching && !rd_req_valid[RD_EST] && !rd_req_valid[RD_RESID]) begin
      switching <= 1'b0;
      idle_reader <= (idle_reader == RD_RESID) ? RD_EST : RD_RESID;
    end
  end
  logic [RING_AW-1:0] next_write;
  logic [2:0] last_read_bank;
  bit last_read_valid;

  function automatic logic [RE_W-1:0] random_word();
    logic [RE_W-1:0] word;
    for (int i = 0; i < RE_W / 32; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // fetch slot owner at the given cycle since reset
  function automatic int owner(int since_reset);
    if (LANES == 1) begin
      return since_reset % 4;
    end
    return (since_reset % 2 == 0) ? RD_COMB : RD_RESID;
  endfunction

  int reset_cycle;

  // handshakes seen at the last edge, for the drivers
  bit wr_taken;
  bit [READERS-1:0] rd_taken;

  always @(posedge clk) begin
    wr_taken = wr_valid & wr_ready;
    rd_taken = rd_req_valid & rd_req_ready;
  end

  always @(posedge clk) begin
    int slot_cycle;
    int t;
    cycle <= cycle + 1;

    // the ring takes writes in reset too
    if (wr_valid & wr_ready) begin
      if (trace) $display("cycle %0d write %0d %h", cycle, wr_addr, wr_data[63:0]);
      shadow[wr_addr] = wr_data;
      writes++;
    end else if (wr_valid) begin
      blocked++;
    end

    if (rst) begin
      reset_cycle = cycle + 1;
      last_read_valid = 1'b0;
      for (int r = 0; r < READERS; r++) begin
        for (int h = 0; h < HISTORY; h++) begin
          expect_valid[r][h] = 1'b0;
        end
      end
    end else begin
      slot_cycle = cycle - reset_cycle;

      // slot rule
      for (int r = 0; r < READERS; r++) begin
        bit allowed;
        if (LANES == 1) begin
          allowed = owner(slot_cycle) == r;
        end else if (r == RD_COMB) begin
          allowed = owner(slot_cycle) == RD_COMB;
        end else if (r == RD_EST) begin
          allowed = (owner(slot_cycle) == RD_RESID) & !rd_req_valid[RD_RESID];
        end else begin
          allowed = owner(slot_cycle) == RD_RESID;
        end
        if (rd_req_ready[r] != allowed) begin
          $error("cycle %0d: reader %0d ready %0b outside its slot rule", cycle, r, rd_req_ready[r]);
          errors++;
        end
      end

      // a write may lose only to a read of its own bank
      if (wr_valid) begin
        bit conflict;
        conflict = last_read_valid & (last_read_bank == wr_addr[2:0]);
        if (wr_ready == conflict) begin
          $error("cycle %0d: wr_ready %0b with read conflict %0b", cycle, wr_ready, conflict);
          errors++;
        end
      end


      // samples of this cycle
      t = slot_cycle % HISTORY;
      for (int r = 0; r < READERS; r++) begin
        if (smp_valid[r] != expect_valid[r][t]) begin
          $error("cycle %0d: reader %0d smp_valid %0b, expected %0b", cycle, r, smp_valid[r], expect_valid[r][t]);
          errors++;
        end else if (smp_valid[r]) begin
          int g;
          g = expect_group[r][t];
          if (smp_data[r] !== expect_word[r][t][GROUP_W*g +: GROUP_W]
              || smp_tag[r] !== expect_tag[r][t]
              || smp_ant[r] != 2'(g * LANES)
              || smp_last[r] != (g == GROUPS - 1)) begin
            $error("cycle %0d: reader %0d address %0d group %0d data %h tag %h ant %0d last %0b, expected %h tag %h",
                   cycle, r, expect_addr[r][t], g, smp_data[r], smp_tag[r], smp_ant[r], smp_last[r],
                   expect_word[r][t][GROUP_W*g +: GROUP_W], expect_tag[r][t]);
            errors++;
          end
        end else if (smp_last[r]) begin
          $error("cycle %0d: reader %0d smp_last without smp_valid", cycle, r);
          errors++;
        end
        expect_valid[r][t] = 1'b0;
      end

      // reads accepted in this cycle
      last_read_valid = 1'b0;
      for (int r = 0; r < READERS; r++) begin
        if (rd_req_valid[r] & rd_req_ready[r]) begin
          reads[r]++;
          last_read_valid = 1'b1;
          last_read_bank = rd_req_addr[r][2:0];
          for (int g = 0; g < GROUPS; g++) begin
            int slot_at;
            slot_at = (slot_cycle + RING_LAT + g) % HISTORY;
            expect_valid[r][slot_at] = 1'b1;
            expect_word[r][slot_at] = shadow[rd_req_addr[r]];
            expect_tag[r][slot_at] = rd_req_tag[r];
            expect_addr[r][slot_at] = rd_req_addr[r];
            expect_group[r][slot_at] = g;
          end
        end
      end
    end
  end

  // readers: a new request as soon as the last one was taken
  always @(negedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      if (rst) begin
        rd_req_valid[r] <= 1'b0;
      end else if (manual) begin
      end else if (!rd_req_valid[r] || rd_taken[r]) begin
        rd_req_valid[r] <= (($urandom % 100) < read_rate) & !(LANES == 2 && (r == idle_reader || (switching && r != RD_COMB)));
        if (random_addr) begin
          rd_req_addr[r] <= RING_AW'($urandom);
        end else begin
          rd_req_addr[r] <= rd_req_addr[r] + 1'b1;
        end
        rd_req_tag[r] <= 16'($urandom);
      end
    end
  end

  // writer: sequential addresses, held until written
  always @(negedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      next_write = '0;
    end else if (!wr_valid || wr_taken) begin
      if (($urandom % 100) < write_rate) begin
        wr_valid <= 1'b1;
        wr_addr <= next_write;
        wr_data <= random_word();
        next_write = next_write + 1'b1;
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  task automatic idle_readers();
    read_rate = 0;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    for (int r = 0; r < READERS; r++) begin
      reads[r] = 0;
      rd_req_addr[r] = RING_AW'(r * 300);
      rd_req_tag[r] = '0;
    end
    wr_addr = '0;
    wr_data = '0;
    read_rate = 0;
    write_rate = 100;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // fill the ring
    wait (writes == DEPTH);
    write_rate = 0;
    repeat (4) @(posedge clk);

    // sequential readers at full rate with the writer at full rate
    read_rate = 100;
    write_rate = 100;
    repeat (6000) @(posedge clk);

    // random addresses, random gaps on both sides
    random_addr = 1'b1;
    read_rate = 70;
    write_rate = 60;
    repeat (6000) @(posedge clk);

    // random addresses at full rate
    read_rate = 100;
    write_rate = 100;
    repeat (6000) @(posedge clk);

    // reset in mid-traffic, then traffic in the first cycle after it
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3000) @(posedge clk);

    // read back every address through the estimator's port
    write_rate = 0;
    read_rate = 0;
    repeat (8) @(posedge clk);
    manual = 1'b1;
    @(negedge clk);
    for (int a = 0; a < DEPTH; a++) begin
      rd_req_valid[RD_EST] <= 1'b1;
      rd_req_addr[RD_EST] <= RING_AW'(a);
      rd_req_tag[RD_EST] <= 16'(a);
      @(negedge clk);
      while (!rd_taken[RD_EST]) begin
        @(negedge clk);
      end
    end
    rd_req_valid[RD_EST] <= 1'b0;
    repeat (10) @(posedge clk);

    $display("reads %0d %0d %0d, writes %0d, writes retried %0d", reads[0], reads[1], reads[2], writes, blocked);
    if (blocked == 0) begin
      $error("no write lost its bank, so the retry was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
