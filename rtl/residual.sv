// Residual path of the residual pass. For each RE of a data symbol it fetches y
// from the ring, pulls the rebuilt symbol s from the transform and reads h, and
// sends e = y - rnd(h s, 11) per antenna to the estimator's accumulator. The
// ring read and the pull leave in the same cycle, and y waits one cycle for s
// and h, so everything after that runs at a fixed latency.
module residual
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en = 1'b0,
  output logic                  active,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  job_t                  job,
  output logic                  job_done,

  // ring reader
  output logic                  rd_req_valid,
  output logic [RING_AW-1:0]    rd_req_addr,
  output logic [15:0]           rd_req_tag,
  input  logic                  rd_req_ready,
  input  logic                  smp_valid,
  input  logic [1:0]            smp_ant,
  input  logic [32*LANES-1:0]   smp_data,
  input  logic [15:0]           smp_tag,
  input  logic                  smp_last,

  // rebuilt symbols: pulled from the transform, delivered through the bus station
  input  logic                  s_avail,
  input  tag_t                  s_tag,
  output logic                  s_req,
  input  logic                  s_valid,
  input  logic [2*SW-1:0]       s_data,

  // channel estimates
  output logic                  ce_r_valid,
  output logic [7:0]            ce_r_addr,
  input  logic                  ce_r_rvalid,
  input  logic [RE_W-1:0]       ce_rdata,

  // residuals into the covariance accumulator
  output logic                  res_valid,
  output logic [1:0]            res_ant,
  output logic [36*LANES-1:0]   res_data,
  output logic                  res_last_ant,
  output logic                  res_last_of_hop,
  output job_t                  res_meta,
  output logic                  ret_start
);

  localparam int GROUPS = ANTENNAS / LANES;
  localparam int GW = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int DW = 27;
  localparam int PW = 34;

  // job and issue
  logic       issuing;
  job_t       job_q;
  logic [6:0] last_k;
  logic [6:0] req_k;
  logic       job_take;
  logic       accept;

  assign job_ready = !issuing;
  assign job_take = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (job_take) begin
      issuing <= 1'b1;
    end else if (accept && req_k == last_k) begin
      issuing <= 1'b0;
    end
  end

  // the job is copied while none is issuing, so the handshake drives few loads
  logic clk_job;

  clock_gate u_cg_job (.clk(clk), .enable(!issuing), .scan_en(scan_en), .gclk(clk_job));

  always_ff @(posedge clk_job) begin
    job_q <= job;
    last_k <= 7'((12 << job.size) - 1);
  end

  always_ff @(posedge clk) begin
    if (!issuing) begin
      req_k <= 7'd0;
    end else if (accept) begin
      req_k <= req_k + 7'd1;
    end
  end

  // ring read and transform pull together, channel estimate one cycle later
  assign rd_req_valid = issuing & s_avail;
  assign rd_req_addr = job_q.ring_addr + RING_AW'(req_k);
  assign rd_req_tag = {7'd0, req_k == 7'd0, req_k == last_k, req_k};
  assign accept = rd_req_valid & rd_req_ready;
  assign s_req = accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_r_valid <= 1'b0;
      ret_start <= 1'b0;
    end else begin
      ce_r_valid <= accept;
      ret_start <= ce_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    ce_r_addr <= {job_q.half, req_k};
  end

  // rebuilt symbol, negated so that the multiplier adds y - h s
  logic signed [16:0] s_neg_i;
  logic signed [16:0] s_neg_q;
  logic [RE_W-1:32*LANES] h_word;
  logic clk_s_neg;
  logic clk_h_word;

  clock_gate u_cg_s_neg (.clk(clk), .enable(s_valid), .scan_en(scan_en), .gclk(clk_s_neg));
  clock_gate u_cg_h_word (.clk(clk), .enable(ce_r_rvalid), .scan_en(scan_en), .gclk(clk_h_word));

  always_ff @(posedge clk_s_neg) begin
    s_neg_i <= -17'($signed(s_data[15:0]));
    s_neg_q <= -17'($signed(s_data[31:16]));
  end

  always_ff @(posedge clk_h_word) begin
    h_word <= ce_rdata[RE_W-1:32*LANES];
  end

  // y held one cycle, with the antenna's h picked beside it. The first group's
  // h comes straight from the read data, which arrives in the same cycle.
  logic                y_valid;
  logic [GW-1:0]       y_group;
  logic                y_first_k;
  logic                y_last_k;
  logic [32*LANES-1:0] y_data;
  logic [32*LANES-1:0] y_h;
  logic [GW-1:0]       smp_group;

  assign smp_group = GW'(smp_ant / 2'(LANES));

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_group <= smp_group;
    y_first_k <= smp_tag[8];
    y_last_k <= smp_tag[7];
    y_data <= smp_data;
    if (smp_group == '0) begin
      y_h <= ce_rdata[32*LANES-1:0];
    end else begin
      y_h <= h_word[32*LANES*smp_group +: 32*LANES];
    end
  end

  // y - h s per antenna: products in the first stage, sum and saturation in the second
  logic signed [PW-1:0] prod_i [LANES];
  logic signed [PW-1:0] prod_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_mul
    logic signed [DW-1:0] y_i;
    logic signed [DW-1:0] y_q;

    assign y_i = {y_data[32*l +: 16], 11'h3ff};
    assign y_q = {y_data[32*l+16 +: 16], 11'h3ff};

    est_cmul #(.AW(16), .BW(17), .DW(DW), .PW(PW), .CONJ(1'b0), .OUT_REG(1'b0)) u_mul (
      .clk   (clk),
      .a_i   (y_h[32*l +: 16]),
      .a_q   (y_h[32*l+16 +: 16]),
      .b_i   (s_neg_i),
      .b_q   (s_neg_q),
      .add_i (y_i),
      .add_q (y_q),
      .p_i   (prod_i[l]),
      .p_q   (prod_q[l])
    );
  end

  logic          mul_valid;
  logic [GW-1:0] mul_group;
  logic          mul_first_k;
  logic          mul_last_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_group <= y_group;
    mul_first_k <= y_first_k;
    mul_last_k <= y_last_k;
  end

  // e = sat18(p >>> 11)
  function automatic logic [17:0] limit(input logic signed [PW-1:0] value);
    logic signed [PW-12:0] shifted;
    shifted = value[PW-1:11];
    if (shifted > (PW-11)'(131071)) begin
      return 18'h1ffff;
    end else if (shifted < -(PW-11)'(131072)) begin
      return 18'h20000;
    end else begin
      return shifted[17:0];
    end
  endfunction

  logic group_last;
  logic job_first;

  assign group_last = mul_group == GW'(GROUPS - 1);
  assign job_first = mul_first_k & (mul_group == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      res_valid <= mul_valid;
      job_done <= mul_valid & mul_last_k & group_last;
    end
  end

  always_ff @(posedge clk) begin
    res_ant <= 2'(32'(mul_group) * LANES);
    res_last_ant <= group_last;
    res_last_of_hop <= mul_last_k & group_last & res_meta.last_of_hop;
    for (int l = 0; l < LANES; l++) begin
      res_data[36*l +: 18] <= limit(prod_i[l]);
      res_data[36*l+18 +: 18] <= limit(prod_q[l]);
    end
  end

  // The job register may already hold the next job when this one's tail
  // leaves, so the metadata is taken with the job's first residual.
  logic res_meta_load;
  logic clk_res_meta;

  assign res_meta_load = mul_valid & job_first;

  clock_gate u_cg_res_meta (.clk(clk), .enable(res_meta_load), .scan_en(scan_en), .gclk(clk_res_meta));

  always_ff @(posedge clk_res_meta) begin
    res_meta <= job_q;
  end

  assign active = job_valid | issuing | ce_r_valid | ret_start | ce_r_rvalid | s_valid
                | smp_valid | y_valid | mul_valid | res_valid | job_done;

  // checks: the rebuilt symbol belongs to the job, and the return latency holds
  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      assert (s_tag.slot == job_q.slot && s_tag.data_index == job_q.data_index)
        else $error("residual: rebuilt symbol of another job");
    end
  end

  // The estimator adds the RE's last term exactly ESTIMATOR_LAT cycles after
  // the RE's last residual leaves here, and checks that on its side.
  localparam int ESTIMATOR_LAT = (LANES == 1) ? 4 : 3;
  localparam int RETURN_BOUND = 12;

  logic [15:0] check_time;
  logic [15:0] start_time [4];
  logic [1:0]  start_write;
  logic [1:0]  start_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_time <= 16'd0;
      start_write <= 2'd0;
      start_read <= 2'd0;
    end else begin
      check_time <= check_time + 16'd1;
      if (ret_start) begin
        start_time[start_write] <= check_time;
        start_write <= start_write + 2'd1;
      end
      if (res_valid && res_last_ant) begin
        start_read <= start_read + 2'd1;
        assert (32'(16'(check_time - start_time[start_read])) + ESTIMATOR_LAT <= RETURN_BOUND)
          else $error("residual: return latency above %0d cycles", RETURN_BOUND);
      end
    end
  end

endmodule
