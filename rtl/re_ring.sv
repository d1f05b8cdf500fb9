module re_ring
  import pucch_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               wr_valid,
  input  logic [RING_AW-1:0]                 wr_addr,
  input  logic [RE_W-1:0]                    wr_data,
  output logic                               wr_ready,

  input  logic [READERS-1:0]                 rd_req_valid,
  input  logic [READERS-1:0][RING_AW-1:0]    rd_req_addr,
  input  logic [READERS-1:0][15:0]           rd_req_tag,
  output logic [READERS-1:0]                 rd_req_ready,

  output logic [READERS-1:0]                 smp_valid,
  output logic [READERS-1:0][1:0]            smp_ant,
  output logic [READERS-1:0][32*LANES-1:0]   smp_data,
  output logic [READERS-1:0][15:0]           smp_tag,
  output logic [READERS-1:0]                 smp_last
);
endmodule
