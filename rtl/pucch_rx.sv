// PUCCH format 3 receiver with interference rejection, one carrier, four antennas.
// Every occasion is decoded twice: pass 1 uses the DMRS covariance, pass 2 the
// covariance of the data REs after the pass-1 decisions have been rebuilt and
// subtracted. Units hand work to each other on valid/ready buses under the
// sequencer's symbol jobs.
module pucch_rx
  import pucch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         re_valid,
  output logic         re_ready,
  input  logic [127:0] re_data,
  input  logic [15:0]  re_tag,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic         llr_last,
  output logic [63:0]  llr_data,

  output logic         uci_valid,
  input  logic         uci_ready,
  output logic [63:0]  uci_data
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst;
  logic reg_side_rst;
  logic regc_rst;
  logic east_rst;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_side_rst)
  );

  reset_sync u_rst_regc (
    .clk       (clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (regc_rst)
  );

  // The east stages finish an open frame through a core reset, so they are
  // cleared only while both resets are asserted, as at power-on.
  assign east_rst = core_rst & regc_rst;

  // core_rst asserts between clock edges. Logic that keeps its state through
  // a core reset takes it only from these two flops, so that every one of
  // its flops sees the reset at the same edge, two cycles after the flops
  // that the reset clears.
  logic [1:0] core_rst_stage;
  logic       core_rst_late;

  always_ff @(posedge clk) begin
    core_rst_stage <= {core_rst_stage[0], core_rst};
  end

  assign core_rst_late = core_rst_stage[1];

  // unit clocks
  logic est_active;
  logic resid_active;
  logic wgt_active;
  logic comb_active;
  logic idft_active;
  logic dft_active;
  logic demap_active;
  logic dec_active;
  logic rebuild_active;
  logic clk_est;
  logic clk_resid;
  logic clk_wgt;
  logic clk_comb;
  logic clk_idft;
  logic clk_dft;
  logic clk_demap;
  logic clk_dec;
  logic clk_rebuild;

  // A gate stays open for one cycle after its unit goes idle, so that the
  // one-cycle outputs it raised on its last active edge are cleared.
  logic [8:0] unit_active;
  logic [8:0] unit_active_last;
  logic [8:0] unit_enable;

  assign unit_active = {rebuild_active, dec_active, demap_active, dft_active, idft_active, comb_active, wgt_active, resid_active, est_active};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      unit_active_last <= '1;
    end else begin
      unit_active_last <= unit_active;
    end
  end

  assign unit_enable = unit_active | unit_active_last | {9{core_rst}};

  clock_gate u_cg_est     (.clk(clk), .enable(unit_enable[0]), .scan_en(scan_en), .gclk(clk_est));
  clock_gate u_cg_resid   (.clk(clk), .enable(unit_enable[1]), .scan_en(scan_en), .gclk(clk_resid));
  clock_gate u_cg_wgt     (.clk(clk), .enable(unit_enable[2]), .scan_en(scan_en), .gclk(clk_wgt));
  clock_gate u_cg_comb    (.clk(clk), .enable(unit_enable[3]), .scan_en(scan_en), .gclk(clk_comb));
  clock_gate u_cg_idft    (.clk(clk), .enable(unit_enable[4]), .scan_en(scan_en), .gclk(clk_idft));
  clock_gate u_cg_dft     (.clk(clk), .enable(unit_enable[5]), .scan_en(scan_en), .gclk(clk_dft));
  clock_gate u_cg_demap   (.clk(clk), .enable(unit_enable[6]), .scan_en(scan_en), .gclk(clk_demap));
  // The decoder's gate also clocks the east ports, which take the reset two
  // edges later as core_rst_late, so it is open for both: a reset straight
  // from the pin may be high at a single edge.
  clock_gate u_cg_dec     (.clk(clk), .enable(dec_active | unit_active_last[7] | core_rst | core_rst_late), .scan_en(scan_en), .gclk(clk_dec));
  clock_gate u_cg_rebuild (.clk(clk), .enable(unit_enable[8]), .scan_en(scan_en), .gclk(clk_rebuild));

  // register port and cell configuration
  logic [4:0]  cfg_group;
  logic [9:0]  cfg_n_id;
  logic [2:0]  cfg_llr_shift;
  logic [15:0] cfg_diag_load;
  logic [23:0] cfg_phi12;
  logic [47:0] cfg_phi24;
  logic        st_idle;
  logic [2:0]  st_queue;
  logic        ev_malformed;
  logic        ev_unsupported;
  logic        ev_tag_error;
  logic        ev_discard;
  logic        ev_result;
  logic        mon_ret_valid;
  logic [15:0] mon_ret_value;
  logic        mon_occ_valid;
  logic [15:0] mon_occ_value;

  reg_bridge u_regs (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_side_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .core_rst_late  (core_rst_late),
    .regc_rst       (regc_rst),
    .scan_en        (scan_en),
    .cfg_group      (cfg_group),
    .cfg_n_id       (cfg_n_id),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_diag_load  (cfg_diag_load),
    .cfg_phi12      (cfg_phi12),
    .cfg_phi24      (cfg_phi24),
    .st_idle        (st_idle),
    .st_queue       (st_queue),
    .ev_malformed   (ev_malformed),
    .ev_unsupported (ev_unsupported),
    .ev_tag_error   (ev_tag_error),
    .ev_discard     (ev_discard),
    .ev_result      (ev_result),
    .mon_ret_valid  (mon_ret_valid),
    .mon_ret_value  (mon_ret_value),
    .mon_occ_valid  (mon_occ_valid),
    .mon_occ_value  (mon_occ_value)
  );

  // occasion table
  occ_t [QDEPTH-1:0] occ_table;

  // ingest and ring
  logic               ing_valid;
  logic [QW-1:0]      ing_slot;
  logic               ing_hold;
  logic               ing_start;
  logic [RING_AW-1:0] ing_base;
  logic               ing_sym_written;
  logic [3:0]         ing_sym;
  logic               ing_done;
  logic               ing_tag_error;
  logic               ing_last_accept;
  logic [RING_PW-1:0] ring_tail;
  logic               wr_valid;
  logic [RING_AW-1:0] wr_addr;
  logic [RE_W-1:0]    wr_data;
  logic               wr_ready;

  re_ingest u_ingest (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_tag        (re_tag),
    .head_valid    (ing_valid),
    .head_slot     (ing_slot),
    .head_occ      (occ_table[ing_slot]),
    .head_hold     (ing_hold),
    .occ_start     (ing_start),
    .occ_base      (ing_base),
    .sym_written   (ing_sym_written),
    .sym_index     (ing_sym),
    .occ_done      (ing_done),
    .occ_tag_error (ing_tag_error),
    .last_accept   (ing_last_accept),
    .discard       (ev_discard),
    .ring_tail     (ring_tail),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready)
  );

  logic [READERS-1:0]                 rd_req_valid;
  logic [READERS-1:0][RING_AW-1:0]    rd_req_addr;
  logic [READERS-1:0][15:0]           rd_req_tag;
  logic [READERS-1:0]                 rd_req_ready;
  logic [READERS-1:0]                 smp_valid;
  logic [READERS-1:0][1:0]            smp_ant;
  logic [READERS-1:0][32*LANES-1:0]   smp_data;
  logic [READERS-1:0][15:0]           smp_tag;
  logic [READERS-1:0]                 smp_last;

  re_ring u_ring (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_tag   (rd_req_tag),
    .rd_req_ready (rd_req_ready),
    .smp_valid    (smp_valid),
    .smp_ant      (smp_ant),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .smp_last     (smp_last)
  );

  // sequencer jobs
  logic est_job_valid;
  logic est_job_ready;
  job_t est_job;
  logic est_job_cov;
  logic est_job_done;
  logic comb_job_valid;
  logic comb_job_ready;
  job_t comb_job;
  logic comb_job_done;
  logic reb_job_valid;
  logic reb_job_ready;
  job_t reb_job;
  logic reb_job_done;
  logic res_job_valid;
  logic res_job_ready;
  job_t res_job;
  logic res_job_done;

  // estimator, residual path and covariance
  logic                       cov_valid;
  logic                       cov_ready;
  logic [COV_TERMS*ACC_W-1:0] cov_data;
  logic [10:0]                cov_count;
  job_t                       cov_job;
  logic                       ce_w_valid;
  logic [7:0]                 ce_w_addr;
  logic                       ce_w_ready;
  logic                       ce_w_rvalid;
  logic                       ce_r_valid;
  logic [7:0]                 ce_r_addr;
  logic                       ce_r_rvalid;
  logic [RE_W-1:0]            ce_rdata;
  logic                       res_valid;
  logic [1:0]                 res_ant;
  logic [36*LANES-1:0]        res_data;
  logic                       res_last_ant;
  logic                       res_last_of_hop;
  job_t                       res_meta;
  logic                       ret_start;
  logic                       ret_end;

  chan_est u_est (
    .clk             (clk_est),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .active          (est_active),
    .occ_table       (occ_table),
    .job_valid       (est_job_valid),
    .job_ready       (est_job_ready),
    .job             (est_job),
    .job_cov         (est_job_cov),
    .job_done        (est_job_done),
    .rd_req_valid    (rd_req_valid[RD_EST]),
    .rd_req_addr     (rd_req_addr[RD_EST]),
    .rd_req_tag      (rd_req_tag[RD_EST]),
    .rd_req_ready    (rd_req_ready[RD_EST]),
    .smp_valid       (smp_valid[RD_EST]),
    .smp_ant         (smp_ant[RD_EST]),
    .smp_data        (smp_data[RD_EST]),
    .smp_tag         (smp_tag[RD_EST]),
    .smp_last        (smp_last[RD_EST]),
    .res_valid       (res_valid),
    .res_ant         (res_ant),
    .res_data        (res_data),
    .res_last_ant    (res_last_ant),
    .res_last_of_hop (res_last_of_hop),
    .res_meta        (res_meta),
    .ret_end         (ret_end),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .cov_data        (cov_data),
    .cov_count       (cov_count),
    .cov_job         (cov_job),
    .ce_w_valid      (ce_w_valid),
    .ce_w_addr       (ce_w_addr),
    .ce_w_ready      (ce_w_ready),
    .ce_w_rvalid     (ce_w_rvalid),
    .ce_r_valid      (ce_r_valid),
    .ce_r_addr       (ce_r_addr),
    .ce_r_rvalid     (ce_r_rvalid),
    .ce_rdata        (ce_rdata)
  );

  logic              s_avail;
  tag_t              s_tag;
  logic              s_req;
  logic              dft_out_valid;
  logic [2*SW-1:0]   dft_out_data;
  logic              dft_out_last;
  logic              ret_valid;
  logic [2*SW-1:0]   ret_data;

  residual u_resid (
    .clk             (clk_resid),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .active          (resid_active),
    .job_valid       (res_job_valid),
    .job_ready       (res_job_ready),
    .job             (res_job),
    .job_done        (res_job_done),
    .rd_req_valid    (rd_req_valid[RD_RESID]),
    .rd_req_addr     (rd_req_addr[RD_RESID]),
    .rd_req_tag      (rd_req_tag[RD_RESID]),
    .rd_req_ready    (rd_req_ready[RD_RESID]),
    .smp_valid       (smp_valid[RD_RESID]),
    .smp_ant         (smp_ant[RD_RESID]),
    .smp_data        (smp_data[RD_RESID]),
    .smp_tag         (smp_tag[RD_RESID]),
    .smp_last        (smp_last[RD_RESID]),
    .s_avail         (s_avail),
    .s_tag           (s_tag),
    .s_req           (s_req),
    .s_valid         (ret_valid),
    .s_data          (ret_data),
    .ce_r_valid      (ce_r_valid),
    .ce_r_addr       (ce_r_addr),
    .ce_r_rvalid     (ce_r_rvalid),
    .ce_rdata        (ce_rdata),
    .res_valid       (res_valid),
    .res_ant         (res_ant),
    .res_data        (res_data),
    .res_last_ant    (res_last_ant),
    .res_last_of_hop (res_last_of_hop),
    .res_meta        (res_meta),
    .ret_start       (ret_start)
  );

  // weights and combining
  logic              wgt_done;
  job_t              wgt_done_job;
  logic              wgt_progress_valid;
  job_t              wgt_progress_job;
  logic [7:0]        wgt_progress_count;
  logic              w_rd_valid;
  logic [7:0]        w_rd_addr;
  logic              w_rvalid;
  logic [RE_W-1:0]   w_rdata;
  logic [1:0][4:0]   w_shift;

  irc_weights u_wgt (
    .clk          (clk_wgt),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .active       (wgt_active),
    .occ_table    (occ_table),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready),
    .cov_data     (cov_data),
    .cov_count    (cov_count),
    .cov_job      (cov_job),
    .ce_rd_valid  (ce_w_valid),
    .ce_rd_addr   (ce_w_addr),
    .ce_rd_ready  (ce_w_ready),
    .ce_rvalid    (ce_w_rvalid),
    .ce_rdata     (ce_rdata),
    .w_rd_valid   (w_rd_valid),
    .w_rd_addr    (w_rd_addr),
    .w_rvalid     (w_rvalid),
    .w_rdata      (w_rdata),
    .w_shift      (w_shift),
    .done         (wgt_done),
    .done_job     (wgt_done_job),
    .progress_valid (wgt_progress_valid),
    .progress_job   (wgt_progress_job),
    .progress_count (wgt_progress_count)
  );

  logic            comb_out_valid;
  logic            comb_out_ready;
  logic [2*SW-1:0] comb_out_data;
  logic            comb_out_last;
  size_t           comb_out_size;
  tag_t            comb_out_tag;

  combiner u_comb (
    .clk          (clk_comb),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .active       (comb_active),
    .job_valid    (comb_job_valid),
    .job_ready    (comb_job_ready),
    .job          (comb_job),
    .job_done     (comb_job_done),
    .rd_req_valid (rd_req_valid[RD_COMB]),
    .rd_req_addr  (rd_req_addr[RD_COMB]),
    .rd_req_tag   (rd_req_tag[RD_COMB]),
    .rd_req_ready (rd_req_ready[RD_COMB]),
    .smp_valid    (smp_valid[RD_COMB]),
    .smp_ant      (smp_ant[RD_COMB]),
    .smp_data     (smp_data[RD_COMB]),
    .smp_tag      (smp_tag[RD_COMB]),
    .smp_last     (smp_last[RD_COMB]),
    .w_rd_valid   (w_rd_valid),
    .w_rd_addr    (w_rd_addr),
    .w_rvalid     (w_rvalid),
    .w_rdata      (w_rdata),
    .w_progress_valid (wgt_progress_valid),
    .w_progress_job   (wgt_progress_job),
    .w_progress_count (wgt_progress_count),
    .w_shift      (w_shift),
    .out_valid    (comb_out_valid),
    .out_ready    (comb_out_ready),
    .out_data     (comb_out_data),
    .out_last     (comb_out_last),
    .out_size     (comb_out_size),
    .out_tag      (comb_out_tag)
  );

  // transforms
  logic            idft_avail;
  tag_t            idft_tag;
  size_t           idft_size;
  logic            idft_req;
  logic            idft_out_valid;
  logic [2*SW-1:0] idft_out_data;
  logic            idft_out_last;

  dft_engine #(.INVERSE(1'b1)) u_idft (
    .clk        (clk_idft),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .active     (idft_active),
    .in_valid   (comb_out_valid),
    .in_ready   (comb_out_ready),
    .in_data    (comb_out_data),
    .in_last    (comb_out_last),
    .in_size    (comb_out_size),
    .in_tag     (comb_out_tag),
    .out_avail  (idft_avail),
    .out_tag    (idft_tag),
    .out_size   (idft_size),
    .out_req    (idft_req),
    .out_valid  (idft_out_valid),
    .out_data   (idft_out_data),
    .out_last   (idft_out_last)
  );

  logic            reb_out_valid;
  logic            reb_out_ready;
  logic [2*SW-1:0] reb_out_data;
  logic            reb_out_last;
  size_t           reb_out_size;
  tag_t            reb_out_tag;
  size_t           s_size;

  dft_engine #(.INVERSE(1'b0)) u_dft (
    .clk        (clk_dft),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .active     (dft_active),
    .in_valid   (reb_out_valid),
    .in_ready   (reb_out_ready),
    .in_data    (reb_out_data),
    .in_last    (reb_out_last),
    .in_size    (reb_out_size),
    .in_tag     (reb_out_tag),
    .out_avail  (s_avail),
    .out_tag    (s_tag),
    .out_size   (s_size),
    .out_req    (s_req),
    .out_valid  (dft_out_valid),
    .out_data   (dft_out_data),
    .out_last   (dft_out_last)
  );

  // demapping and decoding
  logic        dm_valid;
  logic [1:0]  dm_count;
  logic [15:0] dm_data;
  tag_t        dm_tag;
  logic        dm_last;
  logic [9:0]  llr_free;

  soft_demap u_demap (
    .clk        (clk_demap),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .active     (demap_active),
    .occ_table  (occ_table),
    .in_avail   (idft_avail),
    .in_tag     (idft_tag),
    .in_size    (idft_size),
    .in_req     (idft_req),
    .in_valid   (idft_out_valid),
    .in_data    (idft_out_data),
    .in_last    (idft_out_last),
    .llr_free   (llr_free),
    .llr_valid  (dm_valid),
    .llr_count  (dm_count),
    .llr_data   (dm_data),
    .llr_tag    (dm_tag),
    .llr_last   (dm_last)
  );

  logic          dec_valid;
  logic [QW-1:0] dec_slot;
  logic [10:0]   dec_bits;
  logic          lrd_valid;
  logic [QW-1:0] lrd_slot;
  logic [8:0]    lrd_word;
  logic          lrd_ready;
  logic          lrd_rvalid;
  logic [63:0]   lrd_rdata;
  logic          pass_done;
  logic [QW-1:0] pass_done_slot;
  logic [1:0]    pass_done_pass;
  logic          rej_valid;
  logic [QW-1:0] rej_slot;
  logic          rej_ready;
  logic          result_offer;
  logic [QW-1:0] result_slot;

  uci_decoder u_dec (
    .clk            (clk_dec),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .east_rst       (east_rst),
    .rst_late       (core_rst_late),
    .active         (dec_active),
    .occ_table      (occ_table),
    .in_valid       (dm_valid),
    .in_count       (dm_count),
    .in_data        (dm_data),
    .in_tag         (dm_tag),
    .in_last        (dm_last),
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

  // reconstruction and the return bus
  rebuild u_rebuild (
    .clk        (clk_rebuild),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .active     (rebuild_active),
    .occ_table  (occ_table),
    .job_valid  (reb_job_valid),
    .job_ready  (reb_job_ready),
    .job        (reb_job),
    .job_done   (reb_job_done),
    .dec_valid  (dec_valid),
    .dec_slot   (dec_slot),
    .dec_bits   (dec_bits),
    .lrd_valid  (lrd_valid),
    .lrd_slot   (lrd_slot),
    .lrd_word   (lrd_word),
    .lrd_ready  (lrd_ready),
    .lrd_rvalid (lrd_rvalid),
    .lrd_rdata  (lrd_rdata),
    .out_valid  (reb_out_valid),
    .out_ready  (reb_out_ready),
    .out_data   (reb_out_data),
    .out_last   (reb_out_last),
    .out_size   (reb_out_size),
    .out_tag    (reb_out_tag),
    .ret_in_valid (dft_out_valid),
    .ret_in_data  (dft_out_data),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data)
  );

  // sequencer
  sequencer u_seq (
    .clk             (clk),
    .rst             (core_rst),
    .rst_stage       (core_rst_stage),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cfg_group       (cfg_group),
    .cfg_n_id        (cfg_n_id),
    .cfg_llr_shift   (cfg_llr_shift),
    .cfg_diag_load   (cfg_diag_load),
    .cfg_phi12       (cfg_phi12),
    .cfg_phi24       (cfg_phi24),
    .occ_table       (occ_table),
    .ing_valid       (ing_valid),
    .ing_slot        (ing_slot),
    .ing_hold        (ing_hold),
    .ing_start       (ing_start),
    .ing_base        (ing_base),
    .ing_sym_written (ing_sym_written),
    .ing_sym         (ing_sym),
    .ing_done        (ing_done),
    .ing_tag_error   (ing_tag_error),
    .ing_last_accept (ing_last_accept),
    .ring_tail       (ring_tail),
    .est_job_valid   (est_job_valid),
    .est_job_ready   (est_job_ready),
    .est_job         (est_job),
    .est_job_cov     (est_job_cov),
    .est_job_done    (est_job_done),
    .wgt_done        (wgt_done),
    .wgt_done_job    (wgt_done_job),
    .wgt_progress_valid (wgt_progress_valid),
    .wgt_progress_job   (wgt_progress_job),
    .comb_job_valid  (comb_job_valid),
    .comb_job_ready  (comb_job_ready),
    .comb_job        (comb_job),
    .comb_job_done   (comb_job_done),
    .pass_done       (pass_done),
    .pass_done_slot  (pass_done_slot),
    .pass_done_pass  (pass_done_pass),
    .rej_valid       (rej_valid),
    .rej_slot        (rej_slot),
    .rej_ready       (rej_ready),
    .result_offer    (result_offer),
    .result_slot     (result_slot),
    .reb_job_valid   (reb_job_valid),
    .reb_job_ready   (reb_job_ready),
    .reb_job         (reb_job),
    .reb_job_done    (reb_job_done),
    .res_job_valid   (res_job_valid),
    .res_job_ready   (res_job_ready),
    .res_job         (res_job),
    .res_job_done    (res_job_done),
    .ret_start       (ret_start),
    .ret_end         (ret_end),
    .st_idle         (st_idle),
    .st_queue        (st_queue),
    .ev_malformed    (ev_malformed),
    .ev_unsupported  (ev_unsupported),
    .ev_tag_error    (ev_tag_error),
    .ev_result       (ev_result),
    .mon_ret_valid   (mon_ret_valid),
    .mon_ret_value   (mon_ret_value),
    .mon_occ_valid   (mon_occ_valid),
    .mon_occ_value   (mon_occ_value)
  );

endmodule
