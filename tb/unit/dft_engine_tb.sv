// Unit testbench of dft_engine: both directions against the model's cases
`timescale 1ns / 1ps

module dft_engine_harness
  import pucch_pkg::*;
#(
  parameter bit    INVERSE = 1'b0,
  parameter string CASES = ""
) (
  input  logic clk,
  input  logic rst,
  input  logic restart,
  input  int   in_every,
  input  int   in_gap,
  input  int   pull_every,
  input  int   pull_gap,
  input  int   pull_late,
  input  bit   sorted,
  output bit   finished,
  output int   errors,
  output int   in_stalls,
  output int   rate_misses
);

  localparam int MAX_WORDS = 8192;
  localparam int MAX_SYMBOLS = 128;

  logic [31:0] words [MAX_WORDS];
  int          symbol_base [MAX_SYMBOLS];
  int          symbol_count;

  // the bench's own order of symbols, optionally grouped by size
  int order [MAX_SYMBOLS];
  int cycle;

  function automatic int size_of(int s);
    return int'(words[symbol_base[s]][11:10]);
  endfunction

  function automatic int points_of(int s);
    return 12 << size_of(s);
  endfunction

  initial begin
    int position;
    int n;
    $readmemh(CASES, words);
    symbol_count = 0;
    position = 0;
    while (words[position][31]) begin
      symbol_base[symbol_count] = position;
      n = 12 << words[position][11:10];
      position += 1 + 2 * n;
      symbol_count++;
    end
    for (int s = 0; s < symbol_count; s++) begin
      order[s] = s;
    end

    // the run's settings are made by the bench's own initial block at time 0
    #1;
    if (sorted) begin
      for (int i = 0; i < symbol_count; i++) begin
        for (int j = 0; j + 1 < symbol_count - i; j++) begin
          if (size_of(order[j]) > size_of(order[j + 1])) begin
            int swap;
            swap = order[j];
            order[j] = order[j + 1];
            order[j + 1] = swap;
          end
        end
      end
    end
  end

  // device under test
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_last;
  size_t       in_size;
  tag_t        in_tag;
  logic        out_avail;
  tag_t        out_tag;
  size_t       out_size;
  logic        out_req;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        active;

  dft_engine #(.INVERSE(INVERSE)) dut (
    .clk       (clk),
    .rst       (rst),
    .active    (active),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_size   (in_size),
    .in_tag    (in_tag),
    .out_avail (out_avail),
    .out_tag   (out_tag),
    .out_size  (out_size),
    .out_req   (out_req),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  // producer
  int in_symbol;
  int in_sample;
  int in_wait;

  always @(posedge clk) begin
    if (rst || restart) begin
      in_valid <= 1'b0;
      in_symbol = 0;
      in_sample = 0;
      in_wait = 0;
    end else begin
      if (in_valid && !in_ready) begin
        in_stalls++;
      end
      if (in_valid && in_ready) begin
        in_sample++;
        if (in_sample == points_of(order[in_symbol])) begin
          in_sample = 0;
          in_symbol++;
        end
        in_wait = in_every - 1;
        if (in_gap > 0) begin
          in_wait += $urandom_range(in_gap, 0);
        end
      end else if (!in_valid && in_wait > 0) begin
        in_wait--;
      end
      if ((!in_valid || in_ready) && in_wait == 0 && in_symbol < symbol_count) begin
        int s;
        s = order[in_symbol];
        in_valid <= 1'b1;
        in_data <= words[symbol_base[s] + 1 + in_sample];
        in_last <= in_sample == points_of(s) - 1;
        in_size <= size_t'(size_of(s));
        in_tag <= tag_t'(words[symbol_base[s]][9:0]);
      end else if (in_valid && in_ready) begin
        in_valid <= 1'b0;
      end
    end
  end

  // consumer: requests
  int  req_symbol;
  int  req_sample;
  int  req_wait;
  bit  req_started;
  bit  ended;
  logic [1:0] req_pipe;

  always @(posedge clk) begin
    if (rst || restart) begin
      out_req <= 1'b0;
      req_symbol = 0;
      req_sample = 0;
      req_wait = 0;
      req_started = 1'b0;
    end else begin
      ended = 1'b0;
      if (out_req) begin
        req_sample++;
        if (req_sample == points_of(order[req_symbol])) begin
          req_sample = 0;
          req_symbol++;
          req_started = 1'b0;
          ended = 1'b1;
        end
        req_wait = pull_every - 1;
        if (pull_gap > 0) begin
          req_wait += $urandom_range(pull_gap, 0);
        end
      end else if (req_wait > 0) begin
        req_wait--;
      end
      out_req <= 1'b0;
      // out_avail of the cycle that took the last request still shows the old symbol
      if (req_symbol < symbol_count && out_avail && req_wait == 0 && !ended) begin
        if (!req_started) begin
          int s;
          s = order[req_symbol];
          req_started = 1'b1;
          req_wait = pull_late;
          if (out_tag !== tag_t'(words[symbol_base[s]][9:0]) || out_size !== size_t'(size_of(s))) begin
            $display("ERROR %s symbol %0d: tag %h size %0d, expected %h %0d", INVERSE ? "inverse" : "forward",
                     req_symbol, out_tag, out_size, words[symbol_base[s]][9:0], size_of(s));
            errors++;
          end
        end
        if (req_wait == 0) begin
          out_req <= 1'b1;
        end
      end
    end
  end

  // latency from the last input sample to out_avail, where out_avail rises
  int   last_in;
  logic avail_before;

  always @(posedge clk) begin
    if (rst || restart) begin
      avail_before <= 1'b0;
    end else begin
      avail_before <= out_avail;
      if (in_valid && in_ready && in_last) begin
        last_in = cycle;
      end
      if ($test$plusargs("latency") && out_avail && !avail_before) begin
        $display("LATENCY %0d %0d", 12 << out_size, cycle - last_in);
      end
      if (out_avail && !avail_before && in_symbol == req_symbol + 1 && cycle - last_in > 4 * (12 << out_size)) begin
        $display("NOTE %s: %0d-point symbol available %0d cycles after its last input", INVERSE ? "inverse" : "forward",
                 12 << out_size, cycle - last_in);
        rate_misses++;
      end
    end
  end

  // consumer: fixed pull latency and data
  int check_symbol;
  int check_sample;
  int last_end;
  int group_start;
  int group_symbols;

  always @(posedge clk) begin
    cycle++;
    if (rst || restart) begin
      req_pipe <= '0;
      check_symbol = 0;
      check_sample = 0;
      group_symbols = 0;
      finished <= 1'b0;
    end else begin
      req_pipe <= {req_pipe[0], out_req};
      if (out_valid !== req_pipe[1]) begin
        $display("ERROR %s: out_valid %b two cycles after out_req %b", INVERSE ? "inverse" : "forward",
                 out_valid, req_pipe[1]);
        errors++;
      end
      if (out_valid === 1'b1 && check_symbol < symbol_count) begin
        int s;
        int n;
        logic [31:0] expected;
        s = order[check_symbol];
        n = points_of(s);
        expected = words[symbol_base[s] + 1 + n + check_sample];
        if (out_data !== expected || out_last !== (check_sample == n - 1)) begin
          $display("ERROR %s symbol %0d (size %0d) sample %0d: %h last %b, expected %h", INVERSE ? "inverse" : "forward",
                   check_symbol, n, check_sample, out_data, out_last, expected);
          errors++;
        end
        check_sample++;
        if (check_sample == n) begin
          // symbols after the first two of a size must follow every 4N cycles
          if (check_symbol > 0 && size_of(order[check_symbol - 1]) == size_of(s)) begin
            group_symbols++;
            if (group_symbols >= 2 && cycle - last_end > 4 * n) begin
              rate_misses++;
              $display("NOTE %s symbol %0d (size %0d) ended %0d cycles after the previous one",
                       INVERSE ? "inverse" : "forward", check_symbol, n, cycle - last_end);
            end
          end else begin
            group_symbols = 0;
          end
          last_end = cycle;
          check_sample = 0;
          check_symbol++;
          if (check_symbol == symbol_count) begin
            finished <= 1'b1;
          end
        end
      end else if (out_valid === 1'b1 || out_last === 1'b1) begin
        $display("ERROR %s: output after the last symbol", INVERSE ? "inverse" : "forward");
        errors++;
      end
    end
  end

endmodule

module dft_engine_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic restart = 1'b0;
  real  period_ns = 1.01725;
  int   in_every = 1;
  int   in_gap = 0;
  int   pull_every = 1;
  int   pull_gap = 0;
  int   pull_late = 0;
  bit   sorted = 1'b0;
  bit   check_rate = 1'b0;
  int   reset_at = 0;
  int   seed = 1;
  string test = "full";

  bit forward_finished;
  bit inverse_finished;
  int forward_errors;
  int inverse_errors;
  int forward_stalls;
  int inverse_stalls;
  int forward_misses;
  int inverse_misses;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "full": begin
      end
      "random": begin
        in_gap = 3;
        pull_gap = 3;
      end
      "late": begin
        pull_late = 700;
        pull_gap = 1;
      end
      "rate_fast_in": begin
        sorted = 1'b1;
        pull_every = 4;
        check_rate = 1'b1;
      end
      "rate_slow": begin
        sorted = 1'b1;
        in_every = 4;
        pull_every = 4;
        check_rate = 1'b1;
      end
      "rate_slow_in": begin
        sorted = 1'b1;
        in_every = 4;
        check_rate = 1'b1;
      end
      "reset": begin
        in_gap = 2;
        pull_gap = 2;
        reset_at = 3000;
      end
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("in_every=%d", in_every));
    void'($value$plusargs("pull_every=%d", pull_every));
  end

  always #(period_ns / 2.0) clk = ~clk;

  dft_engine_harness #(
    .INVERSE (1'b0),
    .CASES   ("tests/cases/unit/transform/forward.hex")
  ) u_forward (
    .clk         (clk),
    .rst         (rst),
    .restart     (restart),
    .in_every    (in_every),
    .in_gap      (in_gap),
    .pull_every  (pull_every),
    .pull_gap    (pull_gap),
    .pull_late   (pull_late),
    .sorted      (sorted),
    .finished    (forward_finished),
    .errors      (forward_errors),
    .in_stalls   (forward_stalls),
    .rate_misses (forward_misses)
  );

  dft_engine_harness #(
    .INVERSE (1'b1),
    .CASES   ("tests/cases/unit/transform/inverse.hex")
  ) u_inverse (
    .clk         (clk),
    .rst         (rst),
    .restart     (restart),
    .in_every    (in_every),
    .in_gap      (in_gap),
    .pull_every  (pull_every),
    .pull_gap    (pull_gap),
    .pull_late   (pull_late),
    .sorted      (sorted),
    .finished    (inverse_finished),
    .errors      (inverse_errors),
    .in_stalls   (inverse_stalls),
    .rate_misses (inverse_misses)
  );

  int cycles = 0;

  initial begin
    int errors;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst <= 1'b1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
    end
    while (!(forward_finished && inverse_finished) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    errors = forward_errors + inverse_errors;
    if (!(forward_finished && inverse_finished)) begin
      $display("ERROR watchdog: forward %b inverse %b finished", forward_finished, inverse_finished);
      errors++;
    end
    if (test == "rate_slow" && forward_stalls + inverse_stalls > 0) begin
      $display("ERROR input stalled at one sample per four cycles");
      errors++;
    end
    if (check_rate && forward_misses + inverse_misses > 0) begin
      $display("ERROR %0d symbols missed the 4N-cycle period", forward_misses + inverse_misses);
      errors++;
    end
    $display("FIGURE cycles %0d", cycles);
    $display("input stalls: forward %0d, inverse %0d", forward_stalls, inverse_stalls);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
