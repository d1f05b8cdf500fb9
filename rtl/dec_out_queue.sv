// Output register with a two-entry skid behind it
module dec_out_queue #(
  parameter int W = 66
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [W-1:0] push_data,
  input  logic         drop,
  input  logic         ready,
  output logic         valid,
  output logic [W-1:0] data,
  output logic [1:0]   fill,
  output logic         head_new
);

  // Entry 0 drives the port. Producers look only at the registered fill, and
  // both next states are formed ahead of the port's ready, which then only
  // picks one of them, so the late input meets a single mux level.
  logic [2:0]   entry_valid;
  logic [W-1:0] entry_data [3];
  logic [2:0]   hold_valid;
  logic [W-1:0] hold_data [3];
  logic [2:0]   pop_valid;
  logic [W-1:0] pop_data [3];

  // A drop keeps only a head that is still offered.
  always_comb begin
    hold_valid = entry_valid;
    hold_data = entry_data;
    if (drop) begin
      hold_valid[2:1] = 2'b00;
    end
    if (push) begin
      if (!hold_valid[0]) begin
        hold_valid[0] = 1'b1;
        hold_data[0] = push_data;
      end else if (!hold_valid[1]) begin
        hold_valid[1] = 1'b1;
        hold_data[1] = push_data;
      end else begin
        hold_valid[2] = 1'b1;
        hold_data[2] = push_data;
      end
    end
  end

  always_comb begin
    pop_valid = {1'b0, entry_valid[2:1]};
    pop_data[0] = entry_data[1];
    pop_data[1] = entry_data[2];
    pop_data[2] = entry_data[2];
    if (drop) begin
      pop_valid = 3'b000;
    end
    if (push) begin
      if (!pop_valid[0]) begin
        pop_valid[0] = 1'b1;
        pop_data[0] = push_data;
      end else if (!pop_valid[1]) begin
        pop_valid[1] = 1'b1;
        pop_data[1] = push_data;
      end else begin
        pop_valid[2] = 1'b1;
        pop_data[2] = push_data;
      end
    end
  end

  // the state after a transfer, which is the held state while the head is empty
  logic [2:0]   taken_valid;
  logic [W-1:0] taken_data [3];
  logic         taken_new;

  assign taken_valid = entry_valid[0] ? pop_valid : hold_valid;
  assign taken_data = entry_valid[0] ? pop_data : hold_data;
  assign taken_new = entry_valid[0] ? pop_valid[0] : hold_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 3'b000;
      head_new <= 1'b0;
    end else if (ready) begin
      entry_valid <= taken_valid;
      head_new <= taken_new;
    end else begin
      entry_valid <= hold_valid;
      head_new <= !entry_valid[0] && hold_valid[0];
    end
  end

  // The entries change only on a push or while the head is offered, and
  // they take no reset.
  logic data_load;
  logic data_clk;

  assign data_load = push || entry_valid[0];

  clock_gate u_cg_data (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (ready) begin
      entry_data <= taken_data;
    end else begin
      entry_data <= hold_data;
    end
  end

  assign valid = entry_valid[0];
  assign data = entry_data[0];
  assign fill = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);

endmodule
