// Orthonormal 12, 24, 48 or 96-point DFT (INVERSE = 0) or IDFT (INVERSE = 1)
// of one symbol at a time. A symbol holds one of four slots from its first
// input sample until its last sample has been pulled, and slot s lies in
// region s[1] of register file s[0]. Its samples are packed two to a word,
// transformed in place by dft_control and dft_datapath, and read out in
// natural order from their digit-reversed positions.
module dft_engine
  import pucch_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en = 1'b0,
  output logic            active,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [2*SW-1:0] in_data,
  input  logic            in_last,
  input  size_t           in_size,
  input  tag_t            in_tag,

  // a finished symbol, pulled sample by sample in natural order
  output logic            out_avail,
  output tag_t            out_tag,
  output size_t           out_size,
  input  logic            out_req,
  output logic            out_valid,
  output logic [2*SW-1:0] out_data,
  output logic            out_last
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOADED,
    SLOT_BUSY,
    SLOT_DONE
  } slot_state_t;

  slot_state_t slot_state [4];
  tag_t        slot_tag [4];
  size_t       slot_size [4];
  logic [1:0]  load_slot;
  logic [1:0]  compute_slot;
  logic [1:0]  pull_slot;

  // register files
  logic        rf_re [2];
  logic [6:0]  rf_raddr [2];
  logic [63:0] rf_rdata [2];
  logic        rf_we [2];
  logic [6:0]  rf_waddr [2];
  logic [63:0] rf_wdata [2];

  rf_128x64 u_rf0 (
    .clk   (clk),
    .scan_en (scan_en),
    .re    (rf_re[0]),
    .raddr (rf_raddr[0]),
    .rdata (rf_rdata[0]),
    .we    (rf_we[0]),
    .waddr (rf_waddr[0]),
    .wdata (rf_wdata[0])
  );

  rf_128x64 u_rf1 (
    .clk   (clk),
    .scan_en (scan_en),
    .re    (rf_re[1]),
    .raddr (rf_raddr[1]),
    .rdata (rf_rdata[1]),
    .we    (rf_we[1]),
    .waddr (rf_waddr[1]),
    .wdata (rf_wdata[1])
  );

  // compute unit
  logic        compute_start;
  logic        compute_busy;
  logic        compute_done;
  logic        ctl_rd_en;
  logic [6:0]  ctl_rd_addr;
  logic        ctl_window_load;
  logic [1:0]  ctl_mode;
  logic        ctl_shift;
  logic        ctl_odd_power;
  logic        ctl_op_valid;
  logic [1:0]  ctl_op_pos;
  logic [5:0]  ctl_op_exponent;
  logic [1:0]  ctl_wr_pos;
  logic        ctl_wr_en;
  logic [6:0]  ctl_wr_addr;
  logic [63:0] ctl_wdata;
  logic [63:0] compute_rdata;

  assign compute_start = !compute_busy
                      && slot_state[compute_slot] == SLOT_LOADED
                      && slot_state[compute_slot ^ 2'd2] != SLOT_DONE;

  dft_control u_control (
    .clk          (clk),
    .rst          (rst),
    .start        (compute_start),
    .size         (slot_size[compute_slot]),
    .region       (compute_slot[1]),
    .busy         (compute_busy),
    .done         (compute_done),
    .rd_en        (ctl_rd_en),
    .rd_addr      (ctl_rd_addr),
    .window_load  (ctl_window_load),
    .mode         (ctl_mode),
    .shift        (ctl_shift),
    .odd_power    (ctl_odd_power),
    .op_valid     (ctl_op_valid),
    .op_pos       (ctl_op_pos),
    .op_exponent  (ctl_op_exponent),
    .wr_pos       (ctl_wr_pos),
    .wr_en        (ctl_wr_en),
    .wr_addr      (ctl_wr_addr)
  );

  assign compute_rdata = compute_slot[0] ? rf_rdata[1] : rf_rdata[0];

  // butterfly read data: an operation at position 0 takes the word read in
  // the cycle before, and the later positions take the operand window
  a_compute_read_data: assert property (
    @(posedge clk) disable iff (rst)
    ctl_op_valid && ctl_op_pos == 2'd0 |-> (compute_slot[0] ? $past(rf_re[1]) : $past(rf_re[0]))
  ) else $error("butterfly takes a word without a read in the cycle before");

  dft_datapath #(.INVERSE(INVERSE)) u_datapath (
    .clk         (clk),
    .scan_en     (scan_en),
    .mode        (ctl_mode),
    .shift       (ctl_shift),
    .odd_power   (ctl_odd_power),
    .rdata       (compute_rdata),
    .window_load (ctl_window_load),
    .op_valid    (ctl_op_valid),
    .op_pos      (ctl_op_pos),
    .op_exponent (ctl_op_exponent),
    .wr_pos      (ctl_wr_pos),
    .wdata       (ctl_wdata)
  );

  // input packing: sample 3a + b goes to word 3 (a / 2) + b, half a mod 2
  logic [1:0]      in_third;
  logic            in_odd;
  logic [5:0]      in_base;
  logic            in_first;
  logic [2*SW-1:0] in_stage [3];
  logic [2*SW-1:0] in_partner;
  logic            in_take;
  logic            in_we;
  logic [2:0]      in_stage_load;
  logic [2:0]      in_stage_clk;

  assign in_ready = slot_state[load_slot] == SLOT_FREE
                 && !(compute_busy && compute_slot[0] == load_slot[0]);
  assign in_take = in_valid && in_ready;
  assign in_we = in_take && in_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_third <= '0;
      in_odd <= 1'b0;
      in_base <= '0;
      in_first <= 1'b1;
    end else if (in_take) begin
      if (in_last) begin
        in_third <= '0;
        in_odd <= 1'b0;
        in_base <= '0;
        in_first <= 1'b1;
      end else begin
        in_first <= 1'b0;
        if (in_third == 2'd2) begin
          in_third <= '0;
          in_odd <= ~in_odd;
          if (in_odd) begin
            in_base <= in_base + 6'd3;
          end
        end else begin
          in_third <= in_third + 2'd1;
        end
      end
    end
  end

  // staging registers
  assign in_stage_load[0] = in_take && !in_odd && in_third == 2'd0;
  assign in_stage_load[1] = in_take && !in_odd && in_third == 2'd1;
  assign in_stage_load[2] = in_take && !in_odd && in_third[1];

  for (genvar b = 0; b < 3; b++) begin : g_in_stage
    logic [2*SW-1:0] held;

    clock_gate u_cg (
      .clk     (clk),
      .enable  (in_stage_load[b]),
      .scan_en (scan_en),
      .gclk    (in_stage_clk[b])
    );

    always_ff @(posedge in_stage_clk[b]) begin
      held <= in_data;
    end

    assign in_stage[b] = held;
  end

  always_comb begin
    case (in_third)
      2'd0: in_partner = in_stage[0];
      2'd1: in_partner = in_stage[1];
      default: in_partner = in_stage[2];
    endcase
  end

  // output addressing: sample k sits at position 3 bitrev(k mod 2^m) + k / 2^m
  logic [4:0] pull_low;
  logic [1:0] pull_high;
  logic [4:0] pull_reversed;
  logic [5:0] pull_word;
  logic [4:0] pull_low_last;
  logic       pull_take;
  logic       pull_end;
  size_t      pull_size;

  assign pull_size = slot_size[pull_slot];
  assign out_avail = slot_state[pull_slot] == SLOT_DONE;
  assign out_tag = slot_tag[pull_slot];
  assign out_size = pull_size;
  assign pull_take = out_req && out_avail;
  assign pull_low_last = 5'((4 << pull_size) - 1);
  assign pull_end = pull_high == 2'd2 && pull_low == pull_low_last;

  always_comb begin
    case (pull_size)
      2'd0: pull_reversed = {3'd0, pull_low[0], pull_low[1]};
      2'd1: pull_reversed = {2'd0, pull_low[0], pull_low[1], pull_low[2]};
      2'd2: pull_reversed = {1'd0, pull_low[0], pull_low[1], pull_low[2], pull_low[3]};
      default: pull_reversed = {pull_low[0], pull_low[1], pull_low[2], pull_low[3], pull_low[4]};
    endcase
  end

  assign pull_word = 6'(pull_reversed[4:1]) * 6'd3 + 6'(pull_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_low <= '0;
      pull_high <= '0;
    end else if (pull_take) begin
      if (pull_low == pull_low_last) begin
        pull_low <= '0;
        pull_high <= pull_end ? 2'd0 : pull_high + 2'd1;
      end else begin
        pull_low <= pull_low + 5'd1;
      end
    end
  end

  // pull pipeline: read, then output register
  logic pull_valid_1;
  logic pull_half_1;
  logic pull_file_1;
  logic pull_last_1;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_valid_1 <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      pull_valid_1 <= pull_take;
      out_valid <= pull_valid_1;
      out_last <= pull_valid_1 && pull_last_1;
    end
  end

  always_ff @(posedge clk) begin
    pull_half_1 <= pull_reversed[0];
    pull_file_1 <= pull_slot[0];
    pull_last_1 <= pull_end;
  end

  clock_gate u_cg_out (
    .clk     (clk),
    .enable  (pull_valid_1),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pull_half_1) begin
      out_data <= pull_file_1 ? rf_rdata[1][63:32] : rf_rdata[0][63:32];
    end else begin
      out_data <= pull_file_1 ? rf_rdata[1][31:0] : rf_rdata[0][31:0];
    end
  end

  // pull read data
  a_pull_read_data: assert property (
    @(posedge clk) disable iff (rst) pull_valid_1 |-> (pull_file_1 ? $past(rf_re[1]) : $past(rf_re[0]))
  ) else $error("pulled word taken without a read in the cycle before");

  // register file ports
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (compute_busy && compute_slot[0] == f[0]) begin
        rf_re[f] = ctl_rd_en;
        rf_raddr[f] = ctl_rd_addr;
        rf_we[f] = ctl_wr_en;
        rf_waddr[f] = ctl_wr_addr;
        rf_wdata[f] = ctl_wdata;
      end else begin
        rf_re[f] = pull_take && pull_slot[0] == f[0];
        rf_raddr[f] = {pull_slot[1], pull_word};
        rf_we[f] = in_we && load_slot[0] == f[0];
        rf_waddr[f] = {load_slot[1], in_base + 6'(in_third)};
        rf_wdata[f] = {in_data, in_partner};
      end
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      load_slot <= '0;
      compute_slot <= '0;
      pull_slot <= '0;
    end else begin
      if (in_take && in_last) begin
        slot_state[load_slot] <= SLOT_LOADED;
        load_slot <= load_slot + 2'd1;
      end
      if (compute_start) begin
        slot_state[compute_slot] <= SLOT_BUSY;
      end
      if (compute_done) begin
        slot_state[compute_slot] <= SLOT_DONE;
        compute_slot <= compute_slot + 2'd1;
      end
      if (pull_take && pull_end) begin
        slot_state[pull_slot] <= SLOT_FREE;
        pull_slot <= pull_slot + 2'd1;
      end
    end
  end

  logic slot_tag_load;
  logic slot_tag_clk;

  assign slot_tag_load = in_take && in_first;

  clock_gate u_cg_slot_tag (
    .clk     (clk),
    .enable  (slot_tag_load),
    .scan_en (scan_en),
    .gclk    (slot_tag_clk)
  );

  always_ff @(posedge slot_tag_clk) begin
    slot_tag[load_slot] <= in_tag;
    slot_size[load_slot] <= in_size;
  end

  // interface rules: pulls only while a symbol is available, and in_last on
  // exactly the N-th sample of a symbol
  logic [6:0] in_index;

  assign in_index = 7'(in_base) * 7'd2 + (in_odd ? 7'd3 : 7'd0) + 7'(in_third);

  pull_when_available: assert property (
    @(posedge clk) disable iff (rst) out_req |-> out_avail
  ) else $error("out_req without out_avail");

  last_on_size: assert property (
    @(posedge clk) disable iff (rst) in_take |-> (in_last == (in_index == 7'((12 << in_size) - 1)))
  ) else $error("in_last does not match in_size");

  assign active = in_valid
               || compute_busy
               || !in_first
               || pull_valid_1
               || out_valid
               || slot_state[0] != SLOT_FREE
               || slot_state[1] != SLOT_FREE
               || slot_state[2] != SLOT_FREE
               || slot_state[3] != SLOT_FREE;

endmodule
