module re_ingest
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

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
endmodule
