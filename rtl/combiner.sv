// Combiner: x[k] = sat16(rnd(sum_a conj(w_a[k]) y_a[k], w_shift[half])) for
// every RE of a data-symbol job. Each RE is fetched through ring reader 1 and
// its weight word is read one cycle after the fetch is accepted, so the word
// arrives with the RE's first antenna group. Fetches are issued only while the output queue has room
// for every RE in flight, because the ring stream cannot be stalled.
module combiner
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

  output logic                  rd_req_valid,
  output logic [RING_AW-1:0]    rd_req_addr,
  output logic [15:0]           rd_req_tag,
  input  logic                  rd_req_ready,
  input  logic                  smp_valid,
  input  logic [1:0]            smp_ant,
  input  logic [32*LANES-1:0]   smp_data,
  input  logic [15:0]           smp_tag,
  input  logic                  smp_last,

  output logic                  w_rd_valid,
  output logic [7:0]            w_rd_addr,
  input  logic                  w_rvalid,
  input  logic [RE_W-1:0]       w_rdata,
  input  logic [1:0][4:0]       w_shift,
  input  logic                  w_progress_valid,
  input  job_t                  w_progress_job,
  input  logic [7:0]            w_progress_count,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [2*SW-1:0]       out_data,
  output logic                  out_last,
  output size_t                 out_size,
  output tag_t                  out_tag
);

  localparam int DEPTH = 4 * LANES;
  localparam int PW = $clog2(DEPTH);
  localparam int CW = PW + 1;

  // the ring tag carries everything the output needs
  typedef struct packed {
    logic [1:0] spare;
    logic  half;
    size_t size;
    tag_t  tag;
    logic  last;
  } ring_tag_t;

  // job issue
  logic               busy;
  job_t               current;
  logic [6:0]         index;
  logic [6:0]         last_index;
  logic               accept;
  logic [CW-1:0]      in_flight;
  logic [CW-1:0]      queued;
  logic               room;
  logic [7:0]         weight_limit;
  ring_tag_t          issue_tag;

  assign last_index = 7'(n_sc(current.size) - 1);
  assign accept = rd_req_valid && rd_req_ready;
  assign room = (in_flight + queued) < CW'(DEPTH);
  assign job_ready = !busy;
  assign rd_req_valid = busy && room && {1'b0, index} < weight_limit;
  assign rd_req_addr = current.ring_addr + RING_AW'(index);

  always_comb begin
    issue_tag.spare = 2'b0;
    issue_tag.half = current.half;
    issue_tag.size = current.size;
    issue_tag.tag.slot = current.slot;
    issue_tag.tag.pass = current.pass;
    issue_tag.tag.data_index = current.data_index;
    issue_tag.tag.hop = current.hop;
    issue_tag.tag.last_of_pass = current.last_of_pass;
    issue_tag.last = (index == last_index);
  end

  assign rd_req_tag = issue_tag;

  // the job in hand, behind a gate opened by the take or the reset
  logic current_load;
  logic clk_current;

  assign current_load = rst | (!busy & job_valid);

  clock_gate u_cg_current (.clk(clk), .enable(current_load), .scan_en(scan_en), .gclk(clk_current));

  always_ff @(posedge clk_current) begin
    if (rst) begin
      current <= '0;
    end else begin
      current <= job;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      index <= '0;
    end else if (!busy) begin
      index <= '0;
      if (job_valid) begin
        busy <= 1'b1;
      end
    end else if (accept) begin
      index <= index + 7'd1;
      if (index == last_index) begin
        busy <= 1'b0;
      end
    end
  end

  // Pass 2 of a hop may start while the weight unit still writes its
  // weights, in subcarrier order, so an RE is fetched only once its weight
  // is in the memory. The limit is registered from the job being taken or
  // in hand. It lags the count by a cycle, which only delays a fetch.
  job_t       limit_job;
  logic       limit_match;

  assign limit_job = busy ? current : job;
  assign limit_match = w_progress_valid && limit_job.pass == PASS_2 && w_progress_job.pass != PASS_1
                       && w_progress_job.slot == limit_job.slot && w_progress_job.hop == limit_job.hop;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_limit <= 8'hff;
    end else begin
      weight_limit <= limit_match ? w_progress_count : 8'hff;
    end
  end

  // weight read one cycle after the fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      w_rd_valid <= 1'b0;
    end else begin
      w_rd_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      w_rd_addr <= {current.half, index};
    end
  end

  // sample and weight registers
  logic                 sample_valid;
  logic [1:0]           sample_ant;
  ring_tag_t            sample_tag;
  logic                 sample_last;
  logic [RE_W-1:0]      weight;
  logic [RE_W-1:0]      weight_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_ant <= smp_ant;
    sample_tag <= smp_tag;
    sample_last <= smp_last;
  end

  logic clk_weight;

  clock_gate u_cg_weight (.clk(clk), .enable(w_rvalid), .scan_en(scan_en), .gclk(clk_weight));

  always_ff @(posedge clk_weight) begin
    weight <= w_rdata;
  end

  // the first antenna group of an RE arrives with its weight word
  assign weight_now = w_rvalid ? w_rdata : weight;

  // conj(w) y per lane with three two-stage multipliers:
  // re = y_r (w_r - w_i) + w_i (y_r + y_i), im = y_r (w_r - w_i) + w_r (y_i - y_r).
  // The weight of the antenna and the sums are formed before the operand registers.
  logic signed [35:0] lane_re [LANES];
  logic signed [35:0] lane_im [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]         ant;
    logic signed [15:0] w_r;
    logic signed [15:0] w_i;
    logic signed [15:0] y_r;
    logic signed [15:0] y_i;
    logic signed [15:0] w_r_q;
    logic signed [15:0] w_i_q;
    logic signed [15:0] y_r_q;
    logic signed [16:0] w_diff_q;
    logic signed [16:0] y_sum_q;
    logic signed [16:0] y_diff_q;
    logic signed [32:0] common;
    logic signed [32:0] real_part;
    logic signed [32:0] imag_part;

    assign ant = smp_ant + 2'(l);
    assign w_r = $signed(weight_now[32*ant +: 16]);
    assign w_i = $signed(weight_now[32*ant+16 +: 16]);
    assign y_r = $signed(smp_data[32*l +: 16]);
    assign y_i = $signed(smp_data[32*l+16 +: 16]);

    always_ff @(posedge clk) begin
      w_r_q <= w_r;
      w_i_q <= w_i;
      y_r_q <= y_r;
      w_diff_q <= 17'(w_r) - 17'(w_i);
      y_sum_q <= 17'(y_r) + 17'(y_i);
      y_diff_q <= 17'(y_i) - 17'(y_r);
    end

    wgt_mult #(.AW(16), .BW(17), .SUM_REG(1'b0)) u_common (.clk(clk), .a(y_r_q), .b(w_diff_q), .p(common));
    wgt_mult #(.AW(16), .BW(17), .SUM_REG(1'b0)) u_real (.clk(clk), .a(w_i_q), .b(y_sum_q), .p(real_part));
    wgt_mult #(.AW(16), .BW(17), .SUM_REG(1'b0)) u_imag (.clk(clk), .a(w_r_q), .b(y_diff_q), .p(imag_part));

    assign lane_re[l] = 36'(common) + 36'(real_part);
    assign lane_im[l] = 36'(common) + 36'(imag_part);
  end

  // group control follows the partial products; the multipliers' second
  // stage is the accumulator below
  logic       valid_d1;
  logic       first_d1;
  logic       last_d1;
  ring_tag_t  tag_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d1 <= 1'b0;
    end else begin
      valid_d1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_d1 <= (sample_ant == 2'd0);
    last_d1 <= sample_last;
    tag_d1 <= sample_tag;
  end

  // sum over lanes and antenna groups
  logic signed [37:0] group_re;
  logic signed [37:0] group_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [37:0] acc_re;
  logic signed [37:0] acc_im;
  logic signed [37:0] final_re;
  logic signed [37:0] final_im;
  logic               final_valid;
  ring_tag_t          final_tag;

  always_comb begin
    group_re = '0;
    group_im = '0;
    for (int l = 0; l < LANES; l++) begin
      group_re = group_re + 38'(lane_re[l]);
      group_im = group_im + 38'(lane_im[l]);
    end
  end

  assign sum_re = (first_d1 ? 38'sd0 : acc_re) + group_re;
  assign sum_im = (first_d1 ? 38'sd0 : acc_im) + group_im;

  always_ff @(posedge clk) begin
    if (valid_d1) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

  logic final_load;
  logic clk_final;

  assign final_load = valid_d1 & last_d1;

  clock_gate u_cg_final (.clk(clk), .enable(final_load), .scan_en(scan_en), .gclk(clk_final));

  always_ff @(posedge clk_final) begin
    final_re <= sum_re;
    final_im <= sum_im;
    final_tag <= tag_d1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= valid_d1 && last_d1;
    end
  end

  // output shift and saturation
  logic [4:0]         out_shift;
  logic signed [37:0] half_lsb;
  logic signed [37:0] rounded_re;
  logic signed [37:0] rounded_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign out_shift = w_shift[final_tag.half];
  assign half_lsb = (out_shift == 5'd0) ? 38'sd0 : (38'sd1 <<< (out_shift - 5'd1));
  assign rounded_re = (final_re + half_lsb) >>> out_shift;
  assign rounded_im = (final_im + half_lsb) >>> out_shift;

  assign x_re = (rounded_re > 38'sd32767) ? 16'sd32767 :
                (rounded_re < -38'sd32768) ? -16'sd32768 : rounded_re[15:0];
  assign x_im = (rounded_im > 38'sd32767) ? 16'sd32767 :
                (rounded_im < -38'sd32768) ? -16'sd32768 : rounded_im[15:0];

  // output queue
  typedef struct packed {
    logic [2*SW-1:0] data;
    logic            last;
    size_t           size;
    tag_t            tag;
  } entry_t;

  entry_t           queue [DEPTH];
  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    rd_ptr;
  logic             push;
  logic             pop;

  assign push = final_valid;
  assign pop = out_valid && out_ready;

  // one gate per queue entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_load;
    logic   clk_entry;
    entry_t entry;

    assign entry_load = push & (wr_ptr == PW'(e));

    clock_gate u_cg_entry (.clk(clk), .enable(entry_load), .scan_en(scan_en), .gclk(clk_entry));

    always_ff @(posedge clk_entry) begin
      entry <= '{{x_im, x_re}, final_tag.last, final_tag.size, final_tag.tag};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      queued <= '0;
      in_flight <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + PW'(1);
      end
      if (pop) begin
        rd_ptr <= rd_ptr + PW'(1);
      end
      queued <= queued + CW'(push) - CW'(pop);
      in_flight <= in_flight + CW'(accept) - CW'(push);
    end
  end

  assign out_valid = (queued != '0);
  assign out_data = queue[rd_ptr].data;
  assign out_last = queue[rd_ptr].last;
  assign out_size = queue[rd_ptr].size;
  assign out_tag = queue[rd_ptr].tag;
  assign job_done = pop && out_last;

  assign active = job_valid || busy || (in_flight != '0) || (queued != '0) || w_rd_valid;

  a_queue_room: assert property (@(posedge clk) disable iff (rst)
    !(push && !pop && queued == CW'(DEPTH)))
    else $error("combiner: output queue overflow");

endmodule
