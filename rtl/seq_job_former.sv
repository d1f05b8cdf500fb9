// Symbol job register: adds the ring address of the symbol in two stages.
// The fields and the base must stay stable from load until formed.
module seq_job_former
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  input  job_t               fields,
  input  logic [RING_AW-1:0] base,
  output job_t               job,
  output logic               formed
);

  logic [RING_AW-1:0] offset;
  logic [7:0]         symbol_x12;
  logic               stage;

  assign symbol_x12 = {1'b0, fields.symbol, 3'b000} + {2'b00, fields.symbol, 2'b00};

  logic clk_offset;

  clock_gate u_cg_offset (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (clk_offset)
  );

  always_ff @(posedge clk_offset) begin
    offset <= RING_AW'({3'b000, symbol_x12} << fields.size);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 1'b0;
      formed <= 1'b0;
    end else begin
      stage <= load;
      formed <= stage;
    end
  end

  logic clk_job;

  clock_gate u_cg_job (
    .clk     (clk),
    .enable  (rst | stage),
    .scan_en (scan_en),
    .gclk    (clk_job)
  );

  always_ff @(posedge clk_job) begin
    if (rst) begin
      job <= '0;
    end else begin
      job <= fields;
      job.ring_addr <= base + offset;
    end
  end

endmodule
