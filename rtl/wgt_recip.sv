// Reciprocal mantissa of a positive value by restoring division, two quotient
// bits per cycle, with bits = 24 (wide) or 14. The value is normalized to
// bits+1 bits, and the mantissa is (2^(2 bits) - 1) / norm, so 1/value is
// about mant * 2^-(bits - 1 + exp). A value taken with load is registered and
// normalized in the next cycle, and its division may start two cycles after the
// load. A value taken with load_direct, which must come from a register, is
// normalized at once, and its division may start in the next cycle. A new
// division may start in the cycle after the last step of the previous one.
module wgt_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic        load_direct,
  input  logic        start,
  input  logic        wide,
  input  logic [47:0] value,
  input  logic [47:0] value_direct,
  output logic        done,
  output logic [23:0] mant,
  output logic [5:0]  exp
);

  logic [5:0]  length;
  logic [47:0] safe_value;
  logic [47:0] value_q;
  logic [47:0] source;
  logic        source_wide;
  logic        wide_d;
  logic [24:0] norm;
  logic [24:0] norm_q;
  logic [5:0]  length_q;
  logic        wide_q;
  logic [24:0] divisor;
  logic [24:0] divisor_now;
  logic [24:0] remainder;
  logic [24:0] remainder_now;
  logic [23:0] quotient;
  logic [3:0]  steps;
  logic        busy;
  logic        mode_wide;
  logic [25:0] shifted_1;
  logic [24:0] step_1;
  logic        bit_1;
  logic [25:0] shifted_2;
  logic [24:0] step_2;
  logic        bit_2;

  // value length
  assign source = load_direct ? value_direct : value_q;
  assign source_wide = load_direct ? wide : wide_d;
  assign safe_value = (source == '0) ? 48'd1 : source;

  always_comb begin
    length = '0;
    for (int n = 0; n < 48; n++) begin
      if (safe_value[n]) begin
        length = 6'(n + 1);
      end
    end
  end

  // normalize to 25 bits (wide) or 15 bits
  always_comb begin
    if (source_wide) begin
      if (length > 6'd25) begin
        norm = 25'(safe_value >> (length - 6'd25));
      end else begin
        norm = 25'(safe_value << (6'd25 - length));
      end
    end else begin
      if (length > 6'd15) begin
        norm = 25'(safe_value >> (length - 6'd15));
      end else begin
        norm = 25'(safe_value << (6'd15 - length));
      end
    end
  end

  logic prepare;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare <= 1'b0;
    end else begin
      prepare <= load;
    end
  end

  logic clk_value;

  clock_gate u_cg_value (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(clk_value));

  always_ff @(posedge clk_value) begin
    value_q <= value;
    wide_d <= wide;
  end

  // length and normalizing shift in the cycle after the load
  logic norm_enable;
  logic clk_norm;

  assign norm_enable = prepare || load_direct;

  clock_gate u_cg_norm (.clk(clk), .enable(norm_enable), .scan_en(scan_en), .gclk(clk_norm));

  always_ff @(posedge clk_norm) begin
    norm_q <= norm;
    length_q <= length;
    wide_q <= source_wide;
  end

  // two restoring steps per cycle, the dividend bits are all ones
  assign divisor_now = start ? norm_q : divisor;
  assign remainder_now = start ? (wide_q ? 25'h0FF_FFFF : 25'h000_3FFF) : remainder;
  assign shifted_1 = {remainder_now, 1'b1};
  assign bit_1 = shifted_1 >= {1'b0, divisor_now};
  assign step_1 = 25'(bit_1 ? shifted_1 - {1'b0, divisor_now} : shifted_1);
  assign shifted_2 = {step_1, 1'b1};
  assign bit_2 = shifted_2 >= {1'b0, divisor_now};
  assign step_2 = 25'(bit_2 ? shifted_2 - {1'b0, divisor_now} : shifted_2);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps <= wide_q ? 4'd10 : 4'd5;
      end else if (busy) begin
        steps <= steps - 4'd1;
        if (steps == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  logic clk_start;
  logic run;
  logic clk_run;

  assign run = start || busy;

  clock_gate u_cg_start (.clk(clk), .enable(start), .scan_en(scan_en), .gclk(clk_start));
  clock_gate u_cg_run (.clk(clk), .enable(run), .scan_en(scan_en), .gclk(clk_run));

  always_ff @(posedge clk_start) begin
    divisor <= norm_q;
    exp <= length_q;
    mode_wide <= wide_q;
  end

  always_ff @(posedge clk_run) begin
    if (start) begin
      quotient <= {22'd0, bit_1, bit_2};
      remainder <= step_2;
    end else begin
      remainder <= step_2;
      quotient <= {quotient[21:0], bit_1, bit_2};
    end
  end

  assign mant = mode_wide ? quotient : {10'd0, quotient[13:0]};

endmodule
