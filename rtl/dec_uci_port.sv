// East UCI port; a core reset keeps only the word already offered
module dec_uci_port (
  input  logic          clk,
  input  logic          east_rst,
  input  logic          core_rst,
  input  logic          push,
  input  logic [63:0]   push_word,
  input  logic [1:0]    push_slot,
  output logic [1:0]    fill,
  output logic          offered,
  output logic [1:0]    offered_slot,
  output logic          busy,
  output logic          uci_valid,
  input  logic          uci_ready,
  output logic [63:0]   uci_data
);

  logic        head_new;
  logic [65:0] head;

  dec_out_queue #(.W(66)) u_queue (
    .clk       (clk),
    .rst       (east_rst),
    .push      (push && !core_rst),
    .push_data ({push_slot, push_word}),
    .drop      (core_rst),
    .ready     (uci_ready),
    .valid     (uci_valid),
    .data      (head),
    .fill      (fill),
    .head_new  (head_new)
  );

  assign uci_data = head[63:0];
  assign offered = head_new;
  assign offered_slot = head[65:64];
  assign busy = fill != 2'd0;

endmodule
