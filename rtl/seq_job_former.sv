// Symbol job register: adds the ring address of the symbol in two stages
module seq_job_former
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  job_t               fields,
  input  logic [RING_AW-1:0] base,
  output job_t               job,
  output logic               formed
);

  job_t               fields_q;
  logic [RING_AW-1:0] base_q;
  logic [RING_AW-1:0] offset_q;
  logic [7:0]         symbol_x12;
  logic               stage;

  assign symbol_x12 = {1'b0, fields.symbol, 3'b000} + {2'b00, fields.symbol, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      fields_q <= '0;
      base_q <= '0;
      offset_q <= '0;
      job <= '0;
      stage <= 1'b0;
      formed <= 1'b0;
    end else begin
      stage <= load;
      formed <= stage;
      if (load) begin
        fields_q <= fields;
        base_q <= base;
        offset_q <= RING_AW'({3'b000, symbol_x12} << fields.size);
      end
      if (stage) begin
        job <= fields_q;
        job.ring_addr <= base_q + offset_q;
      end
    end
  end

endmodule
