module reg_bridge (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        core_rst,
  input  logic        regc_rst,
  output logic [4:0]  cfg_group,
  output logic [9:0]  cfg_n_id,
  output logic [2:0]  cfg_llr_shift,
  output logic [15:0] cfg_diag_load,
  output logic [23:0] cfg_phi12,
  output logic [47:0] cfg_phi24,
  input  logic        st_idle,
  input  logic [2:0]  st_queue,
  input  logic        ev_malformed,
  input  logic        ev_unsupported,
  input  logic        ev_tag_error,
  input  logic        ev_discard,
  input  logic        ev_result,
  input  logic        mon_ret_valid,
  input  logic [15:0] mon_ret_value,
  input  logic        mon_occ_valid,
  input  logic [15:0] mon_occ_value
);
endmodule
