// UCI decoder. Reed-Muller passes are combined onto 32 soft bits while their
// LLRs arrive and decoded by the Hadamard engine after the last one. Polar
// passes go to the LLR store, and after pass 2 the store sends the frame to
// the east LLR port. Results leave in the order in which pass 2 ended, with
// rejected occasions' words put in by the sequencer once all earlier ones
// were offered.
module uci_decoder
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en = 1'b0,
  input  logic              east_rst,
  input  logic              rst_late,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  // LLRs from the demapper
  input  logic              in_valid,
  input  logic [1:0]        in_count,
  input  logic [15:0]       in_data,
  input  tag_t              in_tag,
  input  logic              in_last,

  // pass-1 decisions and stored LLRs for the reconstruction
  output logic              dec_valid,
  output logic [QW-1:0]     dec_slot,
  output logic [10:0]       dec_bits,
  input  logic              lrd_valid,
  input  logic [QW-1:0]     lrd_slot,
  input  logic [8:0]        lrd_word,
  output logic              lrd_ready,
  output logic              lrd_rvalid,
  output logic [63:0]       lrd_rdata,

  // progress for the sequencer
  output logic              pass_done,
  output logic [QW-1:0]     pass_done_slot,
  output logic [1:0]        pass_done_pass,
  output logic [9:0]        llr_free,
  input  logic              rej_valid,
  input  logic [QW-1:0]     rej_slot,
  output logic              rej_ready,
  output logic              result_offer,
  output logic [QW-1:0]     result_slot,

  // east ports
  output logic              llr_valid,
  input  logic              llr_ready,
  output logic              llr_last,
  output logic [63:0]       llr_data,
  output logic              uci_valid,
  input  logic              uci_ready,
  output logic [63:0]       uci_data
);

  // input register
  logic        llr_in_valid;
  logic [1:0]  llr_in_count;
  logic [15:0] llr_in_data;
  logic [QW-1:0] llr_in_slot;
  logic        llr_in_pass_2;
  logic        llr_in_last;
  logic        llr_in_rm;
  logic [3:0]  llr_in_k;
  logic [8:0]  llr_in_words;
  occ_t        arriving_occ;

  assign arriving_occ = occ_table[in_tag.slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_in_valid <= 1'b0;
    end else begin
      llr_in_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      llr_in_count <= in_count;
      llr_in_data <= in_data;
      llr_in_slot <= in_tag.slot;
      llr_in_pass_2 <= in_tag.pass == PASS_2;
      llr_in_last <= in_last;
      llr_in_rm <= arriving_occ.rm_bits != 4'd0;
      llr_in_k <= arriving_occ.rm_bits;
      llr_in_words <= 9'((arriving_occ.n_llr + 12'd7) >> 3);
    end
  end

  // LLR position in the pass
  logic [11:0] llr_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_index <= 12'd0;
    end else if (llr_in_valid) begin
      llr_index <= llr_in_last ? 12'd0 : llr_index + 12'(llr_in_count);
    end
  end

  // repetition combining
  logic [32*15-1:0] sums;
  logic [31:0]      sums_written;
  logic             fht_start;

  dec_combine u_combine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .llr_valid (llr_in_valid && llr_in_rm),
    .llr_count (llr_in_count),
    .llr_data  (llr_in_data),
    .position  (llr_index[4:0]),
    .clear     (fht_start),
    .sums      (sums),
    .written   (sums_written)
  );

  // decoding
  logic          rm_pending;
  logic [QW-1:0] rm_slot;
  logic          rm_pass_2;
  logic [3:0]    rm_k;
  logic          fht_busy;
  logic          fht_done;
  logic [10:0]   fht_bits;
  logic [15:0]   fht_metric;
  logic [QW-1:0] fht_slot;
  logic          fht_pass_2;

  assign fht_start = rm_pending && !fht_busy;

  // A finished pass waits in the combiner while the engine still decodes the
  // one before. The schedule never lets a third pass end in that time.
  assert property (@(posedge clk) disable iff (rst)
                   !(rm_pending && fht_busy && llr_in_valid && llr_in_rm))
    else $error("Reed-Muller LLRs arrived while a finished pass waited for the decoder");

  always_ff @(posedge clk) begin
    if (rst) begin
      rm_pending <= 1'b0;
    end else if (llr_in_valid && llr_in_last && llr_in_rm) begin
      rm_pending <= 1'b1;
    end else if (fht_start) begin
      rm_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_in_valid && llr_in_last && llr_in_rm) begin
      rm_slot <= llr_in_slot;
      rm_pass_2 <= llr_in_pass_2;
      rm_k <= llr_in_k;
    end
    if (fht_start) begin
      fht_slot <= rm_slot;
      fht_pass_2 <= rm_pass_2;
    end
  end

  dec_fht u_fht (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (fht_start),
    .rm_bits      (rm_k),
    .soft_in      (sums),
    .soft_written (sums_written),
    .busy         (fht_busy),
    .done         (fht_done),
    .bits         (fht_bits),
    .metric       (fht_metric)
  );

  // decisions
  logic [10:0] payload_1 [QDEPTH];
  logic [10:0] payload_2 [QDEPTH];
  logic [15:0] metric_2 [QDEPTH];
  logic [QDEPTH-1:0] decided;
  logic              pass_1_load;
  logic              pass_1_clk;
  logic [QDEPTH-1:0] pass_2_load;
  logic [QDEPTH-1:0] pass_2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= fht_done && !fht_pass_2;
    end
  end

  assign pass_1_load = fht_done && !fht_pass_2;

  clock_gate u_cg_pass_1 (
    .clk     (clk),
    .enable  (pass_1_load),
    .scan_en (scan_en),
    .gclk    (pass_1_clk)
  );

  always_ff @(posedge pass_1_clk) begin
    dec_slot <= fht_slot;
    dec_bits <= fht_bits;
    payload_1[fht_slot] <= fht_bits;
  end

  // pass-2 results, one gate per slot
  for (genvar s = 0; s < QDEPTH; s++) begin : g_pass_2
    logic [10:0] payload;
    logic [15:0] metric;

    assign pass_2_load[s] = fht_done && fht_pass_2 && fht_slot == QW'(s);

    clock_gate u_cg (
      .clk     (clk),
      .enable  (pass_2_load[s]),
      .scan_en (scan_en),
      .gclk    (pass_2_clk[s])
    );

    always_ff @(posedge pass_2_clk[s]) begin
      payload <= fht_bits;
      metric <= fht_metric;
    end

    assign payload_2[s] = payload;
    assign metric_2[s] = metric;
  end

  // LLR store
  logic            stored;
  logic [QW-1:0]   stored_slot;
  logic            stored_pass_2;
  logic [QDEPTH-1:0] frame_ready;
  logic            frame_start;
  logic [QW-1:0]   frame_slot;
  logic [20:0]     frame_header;
  logic [8:0]      frame_words;
  logic            frame_busy;
  logic [1:0]      llr_fill;
  logic            llr_accepting;
  logic            store_push;
  logic [63:0]     store_push_data;
  logic            store_push_last;
  logic            store_busy;
  logic [1:0]      bank_ce;
  logic [1:0]      bank_we;
  logic [1:0][7:0] bank_address;
  logic [63:0]     bank_wdata;
  logic [1:0][63:0] bank_rdata;

  dec_store u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .llr_valid      (llr_in_valid && !llr_in_rm),
    .llr_count      (llr_in_count),
    .llr_data       (llr_in_data),
    .llr_index      (llr_index),
    .llr_last       (llr_in_last),
    .llr_slot       (llr_in_slot),
    .llr_pass_2     (llr_in_pass_2),
    .llr_words      (llr_in_words),
    .stored         (stored),
    .stored_slot    (stored_slot),
    .stored_pass_2  (stored_pass_2),
    .lrd_valid      (lrd_valid),
    .lrd_slot       (lrd_slot),
    .lrd_word       (lrd_word),
    .lrd_ready      (lrd_ready),
    .lrd_rvalid     (lrd_rvalid),
    .lrd_rdata      (lrd_rdata),
    .frame_start    (frame_start),
    .frame_slot     (frame_slot),
    .frame_header   (frame_header),
    .frame_words    (frame_words),
    .frame_busy     (frame_busy),
    .port_fill      (llr_fill),
    .port_accepting (llr_accepting),
    .push           (store_push),
    .push_data      (store_push_data),
    .push_last      (store_push_last),
    .free_words     (llr_free),
    .busy           (store_busy),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_address   (bank_address),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  sram_256x64 u_llr_mem0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_llr_mem1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // result order: one entry per pass 2, in the order the passes ended
  logic [QW-1:0]   order [QDEPTH];
  logic [QW-1:0]   order_read;
  logic [QW-1:0]   order_write;
  logic [QW:0]     order_count;
  logic            order_push;
  logic            order_pop;
  logic [QW-1:0]   head;
  occ_t            head_occ;
  logic            head_rm;
  logic            head_tag_error;

  assign order_push = llr_in_valid && llr_in_last && llr_in_pass_2;
  assign head = order[order_read];
  assign head_occ = occ_table[head];
  assign head_rm = head_occ.rm_bits != 4'd0;
  assign head_tag_error = head_occ.status == ST_TAG_ERROR;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + (QW+1)'(order_push) - (QW+1)'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= llr_in_slot;
    end
  end

  // A polar head starts its frame once pass 2 is stored, and its result
  // follows the frame's header onto the port.
  logic frame_opened;
  logic header_seen;
  logic header_offered;

  assign frame_start = order_count != '0 && !head_rm && frame_ready[head] && !frame_opened
                       && !frame_busy;
  assign frame_slot = head;
  assign frame_header = {head_occ.n_llr, head_tag_error, head_occ.occ_id};
  assign frame_words = 9'((head_occ.n_llr + 12'd7) >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_opened <= 1'b0;
      header_seen <= 1'b0;
    end else if (order_pop) begin
      frame_opened <= 1'b0;
      header_seen <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_opened <= 1'b1;
      end
      if (frame_opened && header_offered) begin
        header_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= '0;
      frame_ready <= '0;
    end else begin
      if (fht_done && fht_pass_2) begin
        decided[fht_slot] <= 1'b1;
      end
      if (stored && stored_pass_2) begin
        frame_ready[stored_slot] <= 1'b1;
      end
      if (order_pop) begin
        decided[head] <= 1'b0;
        frame_ready[head] <= 1'b0;
      end
    end
  end

  // result words
  logic [52:0]   head_word;
  logic [52:0]   reject_word;
  logic          head_done;
  logic [1:0]    uci_fill;
  logic          uci_room;
  logic          uci_push;
  logic [52:0]   uci_word;
  logic [QW-1:0] uci_slot;
  logic          result_event;

  // The words travel without their reserved bits: occ_id, status, rm_bits,
  // payload, metric and pass-1 payload from bit 0 up, 53 bits in all.
  always_comb begin
    head_word = '0;
    head_word[7:0] = head_occ.occ_id;
    head_word[14:11] = head_occ.rm_bits;
    if (head_tag_error) begin
      head_word[10:8] = ST_TAG_ERROR;
    end else if (head_rm) begin
      head_word[10:8] = ST_RM_OK;
      head_word[25:15] = payload_2[head];
      head_word[41:26] = metric_2[head];
      head_word[52:42] = payload_1[head];
    end else begin
      head_word[10:8] = ST_POLAR_OK;
    end
  end

  always_comb begin
    reject_word = '0;
    reject_word[7:0] = occ_table[rej_slot].occ_id;
    reject_word[10:8] = occ_table[rej_slot].status;
  end

  // Slots are handed out in descriptor order, so a word may leave only when
  // its slot is the next one: a rejected occasion between two decoded ones
  // then keeps its place even while the port is stalled. A finished head is
  // staged in a register first, which keeps the table lookups off the path
  // into the port.
  logic          staged;
  logic [52:0]   staged_word;
  logic [QW-1:0] staged_slot;
  logic [QW-1:0] next_slot;
  logic          staged_push;
  logic          reject_push;
  logic          staged_clk;

  assign uci_room = uci_fill != 2'd3 && !result_event;
  assign head_done = order_count != '0 && head == next_slot
                     && (head_rm ? decided[head] : header_seen);
  assign order_pop = head_done && !staged;
  assign staged_push = staged && uci_room;
  assign rej_ready = !rst_late && uci_room && !staged;
  assign reject_push = rej_valid && rej_ready;
  assign uci_push = staged_push || reject_push;
  assign uci_word = staged ? staged_word : reject_word;
  assign uci_slot = staged ? staged_slot : rej_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      next_slot <= '0;
    end else begin
      if (order_pop) begin
        staged <= 1'b1;
      end else if (staged_push) begin
        staged <= 1'b0;
      end
      if (uci_push) begin
        next_slot <= next_slot + 1'b1;
      end
    end
  end

  clock_gate u_cg_staged (
    .clk     (clk),
    .enable  (order_pop),
    .scan_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_word <= head_word;
    staged_slot <= head;
  end

  // progress events, one a cycle
  logic          decision_event;
  logic [QW-1:0] decision_slot;
  logic          stored_event;
  logic [QW-1:0] stored_event_slot;
  logic [QW-1:0] result_event_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_event <= 1'b0;
      stored_event <= 1'b0;
      result_event <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= decision_event || stored_event || result_event;
      if (decision_event) begin
        decision_event <= 1'b0;
      end else if (stored_event) begin
        stored_event <= 1'b0;
      end else if (result_event) begin
        result_event <= 1'b0;
      end
      if (fht_done && !fht_pass_2) begin
        decision_event <= 1'b1;
      end
      if (stored && !stored_pass_2) begin
        stored_event <= 1'b1;
      end
      if (staged_push) begin
        result_event <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fht_done && !fht_pass_2) begin
      decision_slot <= fht_slot;
    end
    if (stored && !stored_pass_2) begin
      stored_event_slot <= stored_slot;
    end
    if (staged_push) begin
      result_event_slot <= staged_slot;
    end
    if (decision_event) begin
      pass_done_slot <= decision_slot;
      pass_done_pass <= PASS_1;
    end else if (stored_event) begin
      pass_done_slot <= stored_event_slot;
      pass_done_pass <= PASS_1;
    end else begin
      pass_done_slot <= result_event_slot;
      pass_done_pass <= PASS_2;
    end
  end

  // east ports
  logic llr_port_busy;
  logic uci_port_busy;

  dec_llr_port u_llr_port (
    .clk            (clk),
    .scan_en        (scan_en),
    .east_rst       (east_rst),
    .core_rst_late  (rst_late),
    .push           (store_push),
    .push_data      (store_push_data),
    .push_last      (store_push_last),
    .accepting      (llr_accepting),
    .fill           (llr_fill),
    .header_offered (header_offered),
    .busy           (llr_port_busy),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_last       (llr_last),
    .llr_data       (llr_data)
  );

  dec_uci_port u_uci_port (
    .clk          (clk),
    .scan_en      (scan_en),
    .east_rst     (east_rst),
    .core_rst_late (rst_late),
    .push         (uci_push),
    .push_word    (uci_word),
    .push_slot    (uci_slot),
    .fill         (uci_fill),
    .offered      (result_offer),
    .offered_slot (result_slot),
    .busy         (uci_port_busy),
    .uci_valid    (uci_valid),
    .uci_ready    (uci_ready),
    .uci_data     (uci_data)
  );

  // The east ports drop what comes while rst_late is high. That is from
  // two cycles into a core reset to two cycles after it, when the decoder
  // has nothing to send.
  always_ff @(posedge clk) begin
    if (!east_rst) begin
      assert (!(rst_late && (store_push || uci_push)))
        else $error("uci_decoder: word for an east port while rst_late drops it");
    end
  end

  assign active = in_valid || llr_in_valid || rm_pending || fht_busy || fht_done || dec_valid
                  || order_count != '0 || staged || store_busy || lrd_valid || rej_valid
                  || decision_event || stored_event || result_event || pass_done
                  || llr_port_busy || uci_port_busy || result_offer;

endmodule
