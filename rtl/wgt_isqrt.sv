// Floor square root of a 48-bit value, one result bit per cycle
module wgt_isqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] value,
  output logic        done,
  output logic [23:0] root
);

  logic [47:0] remainder;
  logic [47:0] result;
  logic [47:0] one;
  logic [4:0]  steps;
  logic        busy;
  logic [47:0] trial;
  logic        fits;

  assign trial = result | one;
  assign fits = remainder >= trial;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps <= 5'd23;
      end else if (busy) begin
        steps <= steps - 5'd1;
        if (steps == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // The running root never has a bit at or below the trial bit, so OR is the sum.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= value;
      result <= '0;
      one <= 48'd1 << 46;
    end else if (busy) begin
      if (fits) begin
        remainder <= remainder - trial;
        result <= (result >> 1) | one;
      end else begin
        result <= result >> 1;
      end
      one <= one >> 2;
    end
  end

  assign root = result[23:0];

endmodule
