// Stage sequencer of the transform. For N = 3 * 2^m it runs m radix-2 stages
// (spans N/2 down to 3) and then one radix-3 stage in place on the words of
// one region, with one register-file read per cycle. Every read becomes an
// operation token at the adder stage and a write token at the assembly stage,
// so each word goes back to the address it came from, and a stage reads only
// after the last write of the stage before.
module dft_control
  import pucch_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  size_t      size,
  input  logic       region,
  output logic       busy,
  output logic       done,

  output logic       rd_en,
  output logic [6:0] rd_addr,
  output logic       window_load,

  output logic [1:0] mode,
  output logic       shift,
  output logic       odd_power,
  output logic       op_valid,
  output logic [1:0] op_pos,
  output logic [5:0] op_exponent,
  output logic [1:0] wr_pos,
  output logic       wr_en,
  output logic [6:0] wr_addr
);

  localparam logic [1:0] MODE_PAIR = 2'd0;
  localparam logic [1:0] MODE_WORD = 2'd1;
  localparam logic [1:0] MODE_RADIX3 = 2'd2;
  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       parity;
    logic [1:0] pos;
  } token_t;

  state_t     state;
  logic [2:0] stage;
  logic       radix3;
  logic [2:0] power;
  logic [5:0] span;
  logic [5:0] word;
  logic       second;
  logic [5:0] index;
  logic [1:0] third;
  logic [5:0] exponent;
  logic [5:0] left;
  logic [3:0] wait_count;
  logic [2:0] exponent_shift;
  logic       issue;
  logic       last_stage;
  logic       parity;
  logic       read_valid;
  token_t     read_token;
  logic [5:0] read_exponent;
  logic [6:0] read_addr;
  logic       delay_valid [DEPTH];
  token_t     delay [DEPTH];
  logic [5:0] delay_exponent [3];
  logic [6:0] delay_addr [DEPTH];

  // stage parameters
  assign power = 3'(size) + 3'd2;
  assign odd_power = size[0];
  assign span = 6'(3) << (stage - 3'd1);
  assign exponent_shift = 3'd4 - stage;
  assign last_stage = radix3;

  assign shift = (power[0] ^ stage[0]);
  assign issue = (state == RUN);
  assign busy = (state != IDLE) || done;

  // read addresses of one stage
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      read_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          read_valid <= 1'b1;
          if (left == 6'd0) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (wait_count == 4'd0) begin
            if (last_stage) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= RUN;
            end
          end
        end
      endcase
    end
  end

  // Tokens of a stage carry its parity, so that a deeper tap of the next
  // stage's mode does not replay the tokens left in the delay line.
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else if ((state == IDLE && start) || (state == DRAIN && wait_count == 4'd0 && !last_stage)) begin
      parity <= ~parity;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      stage <= power - 3'd1;
      radix3 <= 1'b0;
      mode <= MODE_PAIR;
    end else if (state == DRAIN && wait_count == 4'd0) begin
      if (stage == 3'd0) begin
        radix3 <= 1'b1;
        mode <= MODE_RADIX3;
      end else begin
        stage <= stage - 3'd1;
        mode <= (stage == 3'd1) ? MODE_WORD : MODE_PAIR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      word <= '0;
      second <= 1'b0;
      index <= '0;
      third <= '0;
      exponent <= '0;
      left <= 6'((12 << size) / 2 - 1);
    end else begin
      left <= left - 6'd1;
      if (mode == MODE_PAIR) begin
        second <= ~second;
        if (second) begin
          if (index == span - 6'd1) begin
            index <= '0;
            word <= word + span + 6'd1;
            third <= '0;
            exponent <= '0;
          end else begin
            index <= index + 6'd1;
            word <= word + 6'd1;
            third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
            exponent <= exponent + ((third == 2'd2) ? 6'd4 : 6'd1);
          end
        end
      end else begin
        word <= word + 6'd1;
        third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_token.parity <= parity;
      if (mode == MODE_PAIR) begin
        read_token.pos <= {1'b0, second};
        read_addr <= {region, second ? word + span : word};
        read_exponent <= (second ? exponent + 6'd3 : exponent) << exponent_shift;
      end else begin
        read_token.pos <= (mode == MODE_RADIX3) ? third : 2'd0;
        read_addr <= {region, word};
        read_exponent <= {third, 4'd0};
      end
    end
  end

  // Drain: the last write of a stage comes 5, 7 or 8 cycles after its last
  // read, in the cycle in which the count reaches zero. The mode, which still
  // selects that write, changes after it, so the next stage reads two cycles
  // after the last write.
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      case (mode)
        MODE_WORD: wait_count <= 4'd5;
        MODE_PAIR: wait_count <= 4'd7;
        default: wait_count <= 4'd8;
      endcase
    end else if (wait_count != 4'd0) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  assign rd_en = read_valid;
  assign rd_addr = read_addr;

  // token pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= read_valid;
      for (int i = 1; i < DEPTH; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay[0] <= read_token;
    delay_addr[0] <= read_addr;
    delay_exponent[0] <= read_exponent;
    for (int i = 1; i < DEPTH; i++) begin
      delay[i] <= delay[i - 1];
      delay_addr[i] <= delay_addr[i - 1];
    end
    for (int i = 1; i < 3; i++) begin
      delay_exponent[i] <= delay_exponent[i - 1];
    end
  end

  // taps: operation at the adder stage, write token at the assembly stage
  logic       op_token_valid;
  logic       wr_token_valid;
  token_t     op_token;
  token_t     wr_token;
  logic [5:0] op_token_exponent;
  logic [6:0] wr_token_addr;

  always_comb begin
    case (mode)
      MODE_WORD: begin
        op_token_valid = delay_valid[0];
        op_token = delay[0];
        op_token_exponent = delay_exponent[0];
        wr_token_valid = delay_valid[4];
        wr_token = delay[4];
        wr_token_addr = delay_addr[4];
      end
      MODE_PAIR: begin
        op_token_valid = delay_valid[1];
        op_token = delay[1];
        op_token_exponent = delay_exponent[1];
        wr_token_valid = delay_valid[6];
        wr_token = delay[6];
        wr_token_addr = delay_addr[6];
      end
      default: begin
        op_token_valid = delay_valid[2];
        op_token = delay[2];
        op_token_exponent = delay_exponent[2];
        wr_token_valid = delay_valid[7];
        wr_token = delay[7];
        wr_token_addr = delay_addr[7];
      end
    endcase
  end

  assign op_valid = op_token_valid && op_token.parity == parity;
  assign op_pos = op_token.pos;
  assign op_exponent = op_token_exponent;
  assign wr_pos = wr_token.pos;

  assign wr_en = wr_token_valid && wr_token.parity == parity;

  // read data of the last two cycles, which the operand window holds
  assign window_load = delay_valid[0] || delay_valid[1];
  assign wr_addr = wr_token_addr;

endmodule
