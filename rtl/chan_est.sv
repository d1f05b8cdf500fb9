// Channel estimator. An LS job reads one DMRS symbol from the ring, removes the
// reference, smooths across subcarriers with [1 2 1] and adds its share of the
// hop average into the channel-estimate memory. A covariance job reads the
// symbol again with the finished estimate and feeds y - h r into the hop's
// covariance accumulator, which also takes the residual path's stream.
module chan_est
  import pucch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en = 1'b0,
  output logic                       active,
  input  occ_t [QDEPTH-1:0]          occ_table,

  // symbol jobs: LS estimate or DMRS covariance
  input  logic                       job_valid,
  output logic                       job_ready,
  input  job_t                       job,
  input  logic                       job_cov,
  output logic                       job_done,

  // ring reader
  output logic                       rd_req_valid,
  output logic [RING_AW-1:0]         rd_req_addr,
  output logic [15:0]                rd_req_tag,
  input  logic                       rd_req_ready,
  input  logic                       smp_valid,
  input  logic [1:0]                 smp_ant,
  input  logic [32*LANES-1:0]        smp_data,
  input  logic [15:0]                smp_tag,
  input  logic                       smp_last,

  // residuals of the residual pass
  input  logic                       res_valid,
  input  logic [1:0]                 res_ant,
  input  logic [36*LANES-1:0]        res_data,
  input  logic                       res_last_ant,
  input  logic                       res_last_of_hop,
  input  job_t                       res_meta,
  output logic                       ret_end,

  // covariance of a hop to the weight unit
  output logic                       cov_valid,
  input  logic                       cov_ready,
  output logic [COV_TERMS*ACC_W-1:0] cov_data,
  output logic [10:0]                cov_count,
  output job_t                       cov_job,

  // channel estimate reads: weight unit (arbitrated), residual path (always granted)
  input  logic                       ce_w_valid,
  input  logic [7:0]                 ce_w_addr,
  output logic                       ce_w_ready,
  output logic                       ce_w_rvalid,
  input  logic                       ce_r_valid,
  input  logic [7:0]                 ce_r_addr,
  output logic                       ce_r_rvalid,
  output logic [RE_W-1:0]            ce_rdata
);

  localparam int GROUPS = ANTENNAS / LANES;
  localparam int GW = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int AW = 17;
  localparam int BW = 14;
  localparam int DW = 28;
  localparam int PW = 31;
  localparam int UW = 18;
  localparam int SUM_W = 20;

  // job
  logic          busy;
  job_t          job_q;
  logic          cov_mode;
  logic [6:0]    last_k;
  logic [1:0]    average_log;
  logic [6:0]    req_k;
  logic          req_done;
  logic          job_take;
  logic          done_now;
  occ_t          occ;
  logic [1:0]    dmrs_per_hop_log;

  assign occ = occ_table[job.slot];

  // DMRS symbols per hop: 1, 2 or 4, as a power of two
  always_comb begin
    if (occ.n_symb == 4'd4) begin
      dmrs_per_hop_log = 2'd0;
    end else if (occ.add_dmrs && occ.n_symb >= 4'd10) begin
      dmrs_per_hop_log = occ.hopping ? 2'd1 : 2'd2;
    end else begin
      dmrs_per_hop_log = occ.hopping ? 2'd0 : 2'd1;
    end
  end

  // a covariance job needs an empty holding register and no hop still closing
  logic cov_held;
  logic cov_ending;

  assign cov_held = cov_valid | cov_ending;
  assign job_ready = !busy && !(job_cov && cov_held);
  assign job_take = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (job_take) begin
      busy <= 1'b1;
    end else if (done_now) begin
      busy <= 1'b0;
    end
  end

  // The handshake opens the gate of the job copy, and the work starts one
  // cycle later from the copy.
  logic job_start;
  logic clk_job;

  clock_gate u_cg_job (.clk(clk), .enable(job_take), .scan_en(scan_en), .gclk(clk_job));

  always_ff @(posedge clk_job) begin
    job_q <= job;
    cov_mode <= job_cov;
    last_k <= 7'((12 << job.size) - 1);
    average_log <= dmrs_per_hop_log;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
    end else begin
      job_start <= job_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_done <= 1'b0;
    end else begin
      job_done <= done_now;
    end
  end

  // reference sequence
  logic               ref_pop;
  logic signed [13:0] ref_i;
  logic signed [13:0] ref_q;
  logic [6:0]         ref_started;
  logic               ref_busy;

  occ_t job_occ;

  assign job_occ = occ_table[job_q.slot];

  est_refgen #(.DEPTH((LANES == 1) ? 2 : 3)) u_refgen (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (job_start),
    .size    (job_q.size),
    .group   (job_occ.group),
    .cs      (job_occ.dmrs_cs[4*job_q.dmrs_index +: 4]),
    .phi12   (job_occ.phi[23:0]),
    .phi24   (job_occ.phi),
    .pop     (ref_pop),
    .r_i     (ref_i),
    .r_q     (ref_q),
    .started (ref_started),
    .busy    (ref_busy)
  );

  // ring reads, one per fetch slot once the RE's reference is under way
  logic accept;

  assign rd_req_valid = busy & !req_done & (req_k < ref_started);
  assign rd_req_addr = job_q.ring_addr + RING_AW'(req_k);
  assign rd_req_tag = {7'd0, req_k == 7'd0, req_k == last_k, req_k};
  assign accept = rd_req_valid & rd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_k <= 7'd0;
      req_done <= 1'b1;
    end else if (job_start) begin
      req_k <= 7'd0;
      req_done <= 1'b0;
    end else if (accept) begin
      req_k <= req_k + 7'd1;
      req_done <= req_k == last_k;
    end
  end

  // memory requests of the unit itself
  logic       own_read;
  logic       own_write;
  logic [7:0] own_addr;
  logic [7:0] write_addr;
  logic       est_word_valid;
  logic [RE_W-1:0] est_word;
  logic       cov_read;
  logic [7:0] cov_read_addr;
  logic       ls_read;
  logic [7:0] ls_read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      cov_read <= 1'b0;
    end else begin
      cov_read <= accept & cov_mode;
    end
  end

  always_ff @(posedge clk) begin
    cov_read_addr <= {job_q.half, req_k};
  end

  // operand stage: y conj(r) for LS, y - h r (as y + h (-r)) for covariance
  logic [GW-1:0] smp_group;

  assign smp_group = GW'(smp_ant / 2'(LANES));
  assign ref_pop = smp_valid & smp_last;

  logic                 op_valid;
  logic [GW-1:0]        op_group;
  logic [6:0]           op_k;
  logic                 op_last_k;
  logic signed [AW-1:0] op_a_i [LANES];
  logic signed [AW-1:0] op_a_q [LANES];
  logic signed [BW-1:0] op_b_i;
  logic signed [BW-1:0] op_b_q;
  logic signed [DW-1:0] op_add_i [LANES];
  logic signed [DW-1:0] op_add_q [LANES];
  logic                 clk_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= smp_valid;
    end
  end

  // From here to the hop sums each stage loads only under its valid, and
  // nothing reads a stage while the valid behind it is low.
  clock_gate u_cg_operand (.clk(clk), .enable(smp_valid), .scan_en(scan_en), .gclk(clk_operand));

  always_ff @(posedge clk_operand) begin
    op_group <= smp_group;
    op_k <= smp_tag[6:0];
    op_last_k <= smp_tag[7];
    op_b_i <= cov_mode ? -ref_i : ref_i;
    op_b_q <= -ref_q;
    for (int l = 0; l < LANES; l++) begin
      if (cov_mode) begin
        op_a_i[l] <= AW'($signed(est_word[32*(32'(smp_group)*LANES+l) +: 16]));
        op_a_q[l] <= AW'($signed(est_word[32*(32'(smp_group)*LANES+l)+16 +: 16]));
        op_add_i[l] <= {$signed(smp_data[32*l +: 16]), 12'h7ff};
        op_add_q[l] <= {$signed(smp_data[32*l+16 +: 16]), 12'h7ff};
      end else begin
        op_a_i[l] <= AW'($signed(smp_data[32*l +: 16]));
        op_a_q[l] <= AW'($signed(smp_data[32*l+16 +: 16]));
        op_add_i[l] <= DW'(2048);
        op_add_q[l] <= DW'(2048);
      end
    end
  end

  // complex multipliers, two stages
  logic          mul1_valid;
  logic          mul2_valid;
  logic [GW-1:0] mul1_group;
  logic [GW-1:0] mul2_group;
  logic [6:0]    mul1_k;
  logic [6:0]    mul2_k;
  logic          mul1_last_k;
  logic          mul2_last_k;

  logic signed [PW-1:0] prod_i [LANES];
  logic signed [PW-1:0] prod_q [LANES];
  logic                 multiply_load;
  logic                 clk_multiply;

  // both stages of the multipliers on one gate
  assign multiply_load = op_valid | mul1_valid;

  clock_gate u_cg_multiply (.clk(clk), .enable(multiply_load), .scan_en(scan_en), .gclk(clk_multiply));

  for (genvar l = 0; l < LANES; l++) begin : g_mul
    est_cmul #(.AW(AW), .BW(BW), .DW(DW), .PW(PW), .CONJ(1'b0)) u_mul (
      .clk   (clk_multiply),
      .a_i   (op_a_i[l]),
      .a_q   (op_a_q[l]),
      .b_i   (op_b_i),
      .b_q   (op_b_q),
      .add_i (op_add_i[l]),
      .add_q (op_add_q[l]),
      .p_i   (prod_i[l]),
      .p_q   (prod_q[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
    end else begin
      mul1_valid <= op_valid;
      mul2_valid <= mul1_valid;
    end
  end

  always_ff @(posedge clk_multiply) begin
    mul1_group <= op_group;
    mul1_k <= op_k;
    mul1_last_k <= op_last_k;
  end

  always_ff @(posedge clk) begin
    mul2_group <= mul1_group;
    mul2_k <= mul1_k;
    mul2_last_k <= mul1_last_k;
  end

  // After the symbol's last RE we run one more RE of flush groups, so that the
  // last subcarrier's smoothing completes with its edge value repeated.
  logic          flushing;
  logic [GW-1:0] flush_group;
  logic          flush_start;

  assign flush_start = mul2_valid & !cov_mode & mul2_last_k & (mul2_group == GW'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_group <= '0;
    end else if (flush_start) begin
      flushing <= 1'b1;
      flush_group <= '0;
    end else if (flushing) begin
      flushing <= flush_group != GW'(GROUPS - 1);
      flush_group <= flush_group + 1'b1;
    end
  end

  logic          pre_valid;
  logic [GW-1:0] pre_group;

  assign pre_valid = mul2_valid | flushing;
  assign pre_group = flushing ? flush_group : mul2_group;

  // read the running hop sum one stage ahead of the add
  assign ls_read = pre_valid & !cov_mode & !job_q.first_of_hop & (pre_group == '0)
                 & (flushing | (mul2_k != 7'd0));
  assign ls_read_addr = {job_q.half, flushing ? last_k : mul2_k - 7'd1};

  // rounding and saturation: u = sat17 for LS, e = sat18 for covariance
  function automatic logic signed [UW-1:0] limit(input logic signed [PW-1:0] value, input logic wide);
    logic signed [PW-13:0] shifted;
    logic signed [UW-1:0]  result;
    shifted = value[PW-1:12];
    if (wide) begin
      if (shifted > (PW-12)'(131071)) begin
        result = UW'(131071);
      end else if (shifted < -(PW-12)'(131072)) begin
        result = -UW'(131072);
      end else begin
        result = UW'(shifted);
      end
    end else begin
      if (shifted > (PW-12)'(65535)) begin
        result = UW'(65535);
      end else if (shifted < -(PW-12)'(65536)) begin
        result = -UW'(65536);
      end else begin
        result = UW'(shifted);
      end
    end
    return result;
  endfunction

  logic                 rounded_valid;
  logic                 rounded_flush;
  logic [GW-1:0]        rounded_group;
  logic [6:0]           rounded_k;
  logic                 rounded_last_k;
  logic signed [UW-1:0] rounded_i [LANES];
  logic signed [UW-1:0] rounded_q [LANES];
  logic                 clk_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= pre_valid;
    end
  end

  clock_gate u_cg_rounded (.clk(clk), .enable(pre_valid), .scan_en(scan_en), .gclk(clk_rounded));

  always_ff @(posedge clk_rounded) begin
    rounded_flush <= flushing;
    rounded_group <= pre_group;
    rounded_k <= mul2_k;
    rounded_last_k <= mul2_last_k;
    for (int l = 0; l < LANES; l++) begin
      rounded_i[l] <= limit(prod_i[l], cov_mode);
      rounded_q[l] <= limit(prod_q[l], cov_mode);
    end
  end

  // covariance residuals into the accumulator
  logic                est_e_valid;
  logic [36*LANES-1:0] est_e_data;
  logic                est_e_last_ant;
  logic                est_e_last_of_hop;

  assign est_e_valid = rounded_valid & cov_mode;
  assign est_e_last_ant = rounded_group == GW'(GROUPS - 1);
  assign est_e_last_of_hop = est_e_last_ant & rounded_last_k & job_q.last_of_hop;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      est_e_data[36*l +: 36] = {rounded_q[l], rounded_i[l]};
    end
  end

  // smoothing window: the same antennas of the two previous REs
  logic signed [UW-1:0] line_i [2*GROUPS][LANES];
  logic signed [UW-1:0] line_q [2*GROUPS][LANES];
  logic signed [UW-1:0] right_i [LANES];
  logic signed [UW-1:0] right_q [LANES];
  logic                 out_valid;
  logic [6:0]           out_k;

  assign out_valid = rounded_valid & !cov_mode & (rounded_flush | (rounded_k != 7'd0));
  assign out_k = rounded_flush ? last_k : rounded_k - 7'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      right_i[l] = rounded_flush ? line_i[GROUPS-1][l] : rounded_i[l];
      right_q[l] = rounded_flush ? line_q[GROUPS-1][l] : rounded_q[l];
    end
  end

  logic line_load;
  logic clk_line;

  assign line_load = rounded_valid & !cov_mode;

  clock_gate u_cg_line (.clk(clk), .enable(line_load), .scan_en(scan_en), .gclk(clk_line));

  always_ff @(posedge clk_line) begin
    for (int l = 0; l < LANES; l++) begin
      line_i[0][l] <= right_i[l];
      line_q[0][l] <= right_q[l];
      for (int d = 1; d < 2 * GROUPS; d++) begin
        line_i[d][l] <= line_i[d-1][l];
        line_q[d][l] <= line_q[d-1][l];
      end
    end
  end

  logic                  sum_valid;
  logic [GW-1:0]         sum_group;
  logic [6:0]            sum_k;
  logic signed [SUM_W-1:0] sum_i [LANES];
  logic signed [SUM_W-1:0] sum_q [LANES];
  logic                    clk_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= out_valid;
    end
  end

  clock_gate u_cg_sum (.clk(clk), .enable(out_valid), .scan_en(scan_en), .gclk(clk_sum));

  always_ff @(posedge clk_sum) begin
    sum_group <= rounded_group;
    sum_k <= out_k;
    for (int l = 0; l < LANES; l++) begin
      if (out_k == 7'd0) begin
        sum_i[l] <= 3 * SUM_W'(line_i[GROUPS-1][l]) + SUM_W'(right_i[l]);
        sum_q[l] <= 3 * SUM_W'(line_q[GROUPS-1][l]) + SUM_W'(right_q[l]);
      end else begin
        sum_i[l] <= SUM_W'(line_i[2*GROUPS-1][l]) + 2 * SUM_W'(line_i[GROUPS-1][l]) + SUM_W'(right_i[l]);
        sum_q[l] <= SUM_W'(line_q[2*GROUPS-1][l]) + 2 * SUM_W'(line_q[GROUPS-1][l]) + SUM_W'(right_q[l]);
      end
    end
  end

  // hop sum: h = sat16(old + rnd(s, 2 + log2 D)) in a single add
  function automatic logic [15:0] hop_add(input logic signed [SUM_W-1:0] s,
                                          input logic [15:0] old,
                                          input logic first,
                                          input logic [1:0] average);
    logic signed [SUM_W+4:0] total;
    logic signed [SUM_W+4:0] scaled;
    logic signed [SUM_W+4:0] old_wide;
    old_wide = first ? '0 : (SUM_W+5)'($signed(old));
    case (average)
      2'd0: total = (SUM_W+5)'(s) + (old_wide <<< 2) + (SUM_W+5)'(2);
      2'd1: total = (SUM_W+5)'(s) + (old_wide <<< 3) + (SUM_W+5)'(4);
      default: total = (SUM_W+5)'(s) + (old_wide <<< 4) + (SUM_W+5)'(8);
    endcase
    case (average)
      2'd0: scaled = total >>> 2;
      2'd1: scaled = total >>> 3;
      default: scaled = total >>> 4;
    endcase
    if (scaled > (SUM_W+5)'(32767)) begin
      return 16'h7fff;
    end else if (scaled < -(SUM_W+5)'(32768)) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  logic [RE_W-1:0] word_out;
  logic            write_pending;

  // estimate word, one gate per antenna group
  for (genvar g = 0; g < GROUPS; g++) begin : g_word
    logic                group_load;
    logic                clk_group;
    logic [32*LANES-1:0] group_word;

    assign group_load = sum_valid & (sum_group == GW'(g));

    clock_gate u_cg_group (.clk(clk), .enable(group_load), .scan_en(scan_en), .gclk(clk_group));

    always_ff @(posedge clk_group) begin
      for (int l = 0; l < LANES; l++) begin
        group_word[32*l +: 16] <=
          hop_add(sum_i[l], est_word[32*(g*LANES+l) +: 16], job_q.first_of_hop, average_log);
        group_word[32*l+16 +: 16] <=
          hop_add(sum_q[l], est_word[32*(g*LANES+l)+16 +: 16], job_q.first_of_hop, average_log);
      end
    end

    assign word_out[32*LANES*g +: 32*LANES] = group_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= sum_valid & (sum_group == GW'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      write_addr <= {job_q.half, sum_k};
    end
  end

  // At two lanes the LS read and write would fall on the same cycle parity, so
  // the word waits one more cycle in a holding register.
  logic            write_go;
  logic [7:0]      write_go_addr;
  logic [RE_W-1:0] write_data;

  if (LANES == 1) begin : g_write_direct
    assign write_go = write_pending;
    assign write_go_addr = write_addr;
    assign write_data = word_out;
  end else begin : g_write_hold
    logic            hold_valid;
    logic [7:0]      hold_addr;
    logic [RE_W-1:0] hold_word;
    logic            clk_hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= write_pending;
      end
    end

    clock_gate u_cg_hold (.clk(clk), .enable(write_pending), .scan_en(scan_en), .gclk(clk_hold));

    always_ff @(posedge clk_hold) begin
      hold_addr <= write_addr;
      hold_word <= word_out;
    end

    assign write_go = hold_valid;
    assign write_go_addr = hold_addr;
    assign write_data = hold_word;
  end

  // job end: last estimate written, or last residual sent
  assign done_now = write_go & (write_go_addr[6:0] == last_k)
                  | est_e_valid & est_e_last_ant & rounded_last_k;

  // Memory port: residual reads first, then the unit's own accesses, then the
  // weight unit. Every access of the unit sits at a fixed offset from its fetch
  // slot, so at one lane the LS write (phase 0 of the slot count), the
  // covariance read (1), the LS read (2) and the residual read (3) never meet.
  logic            mem_ce;
  logic            mem_we;
  logic [7:0]      mem_addr;
  logic [RE_W-1:0] mem_rdata;
  logic            back_res;
  logic            back_wgt;
  logic            back_own;

  assign own_write = write_go;
  assign own_read = ls_read | cov_read;
  assign own_addr = write_go ? write_go_addr : (cov_read ? cov_read_addr : ls_read_addr);
  assign ce_w_ready = !(ce_r_valid | own_write | own_read);
  assign mem_ce = ce_r_valid | own_write | own_read | ce_w_valid;
  assign mem_we = own_write & !ce_r_valid;
  assign mem_addr = ce_r_valid ? ce_r_addr : ((own_write | own_read) ? own_addr : ce_w_addr);

  sram_256x128 u_ce_mem (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (write_data),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      back_res <= 1'b0;
      back_wgt <= 1'b0;
      back_own <= 1'b0;
      ce_r_rvalid <= 1'b0;
      ce_w_rvalid <= 1'b0;
    end else begin
      back_res <= ce_r_valid;
      back_wgt <= ce_w_valid & ce_w_ready;
      back_own <= own_read & !own_write & !ce_r_valid;
      ce_r_rvalid <= back_res;
      ce_w_rvalid <= back_wgt;
    end
  end

  // read data registers
  logic ce_rdata_load;
  logic clk_ce_rdata;
  logic clk_est_word;

  assign ce_rdata_load = back_res | back_wgt;
  assign est_word_valid = back_own;

  clock_gate u_cg_ce_rdata (.clk(clk), .enable(ce_rdata_load), .scan_en(scan_en), .gclk(clk_ce_rdata));
  clock_gate u_cg_est_word (.clk(clk), .enable(est_word_valid), .scan_en(scan_en), .gclk(clk_est_word));

  always_ff @(posedge clk_ce_rdata) begin
    ce_rdata <= mem_rdata;
  end

  always_ff @(posedge clk_est_word) begin
    est_word <= mem_rdata;
  end

  // read data only in the cycle after a read
  a_ce_rdata_read: assert property (@(posedge clk) disable iff (rst)
    ce_rdata_load |-> $past(mem_ce && !mem_we))
    else $error("chan_est: read data taken without a read in the cycle before");

  a_est_word_read: assert property (@(posedge clk) disable iff (rst)
    est_word_valid |-> $past(mem_ce && !mem_we))
    else $error("chan_est: estimate word taken without a read in the cycle before");

  // covariance accumulator, fed by the residual path or by the unit itself
  logic                acc_valid;
  logic [1:0]          acc_group;
  logic [36*LANES-1:0] acc_data;
  logic                acc_last_ant;
  logic                acc_last_of_hop;
  job_t                acc_meta;
  logic                cov_busy;

  always_comb begin
    if (res_valid) begin
      acc_valid = 1'b1;
      acc_group = res_ant / 2'(LANES);
      acc_data = res_data;
      acc_last_ant = res_last_ant;
      acc_last_of_hop = res_last_of_hop;
      acc_meta = res_meta;
    end else begin
      acc_valid = est_e_valid;
      acc_group = 2'(rounded_group);
      acc_data = est_e_data;
      acc_last_ant = est_e_last_ant;
      acc_last_of_hop = est_e_last_of_hop;
      acc_meta = job_q;
    end
  end

  est_cov u_cov (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (acc_valid),
    .in_group       (acc_group),
    .in_data        (acc_data),
    .in_last_ant    (acc_last_ant),
    .in_last_of_hop (acc_last_of_hop),
    .in_meta        (acc_meta),
    .in_from_res    (res_valid),
    .cov_valid      (cov_valid),
    .cov_ready      (cov_ready),
    .cov_data       (cov_data),
    .cov_count      (cov_count),
    .cov_job        (cov_job),
    .ret_end        (ret_end),
    .hop_ending     (cov_ending),
    .busy           (cov_busy)
  );

  assign active = job_valid | busy | job_start | job_done | ref_busy | smp_valid | op_valid | mul1_valid
                | mul2_valid | flushing | rounded_valid | sum_valid | write_pending | write_go
                | cov_busy | res_valid | ce_r_valid | ce_w_valid | back_res | back_wgt
                | back_own | ce_r_rvalid | ce_w_rvalid | cov_read;

  // checks: the last term of a residual RE is added a fixed time after its
  // last group, which the residual path counts into the return latency
  localparam int RETURN_TAIL = (LANES == 1) ? 4 : 3;

  logic [RETURN_TAIL-1:0] residual_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_ends <= '0;
    end else begin
      residual_ends <= {residual_ends[RETURN_TAIL-2:0], res_valid & res_last_ant};
    end
  end

  a_return_tail: assert property (@(posedge clk) disable iff (rst)
    ret_end == residual_ends[RETURN_TAIL-1])
    else $error("chan_est: last covariance term of an RE late");

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ce_r_valid && (own_write || own_read)))
        else $error("chan_est: own memory access met a residual read");
      assert (!(own_write && own_read))
        else $error("chan_est: own read and write in one cycle");
      assert (!(res_valid && est_e_valid))
        else $error("chan_est: residual stream during a covariance job");
      assert (!(smp_valid && !busy))
        else $error("chan_est: ring sample without a job");
    end
  end

endmodule
