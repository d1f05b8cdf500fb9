// Repetition combining of a Reed-Muller pass onto its 32 coded bits
module dec_combine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             llr_valid,
  input  logic [1:0]       llr_count,
  input  logic [15:0]      llr_data,
  input  logic [4:0]       position,
  input  logic             clear,
  output logic [32*15-1:0] sums,
  output logic [31:0]      written
);

  // Even and odd coded bits sit in separate banks, so a QPSK pair adds into
  // both at once and each bank needs one adder. An entry not yet written in
  // this pass reads as zero, which spares clearing 480 flops between passes.
  logic signed [14:0] even_sum [16];
  logic signed [14:0] odd_sum [16];
  logic [15:0]        even_written;
  logic [15:0]        odd_written;
  logic [3:0]         entry;
  logic               add_even;
  logic               add_odd;
  logic signed [7:0]  even_llr;
  logic signed [7:0]  odd_llr;
  logic signed [14:0] even_old;
  logic signed [14:0] odd_old;
  logic signed [7:0]  even_add;
  logic signed [7:0]  odd_add;
  logic signed [14:0] even_next;
  logic signed [14:0] odd_next;
  logic [15:0]        entry_load;
  logic [15:0]        entry_clk;

  assign entry = position[4:1];
  assign add_even = llr_valid && (llr_count == 2'd2 || !position[0]);
  assign add_odd = llr_valid && (llr_count == 2'd2 || position[0]);
  assign even_llr = llr_data[7:0];
  assign odd_llr = (llr_count == 2'd2) ? llr_data[15:8] : llr_data[7:0];
  assign even_old = (even_written[entry] && !clear) ? even_sum[entry] : 15'sd0;
  assign odd_old = (odd_written[entry] && !clear) ? odd_sum[entry] : 15'sd0;

  // Both halves of an entry share one gate, and the half without an LLR adds
  // zero. An unwritten sum may then become zero, which no reader sees.
  assign even_add = add_even ? even_llr : 8'sd0;
  assign odd_add = add_odd ? odd_llr : 8'sd0;
  assign even_next = even_old + 15'(even_add);
  assign odd_next = odd_old + 15'(odd_add);

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic signed [14:0] even;
    logic signed [14:0] odd;

    assign entry_load[e] = llr_valid && entry == 4'(e);

    clock_gate u_cg (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      even <= even_next;
      odd <= odd_next;
    end

    assign even_sum[e] = even;
    assign odd_sum[e] = odd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_written <= 16'd0;
      odd_written <= 16'd0;
    end else begin
      if (clear) begin
        even_written <= 16'd0;
        odd_written <= 16'd0;
      end
      if (add_even) begin
        even_written[entry] <= 1'b1;
      end
      if (add_odd) begin
        odd_written[entry] <= 1'b1;
      end
    end
  end

  // coded bit j = 2 entry + parity
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      sums[15*(2*e) +: 15] = even_sum[e];
      sums[15*(2*e+1) +: 15] = odd_sum[e];
      written[2*e] = even_written[e];
      written[2*e+1] = odd_written[e];
    end
  end

endmodule
