// Register map of the register port, in the core clock domain
module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // one access per strobe
  input  logic        access,
  input  logic        write,
  input  logic [9:0]  word,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // cell configuration
  output logic [4:0]  cfg_group,
  output logic [9:0]  cfg_n_id,
  output logic [2:0]  cfg_llr_shift,
  output logic [15:0] cfg_diag_load,
  output logic [23:0] cfg_phi12,
  /* verilator lint_off MULTIDRIVEN */
  output logic [47:0] cfg_phi24,
  /* verilator lint_on MULTIDRIVEN */

  // status, events and monitors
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

  localparam logic [31:0] ID_VALUE = 32'h5043_0301;
  localparam logic [15:0] RETURN_BOUND = 16'd12;
  localparam logic [15:0] OCCASION_BOUND = 16'd20000;

  // word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CELL = 10'h001;
  localparam logic [9:0] A_LLR_CFG = 10'h002;
  localparam logic [9:0] A_DIAG_LOAD = 10'h003;
  localparam logic [9:0] A_PHI12 = 10'h004;
  localparam logic [9:0] A_PHI24_LO = 10'h005;
  localparam logic [9:0] A_PHI24_HI = 10'h006;
  localparam logic [9:0] A_STATUS = 10'h008;
  localparam logic [9:0] A_ERRORS = 10'h009;
  localparam logic [9:0] A_RESULTS = 10'h00a;
  localparam logic [9:0] A_MON_RETURN = 10'h00c;
  localparam logic [9:0] A_MON_OCC_LAST = 10'h00d;
  localparam logic [9:0] A_MON_OCC_WORST = 10'h00e;

  logic        write_strobe;
  logic [3:0]  errors;
  logic [15:0] results;
  logic [15:0] ret_worst;
  logic        ret_sticky;
  logic [15:0] occ_last;
  logic [15:0] occ_worst;
  logic        occ_sticky;
  logic        clear_errors;
  logic        clear_return;
  logic        clear_occ;
  logic        ret_worst_load;
  logic        occ_worst_load;

  assign write_strobe = access && write;
  assign clear_errors = write_strobe && word == A_ERRORS;
  assign clear_return = write_strobe && word == A_MON_RETURN && wdata[31];
  assign clear_occ = write_strobe && word == A_MON_OCC_WORST && wdata[31];

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_group <= '0;
      cfg_n_id <= '0;
      cfg_llr_shift <= 3'd4;
    end else if (write_strobe) begin
      case (word)
        A_CELL: begin
          cfg_group <= wdata[4:0];
          cfg_n_id <= wdata[25:16];
        end
        A_LLR_CFG: cfg_llr_shift <= wdata[2:0];
        default: ;
      endcase
    end
  end

  // Words of 16 bits and more load on gates of their own, opened by a write
  // to the word or by this file's reset, which comes from the register port.
  logic clk_diag_load;
  logic clk_phi12;
  logic clk_phi24_low;
  logic clk_phi24_high;

  clock_gate u_cg_diag_load (
    .clk     (clk),
    .enable  (rst | (write_strobe && word == A_DIAG_LOAD)),
    .scan_en (scan_en),
    .gclk    (clk_diag_load)
  );

  always_ff @(posedge clk_diag_load) begin
    if (rst) begin
      cfg_diag_load <= 16'd16;
    end else begin
      cfg_diag_load <= wdata[15:0];
    end
  end

  clock_gate u_cg_phi12 (
    .clk     (clk),
    .enable  (rst | (write_strobe && word == A_PHI12)),
    .scan_en (scan_en),
    .gclk    (clk_phi12)
  );

  always_ff @(posedge clk_phi12) begin
    if (rst) begin
      cfg_phi12 <= '0;
    end else begin
      cfg_phi12 <= wdata[23:0];
    end
  end

  clock_gate u_cg_phi24_low (
    .clk     (clk),
    .enable  (rst | (write_strobe && word == A_PHI24_LO)),
    .scan_en (scan_en),
    .gclk    (clk_phi24_low)
  );

  always_ff @(posedge clk_phi24_low) begin
    if (rst) begin
      cfg_phi24[31:0] <= '0;
    end else begin
      cfg_phi24[31:0] <= wdata;
    end
  end

  clock_gate u_cg_phi24_high (
    .clk     (clk),
    .enable  (rst | (write_strobe && word == A_PHI24_HI)),
    .scan_en (scan_en),
    .gclk    (clk_phi24_high)
  );

  always_ff @(posedge clk_phi24_high) begin
    if (rst) begin
      cfg_phi24[47:32] <= '0;
    end else begin
      cfg_phi24[47:32] <= wdata[15:0];
    end
  end

  // An event in the same cycle as a clearing write keeps its bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(clear_errors ? wdata[3:0] : 4'd0))
                | {ev_discard, ev_tag_error, ev_unsupported, ev_malformed};
    end
  end

  logic clk_results;

  clock_gate u_cg_results (
    .clk     (clk),
    .enable  (rst | ev_result),
    .scan_en (scan_en),
    .gclk    (clk_results)
  );

  always_ff @(posedge clk_results) begin
    if (rst) begin
      results <= '0;
    end else begin
      results <= results + 16'd1;
    end
  end

  // Monitors: a clear in the same cycle as a measurement goes first, so the
  // register then holds that measurement alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_sticky <= 1'b0;
      occ_sticky <= 1'b0;
    end else begin
      if (clear_return) begin
        ret_sticky <= mon_ret_valid && mon_ret_value > RETURN_BOUND;
      end else if (mon_ret_valid) begin
        if (mon_ret_value > RETURN_BOUND) begin
          ret_sticky <= 1'b1;
        end
      end

      if (clear_occ) begin
        occ_sticky <= mon_occ_valid && mon_occ_value > OCCASION_BOUND;
      end else if (mon_occ_valid) begin
        if (mon_occ_value > OCCASION_BOUND) begin
          occ_sticky <= 1'b1;
        end
      end
    end
  end

  // The worst-value gates are enabled through the 16-bit comparison.
  logic clk_ret_worst;
  logic clk_occ_last;
  logic clk_occ_worst;

  assign ret_worst_load = clear_return || (mon_ret_valid && mon_ret_value > ret_worst);
  assign occ_worst_load = clear_occ || (mon_occ_valid && mon_occ_value > occ_worst);

  clock_gate u_cg_ret_worst (
    .clk     (clk),
    .enable  (rst | ret_worst_load),
    .scan_en (scan_en),
    .gclk    (clk_ret_worst)
  );

  always_ff @(posedge clk_ret_worst) begin
    if (rst) begin
      ret_worst <= '0;
    end else if (clear_return) begin
      ret_worst <= mon_ret_valid ? mon_ret_value : 16'd0;
    end else begin
      ret_worst <= mon_ret_value;
    end
  end

  clock_gate u_cg_occ_last (
    .clk     (clk),
    .enable  (rst | mon_occ_valid),
    .scan_en (scan_en),
    .gclk    (clk_occ_last)
  );

  always_ff @(posedge clk_occ_last) begin
    if (rst) begin
      occ_last <= '0;
    end else begin
      occ_last <= mon_occ_value;
    end
  end

  clock_gate u_cg_occ_worst (
    .clk     (clk),
    .enable  (rst | occ_worst_load),
    .scan_en (scan_en),
    .gclk    (clk_occ_worst)
  );

  always_ff @(posedge clk_occ_worst) begin
    if (rst) begin
      occ_worst <= '0;
    end else if (clear_occ) begin
      occ_worst <= mon_occ_valid ? mon_occ_value : 16'd0;
    end else begin
      occ_worst <= mon_occ_value;
    end
  end

  // read data
  always_comb begin
    case (word)
      A_ID: rdata = ID_VALUE;
      A_CELL: rdata = {6'd0, cfg_n_id, 11'd0, cfg_group};
      A_LLR_CFG: rdata = {29'd0, cfg_llr_shift};
      A_DIAG_LOAD: rdata = {16'd0, cfg_diag_load};
      A_PHI12: rdata = {8'd0, cfg_phi12};
      A_PHI24_LO: rdata = cfg_phi24[31:0];
      A_PHI24_HI: rdata = {16'd0, cfg_phi24[47:32]};
      A_STATUS: rdata = {28'd0, st_queue, st_idle};
      A_ERRORS: rdata = {28'd0, errors};
      A_RESULTS: rdata = {16'd0, results};
      A_MON_RETURN: rdata = {ret_sticky, 15'd0, ret_worst};
      A_MON_OCC_LAST: rdata = {16'd0, occ_last};
      A_MON_OCC_WORST: rdata = {occ_sticky, 15'd0, occ_worst};
      default: rdata = '0;
    endcase
  end

endmodule
