// Maximum-likelihood decoder of the (32,K) Reed-Muller code. For every mask
// (the payload bits a6..a10) we flip the signs of the combined soft bits and
// take a 32-point Hadamard transform, four points a cycle: a 4-point transform
// across the lanes, then an 8-point one along time in three delay-feedback
// stages per lane. The peak over all masks and points gives the decision.
module dec_fht (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0]       rm_bits,
  input  logic [32*15-1:0] soft_in,
  input  logic [31:0]      soft_written,
  output logic             busy,
  output logic             done,
  output logic [10:0]      bits,
  output logic [15:0]      metric
);

  // coded bit j whose first-order part (a1..a5) is v, and its mask part (a6..a10)
  localparam logic [4:0] ROW_OF [32] = '{
    5'd31, 5'd0, 5'd20, 5'd1, 5'd2, 5'd21, 5'd3, 5'd4,
    5'd22, 5'd5, 5'd6, 5'd23, 5'd7, 5'd8, 5'd9, 5'd24,
    5'd19, 5'd25, 5'd10, 5'd11, 5'd12, 5'd13, 5'd26, 5'd27,
    5'd14, 5'd15, 5'd28, 5'd16, 5'd17, 5'd18, 5'd29, 5'd30
  };
  localparam logic [4:0] MASK_OF [32] = '{
    5'h00, 5'h10, 5'h11, 5'h18, 5'h1d, 5'h18, 5'h14, 5'h12,
    5'h16, 5'h17, 5'h1d, 5'h1c, 5'h16, 5'h1a, 5'h19, 5'h0f,
    5'h01, 5'h13, 5'h1b, 5'h15, 5'h1e, 5'h1a, 5'h0c, 5'h0e,
    5'h12, 5'h1b, 5'h05, 5'h09, 5'h04, 5'h03, 5'h07, 5'h1f
  };

  // Every output of the last transform stage lags its feed by 13 cycles, and
  // the peak holds it three cycles later.
  localparam int PIPE = 13;
  localparam int TAIL = PIPE + 3;

  // combined soft bits, held for the whole decode
  logic signed [14:0] combined [32];
  logic [3:0]         k;
  logic               combined_clk;

  clock_gate u_cg_combined (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (combined_clk)
  );

  always_ff @(posedge combined_clk) begin
    for (int j = 0; j < 32; j++) begin
      combined[j] <= soft_written[j] ? soft_in[15*j +: 15] : 15'sd0;
    end
    k <= rm_bits;
  end

  // schedule
  logic [8:0] cycle;
  logic [8:0] feed_end;
  logic [8:0] last_cycle;
  logic [8:0] out_index;
  logic [4:0] mask;
  logic [2:0] time_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= 9'd0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= 9'd0;
    end else if (busy) begin
      cycle <= cycle + 9'd1;
      if (cycle == last_cycle) begin
        busy <= 1'b0;
      end
    end
  end

  assign feed_end = (k > 4'd6) ? (9'd8 << (k - 4'd6)) : 9'd8;
  assign last_cycle = feed_end + 9'(TAIL - 1);
  assign mask = cycle[7:3];
  assign time_index = cycle[2:0];
  assign out_index = cycle - 9'(PIPE);

  // The transform's data registers are clocked only while we decode. Their
  // valid flags stay on the unit clock, so that a reset in mid-decode still
  // clears them. What the delay lines keep from an earlier decode reaches
  // only outputs that are never live.
  logic pipe_clk;

  clock_gate u_cg_pipe (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // feed: four lanes, lane l carries v = 8l + t with the mask's signs
  logic signed [14:0] lane_in [4];

  always_ff @(posedge pipe_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (^(mask & MASK_OF[{2'(l), time_index}])) begin
        lane_in[l] <= -combined[ROW_OF[{2'(l), time_index}]];
      end else begin
        lane_in[l] <= combined[ROW_OF[{2'(l), time_index}]];
      end
    end
  end

  // transform across the lanes
  // A combined bit is at most 72 LLRs of 128, so a sum of 2^s of them needs
  // 15 + s bits with the sign. The widths below follow that bound.
  logic signed [15:0] across [4];
  logic signed [16:0] spatial [4];

  always_ff @(posedge pipe_clk) begin
    across[0] <= 16'(lane_in[0]) + 16'(lane_in[1]);
    across[1] <= 16'(lane_in[0]) - 16'(lane_in[1]);
    across[2] <= 16'(lane_in[2]) + 16'(lane_in[3]);
    across[3] <= 16'(lane_in[2]) - 16'(lane_in[3]);
  end

  always_ff @(posedge pipe_clk) begin
    spatial[0] <= 17'(across[0]) + 17'(across[2]);
    spatial[2] <= 17'(across[0]) - 17'(across[2]);
    spatial[1] <= 17'(across[1]) + 17'(across[3]);
    spatial[3] <= 17'(across[1]) - 17'(across[3]);
  end

  // transform along time, spans 4, 2 and 1
  logic       pair_a;
  logic       pair_c;
  logic signed [17:0] stage_a [4];
  logic signed [18:0] stage_b [4];
  logic signed [19:0] stage_c [4];

  // Stages 4 and 1 see their block three cycles after the feed, stage 2
  // eight cycles after it.
  assign pair_a = (cycle[2:0] - 3'd3) >= 3'd4;
  assign pair_c = !cycle[0];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dec_fht_stage #(.SPAN(4), .IN_W(17), .OUT_W(18)) u_span4 (
      .clk      (pipe_clk),
      .pair     (pair_a),
      .in_value (spatial[l]),
      .out_value(stage_a[l])
    );

    dec_fht_stage #(.SPAN(2), .IN_W(18), .OUT_W(19)) u_span2 (
      .clk      (pipe_clk),
      .pair     (cycle[1]),
      .in_value (stage_a[l]),
      .out_value(stage_b[l])
    );

    dec_fht_stage #(.SPAN(1), .IN_W(19), .OUT_W(20)) u_span1 (
      .clk      (pipe_clk),
      .pair     (pair_c),
      .in_value (stage_b[l]),
      .out_value(stage_c[l])
    );
  end

  // Candidates: magnitude and sign (a0) per lane. The four candidates of a
  // cycle share their mask and time index, so those travel once.
  logic              cand_valid [4];
  logic [19:0]       cand_metric [4];
  logic [3:0]        cand_sign;
  logic [7:0]        cand_index;
  logic              out_live;
  logic [4:0]        first_order_limit;

  assign out_live = busy && cycle >= 9'(PIPE) && out_index < feed_end;
  assign first_order_limit = (k >= 4'd6) ? 5'd31 : 5'((1 << (k - 4'd1)) - 1);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      cand_valid[l] <= out_live && {2'(l), out_index[2:0]} <= first_order_limit;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int l = 0; l < 4; l++) begin
      cand_metric[l] <= stage_c[l][19] ? 20'(-stage_c[l]) : 20'(stage_c[l]);
      cand_sign[l] <= stage_c[l][19];
    end
    cand_index <= out_index[7:0];
  end

  // Peak search: the larger metric wins, then the smaller payload value
  // {mask, lane, time, a0}. Within a cycle a lower lane is a smaller value,
  // so the upper candidate of a pair needs a strictly larger metric.
  function automatic logic larger(input logic valid_a, input logic [19:0] metric_a,
                                  input logic valid_b, input logic [19:0] metric_b);
    return valid_a && (!valid_b || metric_a > metric_b);
  endfunction

  logic        pair_valid [2];
  logic [19:0] pair_metric [2];
  logic        pair_upper [2];
  logic        pair_sign [2];
  logic [7:0]  pair_index;
  logic        top_valid;
  logic [19:0] top_metric;
  logic [1:0]  top_lane;
  logic        top_sign;
  logic [7:0]  top_index;
  logic [10:0] top_value;
  logic        best_valid;
  logic [19:0] best_metric;
  logic [10:0] best_value;

  // a pair or the top holds a candidate when either of its inputs does
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_valid[p] <= cand_valid[2*p+1] || cand_valid[2*p];
    end
    top_valid <= pair_valid[1] || pair_valid[0];
  end

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (larger(cand_valid[2*p+1], cand_metric[2*p+1], cand_valid[2*p], cand_metric[2*p])) begin
        pair_metric[p] <= cand_metric[2*p+1];
        pair_upper[p] <= 1'b1;
        pair_sign[p] <= cand_sign[2*p+1];
      end else begin
        pair_metric[p] <= cand_metric[2*p];
        pair_upper[p] <= 1'b0;
        pair_sign[p] <= cand_sign[2*p];
      end
    end
    pair_index <= cand_index;
  end

  always_ff @(posedge pipe_clk) begin
    if (larger(pair_valid[1], pair_metric[1], pair_valid[0], pair_metric[0])) begin
      top_metric <= pair_metric[1];
      top_lane <= {1'b1, pair_upper[1]};
      top_sign <= pair_sign[1];
    end else begin
      top_metric <= pair_metric[0];
      top_lane <= {1'b0, pair_upper[0]};
      top_sign <= pair_sign[0];
    end
    top_index <= pair_index;
  end

  assign top_value = {top_index[7:3], top_lane, top_index[2:0], top_sign};

  // best candidate so far
  logic better;
  logic best_load;
  logic best_clk;

  assign better = top_valid && (!best_valid || top_metric > best_metric
                                || (top_metric == best_metric && top_value < best_value));
  assign best_load = better && !start;

  clock_gate u_cg_best (
    .clk     (clk),
    .enable  (best_load),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || start) begin
      best_valid <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge best_clk) begin
    best_metric <= top_metric;
    best_value <= top_value;
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= busy && cycle == last_cycle;
    end
  end

  assign bits = best_value;
  assign metric = (best_metric > 20'd65535) ? 16'hFFFF : best_metric[15:0];

endmodule
