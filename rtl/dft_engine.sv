module dft_engine
  import pucch_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  output logic            active,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [2*SW-1:0] in_data,
  input  logic            in_last,
  input  size_t           in_size,
  input  tag_t            in_tag,

  // a finished symbol, pulled sample by sample in natural order
  output logic            out_avail,
  output tag_t            out_tag,
  output size_t           out_size,
  input  logic            out_req,
  output logic            out_valid,
  output logic [2*SW-1:0] out_data,
  output logic            out_last
);
endmodule
