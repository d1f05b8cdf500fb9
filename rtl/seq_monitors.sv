// Latency monitors: occasion latency per table slot and the return latency of each RE
module seq_monitors
  import pucch_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  // the UCI stage's reset, two edges after rst
  input  logic          rst_late,
  input  logic          scan_en,

  // occasion: last RE accepted to first offer of its result
  input  logic          last_accept,
  input  logic [QW-1:0] last_accept_slot,
  input  logic          result_offer,
  input  logic [QW-1:0] result_slot,
  output logic          occ_valid,
  output logic [15:0]   occ_value,

  // return: rebuilt symbol at the transform output to the last covariance term
  input  logic          ret_start,
  input  logic          ret_end,
  output logic          ret_valid,
  output logic [15:0]   ret_value
);

  // An RE takes 4 / LANES cycles and its return latency is at most 12, so
  // 4 LANES entries cover every RE in flight.
  localparam int RET_DEPTH = 4 * LANES;
  localparam int RET_AW = $clog2(RET_DEPTH);

  // occasion latency counters
  logic [QDEPTH-1:0]        armed;
  /* verilator lint_off MULTIDRIVEN */
  logic [QDEPTH-1:0][15:0]  age;
  /* verilator lint_on MULTIDRIVEN */
  logic                     clk_occ_value;

  // The UCI stage first offers words until it takes the core reset as
  // rst_late, two edges after rst, and every word that it offers leaves the
  // block, so the counters and the measurement keep counting until then.
  always_ff @(posedge clk) begin
    occ_valid <= result_offer && armed[result_slot];
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      armed <= '0;
    end else begin
      for (int s = 0; s < QDEPTH; s++) begin
        if (last_accept && last_accept_slot == QW'(s)) begin
          armed[s] <= 1'b1;
        end else if (result_offer && result_slot == QW'(s)) begin
          armed[s] <= 1'b0;
        end
      end
    end
  end

  clock_gate u_cg_occ_value (
    .clk     (clk),
    .enable  (result_offer),
    .scan_en (scan_en),
    .gclk    (clk_occ_value)
  );

  always_ff @(posedge clk_occ_value) begin
    occ_value <= age[result_slot];
  end

  // Each counter's gate is open while it counts. last_accept comes from the
  // RE port's valid through the ingest's count compare, so this enable is
  // one of the later ones.
  logic [QDEPTH-1:0] clk_age;

  for (genvar s = 0; s < QDEPTH; s++) begin : g_age
    logic start;
    logic count;

    assign start = last_accept && last_accept_slot == QW'(s);
    assign count = armed[s] && !(result_offer && result_slot == QW'(s)) && age[s] != 16'hffff;

    clock_gate u_cg_age (
      .clk     (clk),
      .enable  (rst_late | start | count),
      .scan_en (scan_en),
      .gclk    (clk_age[s])
    );

    always_ff @(posedge clk_age[s]) begin
      if (rst_late) begin
        age[s] <= '0;
      end else if (start) begin
        age[s] <= 16'd1;
      end else begin
        age[s] <= age[s] + 16'd1;
      end
    end
  end

  // return latency, matched in order
  logic [RET_DEPTH-1:0][7:0] ret_age;
  logic [RET_DEPTH-1:0]      ret_busy;
  logic [RET_AW-1:0]         ret_head;
  logic [RET_AW-1:0]         ret_tail;
  logic                      ret_full;
  logic                      clk_ret_value;
  logic                      clk_ret_age;

  assign ret_full = ret_busy[ret_tail];

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_busy <= '0;
      ret_head <= '0;
      ret_tail <= '0;
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= 1'b0;

      if (ret_end && ret_busy[ret_head]) begin
        ret_valid <= 1'b1;
        ret_busy[ret_head] <= 1'b0;
        ret_head <= ret_head + RET_AW'(1);
      end

      // An overflowing start is reported as the largest latency rather than
      // lost, because that many REs in flight means the bound is broken anyway.
      if (ret_start && ret_full) begin
        ret_valid <= 1'b1;
      end else if (ret_start) begin
        ret_busy[ret_tail] <= 1'b1;
        ret_tail <= ret_tail + RET_AW'(1);
      end
    end
  end

  // The ages count only while an RE is in flight, which is the residual
  // pass, so they share one gate.
  clock_gate u_cg_ret_age (
    .clk     (clk),
    .enable  (rst | ret_start | (ret_busy != '0)),
    .scan_en (scan_en),
    .gclk    (clk_ret_age)
  );

  always_ff @(posedge clk_ret_age) begin
    if (rst) begin
      ret_age <= '0;
    end else begin
      for (int e = 0; e < RET_DEPTH; e++) begin
        if (ret_busy[e] && ret_age[e] != 8'hff) begin
          ret_age[e] <= ret_age[e] + 8'd1;
        end
      end

      if (ret_start && !ret_full) begin
        ret_age[ret_tail] <= 8'd1;
      end
    end
  end

  clock_gate u_cg_ret_value (
    .clk     (clk),
    .enable  (rst | (ret_end && ret_busy[ret_head]) | (ret_start && ret_full)),
    .scan_en (scan_en),
    .gclk    (clk_ret_value)
  );

  always_ff @(posedge clk_ret_value) begin
    if (rst) begin
      ret_value <= '0;
    end else if (ret_start && ret_full) begin
      ret_value <= 16'hffff;
    end else begin
      ret_value <= {8'd0, ret_age[ret_head]};
    end
  end

endmodule
