module residual
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  active,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  job_t                  job,
  output logic                  job_done,

  // ring reader
  output logic                  rd_req_valid,
  output logic [RING_AW-1:0]    rd_req_addr,
  output logic [15:0]           rd_req_tag,
  input  logic                  rd_req_ready,
  input  logic                  smp_valid,
  input  logic [1:0]            smp_ant,
  input  logic [32*LANES-1:0]   smp_data,
  input  logic [15:0]           smp_tag,
  input  logic                  smp_last,

  // rebuilt symbols: pulled from the transform, delivered through the bus station
  input  logic                  s_avail,
  input  tag_t                  s_tag,
  output logic                  s_req,
  input  logic                  s_valid,
  input  logic [2*SW-1:0]       s_data,

  // channel estimates
  output logic                  ce_r_valid,
  output logic [7:0]            ce_r_addr,
  input  logic                  ce_r_rvalid,
  input  logic [RE_W-1:0]       ce_rdata,

  // residuals into the covariance accumulator
  output logic                  res_valid,
  output logic [1:0]            res_ant,
  output logic [36*LANES-1:0]   res_data,
  output logic                  res_last_ant,
  output logic                  res_last_of_hop,
  output job_t                  res_meta,
  output logic                  ret_start
);
endmodule
