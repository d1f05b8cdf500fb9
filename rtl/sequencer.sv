// Sequencer: descriptor queue, occasion table and the pass schedule.
// Each accepted descriptor takes a table slot, and a set of pointers walks the
// slots in descriptor order: the ingest head, the estimator's jobs, the pass
// jobs of the one occasion that owns the combiner and residual path, the ring
// release and the result order. A slot is freed when every pointer has passed it.
module sequencer
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  // rst taken through two flops: bit 1 is the UCI stage's reset
  input  logic [1:0]         rst_stage,
  input  logic               scan_en = 1'b0,

  // descriptor port
  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [63:0]        desc_data,

  // cell configuration, taken into each occasion at acceptance
  input  logic [4:0]         cfg_group,
  input  logic [9:0]         cfg_n_id,
  input  logic [2:0]         cfg_llr_shift,
  input  logic [15:0]        cfg_diag_load,
  input  logic [23:0]        cfg_phi12,
  input  logic [47:0]        cfg_phi24,
  output occ_t [QDEPTH-1:0]  occ_table,

  // ingest
  output logic               ing_valid,
  output logic [QW-1:0]      ing_slot,
  output logic               ing_hold,
  input  logic               ing_start,
  input  logic [RING_AW-1:0] ing_base,
  input  logic               ing_sym_written,
  input  logic [3:0]         ing_sym,
  input  logic               ing_done,
  input  logic               ing_tag_error,
  input  logic               ing_last_accept,
  output logic [RING_PW-1:0] ring_tail,

  // estimator
  output logic               est_job_valid,
  input  logic               est_job_ready,
  output job_t               est_job,
  output logic               est_job_cov,
  input  logic               est_job_done,

  // weights written
  input  logic               wgt_done,
  input  job_t               wgt_done_job,
  input  logic               wgt_progress_valid,
  input  job_t               wgt_progress_job,

  // combiner
  output logic               comb_job_valid,
  input  logic               comb_job_ready,
  output job_t               comb_job,
  input  logic               comb_job_done,

  // decoder
  input  logic               pass_done,
  input  logic [QW-1:0]      pass_done_slot,
  input  logic [1:0]         pass_done_pass,
  output logic               rej_valid,
  output logic [QW-1:0]      rej_slot,
  input  logic               rej_ready,
  input  logic               result_offer,
  input  logic [QW-1:0]      result_slot,

  // reconstruction and residual path
  output logic               reb_job_valid,
  input  logic               reb_job_ready,
  output job_t               reb_job,
  input  logic               reb_job_done,
  output logic               res_job_valid,
  input  logic               res_job_ready,
  output job_t               res_job,
  input  logic               res_job_done,

  // monitors and status
  input  logic               ret_start,
  input  logic               ret_end,
  output logic               st_idle,
  output logic [2:0]         st_queue,
  output logic               ev_malformed,
  output logic               ev_unsupported,
  output logic               ev_tag_error,
  output logic               ev_result,
  output logic               mon_ret_valid,
  output logic [15:0]        mon_ret_value,
  output logic               mon_occ_valid,
  output logic [15:0]        mon_occ_value
);

  // Conservative figures for admission. The weights figure is the weight
  // unit's time for a hop of 96 subcarriers with some margin, the decode figure
  // the decoder's budget, and the fill figure covers the pipelines of all passes
  // and transforms of an occasion.
  localparam int LATENCY_BOUND = 20000;
  localparam int WEIGHT_CYCLES = 1152;
  localparam int DECODE_CYCLES = 320;
  localparam int FILL_CYCLES = 256;
  localparam int JOBS_IN_FLIGHT = 4;

  //--------------------------------------------------------------------------
  // Descriptor pipeline. The checks run on the input register and the table
  // entry is written one cycle after the transfer, so the ingest sees the new
  // occasion at once. E, the LLR words and the cost follow two cycles later.

  logic          in_valid;
  desc_t         in_desc;
  logic [4:0]    in_group;
  logic [9:0]    in_n_id;
  logic [2:0]    in_llr_shift;
  logic [15:0]   in_diag_load;
  logic [47:0]   in_phi;
  logic          accept;
  logic [QW-1:0] alloc_ptr;

  assign accept = desc_valid && desc_ready;

  // An occasion keeps the PHI row of its own size, as the register file held
  // it at acceptance, because a register-port reset clears the registers.
  desc_t      desc_word;
  logic [3:0] desc_prb;

  assign desc_word = desc_t'(desc_data);
  assign desc_prb = desc_word.n_prb;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The gate is enabled by accept, one gate from the desc_valid port.
  logic clk_desc;

  clock_gate u_cg_desc (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (clk_desc)
  );

  always_ff @(posedge clk_desc) begin
    in_desc <= desc_t'(desc_data);
    in_group <= cfg_group;
    in_n_id <= cfg_n_id;
    in_llr_shift <= cfg_llr_shift;
    in_diag_load <= cfg_diag_load;
    in_phi <= (desc_prb == 4'd1) ? {24'd0, cfg_phi12} : cfg_phi24;
  end

  logic             chk_malformed;
  logic             chk_unsupported;
  size_t            chk_size;
  logic             chk_add_dmrs;
  logic [2:0]       chk_n_dmrs;
  logic [2:0]       chk_first_dmrs_hop1;
  logic [3:0][3:0]  chk_dmrs_pos;
  logic [13:0]      chk_dmrs_mask;
  logic [3:0]       chk_first_symbol_hop1;
  logic [3:0]       chk_n_data;
  logic [5:0]       chk_cost_factor;
  logic             chk_rejected;

  seq_desc_decode u_decode (
    .desc              (in_desc),
    .malformed         (chk_malformed),
    .unsupported       (chk_unsupported),
    .size              (chk_size),
    .add_dmrs          (chk_add_dmrs),
    .n_dmrs            (chk_n_dmrs),
    .first_dmrs_hop1   (chk_first_dmrs_hop1),
    .dmrs_pos          (chk_dmrs_pos),
    .dmrs_mask         (chk_dmrs_mask),
    .first_symbol_hop1 (chk_first_symbol_hop1),
    .n_data            (chk_n_data),
    .cost_factor       (chk_cost_factor)
  );

  assign chk_rejected = chk_malformed || chk_unsupported;

  // the new table entry
  occ_t new_occ;

  always_comb begin
    new_occ = '0;
    new_occ.valid = 1'b1;
    new_occ.rejected = chk_rejected;
    if (chk_malformed) begin
      new_occ.status = ST_MALFORMED;
    end else if (chk_unsupported) begin
      new_occ.status = ST_UNSUP_PRB;
    end else if (in_desc.rm_bits == 4'd0) begin
      new_occ.status = ST_POLAR_OK;
    end else begin
      new_occ.status = ST_RM_OK;
    end
    new_occ.occ_id = in_desc.occ_id;
    new_occ.size = chk_size;
    new_occ.n_symb = in_desc.n_symb;
    new_occ.hopping = in_desc.hopping;
    new_occ.add_dmrs = chk_add_dmrs;
    new_occ.pi2bpsk = in_desc.pi2bpsk;
    new_occ.rm_bits = chk_rejected ? 4'd0 : in_desc.rm_bits;
    new_occ.rnti = in_desc.rnti;
    new_occ.dmrs_cs = in_desc.dmrs_cs;
    new_occ.n_id = in_n_id;
    new_occ.group = in_group;
    new_occ.llr_shift = in_llr_shift;
    new_occ.diag_load = in_diag_load;
    new_occ.phi = in_phi;
  end

  // products: 12 N_data and 12 times the cost factor
  logic          ck_valid;
  logic [QW-1:0] ck_slot;
  logic          ck_rejected;
  logic          ck_hopping;
  logic          ck_pi2bpsk;
  size_t         ck_size;
  logic [3:0]    ck_n_data;
  logic [5:0]    ck_cost_factor;
  logic          pr_valid;
  logic [QW-1:0] pr_slot;
  logic          pr_rejected;
  logic          pr_hopping;
  logic          pr_pi2bpsk;
  size_t         pr_size;
  logic [7:0]    pr_data_x12;
  logic [9:0]    pr_cost_x12;

  always_ff @(posedge clk) begin
    if (rst) begin
      ck_valid <= 1'b0;
      pr_valid <= 1'b0;
    end else begin
      ck_valid <= in_valid;
      pr_valid <= ck_valid;
    end
  end

  logic clk_check;
  logic clk_product;

  clock_gate u_cg_check (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_check)
  );

  always_ff @(posedge clk_check) begin
    ck_slot <= alloc_ptr;
    ck_rejected <= chk_rejected;
    ck_hopping <= in_desc.hopping;
    ck_pi2bpsk <= in_desc.pi2bpsk;
    ck_size <= chk_size;
    ck_n_data <= chk_n_data;
    ck_cost_factor <= chk_cost_factor;
  end

  clock_gate u_cg_product (
    .clk     (clk),
    .enable  (ck_valid),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_product) begin
    pr_slot <= ck_slot;
    pr_rejected <= ck_rejected;
    pr_hopping <= ck_hopping;
    pr_pi2bpsk <= ck_pi2bpsk;
    pr_size <= ck_size;
    pr_data_x12 <= {1'b0, ck_n_data, 3'b000} + {2'b00, ck_n_data, 2'b00};
    pr_cost_x12 <= {1'b0, ck_cost_factor, 3'b000} + {2'b00, ck_cost_factor, 2'b00};
  end

  // E coded bits and the admission cost
  logic [11:0] new_n_llr;
  logic [14:0] new_cost;
  logic [12:0] cost_ring;

  assign new_n_llr = (12'({4'd0, pr_data_x12} << pr_size)) << (pr_pi2bpsk ? 0 : 1);
  assign cost_ring = 13'({3'd0, pr_cost_x12} << pr_size);

  always_comb begin
    if (pr_rejected) begin
      new_cost = '0;
    end else if (pr_hopping) begin
      new_cost = 15'(cost_ring) * 15'(SLOT_PERIOD) + 15'(2 * DECODE_CYCLES + FILL_CYCLES + 3 * WEIGHT_CYCLES);
    end else begin
      new_cost = 15'(cost_ring) * 15'(SLOT_PERIOD) + 15'(2 * DECODE_CYCLES + FILL_CYCLES + 2 * WEIGHT_CYCLES);
    end
  end

  //--------------------------------------------------------------------------
  // occasion table and the state of every slot

  occ_t [QDEPTH-1:0]           table_q;
  // written by one gated block per slot
  /* verilator lint_off MULTIDRIVEN */
  occ_t [QDEPTH-1:0]           table_entry;
  logic [QDEPTH-1:0][3:0][3:0] dmrs_pos;
  logic [QDEPTH-1:0][2:0]      n_dmrs;
  logic [QDEPTH-1:0][2:0]      first_dmrs_hop1;
  logic [QDEPTH-1:0][15:0]     dmrs_mask;
  logic [QDEPTH-1:0][3:0]      first_symbol_hop1;
  logic [QDEPTH-1:0][3:0]      n_data;
  logic [QDEPTH-1:0]           half0;
  /* verilator lint_on MULTIDRIVEN */
  logic [QDEPTH-1:0][14:0]     cost;

  // fields that change after acceptance
  logic [QDEPTH-1:0]              table_valid;
  logic [QDEPTH-1:0][2:0]         table_status;
  logic [QDEPTH-1:0][11:0]        table_n_llr;
  logic [QDEPTH-1:0][RING_AW-1:0] table_base;

  logic [QDEPTH-1:0][3:0]      written;
  logic [QDEPTH-1:0]           ing_fin;
  logic [QDEPTH-1:0]           admitted;
  logic [QDEPTH-1:0]           est_fin;
  logic [QDEPTH-1:0][1:0]      cov_started;
  logic [QDEPTH-1:0][1:0]      w1_done;
  logic [QDEPTH-1:0]           p1_issued;
  logic [QDEPTH-1:0]           p1_done;
  logic [QDEPTH-1:0]           resid_started;
  logic [QDEPTH-1:0]           resid_fin;
  logic [QDEPTH-1:0][1:0]      w2_done;
  logic [QDEPTH-1:0]           pass_fin;
  logic [QDEPTH-1:0]           released;
  logic [QDEPTH-1:0]           rej_sent;
  logic [QDEPTH-1:0]           result_done;
  logic [QDEPTH-1:0][2:0]      cov_done;
  logic [QDEPTH-1:0][3:0]      p2_done;

  always_comb begin
    table_q = table_entry;
    for (int s = 0; s < QDEPTH; s++) begin
      table_q[s].valid = table_valid[s];
      table_q[s].status = table_status[s];
      table_q[s].n_llr = table_n_llr[s];
      table_q[s].base = table_base[s];
    end
  end

  assign occ_table = table_q;

  logic [QW-1:0] free_ptr;
  logic [QW-1:0] head_ptr;
  logic [QW-1:0] est_ptr;
  logic [QW-1:0] pass_ptr;
  logic [QW-1:0] rel_ptr;
  logic [QW-1:0] res_ptr;
  logic [2:0]    occupancy;
  logic          next_half;
  logic          free_slot;

  // events on slots, decided by the walkers below
  logic          admit;
  logic          est_skip;
  logic          est_finish;
  logic          pass_skip;
  logic          pass1_finish;
  logic          pass2_finish;
  logic          resid_go;
  logic          resid_finish;
  logic          rel_skip;
  logic          rel_step;
  logic          rel_finish;
  logic          rej_raise;
  logic          est_pop;
  logic          est_pop_cov;
  logic [QW-1:0] est_pop_slot;
  logic          comb_pop;
  logic          comb_pop_pass2;
  logic          comb_pop_last_of_hop;
  logic          comb_pop_half;
  logic [QW-1:0] comb_pop_slot;

  assign free_slot = table_q[free_ptr].valid && result_done[free_ptr] && ing_fin[free_ptr]
                     && released[free_ptr] && est_fin[free_ptr] && pass_fin[free_ptr];

  // STATUS counts the occasions without a result. A rejected occasion keeps
  // its slot after its result until its REs have passed, and is not counted.
  logic [2:0] waiting_count;

  always_comb begin
    waiting_count = {2'b00, in_valid};
    for (int s = 0; s < QDEPTH; s++) begin
      waiting_count = waiting_count + {2'b00, table_q[s].valid && !result_done[s]};
    end
  end

  // descriptor queue occupancy, counting the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      desc_ready <= 1'b0;
      alloc_ptr <= '0;
      free_ptr <= '0;
      next_half <= 1'b0;
      st_idle <= 1'b1;
      st_queue <= '0;
      ev_malformed <= 1'b0;
      ev_unsupported <= 1'b0;
    end else begin
      occupancy <= occupancy + {2'b00, accept} - {2'b00, free_slot};
      desc_ready <= (occupancy + {2'b00, accept} - {2'b00, free_slot}) < 3'(QDEPTH);

      if (in_valid) begin
        alloc_ptr <= alloc_ptr + QW'(1);
        if (!chk_rejected && !in_desc.hopping) begin
          next_half <= !next_half;
        end
      end
      if (free_slot) begin
        free_ptr <= free_ptr + QW'(1);
      end

      st_idle <= waiting_count == 3'd0;
      st_queue <= waiting_count;
      ev_malformed <= in_valid && chk_malformed;
      ev_unsupported <= in_valid && chk_unsupported;
    end
  end

  // Table entry and slot geometry, written once at acceptance. The entry
  // takes the reset and the geometry does not, so each has its own gate.
  logic [QDEPTH-1:0] clk_entry;
  logic [QDEPTH-1:0] clk_geometry;

  for (genvar s = 0; s < QDEPTH; s++) begin : g_slot
    clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (rst || (in_valid && alloc_ptr == QW'(s))),
      .scan_en (scan_en),
      .gclk    (clk_entry[s])
    );

    always_ff @(posedge clk_entry[s]) begin
      if (rst) begin
        table_entry[s] <= '0;
      end else begin
        table_entry[s] <= new_occ;
      end
    end

    clock_gate u_cg_geometry (
      .clk     (clk),
      .enable  (in_valid && alloc_ptr == QW'(s)),
      .scan_en (scan_en),
      .gclk    (clk_geometry[s])
    );

    always_ff @(posedge clk_geometry[s]) begin
      dmrs_pos[s] <= chk_dmrs_pos;
      n_dmrs[s] <= chk_n_dmrs;
      first_dmrs_hop1[s] <= chk_first_dmrs_hop1;
      dmrs_mask[s] <= {2'b00, chk_dmrs_mask};
      first_symbol_hop1[s] <= chk_first_symbol_hop1;
      n_data[s] <= chk_n_data;
      half0[s] <= next_half;
    end
  end

  logic clk_cost;

  clock_gate u_cg_cost (
    .clk     (clk),
    .enable  (pr_valid),
    .scan_en (scan_en),
    .gclk    (clk_cost)
  );

  always_ff @(posedge clk_cost) begin
    cost[pr_slot] <= new_cost;
  end

  //--------------------------------------------------------------------------
  // ingest head and admission

  logic head_valid;
  logic head_admitted;

  assign head_valid = table_q[head_ptr].valid && !ing_fin[head_ptr];
  assign head_admitted = admitted[head_ptr];
  assign ing_valid = head_valid;
  assign ing_slot = head_ptr;
  assign ing_hold = !head_admitted;

  // The UCI stage takes the core reset two edges after the sequencer, so a
  // word that it held before the reset can be first offered at either of
  // the two edges after the reset's first edge, also when the reset was
  // high at that edge alone. Such an offer is counted and measured, but it
  // belongs to no slot of the cleared table and retires no cost.
  logic result_new;

  assign result_new = result_offer && rst_stage == 2'b00;

  seq_admission #(
    .BOUND (LATENCY_BOUND)
  ) u_admission (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .request        (head_valid && !head_admitted),
    .request_cost   (cost[head_ptr]),
    .force_admit    (ing_done && !head_admitted),
    .head_change    (ing_done || in_valid || ck_valid || pr_valid),
    .head_ingesting (head_valid && head_admitted && !table_q[head_ptr].rejected),
    .retire         (result_new && !table_q[result_slot].rejected),
    .retire_cost    (cost[result_slot]),
    .admit          (admit)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      ev_tag_error <= 1'b0;
    end else begin
      ev_tag_error <= ing_done && ing_tag_error;
      if (ing_done) begin
        head_ptr <= head_ptr + QW'(1);
      end
    end
  end

  //--------------------------------------------------------------------------
  // estimator jobs: per hop, LS jobs for its DMRS symbols, then covariance jobs

  typedef enum logic [1:0] {
    J_IDLE,
    J_CHECK,
    J_FORM,
    J_OFFER
  } job_state_t;

  job_state_t    est_state;
  logic          est_hop;
  logic          est_cov;
  logic [1:0]    est_index;
  logic [QW-1:0] est_slot;
  logic [1:0]    est_first;
  logic [1:0]    est_last;
  logic          est_at_first;
  logic          est_at_last;
  logic          est_half;
  logic [3:0]    est_symbol;
  logic [3:0]    est_last_symbol;
  logic          est_go;
  logic          est_formed;
  job_t          est_fields;
  logic [2:0]    est_count;
  logic          est_quiet;

  logic          res_window;
  logic          pass_exists;
  logic          pass_resid_over;
  logic          acc_open;
  logic [1:0]    ce_busy;
  logic [1:0]    w_busy;

  assign est_slot = est_ptr;
  assign est_first = est_hop ? 2'(first_dmrs_hop1[est_slot]) : 2'd0;
  assign est_last = est_hop ? 2'(n_dmrs[est_slot] - 3'd1) : 2'(first_dmrs_hop1[est_slot] - 3'd1);
  assign est_at_first = est_index == est_first;
  assign est_at_last = est_index == est_last;
  assign est_half = half0[est_slot] ^ est_hop;
  assign est_symbol = dmrs_pos[est_slot][est_index];
  assign est_last_symbol = dmrs_pos[est_slot][est_last];

  // The pass occasion's residual pass owns the accumulator, so other occasions
  // start a covariance hop only once its pass-2 weights are written. At two
  // lanes the estimator also shares a fetch slot with the residual path, and
  // there an LS hop starts only when all its DMRS symbols are written. A
  // started hop then never waits on the ring while the residual pass waits on it.
  always_comb begin
    est_go = est_count < 3'(JOBS_IN_FLIGHT);
    if (!est_cov) begin
      if (!(ing_fin[est_slot] || written[est_slot] > (LANES == 2 ? est_last_symbol : est_symbol))) begin
        est_go = 1'b0;
      end
      if (est_at_first && ce_busy[est_half]) begin
        est_go = 1'b0;
      end
    end else if (est_at_first) begin
      if (w_busy[est_half] || !(est_slot == pass_ptr || pass_resid_over)) begin
        est_go = 1'b0;
      end
    end
    if (LANES == 2 && est_at_first && res_window) begin
      est_go = 1'b0;
    end
  end

  assign est_quiet = est_count == 3'd0 && (est_state == J_IDLE || (est_state == J_CHECK && est_at_first));

  always_comb begin
    est_fields = '0;
    est_fields.slot = est_slot;
    est_fields.pass = PASS_1;
    est_fields.size = table_q[est_slot].size;
    est_fields.symbol = est_symbol;
    est_fields.dmrs_index = est_index;
    est_fields.hop = est_hop;
    est_fields.half = est_half;
    est_fields.first_of_hop = est_at_first;
    est_fields.last_of_hop = est_at_last;
    est_fields.last_of_pass = est_at_last && est_hop == table_q[est_slot].hopping;
  end

  seq_job_former u_est_former (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (est_state == J_CHECK && est_go),
    .fields  (est_fields),
    .base    (table_q[est_slot].base),
    .job     (est_job),
    .formed  (est_formed)
  );

  assign est_job_valid = est_state == J_OFFER;
  assign est_skip = est_state == J_IDLE && table_q[est_slot].valid && !est_fin[est_slot] && table_q[est_slot].rejected;
  assign est_finish = est_state == J_OFFER && est_job_ready && est_at_last && est_cov
                      && est_hop == table_q[est_slot].hopping;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_state <= J_IDLE;
      est_hop <= 1'b0;
      est_cov <= 1'b0;
      est_index <= '0;
      est_job_cov <= 1'b0;
      est_ptr <= '0;
    end else begin
      case (est_state)
        J_IDLE: begin
          est_hop <= 1'b0;
          est_cov <= 1'b0;
          est_index <= '0;
          if (est_skip) begin
            est_ptr <= est_ptr + QW'(1);
          end else if (table_q[est_slot].valid && !est_fin[est_slot]) begin
            est_state <= J_CHECK;
          end
        end
        J_CHECK: begin
          if (est_go) begin
            est_job_cov <= est_cov;
            est_state <= J_FORM;
          end
        end
        J_FORM: begin
          if (est_formed) begin
            est_state <= J_OFFER;
          end
        end
        default: begin
          if (est_job_ready) begin
            est_state <= J_CHECK;
            if (!est_at_last) begin
              est_index <= est_index + 2'd1;
            end else if (!est_cov) begin
              est_cov <= 1'b1;
              est_index <= est_first;
            end else if (est_hop != table_q[est_slot].hopping) begin
              est_hop <= 1'b1;
              est_cov <= 1'b0;
              est_index <= 2'(first_dmrs_hop1[est_slot]);
            end else begin
              est_state <= J_IDLE;
              est_ptr <= est_ptr + QW'(1);
            end
          end
        end
      endcase
    end
  end

  // estimator jobs in flight
  logic [JOBS_IN_FLIGHT-1:0][QW:0] est_fifo;
  logic [1:0]                      est_wr;
  logic [1:0]                      est_rd;
  logic                            est_push;

  assign est_push = est_job_valid && est_job_ready;
  assign est_pop = est_job_done && est_count != 3'd0;
  assign est_pop_cov = est_fifo[est_rd][QW];
  assign est_pop_slot = est_fifo[est_rd][QW-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      est_wr <= '0;
      est_rd <= '0;
      est_count <= '0;
    end else begin
      if (est_push) begin
        est_wr <= est_wr + 2'd1;
      end
      if (est_pop) begin
        est_rd <= est_rd + 2'd1;
      end
      est_count <= est_count + {2'b00, est_push} - {2'b00, est_pop};
    end
  end

  logic clk_est_fifo;

  clock_gate u_cg_est_fifo (
    .clk     (clk),
    .enable  (rst | est_push),
    .scan_en (scan_en),
    .gclk    (clk_est_fifo)
  );

  always_ff @(posedge clk_est_fifo) begin
    if (rst) begin
      est_fifo <= '0;
    end else begin
      est_fifo[est_wr] <= {est_job_cov, est_job.slot};
    end
  end

  //--------------------------------------------------------------------------
  // combiner jobs of the pass occasion: pass 1, then pass 2 after the residual pass

  job_state_t    comb_state;
  logic [QW-1:0] pass_slot;
  logic          comb_pass2;
  logic [3:0]    comb_symbol;
  logic [3:0]    comb_data;
  logic          comb_prev_hop;
  logic [3:0]    comb_next;
  logic          comb_hop;
  logic          comb_next_hop;
  logic          comb_last_of_pass;
  logic          comb_go;
  logic          comb_formed;
  job_t          comb_fields;
  logic [2:0]    comb_count;
  logic [3:0]    first_data_symbol;

  assign pass_slot = pass_ptr;
  assign first_data_symbol = dmrs_mask[pass_slot][0] ? 4'd1 : 4'd0;
  assign comb_next = dmrs_mask[pass_slot][comb_symbol + 4'd1] ? comb_symbol + 4'd2 : comb_symbol + 4'd1;
  assign comb_hop = comb_symbol >= first_symbol_hop1[pass_slot];
  assign comb_next_hop = comb_next >= first_symbol_hop1[pass_slot];
  assign comb_last_of_pass = comb_next >= table_q[pass_slot].n_symb;

  assign pass_exists = table_q[pass_slot].valid && !pass_fin[pass_slot] && !table_q[pass_slot].rejected;
  assign pass_resid_over = !pass_exists
                           || (w2_done[pass_slot][0] && (w2_done[pass_slot][1] || !table_q[pass_slot].hopping));
  assign res_window = pass_exists && p1_issued[pass_slot] && !resid_fin[pass_slot];

  // The combiner waits for each weight of a hop that is still being written.
  logic w2_writing;

  assign w2_writing = wgt_progress_valid && wgt_progress_job.pass != PASS_1
                      && wgt_progress_job.slot == pass_slot && wgt_progress_job.hop == comb_hop;

  always_comb begin
    comb_go = comb_count < 3'(JOBS_IN_FLIGHT);
    if (!comb_pass2) begin
      if (!(ing_fin[pass_slot] || written[pass_slot] > comb_symbol) || !w1_done[pass_slot][comb_hop]) begin
        comb_go = 1'b0;
      end
    end else begin
      if (!resid_fin[pass_slot] || !(w2_done[pass_slot][comb_hop] || w2_writing)) begin
        comb_go = 1'b0;
      end
    end
  end

  always_comb begin
    comb_fields = '0;
    comb_fields.slot = pass_slot;
    comb_fields.pass = comb_pass2 ? PASS_2 : PASS_1;
    comb_fields.size = table_q[pass_slot].size;
    comb_fields.symbol = comb_symbol;
    comb_fields.data_index = comb_data;
    comb_fields.hop = comb_hop;
    comb_fields.half = half0[pass_slot] ^ comb_hop;
    comb_fields.first_of_hop = comb_data == 4'd0 || comb_hop != comb_prev_hop;
    comb_fields.last_of_hop = comb_last_of_pass || comb_next_hop != comb_hop;
    comb_fields.last_of_pass = comb_last_of_pass;
  end

  seq_job_former u_comb_former (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (comb_state == J_CHECK && comb_go),
    .fields  (comb_fields),
    .base    (table_q[pass_slot].base),
    .job     (comb_job),
    .formed  (comb_formed)
  );

  assign comb_job_valid = comb_state == J_OFFER;
  assign pass_skip = comb_state == J_IDLE && table_q[pass_slot].valid && !pass_fin[pass_slot]
                     && table_q[pass_slot].rejected;
  assign pass1_finish = comb_state == J_OFFER && comb_job_ready && comb_job.last_of_pass && !comb_pass2;
  assign pass2_finish = comb_state == J_OFFER && comb_job_ready && comb_job.last_of_pass && comb_pass2;

  always_ff @(posedge clk) begin
    if (rst) begin
      comb_state <= J_IDLE;
      comb_pass2 <= 1'b0;
      comb_symbol <= '0;
      comb_data <= '0;
      comb_prev_hop <= 1'b0;
      pass_ptr <= '0;
    end else begin
      case (comb_state)
        J_IDLE: begin
          comb_pass2 <= 1'b0;
          comb_symbol <= first_data_symbol;
          comb_data <= '0;
          comb_prev_hop <= 1'b0;
          if (pass_skip) begin
            pass_ptr <= pass_ptr + QW'(1);
          end else if (pass_exists) begin
            comb_state <= J_CHECK;
          end
        end
        J_CHECK: begin
          if (comb_go) begin
            comb_state <= J_FORM;
          end
        end
        J_FORM: begin
          if (comb_formed) begin
            comb_state <= J_OFFER;
          end
        end
        default: begin
          if (comb_job_ready) begin
            comb_state <= J_CHECK;
            comb_prev_hop <= comb_hop;
            if (!comb_job.last_of_pass) begin
              comb_symbol <= comb_next;
              comb_data <= comb_data + 4'd1;
            end else if (!comb_pass2) begin
              comb_pass2 <= 1'b1;
              comb_symbol <= first_data_symbol;
              comb_data <= '0;
            end else begin
              comb_state <= J_IDLE;
              pass_ptr <= pass_ptr + QW'(1);
            end
          end
        end
      endcase
    end
  end

  // combiner jobs in flight
  logic [JOBS_IN_FLIGHT-1:0][QW+2:0] comb_fifo;
  logic [1:0]                        comb_wr;
  logic [1:0]                        comb_rd;
  logic                              comb_push;

  assign comb_push = comb_job_valid && comb_job_ready;
  assign comb_pop = comb_job_done && comb_count != 3'd0;
  assign {comb_pop_pass2, comb_pop_last_of_hop, comb_pop_half, comb_pop_slot} = comb_fifo[comb_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      comb_wr <= '0;
      comb_rd <= '0;
      comb_count <= '0;
    end else begin
      if (comb_push) begin
        comb_wr <= comb_wr + 2'd1;
      end
      if (comb_pop) begin
        comb_rd <= comb_rd + 2'd1;
      end
      comb_count <= comb_count + {2'b00, comb_push} - {2'b00, comb_pop};
    end
  end

  logic clk_comb_fifo;

  clock_gate u_cg_comb_fifo (
    .clk     (clk),
    .enable  (rst | comb_push),
    .scan_en (scan_en),
    .gclk    (clk_comb_fifo)
  );

  always_ff @(posedge clk_comb_fifo) begin
    if (rst) begin
      comb_fifo <= '0;
    end else begin
      comb_fifo[comb_wr] <= {comb_pass2, comb_job.last_of_hop, comb_job.half, comb_job.slot};
    end
  end

  //--------------------------------------------------------------------------
  // residual pass of the pass occasion: rebuild and residual jobs, each run
  // ahead on its own, so the rebuild can keep the forward transform busy

  logic         reb_busy;
  logic         res_busy;
  logic [3:0]   reb_done_count;
  logic [3:0]   res_done_count;

  assign resid_go = pass_exists && p1_issued[pass_slot] && p1_done[pass_slot] && !resid_started[pass_slot]
                    && !acc_open && (LANES == 1 || est_quiet);
  assign resid_finish = resid_started[pass_slot] && !resid_fin[pass_slot] && !reb_busy
                        && !res_busy && reb_done_count == n_data[pass_slot]
                        && res_done_count == n_data[pass_slot];

  seq_resid_cursor u_reb_cursor (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (resid_go),
    .first_symbol  (first_data_symbol),
    .slot          (pass_slot),
    .size          (table_q[pass_slot].size),
    .n_symb        (table_q[pass_slot].n_symb),
    .mask          (dmrs_mask[pass_slot]),
    .hop1_symbol   (first_symbol_hop1[pass_slot]),
    .half0         (half0[pass_slot]),
    .base          (table_q[pass_slot].base),
    .job_valid     (reb_job_valid),
    .job_ready     (reb_job_ready),
    .job           (reb_job),
    .busy          (reb_busy)
  );

  seq_resid_cursor u_res_cursor (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (resid_go),
    .first_symbol  (first_data_symbol),
    .slot          (pass_slot),
    .size          (table_q[pass_slot].size),
    .n_symb        (table_q[pass_slot].n_symb),
    .mask          (dmrs_mask[pass_slot]),
    .hop1_symbol   (first_symbol_hop1[pass_slot]),
    .half0         (half0[pass_slot]),
    .base          (table_q[pass_slot].base),
    .job_valid     (res_job_valid),
    .job_ready     (res_job_ready),
    .job           (res_job),
    .busy          (res_busy)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reb_done_count <= '0;
      res_done_count <= '0;
    end else if (resid_finish) begin
      reb_done_count <= '0;
      res_done_count <= '0;
    end else begin
      if (reb_job_done) begin
        reb_done_count <= reb_done_count + 4'd1;
      end
      if (res_job_done) begin
        res_done_count <= res_done_count + 4'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // ring release, in ring order, as pass 2 or the DMRS covariance read passes

  logic [3:0] rel_symbol;
  logic [2:0] rel_dmrs;
  logic [3:0] rel_data;
  logic       rel_is_dmrs;
  logic [6:0] rel_size;

  assign rel_is_dmrs = dmrs_mask[rel_ptr][rel_symbol];
  assign rel_size = 7'(7'd12 << table_q[rel_ptr].size);
  assign rel_skip = table_q[rel_ptr].valid && !released[rel_ptr] && table_q[rel_ptr].rejected;
  assign rel_step = table_q[rel_ptr].valid && !released[rel_ptr] && !table_q[rel_ptr].rejected
                    && rel_symbol != table_q[rel_ptr].n_symb
                    && (rel_is_dmrs ? cov_done[rel_ptr] > rel_dmrs : p2_done[rel_ptr] > rel_data);
  assign rel_finish = table_q[rel_ptr].valid && !released[rel_ptr] && !table_q[rel_ptr].rejected
                      && rel_symbol == table_q[rel_ptr].n_symb;

  logic clk_release;

  clock_gate u_cg_release (
    .clk     (clk),
    .enable  (rst | rel_step | rel_skip | rel_finish),
    .scan_en (scan_en),
    .gclk    (clk_release)
  );

  always_ff @(posedge clk_release) begin
    if (rst) begin
      rel_ptr <= '0;
      rel_symbol <= '0;
      rel_dmrs <= '0;
      rel_data <= '0;
      ring_tail <= '0;
    end else begin
      if (rel_step) begin
        ring_tail <= ring_tail + {5'd0, rel_size};
        rel_symbol <= rel_symbol + 4'd1;
        if (rel_is_dmrs) begin
          rel_dmrs <= rel_dmrs + 3'd1;
        end else begin
          rel_data <= rel_data + 4'd1;
        end
      end
      if (rel_skip || rel_finish) begin
        rel_ptr <= rel_ptr + QW'(1);
        rel_symbol <= '0;
        rel_dmrs <= '0;
        rel_data <= '0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Results in descriptor order. A rejected occasion's result is queued once
  // every earlier result has been offered.

  assign rej_raise = table_q[res_ptr].valid && table_q[res_ptr].rejected && !rej_sent[res_ptr]
                     && !result_done[res_ptr] && !rej_valid;

  // The UCI port keeps an offered word through a core reset, and RESULTS
  // counts it even when it is first offered as the reset asserts.
  always_ff @(posedge clk) begin
    ev_result <= result_offer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ptr <= '0;
      rej_valid <= 1'b0;
      rej_slot <= '0;
    end else begin
      if (rej_raise) begin
        rej_valid <= 1'b1;
        rej_slot <= res_ptr;
      end else if (rej_ready) begin
        rej_valid <= 1'b0;
      end
      if (table_q[res_ptr].valid && result_done[res_ptr]) begin
        res_ptr <= res_ptr + QW'(1);
      end
    end
  end

  //--------------------------------------------------------------------------
  // memory halves and the accumulator, which a covariance hop holds from its
  // first job until its weights are written

  assign acc_open = (cov_started & ~w1_done) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_busy <= '0;
      w_busy <= '0;
    end else begin
      if (wgt_done && wgt_done_job.pass != PASS_1) begin
        ce_busy[wgt_done_job.half] <= 1'b0;
      end
      if (comb_pop && comb_pop_pass2 && comb_pop_last_of_hop) begin
        w_busy[comb_pop_half] <= 1'b0;
      end
      if (est_push && est_job.first_of_hop) begin
        if (est_job_cov) begin
          w_busy[est_job.half] <= 1'b1;
        end else begin
          ce_busy[est_job.half] <= 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // per-slot progress

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
      ing_fin <= '0;
      admitted <= '0;
      est_fin <= '0;
      cov_started <= '0;
      w1_done <= '0;
      p1_issued <= '0;
      p1_done <= '0;
      resid_started <= '0;
      resid_fin <= '0;
      w2_done <= '0;
      pass_fin <= '0;
      released <= '0;
      rej_sent <= '0;
      result_done <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          table_valid[s] <= new_occ.valid;
          ing_fin[s] <= 1'b0;
          admitted[s] <= chk_rejected;
          est_fin[s] <= 1'b0;
          cov_started[s] <= '0;
          w1_done[s] <= '0;
          p1_issued[s] <= 1'b0;
          p1_done[s] <= 1'b0;
          resid_started[s] <= 1'b0;
          resid_fin[s] <= 1'b0;
          w2_done[s] <= '0;
          pass_fin[s] <= 1'b0;
          released[s] <= 1'b0;
          rej_sent[s] <= 1'b0;
          result_done[s] <= 1'b0;
        end else if (free_slot && free_ptr == QW'(s)) begin
          table_valid[s] <= 1'b0;
        end
      end

      // ingest
      if (ing_done) begin
        ing_fin[head_ptr] <= 1'b1;
      end
      if (admit) begin
        admitted[head_ptr] <= 1'b1;
      end

      // estimation and weights
      if (est_skip || est_finish) begin
        est_fin[est_slot] <= 1'b1;
      end
      if (est_push && est_job_cov && est_job.first_of_hop) begin
        cov_started[est_job.slot][est_job.hop] <= 1'b1;
      end
      if (wgt_done) begin
        if (wgt_done_job.pass == PASS_1) begin
          w1_done[wgt_done_job.slot][wgt_done_job.hop] <= 1'b1;
        end else begin
          w2_done[wgt_done_job.slot][wgt_done_job.hop] <= 1'b1;
        end
      end

      // passes
      if (pass1_finish) begin
        p1_issued[pass_slot] <= 1'b1;
      end
      if (pass_done && pass_done_pass == PASS_1) begin
        p1_done[pass_done_slot] <= 1'b1;
      end
      if (resid_go) begin
        resid_started[pass_slot] <= 1'b1;
      end
      if (resid_finish) begin
        resid_fin[pass_slot] <= 1'b1;
      end
      if (pass_skip || pass2_finish) begin
        pass_fin[pass_slot] <= 1'b1;
      end

      // release and results
      if (rel_skip || rel_finish) begin
        released[rel_ptr] <= 1'b1;
      end
      if (rej_raise) begin
        rej_sent[res_ptr] <= 1'b1;
      end
      if (result_new) begin
        result_done[result_slot] <= 1'b1;
      end
    end
  end

  // Slot fields that change after acceptance but only a few times per
  // occasion, each on its own gate. The gate opens for the reset, the slot's
  // acceptance and the field's own event.
  logic clk_status;

  clock_gate u_cg_status (
    .clk     (clk),
    .enable  (rst | in_valid | (ing_done && ing_tag_error)),
    .scan_en (scan_en),
    .gclk    (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (rst) begin
      table_status <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          table_status[s] <= new_occ.status;
        end
      end
      if (ing_done && ing_tag_error) begin
        table_status[head_ptr] <= ST_TAG_ERROR;
      end
    end
  end

  logic clk_n_llr;

  clock_gate u_cg_n_llr (
    .clk     (clk),
    .enable  (rst | in_valid | pr_valid),
    .scan_en (scan_en),
    .gclk    (clk_n_llr)
  );

  always_ff @(posedge clk_n_llr) begin
    if (rst) begin
      table_n_llr <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          table_n_llr[s] <= new_occ.n_llr;
        end
      end
      if (pr_valid) begin
        table_n_llr[pr_slot] <= new_n_llr;
      end
    end
  end

  logic clk_base;

  clock_gate u_cg_base (
    .clk     (clk),
    .enable  (rst | in_valid | ing_start),
    .scan_en (scan_en),
    .gclk    (clk_base)
  );

  always_ff @(posedge clk_base) begin
    if (rst) begin
      table_base <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          table_base[s] <= new_occ.base;
        end
      end
      if (ing_start) begin
        table_base[head_ptr] <= ing_base;
      end
    end
  end

  logic clk_written;

  clock_gate u_cg_written (
    .clk     (clk),
    .enable  (rst | in_valid | ing_sym_written),
    .scan_en (scan_en),
    .gclk    (clk_written)
  );

  always_ff @(posedge clk_written) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          written[s] <= '0;
        end
      end
      if (ing_sym_written) begin
        written[head_ptr] <= ing_sym + 4'd1;
      end
    end
  end

  logic clk_cov_done;

  clock_gate u_cg_cov_done (
    .clk     (clk),
    .enable  (rst | in_valid | (est_pop && est_pop_cov)),
    .scan_en (scan_en),
    .gclk    (clk_cov_done)
  );

  always_ff @(posedge clk_cov_done) begin
    if (rst) begin
      cov_done <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          cov_done[s] <= '0;
        end
      end
      if (est_pop && est_pop_cov) begin
        cov_done[est_pop_slot] <= cov_done[est_pop_slot] + 3'd1;
      end
    end
  end

  logic clk_p2_done;

  clock_gate u_cg_p2_done (
    .clk     (clk),
    .enable  (rst | in_valid | (comb_pop && comb_pop_pass2)),
    .scan_en (scan_en),
    .gclk    (clk_p2_done)
  );

  always_ff @(posedge clk_p2_done) begin
    if (rst) begin
      p2_done <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (in_valid && alloc_ptr == QW'(s)) begin
          p2_done[s] <= '0;
        end
      end
      if (comb_pop && comb_pop_pass2) begin
        p2_done[comb_pop_slot] <= p2_done[comb_pop_slot] + 4'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // monitors

  seq_monitors u_monitors (
    .clk              (clk),
    .rst              (rst),
    .rst_late         (rst_stage[1]),
    .scan_en          (scan_en),
    .last_accept      (ing_last_accept),
    .last_accept_slot (head_ptr),
    .result_offer     (result_offer),
    .result_slot      (result_slot),
    .occ_valid        (mon_occ_valid),
    .occ_value        (mon_occ_value),
    .ret_start        (ret_start),
    .ret_end          (ret_end),
    .ret_valid        (mon_ret_valid),
    .ret_value        (mon_ret_value)
  );

endmodule
