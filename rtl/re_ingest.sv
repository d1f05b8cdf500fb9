// RE ingest: port register, a skid buffer of four REs, tag matching against
// the ingest head and the ring writes. The matcher at the buffer's head either
// discards an RE or gives it the next ring position in the write register,
// which retries until the ring grants the bank. re_ready is decided a cycle
// ahead and counts every RE in flight as taken and belonging to the occasion,
// so the buffer never overflows and no RE passes the end or admission limit.
module re_ingest
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en = 1'b0,

  // RE port
  input  logic               re_valid,
  output logic               re_ready,
  input  logic [RE_W-1:0]    re_data,
  input  logic [15:0]        re_tag,

  // occasion at the ingest head of the descriptor queue
  input  logic               head_valid,
  input  logic [QW-1:0]      head_slot,
  input  occ_t               head_occ,
  input  logic               head_hold,
  output logic               occ_start,
  output logic [RING_AW-1:0] occ_base,
  output logic               sym_written,
  output logic [3:0]         sym_index,
  output logic               occ_done,
  output logic               occ_tag_error,
  output logic               last_accept,
  output logic               discard,

  // ring space and writes
  input  logic [RING_PW-1:0] ring_tail,
  output logic               wr_valid,
  output logic [RING_AW-1:0] wr_addr,
  output logic [RE_W-1:0]    wr_data,
  input  logic               wr_ready
);

  localparam int SKID = 4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_MATCH,
    S_RUN,
    S_FILL,
    S_END,
    S_REJECT,
    S_WAIT
  } state_t;

  state_t state;

  // input register
  logic            accept;
  logic            in_valid;
  logic [RE_W-1:0] in_data;
  logic [15:0]     in_tag;
  logic            ready_q;
  logic            clk_input;

  assign accept = re_valid & re_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The payload is taken in every cycle in which the port is open. Its gate
  // is enabled by the ready flop, so the port pins still see a bare flop and
  // the late re_valid drives only in_valid.
  clock_gate u_cg_input (
    .clk     (clk),
    .enable  (ready_q),
    .scan_en (scan_en),
    .gclk    (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_data <= re_data;
    in_tag <= re_tag;
  end

  // skid buffer, each entry on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [SKID-1:0][RE_W-1:0] skid_data;
  logic [SKID-1:0][15:0]     skid_tag;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]                skid_wr;
  logic [1:0]                skid_rd;
  logic [2:0]                skid_count;
  logic                      skid_pop;
  logic                      have;
  logic [RE_W-1:0]           head_data;

  assign have = skid_count != 3'd0;
  assign head_data = skid_data[skid_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr <= '0;
      skid_rd <= '0;
      skid_count <= '0;
    end else begin
      if (in_valid) begin
        skid_wr <= skid_wr + 2'd1;
      end
      if (skid_pop) begin
        skid_rd <= skid_rd + 2'd1;
      end
      skid_count <= skid_count + 3'(in_valid) - 3'(skid_pop);
    end
  end

  logic [SKID-1:0] clk_skid;

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    clock_gate u_cg_skid (
      .clk     (clk),
      .enable  (in_valid & (skid_wr == 2'(i))),
      .scan_en (scan_en),
      .gclk    (clk_skid[i])
    );

    always_ff @(posedge clk_skid[i]) begin
      skid_data[i] <= in_data;
      skid_tag[i] <= in_tag;
    end
  end

  // occasion parameters: the head's fields are registered first, because
  // they come from the sequencer's table through its slot mux
  logic [QW-1:0]      occ_slot;
  logic [7:0]         occ_id;
  logic               occ_rejected;
  logic [3:0]         occ_symbols;
  size_t              occ_size;
  logic [3:0]         last_symbol;
  logic [6:0]         last_subcarrier;
  logic [7:0]         symbols_x12;
  logic [7:0]         last_start_x12;
  logic               clk_occasion;

  clock_gate u_cg_occasion (
    .clk     (clk),
    .enable  (state == S_IDLE),
    .scan_en (scan_en),
    .gclk    (clk_occasion)
  );

  always_ff @(posedge clk_occasion) begin
    occ_slot <= head_slot;
    occ_id <= head_occ.occ_id;
    occ_rejected <= head_occ.rejected;
    occ_symbols <= head_occ.n_symb;
    occ_size <= head_occ.size;
  end

  assign symbols_x12 = {1'b0, occ_symbols, 3'b000} + {2'b00, occ_symbols, 2'b00};
  assign last_start_x12 = symbols_x12 - 8'd12;

  logic clk_last;

  clock_gate u_cg_last (
    .clk     (clk),
    .enable  (state == S_LOAD),
    .scan_en (scan_en),
    .gclk    (clk_last)
  );

  always_ff @(posedge clk_last) begin
    last_symbol <= occ_symbols - 4'd1;
    last_subcarrier <= 7'((12 << occ_size) - 1);
  end

  // Each skid entry keeps whether its id is the head's, set on entry and
  // redone for every entry when a new head is loaded, so that the matcher
  // compares only the symbol index.
  logic [SKID-1:0] entry_id_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (in_valid & (skid_wr == 2'(i))) begin
        entry_id_match[i] <= in_tag[15:8] == occ_id;
      end else if (state == S_LOAD) begin
        entry_id_match[i] <= skid_tag[i][15:8] == occ_id;
      end
    end
  end

  // position of the next RE and the limits of the port
  logic [3:0]         symbol;
  logic [6:0]         subcarrier;
  logic [RING_AW-1:0] room_total;
  logic [RING_AW:0]   room_hold;
  logic               tag_error;
  logic               last_sent;

  // matcher
  logic ring_full;
  logic write_free;
  logic can_write;
  logic id_match;
  logic tag_match;
  logic take;
  logic fill;
  logic drop;
  logic tag_fault;
  logic reject_end;
  logic first_write;
  logic last_of_symbol;
  logic last_of_occasion;
  logic write_done;

  logic               w_valid;
  logic [RING_AW-1:0] w_addr;
  logic [RE_W-1:0]    w_data;
  logic               w_last_symbol;
  logic [3:0]         w_symbol;
  logic               w_last_occasion;
  logic [RING_PW-1:0] write_pointer;

  logic [SKID-1:0]    entry_tag_match;

  assign write_done = w_valid & wr_ready;
  assign write_free = !w_valid | wr_ready;
  assign can_write = write_free & !ring_full;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      entry_tag_match[i] = entry_id_match[i] & (skid_tag[i][7:4] == symbol);
    end
  end

  assign id_match = entry_id_match[skid_rd];
  assign tag_match = entry_tag_match[skid_rd];
  assign last_of_symbol = subcarrier == last_subcarrier;
  assign last_of_occasion = last_of_symbol & (symbol == last_symbol);

  always_comb begin
    take = 1'b0;
    fill = 1'b0;
    drop = 1'b0;
    tag_fault = 1'b0;
    reject_end = 1'b0;
    first_write = 1'b0;
    case (state)
      S_MATCH: begin
        if (have & tag_match) begin
          take = can_write;
          first_write = can_write;
        end else if (have) begin
          drop = 1'b1;
        end
      end
      S_RUN: begin
        if (have & tag_match) begin
          take = can_write;
        end else if (have) begin
          drop = 1'b1;
          tag_fault = 1'b1;
        end
      end
      S_FILL: begin
        fill = can_write;
      end
      S_REJECT: begin
        if (have & id_match) begin
          drop = 1'b1;
        end else if (have) begin
          reject_end = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign skid_pop = take | drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      symbol <= '0;
      subcarrier <= '0;
      tag_error <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          symbol <= '0;
          subcarrier <= '0;
          tag_error <= 1'b0;
          if (head_valid) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          state <= occ_rejected ? S_REJECT : S_MATCH;
        end
        S_MATCH, S_RUN, S_FILL: begin
          if (take | fill) begin
            subcarrier <= last_of_symbol ? '0 : subcarrier + 1'b1;
            if (last_of_symbol) begin
              symbol <= symbol + 1'b1;
            end
            if (last_of_occasion) begin
              state <= S_END;
            end else if (first_write) begin
              state <= S_RUN;
            end
          end
          if (tag_fault) begin
            tag_error <= 1'b1;
            state <= S_FILL;
          end
        end
        S_END: begin
          if (write_done & w_last_occasion) begin
            state <= S_WAIT;
          end
        end
        S_REJECT: begin
          if (reject_end) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          // The sequencer moves the head on occ_done, which takes it to
          // the next queue slot, so we wait for the slot to change.
          if (head_slot != occ_slot) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // REs left in the occasion and before its last symbol, counting the one
  // at the matcher. room_hold goes negative inside the last symbol.
  logic clk_room;

  clock_gate u_cg_room (
    .clk     (clk),
    .enable  ((state == S_LOAD) | take | fill),
    .scan_en (scan_en),
    .gclk    (clk_room)
  );

  always_ff @(posedge clk_room) begin
    if (state == S_LOAD) begin
      room_total <= RING_AW'({3'b000, symbols_x12} << occ_size) - RING_AW'(1);
      room_hold <= (RING_PW'({4'b0000, last_start_x12}) << occ_size) - RING_PW'(1);
    end else begin
      room_total <= room_total - 1'b1;
      room_hold <= room_hold - 1'b1;
    end
  end

  // Write pointer and ring space, full when wp - ring_tail = 2048. Both
  // outcomes of this cycle's write are compared ahead of the write decision.
  logic [RING_PW-1:0] pointer_step;
  logic               full_stay;
  logic               full_step;

  assign pointer_step = write_pointer + 1'b1;
  assign full_stay = (write_pointer[RING_AW] != ring_tail[RING_AW])
                   & (write_pointer[RING_AW-1:0] == ring_tail[RING_AW-1:0]);
  assign full_step = (pointer_step[RING_AW] != ring_tail[RING_AW])
                   & (pointer_step[RING_AW-1:0] == ring_tail[RING_AW-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      ring_full <= 1'b0;
    end else if (take | fill) begin
      write_pointer <= pointer_step;
      ring_full <= full_step;
    end else begin
      ring_full <= full_stay;
    end
  end

  // write register, held until the ring grants the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (take | fill) begin
      w_valid <= 1'b1;
    end else if (wr_ready) begin
      w_valid <= 1'b0;
    end
  end

  // The payload is loaded only with a new write and is looked at only under
  // w_valid. The write decision is late, but it drives the gate's enable
  // alone, not a load mux on every bit.
  logic clk_write;

  clock_gate u_cg_write (
    .clk     (clk),
    .enable  (take | fill),
    .scan_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    w_addr <= write_pointer[RING_AW-1:0];
    w_data <= (state == S_FILL) ? '0 : head_data;
    w_last_symbol <= last_of_symbol;
    w_symbol <= symbol;
    w_last_occasion <= last_of_occasion;
  end

  assign wr_valid = w_valid;
  assign wr_addr = w_addr;
  assign wr_data = w_data;

  // port ready
  logic [2:0]         in_flight;
  logic [2:0]         in_reach;
  logic               counting;
  logic               skid_room;
  logic               count_room;
  logic               ready_next;
  logic               last_now;

  // in flight, and in reach with the RE the port may take in this cycle
  assign counting = (state == S_MATCH) | (state == S_RUN);
  assign in_flight = skid_count + 3'(in_valid);
  assign in_reach = in_flight + 3'(ready_q);
  assign skid_room = in_reach <= 3'(SKID - 1);
  assign count_room = ((room_total[RING_AW-1:3] != '0) | (room_total[2:0] >= in_reach))
                    & (!head_hold
                       | (!room_hold[RING_AW] & ((room_hold[RING_AW-1:3] != '0) | (room_hold[2:0] >= in_reach))));

  always_comb begin
    ready_next = 1'b0;
    if (head_valid & skid_room) begin
      if (state == S_REJECT) begin
        ready_next = 1'b1;
      end else if (counting) begin
        ready_next = count_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign re_ready = ready_q;

  // occasion's last RE at the port
  assign last_now = accept & counting & !last_sent & (room_total == RING_AW'(in_flight));

  logic late_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sent <= 1'b0;
      late_last <= 1'b0;
    end else begin
      late_last <= tag_fault & !last_sent & !last_now;
      if (state == S_IDLE) begin
        last_sent <= 1'b0;
      end else if (last_now | tag_fault) begin
        last_sent <= 1'b1;
      end
    end
  end

  // An occasion cut short by a tag error has no last RE at the port, so its
  // last_accept is sent when the error is found, a few cycles late.
  assign last_accept = last_now | late_last;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_start <= 1'b0;
      sym_written <= 1'b0;
      occ_done <= 1'b0;
      occ_tag_error <= 1'b0;
      discard <= 1'b0;
    end else begin
      occ_start <= first_write;
      sym_written <= write_done & w_last_symbol;
      occ_done <= (write_done & w_last_occasion) | reject_end;
      occ_tag_error <= write_done & w_last_occasion & tag_error;
      discard <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      occ_base <= write_pointer[RING_AW-1:0];
    end
    if (write_done) begin
      sym_index <= w_symbol;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid & !skid_pop & (skid_count == 3'(SKID))))
        else $error("re_ingest: skid buffer overflow");
      assert (!(wr_valid & (write_pointer - ring_tail > RING_PW'(2048))))
        else $error("re_ingest: write beyond the free ring space");
    end
  end

endmodule
