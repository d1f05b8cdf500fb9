// Unit testbench of rebuild: residual-pass symbols against the model
`timescale 1ns / 1ps

module rebuild_tb;
  import pucch_pkg::*;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_SAMPLES = 8192;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_OCC = 8'h01;
  localparam logic [7:0] OP_DECISION = 8'h08;
  localparam logic [7:0] OP_STORE = 8'h09;
  localparam logic [7:0] OP_JOB = 8'h0A;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.01725;

  always #(period_ns / 2.0) clk = ~clk;

  occ_t [QDEPTH-1:0] occ_table;
  logic              active;
  logic              job_valid;
  logic              job_ready;
  job_t              job;
  logic              job_done;
  logic              dec_valid;
  logic [QW-1:0]     dec_slot;
  logic [10:0]       dec_bits;
  logic              lrd_valid;
  logic [QW-1:0]     lrd_slot;
  logic [8:0]        lrd_word;
  logic              lrd_ready;
  logic              lrd_rvalid;
  logic [63:0]       lrd_rdata;
  logic              out_valid;
  logic              out_ready;
  logic [2*SW-1:0]   out_data;
  logic              out_last;
  size_t             out_size;
  tag_t              out_tag;
  logic              ret_in_valid;
  logic [2*SW-1:0]   ret_in_data;
  logic              ret_valid;
  logic [2*SW-1:0]   ret_data;

  rebuild dut (
    .clk          (clk),
    .rst          (rst),
    .active       (active),
    .occ_table    (occ_table),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .job_done     (job_done),
    .dec_valid    (dec_valid),
    .dec_slot     (dec_slot),
    .dec_bits     (dec_bits),
    .lrd_valid    (lrd_valid),
    .lrd_slot     (lrd_slot),
    .lrd_word     (lrd_word),
    .lrd_ready    (lrd_ready),
    .lrd_rvalid   (lrd_rvalid),
    .lrd_rdata    (lrd_rdata),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_size     (out_size),
    .out_tag      (out_tag),
    .ret_in_valid (ret_in_valid),
    .ret_in_data  (ret_in_data),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  logic [63:0] commands [MAX_WORDS];
  logic [63:0] store [QDEPTH][512];
  int          store_words [QDEPTH];
  logic [31:0] expected [MAX_SAMPLES];
  logic        expected_last [MAX_SAMPLES];
  tag_t        expected_tag [MAX_SAMPLES];
  size_t       expected_size [MAX_SAMPLES];
  int          expected_count = 0;
  int          seen = 0;
  int          jobs = 0;
  int          jobs_done = 0;
  int          errors = 0;
  int          seed = 1;
  int          stall_state = 1;

  // the port and store stand-ins draw from their own seeded sequence
  function automatic int draw(input int range);
    stall_state = stall_state * 1103515245 + 12345;
    return int'((unsigned'(stall_state) >> 8) % unsigned'(range));
  endfunction
  int          stall_mode = 0;

  // transform input with random and long stalls
  always @(posedge clk) begin
    if (stall_mode == 0) begin
      out_ready <= 1'b1;
    end else if (draw(100) < 3) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= draw(100) < 70;
    end
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (seen >= expected_count) begin
        $display("ERROR: extra sample");
        errors++;
      end else begin
        if (out_data != expected[seen]) begin
          $display("ERROR: sample %0d is (%0d, %0d), expected (%0d, %0d)", seen,
                   $signed(out_data[15:0]), $signed(out_data[31:16]),
                   $signed(expected[seen][15:0]), $signed(expected[seen][31:16]));
          errors++;
        end
        if (out_last != expected_last[seen] || out_tag != expected_tag[seen]
            || out_size != expected_size[seen]) begin
          $display("ERROR: sample %0d has last %b tag %h size %0d, expected %b %h %0d", seen,
                   out_last, out_tag, out_size, expected_last[seen], expected_tag[seen],
                   expected_size[seen]);
          errors++;
        end
      end
      seen <= seen + 1;
    end
    if (!rst && job_done) begin
      jobs_done <= jobs_done + 1;
    end
  end

  // Inputs from the initial block change on the falling edge, so that they
  // never race the design's rising edge.

  // held output must not change while stalled
  logic        held_valid;
  logic [31:0] held_data;

  always @(posedge clk) begin
    held_valid <= out_valid && !out_ready;
    held_data <= out_data;
    if (!rst && held_valid && (!out_valid || out_data != held_data)) begin
      $display("ERROR: sample changed while stalled");
      errors++;
    end
  end

  // LLR store stand-in: random ready, data two cycles after acceptance
  logic        read_valid [2];
  logic [63:0] read_data [2];

  always @(posedge clk) begin
    lrd_ready <= draw(100) < 75;
    read_valid[0] <= lrd_valid && lrd_ready;
    read_data[0] <= store[lrd_slot][lrd_word];
    read_valid[1] <= read_valid[0];
    read_data[1] <= read_data[0];
    if (lrd_valid && lrd_ready && int'(lrd_word) >= store_words[lrd_slot]) begin
      $display("ERROR: read of word %0d beyond the %0d stored", lrd_word, store_words[lrd_slot]);
      errors++;
    end
  end

  assign lrd_rvalid = read_valid[1];
  assign lrd_rdata = read_data[1];

  // return bus station
  logic        ret_expected_valid;
  logic [31:0] ret_expected_data;
  logic        ret_checked = 1'b0;

  always @(posedge clk) begin
    ret_in_valid <= draw(2) == 1;
    ret_in_data <= $urandom;
    ret_expected_valid <= ret_in_valid;
    ret_expected_data <= ret_in_data;
    ret_checked <= !rst;
    if (ret_checked && (ret_valid != ret_expected_valid
                        || (ret_valid && ret_data != ret_expected_data))) begin
      $display("ERROR: return station");
      errors++;
    end
  end

  initial begin
    int position;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      stall_state = seed;
    end
    $readmemh("tests/cases/unit/decoder/rebuild_cmd.hex", commands);
    occ_table = '0;
    job_valid = 1'b0;
    job = '0;
    dec_valid = 1'b0;
    dec_slot = '0;
    dec_bits = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int pass_run = 0; pass_run < 2; pass_run++) begin
      stall_mode = pass_run;
      position = 0;
      while (commands[position][63:56] != OP_END) begin
        logic [63:0] command;
        logic [1:0]  slot;
        command = commands[position];
        slot = command[49:48];
        position++;
        case (command[63:56])
          OP_OCC: begin
            occ_table[slot] = '{valid: 1'b1, pi2bpsk: command[47], rm_bits: command[43:40],
                                 rnti: command[31:16], n_id: command[9:0], default: '0};
          end
          OP_DECISION: begin
            dec_valid = 1'b1;
            dec_slot = slot;
            dec_bits = command[10:0];
            @(negedge clk);
            dec_valid = 1'b0;
          end
          OP_STORE: begin
            store_words[slot] = int'(command[8:0]);
            for (int w = 0; w < store_words[slot]; w++) begin
              store[slot][w] = commands[position];
              position++;
            end
          end
          OP_JOB: begin
            int n;
            job_t next;
            next = '0;
            next.slot = slot;
            next.pass = PASS_RESID;
            next.size = command[45:44];
            next.data_index = command[3:0];
            next.last_of_pass = command[40];
            n = 12 << command[45:44];
            for (int s = 0; s < n; s++) begin
              expected[expected_count + s] = commands[position][31:0];
              expected_last[expected_count + s] = s == n - 1;
              expected_tag[expected_count + s] = '{slot: slot, pass: PASS_RESID,
                                                   data_index: command[3:0], hop: 1'b0,
                                                   last_of_pass: command[40]};
              expected_size[expected_count + s] = command[45:44];
              position++;
            end
            expected_count += n;
            job_valid = 1'b1;
            job = next;
            while (!job_ready) begin
              @(negedge clk);
            end
            @(negedge clk);
            job_valid = 1'b0;
            jobs++;
          end
          default: begin
            $display("ERROR: unknown command %h", command);
            errors++;
          end
        endcase
      end
      while (seen < expected_count) begin
        @(negedge clk);
      end
      repeat (10) @(negedge clk);
    end
    if (jobs_done != jobs) begin
      $display("ERROR: %0d job_done pulses for %0d jobs", jobs_done, jobs);
      errors++;
    end
    $display("rebuild: %0d jobs, %0d samples, %0d errors", jobs, seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
