// RE ring: eight word-interleaved banks, three readers with fixed fetch slots.
// A read is accepted only in its reader's slot and is registered at the ring's
// center. The bank is read in the next cycle, and its output passes the pair
// mux at the channel mouth and the 4:1 mux straight into that reader's
// serializer, which shifts out one antenna group per cycle. The ingest write
// takes its bank in any cycle in which no read uses it.
module re_ring
  import pucch_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en = 1'b0,

  input  logic                               wr_valid,
  input  logic [RING_AW-1:0]                 wr_addr,
  input  logic [RE_W-1:0]                    wr_data,
  output logic                               wr_ready,

  input  logic [READERS-1:0]                 rd_req_valid,
  input  logic [READERS-1:0][RING_AW-1:0]    rd_req_addr,
  input  logic [READERS-1:0][15:0]           rd_req_tag,
  output logic [READERS-1:0]                 rd_req_ready,

  output logic [READERS-1:0]                 smp_valid,
  output logic [READERS-1:0][1:0]            smp_ant,
  output logic [READERS-1:0][32*LANES-1:0]   smp_data,
  /* verilator lint_off MULTIDRIVEN */
  output logic [READERS-1:0][15:0]           smp_tag,
  /* verilator lint_on MULTIDRIVEN */
  output logic [READERS-1:0]                 smp_last
);

  localparam int GROUP_W = 32 * LANES;
  localparam int GROUPS = ANTENNAS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ROW_W = RING_AW - 3;

  // fetch slots
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // At two lanes the estimator and the residual path share slot 1. The
  // sequencer never runs them together, and should both ask, the residual
  // path wins because its reads are locked to the transform pulls.
  always_comb begin
    rd_req_ready = '0;
    if (LANES == 1) begin
      rd_req_ready[RD_EST] = slot == 2'd0;
      rd_req_ready[RD_COMB] = slot == 2'd1;
      rd_req_ready[RD_RESID] = slot == 2'd2;
    end else begin
      rd_req_ready[RD_COMB] = !slot[0];
      rd_req_ready[RD_RESID] = slot[0];
      rd_req_ready[RD_EST] = slot[0] & !rd_req_valid[RD_RESID];
    end
  end

  // request register
  logic [READERS-1:0] accept;
  logic               any_accept;
  logic [RING_AW-1:0] sel_addr;
  logic [15:0]        sel_tag;

  assign accept = rd_req_valid & rd_req_ready;
  assign any_accept = |accept;

  always_comb begin
    sel_addr = '0;
    sel_tag = '0;
    for (int r = 0; r < READERS; r++) begin
      sel_addr = sel_addr | ({RING_AW{accept[r]}} & rd_req_addr[r]);
      sel_tag = sel_tag | ({16{accept[r]}} & rd_req_tag[r]);
    end
  end

  logic [RING_BANKS-1:0] rq_read;
  logic [ROW_W-1:0]      rq_row;
  logic [2:0]            rq_bank;
  logic [READERS-1:0]    rq_reader;
  logic [15:0]           rq_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_read <= '0;
      rq_reader <= '0;
    end else begin
      for (int b = 0; b < RING_BANKS; b++) begin
        rq_read[b] <= any_accept & (sel_addr[2:0] == 3'(b));
      end
      rq_reader <= accept;
    end
  end

  always_ff @(posedge clk) begin
    rq_row <= sel_addr[RING_AW-1:3];
    rq_bank <= sel_addr[2:0];
    rq_tag <= sel_tag;
  end

  // bank access, a read winning its bank over the write
  logic [RING_BANKS-1:0]            bank_write;
  logic [RING_BANKS-1:0]            bank_ce;
  logic [RING_BANKS-1:0][ROW_W-1:0] bank_addr;
  logic [RING_BANKS-1:0][RE_W-1:0]  bank_rdata;

  assign wr_ready = !rq_read[wr_addr[2:0]];

  always_comb begin
    for (int b = 0; b < RING_BANKS; b++) begin
      bank_write[b] = wr_valid & (wr_addr[2:0] == 3'(b)) & !rq_read[b];
      bank_ce[b] = rq_read[b] | bank_write[b];
      bank_addr[b] = rq_read[b] ? rq_row : wr_addr[RING_AW-1:3];
    end
  end

  sram_256x128 u_bank0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (wr_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (wr_data),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[4]),
    .we    (bank_write[4]),
    .addr  (bank_addr[4]),
    .wdata (wr_data),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[5]),
    .we    (bank_write[5]),
    .addr  (bank_addr[5]),
    .wdata (wr_data),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[6]),
    .we    (bank_write[6]),
    .addr  (bank_addr[6]),
    .wdata (wr_data),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[7]),
    .we    (bank_write[7]),
    .addr  (bank_addr[7]),
    .wdata (wr_data),
    .rdata (bank_rdata[7])
  );

  // read data stage
  logic [READERS-1:0] rd_reader;
  logic [2:0]         rd_bank;
  logic [15:0]        rd_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_reader <= '0;
    end else begin
      rd_reader <= rq_reader;
    end
  end

  logic clk_read;

  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (rq_reader != '0),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_bank <= rq_bank;
    rd_tag <= rq_tag;
  end

  // bank mux: pair mux at each channel mouth, then the 4:1 mux at the center
  logic [3:0][RE_W-1:0] pair_data;
  logic [RE_W-1:0]      ring_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_data[p] = rd_bank[0] ? bank_rdata[2*p+1] : bank_rdata[2*p];
    end
  end

  assign ring_data = pair_data[rd_bank[2:1]];

  // read data taken only in the cycle after a read of its bank
  a_ring_read_data: assert property (@(posedge clk) disable iff (rst)
    (rd_reader != '0) |-> $past(bank_ce[rq_bank] && !bank_write[rq_bank]) && rd_bank == $past(rq_bank))
    else $error("re_ring: read data taken without a read of its bank");

  // serializers, which shift in zeros when idle and so stop toggling
  /* verilator lint_off MULTIDRIVEN */
  logic [READERS-1:0][RE_W-1:0]       shift;
  /* verilator lint_on MULTIDRIVEN */
  logic [READERS-1:0][GROUP_BITS-1:0] group;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= '0;
      group <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        if (rd_reader[r]) begin
          smp_valid[r] <= 1'b1;
          group[r] <= '0;
        end else if (smp_valid[r]) begin
          smp_valid[r] <= group[r] != GROUP_BITS'(GROUPS - 1);
          group[r] <= group[r] + 1'b1;
        end
      end
    end
  end

  // Every tag loads only with its word. Each serializer has a gate that is
  // open while it holds a word, so it still ends on zeros. The combiner's is
  // busy in about 59% of the workload's cycles, and its gate saves the rest.
  logic [READERS-1:0] clk_tag;
  logic [READERS-1:0] clk_shift;

  for (genvar r = 0; r < READERS; r++) begin : g_serializer
    clock_gate u_cg_tag (
      .clk     (clk),
      .enable  (rd_reader[r]),
      .scan_en (scan_en),
      .gclk    (clk_tag[r])
    );

    always_ff @(posedge clk_tag[r]) begin
      smp_tag[r] <= rd_tag;
    end

    clock_gate u_cg_shift (
      .clk     (clk),
      .enable  (rd_reader[r] | smp_valid[r]),
      .scan_en (scan_en),
      .gclk    (clk_shift[r])
    );

    always_ff @(posedge clk_shift[r]) begin
      if (rd_reader[r]) begin
        shift[r] <= ring_data;
      end else begin
        shift[r] <= shift[r] >> GROUP_W;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      smp_data[r] = shift[r][GROUP_W-1:0];
      smp_ant[r] = 2'(group[r] * LANES);
      smp_last[r] = smp_valid[r] & (group[r] == GROUP_BITS'(GROUPS - 1));
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(accept))
        else $error("re_ring: more than one read accepted in one cycle");
      if (LANES == 2) begin
        assert (!(rd_req_valid[RD_EST] & rd_req_valid[RD_RESID] & slot[0]))
          else $error("re_ring: estimator and residual path read in the same slot");
      end
    end
  end

endmodule
