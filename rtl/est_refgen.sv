// DMRS reference generator. After load it produces r(n) = exp(j alpha n) rbar(n)
// for n = 0 .. M-1 in order, on a phase grid of 1,024 steps with amplitude 4,096.
// The Zadoff-Chu phase q m(m+1)/2 mod N is kept as two modulo-N accumulators, so
// no multiply by m is needed. Elements wait in a small queue until the samples of
// their RE have passed.
module est_refgen
  import pucch_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  input  size_t              size,
  input  logic [4:0]         group,
  input  logic [3:0]         cs,
  input  logic [23:0]        phi12,
  input  logic [47:0]        phi24,
  input  logic               pop,
  output logic signed [13:0] r_i,
  output logic signed [13:0] r_q,
  output logic [6:0]         started,
  output logic               busy
);

  localparam int PTR_W = $clog2(DEPTH);

  // root of the length-N sequence for v = 0
  function automatic logic [6:0] zc_root(input logic long_zc, input logic [4:0] u);
    logic [6:0] q;
    q = 7'd0;
    if (long_zc) begin
      case (u)
        5'd0: q = 7'd3;    5'd1: q = 7'd6;    5'd2: q = 7'd9;    5'd3: q = 7'd11;
        5'd4: q = 7'd14;   5'd5: q = 7'd17;   5'd6: q = 7'd20;   5'd7: q = 7'd23;
        5'd8: q = 7'd26;   5'd9: q = 7'd29;   5'd10: q = 7'd32;  5'd11: q = 7'd34;
        5'd12: q = 7'd37;  5'd13: q = 7'd40;  5'd14: q = 7'd43;  5'd15: q = 7'd46;
        5'd16: q = 7'd49;  5'd17: q = 7'd52;  5'd18: q = 7'd55;  5'd19: q = 7'd57;
        5'd20: q = 7'd60;  5'd21: q = 7'd63;  5'd22: q = 7'd66;  5'd23: q = 7'd69;
        5'd24: q = 7'd72;  5'd25: q = 7'd75;  5'd26: q = 7'd78;  5'd27: q = 7'd80;
        5'd28: q = 7'd83;  5'd29: q = 7'd86;
        default: q = 7'd0;
      endcase
    end else begin
      case (u)
        5'd0: q = 7'd2;    5'd1: q = 7'd3;    5'd2: q = 7'd5;    5'd3: q = 7'd6;
        5'd4: q = 7'd8;    5'd5: q = 7'd9;    5'd6: q = 7'd11;   5'd7: q = 7'd12;
        5'd8: q = 7'd14;   5'd9: q = 7'd15;   5'd10: q = 7'd17;  5'd11: q = 7'd18;
        5'd12: q = 7'd20;  5'd13: q = 7'd21;  5'd14: q = 7'd23;  5'd15: q = 7'd24;
        5'd16: q = 7'd26;  5'd17: q = 7'd27;  5'd18: q = 7'd29;  5'd19: q = 7'd30;
        5'd20: q = 7'd32;  5'd21: q = 7'd33;  5'd22: q = 7'd35;  5'd23: q = 7'd36;
        5'd24: q = 7'd38;  5'd25: q = 7'd39;  5'd26: q = 7'd41;  5'd27: q = 7'd42;
        5'd28: q = 7'd44;  5'd29: q = 7'd45;
        default: q = 7'd0;
      endcase
    end
    return q;
  endfunction

  // cyclic shift phase round(1024 c / 12)
  function automatic logic [9:0] shift_phase(input logic [3:0] c);
    logic [9:0] p;
    case (c)
      4'd0: p = 10'd0;     4'd1: p = 10'd85;    4'd2: p = 10'd171;   4'd3: p = 10'd256;
      4'd4: p = 10'd341;   4'd5: p = 10'd427;   4'd6: p = 10'd512;   4'd7: p = 10'd597;
      4'd8: p = 10'd683;   4'd9: p = 10'd768;   4'd10: p = 10'd853;  4'd11: p = 10'd939;
      default: p = 10'd0;
    endcase
    return p;
  endfunction

  // sequence state
  logic       running;
  logic       zc;
  logic       long_zc;
  logic [6:0] last_n;
  logic [6:0] n_index;
  logic [3:0] shift;
  logic [3:0] cs_acc;
  logic [6:0] root;
  logic [6:0] zc_len;
  logic [6:0] m_index;
  logic [6:0] t_acc;
  logic [6:0] t_step;
  logic [PTR_W:0] pending;
  logic       start;

  logic started_last;

  assign start = running & !started_last & (pending < (PTR_W+1)'(DEPTH));

  logic [7:0] t_sum;
  logic [7:0] step_sum;
  logic [4:0] cs_sum;

  assign t_sum = {1'b0, t_acc} + {1'b0, t_step};
  assign step_sum = {1'b0, t_step} + {1'b0, root};
  assign cs_sum = {1'b0, cs_acc} + {1'b0, shift};

  // The root comes from a table of the group one cycle after load, and the
  // first element starts after that.
  logic       priming;
  logic [4:0] group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      priming <= 1'b0;
      started <= 7'd0;
    end else if (load) begin
      running <= 1'b0;
      priming <= 1'b1;
      started <= 7'd0;
    end else if (priming) begin
      running <= 1'b1;
      priming <= 1'b0;
    end else if (start) begin
      running <= n_index != last_n;
      started <= started + 7'd1;
    end
  end

  // sequence parameters, taken at load
  logic clk_setup;

  clock_gate u_cg_setup (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(clk_setup));

  always_ff @(posedge clk_setup) begin
    zc <= size[1];
    long_zc <= size[0];
    group_q <= group;
    last_n <= 7'((12 << size) - 1);
    shift <= cs;
    zc_len <= size[0] ? 7'd89 : 7'd47;
  end

  // Element counters, cleared at load and stepped by each start. Priming
  // never meets a start, because running is low until priming ends.
  logic step_load;
  logic clk_step;

  assign step_load = load | start;

  clock_gate u_cg_step (.clk(clk), .enable(step_load), .scan_en(scan_en), .gclk(clk_step));

  always_ff @(posedge clk_step) begin
    if (load) begin
      n_index <= 7'd0;
      cs_acc <= 4'd0;
      m_index <= 7'd0;
      t_acc <= 7'd0;
    end else begin
      n_index <= n_index + 7'd1;
      cs_acc <= (cs_sum >= 5'd12) ? 4'(cs_sum - 5'd12) : cs_sum[3:0];
      if (m_index == zc_len - 7'd1) begin
        m_index <= 7'd0;
        t_acc <= 7'd0;
      end else begin
        m_index <= m_index + 7'd1;
        t_acc <= (t_sum >= {1'b0, zc_len}) ? 7'(t_sum - {1'b0, zc_len}) : t_sum[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!load && priming) begin
      root <= zc_root(long_zc, group_q);
      t_step <= zc_root(long_zc, group_q);
    end else if (!load && start) begin
      if (m_index == zc_len - 7'd1) begin
        t_step <= root;
      end else begin
        t_step <= (step_sum >= {1'b0, zc_len}) ? 7'(step_sum - {1'b0, zc_len}) : step_sum[6:0];
      end
    end
  end

  // stage 1: phase parts
  logic       valid_1;
  logic       zc_1;
  logic [9:0] shift_phase_1;
  logic [9:0] base_phase_1;
  logic [19:0] zc_product_1;
  logic [1:0] code;

  assign code = (last_n == 7'd11) ? phi12[2*n_index[3:0] +: 2] : phi24[2*n_index[4:0] +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= start;
    end
  end

  assign started_last = valid_1;

  always_ff @(posedge clk) begin
    zc_1 <= zc;
    shift_phase_1 <= shift_phase(cs_acc);
    base_phase_1 <= {code, 8'd0} - 10'd384;
    zc_product_1 <= {13'd0, t_acc} * (long_zc ? 20'd11782 : 20'd22310) + 20'd512;
  end

  // stage 2: phase
  logic       valid_2;
  logic [9:0] phase_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (zc_1) begin
      phase_2 <= shift_phase_1 - zc_product_1[19:10];
    end else begin
      phase_2 <= shift_phase_1 + base_phase_1;
    end
  end

  // stage 3: one quarter-wave table read twice, cos then sin, so a new
  // element may start only every other cycle
  logic        valid_3;
  logic [9:0]  phase_3;
  logic [12:0] cos_3;
  logic [12:0] table_value;
  logic [12:0] sin_value;
  logic signed [13:0] new_i;
  logic signed [13:0] new_q;

  est_cos_rom u_cos_rom (
    .index (valid_3 ? 9'd256 - {1'b0, phase_3[7:0]} : {1'b0, phase_2[7:0]}),
    .value (table_value)
  );

  assign sin_value = table_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    phase_3 <= phase_2;
    cos_3 <= table_value;
  end

  always_comb begin
    case (phase_3[9:8])
      2'd0: begin
        new_i = $signed({1'b0, cos_3});
        new_q = $signed({1'b0, sin_value});
      end
      2'd1: begin
        new_i = -$signed({1'b0, sin_value});
        new_q = $signed({1'b0, cos_3});
      end
      2'd2: begin
        new_i = -$signed({1'b0, cos_3});
        new_q = -$signed({1'b0, sin_value});
      end
      default: begin
        new_i = $signed({1'b0, sin_value});
        new_q = -$signed({1'b0, cos_3});
      end
    endcase
  end

  logic signed [13:0] queue_i [DEPTH];
  logic signed [13:0] queue_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;

  always_ff @(posedge clk) begin
    if (rst || load) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (valid_3) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      queue_i[write_ptr] <= new_i;
      queue_q[write_ptr] <= new_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      pending <= '0;
    end else begin
      pending <= pending + (PTR_W+1)'(start) - (PTR_W+1)'(pop);
    end
  end

  assign r_i = queue_i[read_ptr];
  assign r_q = queue_q[read_ptr];
  assign busy = priming | running | valid_1 | valid_2 | valid_3;

endmodule
