// Core reset cases for the reset data check: it must list every bad_* element and the port ready, and nothing else
module reset_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       other_rst,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_data,
  output logic       ready,
  output logic [7:0] gated_data,
  output logic [40:0] state
);

  // reset synchronizer
  logic [2:0] stage;
  logic       core_rst;
  logic       east_rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign core_rst = (scan_mode & ~rst_n) | (~scan_mode & ~stage[2]);
  assign east_rst = core_rst & other_rst;

  // allowed: reset, retimed, constant in reset, exempt
  logic       good_sync;
  logic       good_async;
  logic       good_east;
  logic [7:0] good_constant;
  logic [1:0] rst_stage;
  logic       exempt_flag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      good_sync <= 1'b0;
    end else begin
      good_sync <= push;
    end
  end

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      good_async <= 1'b0;
    end else begin
      good_async <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (east_rst) begin
      good_east <= 1'b0;
    end else begin
      good_east <= push;
    end
  end

  // the reset also lands in the enable that synthesis extracts
  logic       good_open;
  logic [3:0] good_count;

  always_ff @(posedge clk) begin
    if (east_rst) begin
      good_open <= 1'b0;
      good_count <= '0;
    end else begin
      if (push && good_count == 4'd3) begin
        good_open <= 1'b0;
      end
      if (push) begin
        if (!good_open) begin
          good_open <= 1'b1;
          good_count <= push_data[3:0];
        end else begin
          good_count <= good_count - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    good_constant <= push_data & {8{~core_rst}};
    rst_stage <= {rst_stage[0], core_rst};
    if (push && !core_rst) begin
      exempt_flag <= 1'b1;
    end
  end

  // immediate assertion, which stores nothing
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(good_sync && good_east));
    end
  end

  // bad: core reset in an enable, in the data of a register that outlives it, on single bits
  logic [7:0] bad_enable;
  logic       bad_frame;
  logic [3:0] bad_bits;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (push && !core_rst) begin
      bad_enable <= push_data;
    end
    bad_bits <= {push_data[3:1], push_data[0] ^ core_rst};
  end

  always_ff @(posedge clk) begin
    if (east_rst) begin
      bad_frame <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= !push;
      if (push && !core_rst) begin
        bad_frame <= 1'b1;
      end
    end
  end

  assign ready = ready_q & !core_rst;
  assign state = {good_open, good_count, good_sync, good_async, good_east, good_constant, rst_stage, exempt_flag, bad_enable, bad_frame, bad_bits, gated_good, bad_shut};

  // clock gates: one forced open in reset, one shut by it
  logic good_clk;
  logic bad_clk;
  logic [7:0] gated_good;

  clock_gate u_cg_good (.clk(clk), .enable(push | core_rst), .scan_en(scan_en), .gclk(good_clk));
  clock_gate u_cg_bad (.clk(clk), .enable(push & !core_rst), .scan_en(scan_en), .gclk(bad_clk));

  always_ff @(posedge good_clk) begin
    if (core_rst) begin
      gated_good <= '0;
    end else begin
      gated_good <= push_data;
    end
  end

  always_ff @(posedge bad_clk) begin
    gated_data <= push_data ^ gated_good;
  end

  // bad: a register that the reset clears behind a gate that the reset does
  // not open, so a reset high at one edge misses it
  logic shut_clk;
  logic bad_shut;

  clock_gate u_cg_shut (.clk(clk), .enable(push), .scan_en(scan_en), .gclk(shut_clk));

  always_ff @(posedge shut_clk) begin
    if (core_rst) begin
      bad_shut <= 1'b0;
    end else begin
      bad_shut <= push_data[7];
    end
  end

endmodule
