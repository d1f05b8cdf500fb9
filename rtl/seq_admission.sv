// Admission of the ingest head's last symbol against the occasion latency bound.
// We keep the sum of the conservative costs of every admitted occasion that has
// no result yet, less the cycles the oldest of them has already worked, and let
// the head's last symbol in once that remainder plus the head's own cost fits.
// A cost at or above the bound lets the head in only once nothing is ahead.
module seq_admission #(
  parameter int BOUND = 20000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic [14:0] request_cost,
  input  logic        force_admit,
  input  logic        head_change,
  input  logic        head_ingesting,
  input  logic        retire,
  input  logic [14:0] retire_cost,
  output logic        admit
);

  logic [16:0] backlog;
  logic [15:0] elapsed;
  logic [2:0]  admitted;
  logic [16:0] remaining;
  logic [14:0] cost;
  logic        retired;
  logic [14:0] retired_cost;
  logic [16:0] limit;
  logic        fits;
  logic [1:0]  settle;
  logic        oldest_ingesting;
  logic [16:0] backlog_next;

  // While the only admitted occasion is still arriving, its work has not
  // started, so its clock stands still.
  assign oldest_ingesting = head_ingesting && admitted == 3'd1;

  assign admit = force_admit || (request && fits && settle == 2'd0);

  // The head's cost is taken from the register of the comparison, which the
  // settle time keeps in step with the head. Results are counted a cycle late.
  always_comb begin
    backlog_next = backlog;
    if (admit) begin
      backlog_next = backlog_next + {2'b00, cost};
    end
    if (retired) begin
      backlog_next = backlog_next - {2'b00, retired_cost};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= 1'b0;
      elapsed <= '0;
      admitted <= '0;
      remaining <= '0;
      fits <= 1'b0;
      settle <= 2'd3;
    end else begin
      retired <= retire;

      case ({admit, retired})
        2'b10: admitted <= admitted + 3'd1;
        2'b01: admitted <= admitted - 3'd1;
        default: admitted <= admitted;
      endcase

      // the oldest occasion's clock restarts at every result
      if (retired || (admit && admitted == 3'd0)) begin
        elapsed <= '0;
      end else if (admitted != 3'd0 && !oldest_ingesting && elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end

      if (backlog > {1'b0, elapsed}) begin
        remaining <= backlog - {1'b0, elapsed};
      end else begin
        remaining <= '0;
      end
      fits <= backlog == 17'd0 || remaining <= limit;

      // the comparison pipeline holds stale figures for three cycles after a change
      if (admit || retire || retired || head_change) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // The backlog changes only with an admission or a result, and the
  // result's cost is looked at only under retired.
  logic clk_backlog;
  logic clk_retired;

  clock_gate u_cg_backlog (
    .clk     (clk),
    .enable  (rst | admit | retired),
    .scan_en (scan_en),
    .gclk    (clk_backlog)
  );

  always_ff @(posedge clk_backlog) begin
    if (rst) begin
      backlog <= '0;
    end else begin
      backlog <= backlog_next;
    end
  end

  clock_gate u_cg_retired (
    .clk     (clk),
    .enable  (rst | retire),
    .scan_en (scan_en),
    .gclk    (clk_retired)
  );

  always_ff @(posedge clk_retired) begin
    if (rst) begin
      retired_cost <= '0;
    end else begin
      retired_cost <= retire_cost;
    end
  end

  // request_cost can change only in the cycle after a head change (the head
  // moving on or a cost being written), which sets settle to 3. So cost
  // needs an edge only while settle is 3, and limit one cycle later. Between
  // those edges both would reload the value they hold.
  logic clk_cost;

  clock_gate u_cg_cost (
    .clk     (clk),
    .enable  (rst | settle[1]),
    .scan_en (scan_en),
    .gclk    (clk_cost)
  );

  always_ff @(posedge clk_cost) begin
    if (rst) begin
      cost <= '0;
      limit <= '0;
    end else begin
      cost <= request_cost;
      if ({2'b00, cost} >= 17'(BOUND)) begin
        limit <= '0;
      end else begin
        limit <= 17'(BOUND) - {2'b00, cost};
      end
    end
  end

  // Closed gate: both registers already hold what they would load. Before
  // the first reset they hold no value, so unknown contents are left out.
  a_cost_settled: assert property (@(posedge clk) disable iff (rst)
    !settle[1] && !$isunknown({cost, limit}) |-> cost == request_cost
                   && limit == (({2'b00, cost} >= 17'(BOUND)) ? 17'd0 : 17'(BOUND) - {2'b00, cost}));

endmodule
