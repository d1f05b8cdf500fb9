module chan_est
  import pucch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  output logic                       active,
  input  occ_t [QDEPTH-1:0]          occ_table,
  input  logic [23:0]                phi12,
  input  logic [47:0]                phi24,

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
  output logic [9:0]                 cov_count,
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
endmodule
