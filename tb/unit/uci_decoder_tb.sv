// Unit testbench of uci_decoder: Reed-Muller decisions, the LLR store, frames,
// results, east ports under backpressure and a core reset in mid-frame
`timescale 1ns / 1ps

module uci_decoder_tb;
  import pucch_pkg::*;

  localparam int MAX_COMMANDS = 40000;
  localparam int MAX_FRAME_WORDS = 4096;
  localparam int MAX_RESULTS = 256;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_OCC = 8'h01;
  localparam logic [7:0] OP_PASS = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_LRD = 8'h04;
  localparam logic [7:0] OP_REJECT = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_STALL = 8'h0B;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic east_rst = 1'b1;
  real  period_ns = 1.01725;

  always #(period_ns / 2.0) clk = ~clk;

  occ_t [QDEPTH-1:0] occ_table;
  logic              active;
  logic              in_valid;
  logic [1:0]        in_count;
  logic [15:0]       in_data;
  tag_t              in_tag;
  logic              in_last;
  logic              dec_valid;
  logic [QW-1:0]     dec_slot;
  logic [10:0]       dec_bits;
  logic              lrd_valid;
  logic [QW-1:0]     lrd_slot;
  logic [8:0]        lrd_word;
  logic              lrd_ready;
  logic              lrd_rvalid;
  logic [63:0]       lrd_rdata;
  logic              pass_done;
  logic [QW-1:0]     pass_done_slot;
  logic [1:0]        pass_done_pass;
  logic [9:0]        llr_free;
  logic              rej_valid;
  logic [QW-1:0]     rej_slot;
  logic              rej_ready;
  logic              result_offer;
  logic [QW-1:0]     result_slot;
  logic              llr_valid;
  logic              llr_ready;
  logic              llr_last;
  logic [63:0]       llr_data;
  logic              uci_valid;
  logic              uci_ready;
  logic [63:0]       uci_data;

  logic [1:0] rst_stage;

  always @(posedge clk) rst_stage <= {rst_stage[0], rst};

  uci_decoder dut (
    .clk            (clk),
    .rst            (rst),
    .east_rst       (east_rst),
    .rst_late       (rst_stage[1]),
    .active         (active),
    .occ_table      (occ_table),
    .in_valid       (in_valid),
    .in_count       (in_count),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_last        (in_last),
    .dec_valid      (dec_valid),
    .dec_slot       (dec_slot),
    .dec_bits       (dec_bits),
    .lrd_valid      (lrd_valid),
    .lrd_slot       (lrd_slot),
    .lrd_word       (lrd_word),
    .lrd_ready      (lrd_ready),
    .lrd_rvalid     (lrd_rvalid),
    .lrd_rdata      (lrd_rdata),
    .pass_done      (pass_done),
    .pass_done_slot (pass_done_slot),
    .pass_done_pass (pass_done_pass),
    .llr_free       (llr_free),
    .rej_valid      (rej_valid),
    .rej_slot       (rej_slot),
    .rej_ready      (rej_ready),
    .result_offer   (result_offer),
    .result_slot    (result_slot),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_last       (llr_last),
    .llr_data       (llr_data),
    .uci_valid      (uci_valid),
    .uci_ready      (uci_ready),
    .uci_data       (uci_data)
  );

  logic [63:0] commands [MAX_COMMANDS];
  logic [64:0] expected_uci [MAX_RESULTS];
  logic [63:0] expected_llr [MAX_FRAME_WORDS];
  logic [15:0] expected_decision [MAX_RESULTS];
  int          errors = 0;
  int          seed = 1;
  int          stall_state = 1;

  // the port and store stand-ins draw from their own seeded sequence
  function automatic int draw(input int range);
    stall_state = stall_state * 1103515245 + 12345;
    return int'((unsigned'(stall_state) >> 8) % unsigned'(range));
  endfunction

  // line counts of the three expected files
  logic [31:0] counts [3];

  int uci_total;
  int llr_total;
  int decision_total;

  // east port stalls: 0 always ready, 1 random, 2 long stalls, 3 UCI port held
  int stall_mode = 1;

  always @(posedge clk) begin
    case (stall_mode)
      0: begin
        llr_ready <= 1'b1;
        uci_ready <= 1'b1;
      end
      1: begin
        llr_ready <= draw(100) < 60;
        uci_ready <= draw(100) < 50;
      end
      2: begin
        llr_ready <= draw(1000) < 30;
        uci_ready <= draw(1000) < 20;
      end
      default: begin
        llr_ready <= 1'b1;
        uci_ready <= 1'b0;
      end
    endcase
  end

  // port protocol: an offered word stays until taken
  logic        llr_held;
  logic [64:0] llr_held_word;
  logic        uci_held;
  logic [63:0] uci_held_word;

  always @(posedge clk) begin
    llr_held <= llr_valid && !llr_ready;
    llr_held_word <= {llr_last, llr_data};
    uci_held <= uci_valid && !uci_ready;
    uci_held_word <= uci_data;
    if (!east_rst && llr_held && (!llr_valid || {llr_last, llr_data} != llr_held_word)) begin
      $display("ERROR: LLR word withdrawn or changed before it was taken");
      errors++;
    end
    if (!east_rst && uci_held && (!uci_valid || uci_data != uci_held_word)) begin
      $display("ERROR: UCI word withdrawn or changed before it was taken");
      errors++;
    end
  end

  // results
  int uci_seen = 0;

  always @(posedge clk) begin
    if (!east_rst && uci_valid && uci_ready) begin
      int expected_index;
      expected_index = uci_seen;
      if (expected_index < uci_total && expected_uci[expected_index][64]
          && uci_data != expected_uci[expected_index][63:0]) begin
        expected_index++;
      end
      if (expected_index >= uci_total) begin
        $display("ERROR: extra UCI word %h", uci_data);
        errors++;
      end else if (uci_data != expected_uci[expected_index][63:0]) begin
        $display("ERROR: UCI word %0d is %h, expected %h", expected_index, uci_data,
                 expected_uci[expected_index][63:0]);
        errors++;
      end
      uci_seen <= expected_index + 1;
    end
  end

  // frames; after a core reset the open frame may carry zero words
  int   llr_seen = 0;
  int   frame_position = 0;
  int   frame_length = 0;
  logic frame_cut = 1'b0;
  logic cut_request = 1'b0;
  int   zero_filled = 0;

  always @(posedge clk) begin
    if (cut_request) begin
      frame_cut <= 1'b1;
    end
    if (!east_rst && llr_valid && llr_ready) begin
      logic [63:0] expected_word;
      expected_word = llr_seen < llr_total ? expected_llr[llr_seen] : 64'hX;
      if (llr_seen >= llr_total) begin
        $display("ERROR: extra LLR word");
        errors++;
      end else if (llr_data != expected_word && !((frame_cut || cut_request) && frame_position > 0
                                                  && llr_data == 64'd0)) begin
        $display("ERROR: LLR word %0d (frame word %0d) is %h, expected %h", llr_seen,
                 frame_position, llr_data, expected_word);
        errors++;
      end
      if ((frame_cut || cut_request) && frame_position > 0 && llr_data != expected_word) begin
        zero_filled <= zero_filled + 1;
      end
      if (frame_position == 0) begin
        frame_length <= (int'(expected_word[27:16]) + 7) / 8;
        if (llr_last) begin
          $display("ERROR: llr_last on a header");
          errors++;
        end
        frame_position <= 1;
      end else begin
        if (llr_last != (frame_position == frame_length)) begin
          $display("ERROR: llr_last wrong at frame word %0d of %0d", frame_position, frame_length);
          errors++;
        end
        if (llr_last) begin
          frame_position <= 0;
          frame_cut <= 1'b0;
        end else begin
          frame_position <= frame_position + 1;
        end
      end
      llr_seen <= llr_seen + 1;
    end
  end

  // pass-1 decisions, and the decode time from the last LLR
  int decisions_seen = 0;
  int cycle = 0;
  int last_llr_cycle = 0;
  int decode_cycles [16];
  int dec_k;

  assign dec_k = int'(occ_table[dec_slot].rm_bits);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_last) begin
      last_llr_cycle <= cycle;
    end
    // the shortest time is the one of an idle engine
    if (!rst && dec_valid
        && (decode_cycles[dec_k] == 0 || cycle - last_llr_cycle < decode_cycles[dec_k])) begin
      decode_cycles[dec_k] <= cycle - last_llr_cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst && dec_valid) begin
      if (decisions_seen >= decision_total) begin
        $display("ERROR: extra decision");
        errors++;
      end else if ({3'd0, dec_slot, dec_bits} != expected_decision[decisions_seen]) begin
        $display("ERROR: decision %0d is slot %0d bits %h, expected %h", decisions_seen, dec_slot,
                 dec_bits, expected_decision[decisions_seen]);
        errors++;
      end
      decisions_seen <= decisions_seen + 1;
    end
  end

  // progress events and slot use, as the sequencer keeps them
  int   done_count [QDEPTH][3];
  int   claims [QDEPTH];
  int   frees [QDEPTH];
  int   dropped [QDEPTH];
  logic clear_slots = 1'b0;

  always @(posedge clk) begin
    if (clear_slots) begin
      for (int s = 0; s < QDEPTH; s++) begin
        for (int p = 0; p < 3; p++) begin
          done_count[s][p] <= 0;
        end
      end
    end else if (!rst && pass_done) begin
      done_count[pass_done_slot][pass_done_pass] <= done_count[pass_done_slot][pass_done_pass] + 1;
    end
    if (!east_rst && result_offer) begin
      frees[result_slot] <= frees[result_slot] + 1;
    end
  end

  function automatic logic slot_busy(input int s);
    return claims[s] > frees[s] + dropped[s];
  endfunction

  // stored LLR reads
  logic [63:0] lrd_expected [512];
  int          lrd_issued = 0;
  int          lrd_returned = 0;

  always @(posedge clk) begin
    if (lrd_rvalid) begin
      if (lrd_rdata != lrd_expected[lrd_returned]) begin
        $display("ERROR: stored word %0d is %h, expected %h", lrd_returned, lrd_rdata,
                 lrd_expected[lrd_returned]);
        errors++;
      end
      lrd_returned <= lrd_returned + 1;
    end
  end

  // All stimulus changes on the falling edge, so it never races the rising
  // edge of the design.
  task automatic run_pass(input int position, output int next_position);
    logic [63:0] command;
    int          per_cycle;
    int          length;
    int          cycles;
    command = commands[position];
    per_cycle = int'(command[41:40]);
    length = int'(command[11:0]);
    cycles = length / per_cycle;
    for (int c = 0; c < cycles; c++) begin
      while ($urandom_range(0, 99) < 25) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_count = 2'(per_cycle);
      in_data = commands[position + 1 + c][15:0];
      in_tag = '{slot: command[49:48], pass: command[45:44], data_index: 4'd0, hop: 1'b0,
                 last_of_pass: 1'b1};
      in_last = c == cycles - 1;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    next_position = position + 1 + cycles;
  endtask

  task automatic read_store(input int position, output int next_position);
    logic [63:0] command;
    int          words;
    command = commands[position];
    words = int'(command[8:0]);
    lrd_issued = 0;
    lrd_returned = 0;
    for (int w = 0; w < words; w++) begin
      lrd_expected[w] = commands[position + 1 + w];
    end
    for (int w = 0; w < words; w++) begin
      lrd_valid = 1'b1;
      lrd_slot = command[49:48];
      lrd_word = 9'(w);
      while (!lrd_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      lrd_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    while (lrd_returned < words) begin
      @(negedge clk);
    end
    next_position = position + 1 + words;
  endtask

  int consumed [QDEPTH][3];

  initial begin
    int position;
    logic [63:0] command;
    logic [1:0]  slot;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      stall_state = seed;
    end
    $readmemh("tests/cases/unit/decoder/decoder_cmd.hex", commands);
    $readmemh("tests/cases/unit/decoder/decoder_uci.hex", expected_uci);
    $readmemh("tests/cases/unit/decoder/decoder_llr.hex", expected_llr);
    $readmemh("tests/cases/unit/decoder/decoder_dec.hex", expected_decision);
    $readmemh("tests/cases/unit/decoder/decoder_counts.hex", counts);
    uci_total = int'(counts[0]);
    llr_total = int'(counts[1]);
    decision_total = int'(counts[2]);
    for (int k = 0; k < 16; k++) begin
      decode_cycles[k] = 0;
    end
    for (int s = 0; s < QDEPTH; s++) begin
      claims[s] = 0;
      frees[s] = 0;
      dropped[s] = 0;
      for (int p = 0; p < 3; p++) begin
        consumed[s][p] = 0;
      end
    end
    occ_table = '0;
    in_valid = 1'b0;
    in_count = 2'd0;
    in_data = 16'd0;
    in_tag = '0;
    in_last = 1'b0;
    lrd_valid = 1'b0;
    lrd_slot = '0;
    lrd_word = '0;
    rej_valid = 1'b0;
    rej_slot = '0;
    clear_slots = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    east_rst = 1'b0;
    clear_slots = 1'b0;

    // after power-on the ports are idle
    if (llr_valid || uci_valid || pass_done || dec_valid || llr_free != 10'd512) begin
      $display("ERROR: outputs not idle after reset");
      errors++;
    end

    position = 0;
    while (commands[position][63:56] != OP_END) begin
      command = commands[position];
      slot = command[49:48];
      case (command[63:56])
        OP_OCC: begin
          while (slot_busy(int'(slot))) begin
            @(negedge clk);
          end
          occ_table[slot] = '{valid: 1'b1, rm_bits: command[47:44], status: command[42:40],
                              occ_id: command[39:32], n_llr: command[11:0], default: '0};
          claims[slot]++;
          position++;
        end
        OP_PASS: begin
          run_pass(position, position);
        end
        OP_WAIT: begin
          while (done_count[slot][command[45:44]] <= consumed[slot][command[45:44]]) begin
            @(negedge clk);
          end
          consumed[slot][command[45:44]]++;
          position++;
        end
        OP_LRD: begin
          read_store(position, position);
        end
        OP_REJECT: begin
          while (uci_seen < int'(command[15:0])) begin
            @(negedge clk);
          end
          rej_valid = 1'b1;
          rej_slot = slot;
          while (!rej_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          rej_valid = 1'b0;
          position++;
        end
        OP_STALL: begin
          stall_mode = int'(command[3:0]);
          position++;
        end
        OP_IDLE: begin
          repeat (int'(command[15:0])) @(negedge clk);
          position++;
        end
        OP_RESET: begin
          stall_mode = 2;
          while (frame_position < int'(command[15:0])) begin
            @(negedge clk);
          end
          rst = 1'b1;
          cut_request = 1'b1;
          clear_slots = 1'b1;
          repeat (4) @(negedge clk);
          rst = 1'b0;
          cut_request = 1'b0;
          clear_slots = 1'b0;
          repeat (4) @(negedge clk);
          for (int s = 0; s < QDEPTH; s++) begin
            dropped[s] = claims[s] - frees[s];
            for (int p = 0; p < 3; p++) begin
              consumed[s][p] = 0;
            end
          end
          if (llr_free != 10'd512) begin
            $display("ERROR: LLR store not empty after a core reset");
            errors++;
          end
          stall_mode = 1;
          position++;
        end
        default: begin
          $display("ERROR: unknown command %h", command);
          errors++;
          position++;
        end
      endcase
    end

    stall_mode = 0;
    while (uci_seen < uci_total || llr_seen < llr_total) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    for (int k = 3; k < 12; k++) begin
      $display("uci_decoder: K = %0d decided %0d cycles after the last LLR", k, decode_cycles[k]);
    end
    if (decode_cycles[11] > 300) begin
      $display("ERROR: K = 11 took more than 300 cycles");
      errors++;
    end
    if (decisions_seen != decision_total) begin
      $display("ERROR: %0d decisions seen, %0d expected", decisions_seen, decision_total);
      errors++;
    end
    if (llr_free != 10'd512) begin
      $display("ERROR: %0d LLR words free at the end", llr_free);
      errors++;
    end
    if (active) begin
      $display("ERROR: active while idle");
      errors++;
    end
    $display("uci_decoder: seed %0d, finished at %0t", seed, $realtime);
    $display("uci_decoder: %0d results, %0d frame words (%0d zero-filled), %0d decisions",
             uci_seen, llr_seen, zero_filled, decisions_seen);
    if (zero_filled == 0) begin
      $display("ERROR: the core reset left no frame to complete");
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
    #2000000;
    $display("BENCH FAIL: watchdog (%0d results, %0d frame words)", uci_seen, llr_seen);
    $finish;
  end

endmodule
