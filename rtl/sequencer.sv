module sequencer
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // descriptor port
  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [63:0]        desc_data,

  // cell configuration, taken into each occasion at acceptance
  input  logic [4:0]         cfg_group,
  input  logic [9:0]         cfg_n_id,
  input  logic [2:0]         cfg_llr_shift,
  input  logic [15:0]        cfg_diag_load,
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

  // combiner
  output logic               comb_job_valid,
  input  logic               comb_job_ready,
  output job_t               comb_job,
  input  logic               comb_job_done,

  // decoder
  input  logic               pass_done,
  input  logic [QW-1:0]      pass_done_slot,
  input  logic [1:0]         pass_done_pass,
  input  logic [9:0]         llr_free,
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
endmodule
