module irc_weights
  import pucch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  output logic                       active,
  input  occ_t [QDEPTH-1:0]          occ_table,

  input  logic                       cov_valid,
  output logic                       cov_ready,
  input  logic [COV_TERMS*ACC_W-1:0] cov_data,
  input  logic [9:0]                 cov_count,
  input  job_t                       cov_job,

  output logic                       ce_rd_valid,
  output logic [7:0]                 ce_rd_addr,
  input  logic                       ce_rd_ready,
  input  logic                       ce_rvalid,
  input  logic [RE_W-1:0]            ce_rdata,

  // weight reads for the combiner, always granted
  input  logic                       w_rd_valid,
  input  logic [7:0]                 w_rd_addr,
  output logic                       w_rvalid,
  output logic [RE_W-1:0]            w_rdata,
  output logic [1:0][4:0]            w_shift,

  output logic                       done,
  output job_t                       done_job
);
endmodule
