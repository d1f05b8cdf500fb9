// Residual-pass jobs of one occasion, one per data symbol, in symbol order
module seq_resid_cursor
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [3:0]         first_symbol,
  input  logic [QW-1:0]      slot,
  input  size_t              size,
  input  logic [3:0]         n_symb,
  input  logic [15:0]        mask,
  input  logic [3:0]         hop1_symbol,
  input  logic               half0,
  input  logic [RING_AW-1:0] base,
  output logic               job_valid,
  input  logic               job_ready,
  output job_t               job,
  output logic               busy
);

  typedef enum logic [1:0] {
    C_IDLE,
    C_LOAD,
    C_FORM,
    C_OFFER
  } cursor_state_t;

  cursor_state_t state;
  logic [3:0]    symbol;
  logic [3:0]    data;
  logic          prev_hop;
  logic [3:0]    next;
  logic          hop;
  logic          next_hop;
  logic          last_of_pass;
  job_t          fields;
  logic          formed;

  assign next = mask[symbol + 4'd1] ? symbol + 4'd2 : symbol + 4'd1;
  assign hop = symbol >= hop1_symbol;
  assign next_hop = next >= hop1_symbol;
  assign last_of_pass = next >= n_symb;

  always_comb begin
    fields = '0;
    fields.slot = slot;
    fields.pass = PASS_RESID;
    fields.size = size;
    fields.symbol = symbol;
    fields.data_index = data;
    fields.hop = hop;
    fields.half = half0 ^ hop;
    fields.first_of_hop = data == 4'd0 || hop != prev_hop;
    fields.last_of_hop = last_of_pass || next_hop != hop;
    fields.last_of_pass = last_of_pass;
  end

  seq_job_former u_former (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (state == C_LOAD),
    .fields  (fields),
    .base    (base),
    .job     (job),
    .formed  (formed)
  );

  assign job_valid = state == C_OFFER;
  assign busy = state != C_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= C_IDLE;
      symbol <= '0;
      data <= '0;
      prev_hop <= 1'b0;
    end else begin
      case (state)
        C_IDLE: begin
          if (start) begin
            symbol <= first_symbol;
            data <= '0;
            prev_hop <= 1'b0;
            state <= C_LOAD;
          end
        end
        C_LOAD: begin
          state <= C_FORM;
        end
        C_FORM: begin
          if (formed) begin
            state <= C_OFFER;
          end
        end
        default: begin
          if (job_ready) begin
            prev_hop <= hop;
            if (job.last_of_pass) begin
              state <= C_IDLE;
            end else begin
              symbol <= next;
              data <= data + 4'd1;
              state <= C_LOAD;
            end
          end
        end
      endcase
    end
  end

endmodule
