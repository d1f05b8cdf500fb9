module combiner
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  active,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  job_t                  job,
  output logic                  job_done,

  output logic                  rd_req_valid,
  output logic [RING_AW-1:0]    rd_req_addr,
  output logic [15:0]           rd_req_tag,
  input  logic                  rd_req_ready,
  input  logic                  smp_valid,
  input  logic [1:0]            smp_ant,
  input  logic [32*LANES-1:0]   smp_data,
  input  logic [15:0]           smp_tag,
  input  logic                  smp_last,

  output logic                  w_rd_valid,
  output logic [7:0]            w_rd_addr,
  input  logic                  w_rvalid,
  input  logic [RE_W-1:0]       w_rdata,
  input  logic [1:0][4:0]       w_shift,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [2*SW-1:0]       out_data,
  output logic                  out_last,
  output size_t                 out_size,
  output tag_t                  out_tag
);
endmodule
