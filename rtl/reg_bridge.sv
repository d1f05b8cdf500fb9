// Register port bridge: four-phase port on reg_clk, crossing into clk, register file.
// The port side holds the access in its own registers and raises a request
// level, which is synchronized into clk. The core side takes the held access
// into clk registers, performs it, keeps the read data and raises an
// acknowledge level that is synchronized back. Both levels then return to zero
// before the next access can start.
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
  input  logic        core_rst_late,
  input  logic        regc_rst,
  input  logic        scan_en = 1'b0,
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

  //--------------------------------------------------------------------------
  // reg_clk side

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT_ACK,
    P_WAIT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic        req_q;
  logic        we_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;
  logic        held_we;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        cross_req;
  logic        cross_ack;
  logic        cross_ack_sync;
  logic [31:0] core_rdata;

  // boundary registers
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      word_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      we_q <= reg_we;
      word_q <= reg_addr[11:2];
      wdata_q <= reg_wdata;
    end
  end

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (cross_ack),
    .q   (cross_ack_sync)
  );

  // A new access starts only once the core side has dropped its acknowledge,
  // also after a reset of this side alone.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state <= P_IDLE;
      cross_req <= 1'b0;
      held_we <= 1'b0;
      held_word <= '0;
      held_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        P_IDLE: begin
          if (req_q && !cross_ack_sync) begin
            held_we <= we_q;
            held_word <= word_q;
            held_wdata <= wdata_q;
            cross_req <= 1'b1;
            port_state <= P_WAIT_ACK;
          end
        end
        P_WAIT_ACK: begin
          if (cross_ack_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            port_state <= P_WAIT_RELEASE;
          end
        end
        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            cross_req <= 1'b0;
            port_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // clk side, reset by the register port reset so that an access in progress
  // survives a core reset

  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_DONE
  } core_state_t;

  core_state_t core_state;
  logic        cross_req_sync;
  logic        core_we;
  logic [9:0]  core_word;
  logic [31:0] core_wdata;
  logic [31:0] file_rdata;

  sync_cell u_req_sync (
    .clk (clk),
    .rst (regc_rst),
    .d   (cross_req),
    .q   (cross_req_sync)
  );

  always_ff @(posedge clk) begin
    if (regc_rst) begin
      core_state <= C_IDLE;
      cross_ack <= 1'b0;
    end else begin
      case (core_state)
        C_IDLE: begin
          if (cross_req_sync && !core_rst_late) begin
            core_state <= C_ACCESS;
          end
        end
        C_ACCESS: begin
          cross_ack <= 1'b1;
          core_state <= C_DONE;
        end
        default: begin
          if (!cross_req_sync) begin
            cross_ack <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // The access and its read data load on gates of their own. Like the
  // registers, the gates open for regc_rst and never for the core reset,
  // because an access and its read data must survive a core reset.
  logic clk_access;
  logic clk_read;

  clock_gate u_cg_access (
    .clk     (clk),
    .enable  (regc_rst | (core_state == C_IDLE && cross_req_sync && !core_rst_late)),
    .scan_en (scan_en),
    .gclk    (clk_access)
  );

  always_ff @(posedge clk_access) begin
    if (regc_rst) begin
      core_we <= 1'b0;
      core_word <= '0;
      core_wdata <= '0;
    end else begin
      core_we <= held_we;
      core_word <= held_word;
      core_wdata <= held_wdata;
    end
  end

  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (regc_rst | (core_state == C_ACCESS)),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (regc_rst) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= core_we ? 32'd0 : file_rdata;
    end
  end

  reg_file u_file (
    .clk            (clk),
    .rst            (regc_rst),
    .scan_en        (scan_en),
    .access         (core_state == C_ACCESS),
    .write          (core_we),
    .word           (core_word),
    .wdata          (core_wdata),
    .rdata          (file_rdata),
    .cfg_group      (cfg_group),
    .cfg_n_id       (cfg_n_id),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_diag_load  (cfg_diag_load),
    .cfg_phi12      (cfg_phi12),
    .cfg_phi24      (cfg_phi24),
    .st_idle        (st_idle),
    .st_queue       (st_queue),
    .ev_malformed   (ev_malformed),
    .ev_unsupported (ev_unsupported),
    .ev_tag_error   (ev_tag_error),
    .ev_discard     (ev_discard),
    .ev_result      (ev_result),
    .mon_ret_valid  (mon_ret_valid),
    .mon_ret_value  (mon_ret_value),
    .mon_occ_valid  (mon_occ_valid),
    .mon_occ_value  (mon_occ_value)
  );

endmodule
