// Floor square root of a 48-bit value, two result bits per cycle. Each step
// brings down two bits of the value and tries the next root bit against a
// remainder that stays below twice the root, so no step is wider than 27 bits.
module wgt_isqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] value,
  output logic        done,
  output logic [23:0] root
);

  logic [47:0] pending;
  logic [24:0] remainder;
  logic [3:0]  steps;
  logic        busy;

  // two digit steps
  logic [26:0] bring_1;
  logic [26:0] trial_1;
  logic        fits_1;
  logic [24:0] rest_1;
  logic [23:0] root_1;
  logic [26:0] bring_2;
  logic [26:0] trial_2;
  logic        fits_2;
  logic [24:0] rest_2;
  logic [23:0] root_2;

  assign bring_1 = {remainder, pending[47:46]};
  assign trial_1 = {1'b0, root[23:0], 2'b01};
  assign fits_1 = bring_1 >= trial_1;
  assign rest_1 = 25'(fits_1 ? bring_1 - trial_1 : bring_1);
  assign root_1 = {root[22:0], fits_1};

  assign bring_2 = {rest_1, pending[45:44]};
  assign trial_2 = {1'b0, root_1, 2'b01};
  assign fits_2 = bring_2 >= trial_2;
  assign rest_2 = 25'(fits_2 ? bring_2 - trial_2 : bring_2);
  assign root_2 = {root_1[22:0], fits_2};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps <= 4'd11;
      end else if (busy) begin
        steps <= steps - 4'd1;
        if (steps == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  logic run;
  logic clk_run;

  assign run = start || busy;

  clock_gate u_cg_run (.clk(clk), .enable(run), .scan_en(scan_en), .gclk(clk_run));

  always_ff @(posedge clk_run) begin
    if (start) begin
      pending <= value;
      remainder <= '0;
      root <= '0;
    end else begin
      pending <= {pending[43:0], 4'd0};
      remainder <= rest_2;
      root <= root_2;
    end
  end

endmodule
