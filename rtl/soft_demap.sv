module soft_demap
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  input  logic              in_avail,
  input  tag_t              in_tag,
  input  size_t             in_size,
  output logic              in_req,
  input  logic              in_valid,
  input  logic [2*SW-1:0]   in_data,
  input  logic              in_last,

  output logic              llr_valid,
  output logic [1:0]        llr_count,
  output logic [15:0]       llr_data,
  output tag_t              llr_tag,
  output logic              llr_last
);
endmodule
