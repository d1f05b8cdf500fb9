// Reconstruction. For every residual-pass data symbol we send the symbol's
// transmitted samples to the forward transform: for a Reed-Muller occasion
// the rate-matched codeword of the pass-1 decision, scrambled and modulated,
// and for a polar occasion soft symbols from the stored pass-1 LLRs. The unit
// also holds the return bus station between the transform and the residual
// path.
module rebuild
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en = 1'b0,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  input  logic              job_valid,
  output logic              job_ready,
  input  job_t              job,
  output logic              job_done,

  input  logic              dec_valid,
  input  logic [QW-1:0]     dec_slot,
  input  logic [10:0]       dec_bits,
  output logic              lrd_valid,
  output logic [QW-1:0]     lrd_slot,
  output logic [8:0]        lrd_word,
  input  logic              lrd_ready,
  input  logic              lrd_rvalid,
  input  logic [63:0]       lrd_rdata,

  // symbols into the reconstruction transform
  output logic              out_valid,
  input  logic              out_ready,
  output logic [2*SW-1:0]   out_data,
  output logic              out_last,
  output size_t             out_size,
  output tag_t              out_tag,

  // return bus station
  input  logic              ret_in_valid,
  input  logic [2*SW-1:0]   ret_in_data,
  output logic              ret_valid,
  output logic [2*SW-1:0]   ret_data
);

  // Reed-Muller basis, bit n of row j is M(j,n)
  localparam logic [10:0] RM_ROW [32] = '{
    11'h403, 11'h607, 11'h749, 11'h50d, 11'h48f, 11'h5d3, 11'h755, 11'h599,
    11'h69b, 11'h65d, 11'h6e5, 11'h567, 11'h7a9, 11'h6ab, 11'h4b1, 11'h6f3,
    11'h277, 11'h139, 11'h0fb, 11'h061, 11'h445, 11'h60b, 11'h591, 11'h717,
    11'h3df, 11'h4e3, 11'h32d, 11'h3af, 11'h175, 11'h1fd, 11'h7ff, 11'h001
  };

  localparam logic signed [7:0] UNIT = 8'sd64;

  // pass-1 decisions per occasion
  logic [10:0] decision [QDEPTH];
  logic        decision_clk;

  clock_gate u_cg_decision (
    .clk     (clk),
    .enable  (dec_valid),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision[dec_slot] <= dec_bits;
  end

  // job intake
  logic        running;
  logic [1:0]  warmup;
  logic        take_job;
  occ_t        job_occ;
  logic [QW-1:0] slot;
  logic        bpsk;
  logic        reed_muller;
  tag_t        tag;
  size_t       size;
  logic [6:0]  symbol;
  logic [6:0]  symbol_end;
  logic [30:0] c_init;
  logic        restart;
  logic [7:0]  times_twelve;
  logic [11:0] llr_start;
  logic [8:0]  llr_per_job;
  logic [8:0]  job_words;
  logic [3:0]  data_index;
  logic        setup;
  logic        generate_now;
  logic        job_clk;

  assign take_job = job_valid && job_ready;
  assign job_occ = occ_table[job.slot];

  // first coded bit and LLR words of the job, from the job register
  assign times_twelve = {data_index, 3'd0} + {2'd0, data_index, 2'd0};
  assign llr_start = 12'(times_twelve) << (3'(size) + 3'(!bpsk));
  assign llr_per_job = 9'(12) << (3'(size) + 3'(!bpsk));
  assign job_words = ((9'(llr_start[2:0]) + llr_per_job - 9'd1) >> 3) + 9'd1;
  assign setup = warmup == 2'd2;

  // job_ready is a flop: it rises in the cycle after the last symbol of the
  // previous job has been generated.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      warmup <= 2'd0;
      restart <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      restart <= take_job && job.data_index == 4'd0;
      if (take_job) begin
        warmup <= 2'd2;
        job_ready <= 1'b0;
      end else if (warmup != 2'd0) begin
        warmup <= warmup - 2'd1;
        if (warmup == 2'd1) begin
          running <= 1'b1;
        end
      end else if (generate_now && symbol == symbol_end) begin
        running <= 1'b0;
        job_ready <= 1'b1;
      end else if (!running) begin
        job_ready <= 1'b1;
      end
    end
  end

  clock_gate u_cg_job (
    .clk     (clk),
    .enable  (take_job),
    .scan_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot <= job.slot;
    bpsk <= job_occ.pi2bpsk;
    reed_muller <= job_occ.rm_bits != 4'd0;
    tag <= '{slot: job.slot, pass: job.pass, data_index: job.data_index, hop: job.hop,
             last_of_pass: job.last_of_pass};
    size <= job.size;
    data_index <= job.data_index;
    symbol_end <= 7'(n_sc(job.size) - 1);
    c_init <= {job_occ.rnti, 5'd0, job_occ.n_id};
  end

  // scrambling sequence, restarted at the first data symbol
  logic [1:0] c_bits;

  demap_gold u_gold (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (restart),
    .c_init   (c_init),
    .step_one (generate_now && bpsk),
    .step_two (generate_now && !bpsk),
    .bits     (c_bits)
  );

  // codeword of the decision
  logic [31:0] codeword;
  logic [4:0]  coded_index;
  logic        codeword_clk;

  clock_gate u_cg_codeword (
    .clk     (clk),
    .enable  (setup),
    .scan_en (scan_en),
    .gclk    (codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    for (int j = 0; j < 32; j++) begin
      codeword[j] <= ^(decision[slot] & RM_ROW[j]);
    end
  end

  // Stored LLRs: requests, words in flight and a two-word queue. A QPSK
  // symbol takes a word every four cycles, which two words in reserve cover.
  logic [8:0]  next_word;
  logic [8:0]  fetch_left;
  logic [1:0]  in_flight;
  logic [63:0] queue [2];
  logic        queue_read;
  logic        queue_write;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  reserved;
  logic        issue;

  assign reserved = 3'(queue_count) + 3'(in_flight) + 3'(lrd_valid);
  assign issue = (!lrd_valid || lrd_ready) && fetch_left != 9'd0 && reserved < 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lrd_valid <= 1'b0;
      fetch_left <= 9'd0;
      in_flight <= 2'd0;
    end else begin
      if (setup) begin
        fetch_left <= reed_muller ? 9'd0 : job_words;
      end else if (issue) begin
        fetch_left <= fetch_left - 9'd1;
      end
      if (issue) begin
        lrd_valid <= 1'b1;
      end else if (lrd_ready) begin
        lrd_valid <= 1'b0;
      end
      in_flight <= in_flight + 2'(lrd_valid && lrd_ready) - 2'(lrd_rvalid);
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      next_word <= llr_start[11:3];
    end else if (issue) begin
      next_word <= next_word + 9'd1;
    end
    if (issue) begin
      lrd_word <= next_word;
    end
  end

  assign lrd_slot = slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (lrd_rvalid) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(lrd_rvalid) - 2'(queue_pop);
    end
  end

  // one gate per queue entry
  logic [1:0] queue_load;
  logic [1:0] queue_clk;

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic [63:0] word;

    assign queue_load[i] = lrd_rvalid && queue_write == 1'(i);

    clock_gate u_cg (
      .clk     (clk),
      .enable  (queue_load[i]),
      .scan_en (scan_en),
      .gclk    (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      word <= lrd_rdata;
    end

    assign queue[i] = word;
  end

  // symbol generation, paced by the room in the output queue
  logic              source_ready;
  logic              credit;
  logic [1:0]        out_fill;
  logic              p_valid;
  logic signed [7:0] p_i;
  logic              p_i_down;
  logic signed [7:0] p_q;
  logic              p_last;
  tag_t              p_tag;
  size_t             p_size;
  logic signed [7:0] value_a;
  logic signed [7:0] value_b;
  logic signed [7:0] llr_a;
  logic signed [7:0] llr_b;
  logic [63:0]       head_word;
  logic [63:0]       current;
  logic              current_valid;
  logic [3:0]        current_left;
  logic              first_word;
  logic              word_used;
  logic              load_word;
  logic [2:0]        skip;
  logic              current_load;
  logic              current_clk;

  assign source_ready = reed_muller || current_valid;
  assign credit = 3'(out_fill) + 3'(p_valid) < 3'd3;
  assign generate_now = running && source_ready && credit;
  assign head_word = queue[queue_read];

  // The word in use is shifted down as its LLRs are taken, so they always
  // sit in its two low bytes. The first word of a job skips the LLRs of the
  // previous job.
  assign word_used = generate_now && !reed_muller
                     && (symbol == symbol_end || current_left == (bpsk ? 4'd1 : 4'd2));
  assign load_word = (!current_valid || word_used) && queue_count != 2'd0;
  assign queue_pop = load_word;
  assign skip = first_word ? llr_start[2:0] : 3'd0;
  assign llr_a = current[7:0];
  assign llr_b = current[15:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load_word) begin
      current_valid <= 1'b1;
    end else if (word_used) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      first_word <= 1'b1;
    end else if (load_word) begin
      first_word <= 1'b0;
    end
  end

  assign current_load = load_word || (generate_now && !reed_muller);

  clock_gate u_cg_current (
    .clk     (clk),
    .enable  (current_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (load_word) begin
      current <= head_word >> {skip, 3'd0};
      current_left <= 4'd8 - 4'(skip);
    end else begin
      current <= current >> (bpsk ? 8 : 16);
      current_left <= current_left - (bpsk ? 4'd1 : 4'd2);
    end
  end

  // re-scrambled soft value, clamped to the unit amplitude
  function automatic logic signed [7:0] soft_value(input logic signed [7:0] llr, input logic flip);
    logic signed [8:0] value;
    value = flip ? -9'(llr) : 9'(llr);
    if (value > 9'sd64) begin
      return UNIT;
    end
    if (value < -9'sd64) begin
      return -UNIT;
    end
    return value[7:0];
  endfunction

  always_comb begin
    if (reed_muller) begin
      value_a = (codeword[coded_index] ^ c_bits[0]) ? -UNIT : UNIT;
      value_b = (codeword[coded_index + 5'd1] ^ c_bits[1]) ? -UNIT : UNIT;
    end else begin
      value_a = soft_value(llr_a, c_bits[0]);
      value_b = soft_value(llr_b, c_bits[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      symbol <= 7'd0;
      coded_index <= llr_start[4:0];
    end else if (generate_now) begin
      symbol <= symbol + 7'd1;
      coded_index <= coded_index + (bpsk ? 5'd1 : 5'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= generate_now;
    end
  end

  // For an odd pi/2-BPSK symbol I is minus the rounded value, which equals
  // rounding the negated value with 31 in place of 32.
  logic sample_clk;

  clock_gate u_cg_sample (
    .clk     (clk),
    .enable  (generate_now),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    p_i <= (bpsk && symbol[0]) ? -value_a : value_a;
    p_i_down <= bpsk && symbol[0];
    p_q <= bpsk ? value_a : value_b;
    p_last <= symbol == symbol_end;
    p_tag <= tag;
    p_size <= size;
  end

  // scaling, then the output register and its skid
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic [15:0]        sample_i;
  logic [15:0]        sample_q;
  logic [44:0]        head;
  // the queue's first-offer flag has no use here
  /* verilator lint_off UNUSEDSIGNAL */
  logic               out_first;
  /* verilator lint_on UNUSEDSIGNAL */

  // 1448 = 8 x 181, so (1448 x + 32) >> 6 is (181 x + 4) >> 3, and the
  // odd pi/2-BPSK form (1448 x + 31) >> 6 is (181 x + 3) >> 3.
  assign scaled_i = 16'(p_i) * 16'sd181 + (p_i_down ? 16'sd3 : 16'sd4);
  assign scaled_q = 16'(p_q) * 16'sd181 + 16'sd4;
  assign sample_i = scaled_i >>> 3;
  assign sample_q = scaled_q >>> 3;

  dec_out_queue #(.W(45)) u_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (p_valid),
    .push_data ({p_size, p_tag, p_last, sample_q, sample_i}),
    .drop      (1'b0),
    .ready     (out_ready),
    .valid     (out_valid),
    .data      (head),
    .fill      (out_fill),
    .head_new  (out_first)
  );

  assign out_data = head[31:0];
  assign out_last = out_valid && head[32];
  assign out_tag = head[42:33];
  assign out_size = head[44:43];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_done <= 1'b0;
    end else begin
      job_done <= out_valid && out_ready && out_last;
    end
  end

  // return bus station
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= ret_in_data;
  end

  assign active = job_valid || running || warmup != 2'd0 || restart || p_valid || out_fill != 2'd0
                  || job_done || lrd_valid || in_flight != 2'd0 || queue_count != 2'd0
                  || current_valid
                  || dec_valid || ret_in_valid || ret_valid;

endmodule
