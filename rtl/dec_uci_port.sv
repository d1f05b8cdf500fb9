// East UCI port, which keeps only an offered word through a core reset
module dec_uci_port (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          east_rst,
  input  logic          core_rst_late,
  input  logic          push,
  input  logic [52:0]   push_word,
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
  logic [54:0] head;

  dec_out_queue #(.W(55)) u_queue (
    .clk       (clk),
    .rst       (east_rst),
    .scan_en   (scan_en),
    .push      (push && !core_rst_late),
    .push_data ({push_slot, push_word}),
    .drop      (core_rst_late),
    .ready     (uci_ready),
    .valid     (uci_valid),
    .data      (head),
    .fill      (fill),
    .head_new  (head_new)
  );

  // result word with its reserved bits
  assign uci_data = {5'd0, head[52:42], head[41:26], 5'd0, head[25:15], head[14:11], 1'b0,
                     head[10:0]};
  assign offered = head_new;
  assign offered_slot = head[54:53];
  assign busy = fill != 2'd0;

endmodule
