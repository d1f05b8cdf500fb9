module rebuild
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  input  logic              job_valid,
  output logic              job_ready,
  input  job_t              job,
  output logic              job_done,

  input  logic              dec_valid,
  input  logic [QW-1:0]     dec_slot,
  input  logic [10:0]       dec_bits,
  output logic              lrd_valid,
  output logic [QW-1:0]     lrd_slot,
  output logic [8:0]        lrd_word,
  input  logic              lrd_ready,
  input  logic              lrd_rvalid,
  input  logic [63:0]       lrd_rdata,

  // symbols into the reconstruction transform
  output logic              out_valid,
  input  logic              out_ready,
  output logic [2*SW-1:0]   out_data,
  output logic              out_last,
  output size_t             out_size,
  output tag_t              out_tag,

  // return bus station
  input  logic              ret_in_valid,
  input  logic [2*SW-1:0]   ret_in_data,
  output logic              ret_valid,
  output logic [2*SW-1:0]   ret_data
);
endmodule
