module uci_decoder
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              east_rst,
  output logic              active,
  input  occ_t [QDEPTH-1:0] occ_table,

  // LLRs from the demapper
  input  logic              in_valid,
  input  logic [1:0]        in_count,
  input  logic [15:0]       in_data,
  input  tag_t              in_tag,
  input  logic              in_last,

  // pass-1 decisions and stored LLRs for the reconstruction
  output logic              dec_valid,
  output logic [QW-1:0]     dec_slot,
  output logic [10:0]       dec_bits,
  input  logic              lrd_valid,
  input  logic [QW-1:0]     lrd_slot,
  input  logic [8:0]        lrd_word,
  output logic              lrd_ready,
  output logic              lrd_rvalid,
  output logic [63:0]       lrd_rdata,

  // progress for the sequencer
  output logic              pass_done,
  output logic [QW-1:0]     pass_done_slot,
  output logic [1:0]        pass_done_pass,
  output logic [9:0]        llr_free,
  input  logic              rej_valid,
  input  logic [QW-1:0]     rej_slot,
  output logic              rej_ready,
  output logic              result_offer,
  output logic [QW-1:0]     result_slot,

  // east ports
  output logic              llr_valid,
  input  logic              llr_ready,
  output logic              llr_last,
  output logic [63:0]       llr_data,
  output logic              uci_valid,
  input  logic              uci_ready,
  output logic [63:0]       uci_data
);
endmodule
