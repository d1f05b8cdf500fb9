// Unit testbench of soft_demap against the model's LLRs
`timescale 1ns / 1ps

module soft_demap_tb;
  import pucch_pkg::*;

  localparam int MAX_WORDS = 20000;
  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_LLRS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.01725;

  always #(period_ns / 2.0) clk = ~clk;

  occ_t [QDEPTH-1:0] occ_table;
  logic              in_avail;
  tag_t              in_tag;
  size_t             in_size;
  logic              in_req;
  logic              in_valid;
  logic [2*SW-1:0]   in_data;
  logic              in_last;
  logic              active;
  logic              llr_valid;
  logic [1:0]        llr_count;
  logic [15:0]       llr_data;
  tag_t              llr_tag;
  logic              llr_last;

  soft_demap dut (
    .clk       (clk),
    .rst       (rst),
    .active    (active),
    .occ_table (occ_table),
    .in_avail  (in_avail),
    .in_tag    (in_tag),
    .in_size   (in_size),
    .in_req    (in_req),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .llr_free  (10'd512),
    .llr_valid (llr_valid),
    .llr_count (llr_count),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .llr_last  (llr_last)
  );

  // case data
  logic [31:0] stream [MAX_WORDS];
  logic [7:0]  expected [MAX_LLRS];
  int          symbol_start [MAX_SYMBOLS];
  int          symbol_size [MAX_SYMBOLS];
  tag_t        symbol_tag [MAX_SYMBOLS];
  occ_t        symbol_occ [MAX_SYMBOLS];
  logic        symbol_bpsk [MAX_SYMBOLS];
  int          symbols = 0;
  int          expected_llrs = 0;
  int          errors = 0;
  int          seed = 1;

  task automatic parse();
    int position = 0;
    int pass_index = 0;
    while (stream[position] != 32'hFFFF_FFFF) begin
      logic [31:0] head;
      occ_t occ;
      int n_data;
      int size;
      head = stream[position];
      occ = '0;
      occ.valid = 1'b1;
      occ.pi2bpsk = head[12];
      occ.llr_shift = head[10:8];
      occ.rnti = stream[position + 1][31:16];
      occ.n_id = stream[position + 1][9:0];
      size = int'(head[5:4]);
      n_data = int'(head[3:0]);
      position += 2;
      for (int d = 0; d < n_data; d++) begin
        symbol_start[symbols] = position;
        symbol_size[symbols] = 12 << size;
        symbol_occ[symbols] = occ;
        symbol_bpsk[symbols] = head[12];
        symbol_tag[symbols] = '{slot: 2'(pass_index), pass: PASS_1, data_index: 4'(d), hop: 1'b0,
                                last_of_pass: d == n_data - 1};
        position += 12 << size;
        expected_llrs += (12 << size) * (head[12] ? 1 : 2);
        symbols++;
      end
      pass_index++;
    end
  endtask

  // inverse transform stand-in: one symbol at a time, a sample two cycles after its pull
  int   current = -1;
  int   requests = 0;
  logic symbol_done = 1'b0;
  logic pull_valid [1];
  int   pull_index [1];
  int   pull_symbol [1];

  always @(posedge clk) begin
    if (in_req && !rst) begin
      if (!in_avail || requests >= symbol_size[current]) begin
        $display("ERROR: pull without an available sample at %0t", $time);
        errors++;
      end
      requests <= requests + 1;
      if (requests == symbol_size[current] - 1) begin
        in_avail <= 1'b0;
        symbol_done <= 1'b1;
      end
    end
    pull_valid[0] <= in_req;
    pull_index[0] <= in_req ? symbol_start[current] + requests : 0;
    pull_symbol[0] <= current;
    in_valid <= pull_valid[0];
    in_data <= stream[pull_index[0]];
    in_last <= pull_valid[0]
               && pull_index[0] == symbol_start[pull_symbol[0]] + symbol_size[pull_symbol[0]] - 1;
  end

  // output check
  int llr_seen = 0;

  always @(posedge clk) begin
    if (!rst && llr_valid) begin
      for (int n = 0; n < 2; n++) begin
        if (n < int'(llr_count)) begin
          if (llr_seen + n >= expected_llrs) begin
            $display("ERROR: extra LLR");
            errors++;
          end else if (llr_data[8*n +: 8] != expected[llr_seen + n]) begin
            $display("ERROR: LLR %0d is %0d, expected %0d", llr_seen + n,
                     $signed(llr_data[8*n +: 8]), $signed(expected[llr_seen + n]));
            errors++;
          end
        end
      end
      llr_seen <= llr_seen + int'(llr_count);
    end
  end

  // count and last flags per pass
  int   pass_llrs = 0;
  int   pass_number = 0;
  int   pass_length [64];
  logic pass_bpsk [64];

  always @(posedge clk) begin
    if (!rst && llr_valid) begin
      if (int'(llr_count) != (pass_bpsk[pass_number] ? 1 : 2)) begin
        $display("ERROR: %0d LLRs in a word of pass %0d", llr_count, pass_number);
        errors++;
      end
      if (llr_last != (pass_llrs + int'(llr_count) == pass_length[pass_number])) begin
        $display("ERROR: llr_last wrong at LLR %0d of pass %0d", pass_llrs, pass_number);
        errors++;
      end
      if (llr_last) begin
        pass_llrs <= 0;
        pass_number <= pass_number + 1;
      end else begin
        pass_llrs <= pass_llrs + int'(llr_count);
      end
    end
  end

  initial begin
    int pass_count;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh("tests/cases/unit/decoder/demap_in.hex", stream);
    $readmemh("tests/cases/unit/decoder/demap_exp.hex", expected);
    parse();
    pass_count = 0;
    for (int s = 0; s < symbols; s++) begin
      if (symbol_tag[s].data_index == 4'd0) begin
        pass_length[pass_count] = 0;
        pass_bpsk[pass_count] = symbol_bpsk[s];
        pass_count++;
      end
      pass_length[pass_count - 1] += symbol_size[s] * (symbol_bpsk[s] ? 1 : 2);
    end
    occ_table = '0;
    in_avail = 1'b0;
    in_tag = '0;
    in_size = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int s = 0; s < symbols; s++) begin
      repeat ($urandom_range(0, 6)) @(posedge clk);
      occ_table[symbol_tag[s].slot] <= symbol_occ[s];
      current <= s;
      requests <= 0;
      @(posedge clk);
      in_avail <= 1'b1;
      in_tag <= symbol_tag[s];
      in_size <= size_t'($clog2(symbol_size[s] / 12));
      symbol_done <= 1'b0;
      @(posedge clk);
      while (!symbol_done) begin
        @(posedge clk);
      end
    end
    repeat (40) @(posedge clk);
    if (llr_seen != expected_llrs) begin
      $display("ERROR: %0d LLRs seen, %0d expected", llr_seen, expected_llrs);
      errors++;
    end
    if (active) begin
      $display("ERROR: active while idle");
      errors++;
    end
    $display("soft_demap: %0d symbols, %0d LLRs, %0d errors", symbols, llr_seen, errors);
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
