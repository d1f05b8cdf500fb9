// East LLR port: frame bookkeeping and the zero fill after a core reset
module dec_llr_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        east_rst,
  input  logic        core_rst_late,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        accepting,
  output logic [1:0]  fill,
  output logic        header_offered,
  output logic        busy,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic        llr_last,
  output logic [63:0] llr_data
);

  // A frame opens with its header, which gives its length, and closes with
  // its last word. A core reset in an open frame lets the port finish it with
  // zero words, and the core's next frame waits until then.
  logic        frame_open;
  logic [8:0]  remaining;
  logic        flushing;
  logic        flush_push;
  logic        core_push;
  logic        any_push;
  logic        word_last;
  logic [63:0] word;
  logic [11:0] header_length;
  logic [8:0]  frame_words;
  logic        head_new;
  logic [65:0] head;

  assign core_push = push && !core_rst_late && !flushing;
  assign flush_push = flushing && frame_open && fill != 2'd3;
  assign any_push = core_push || flush_push;
  assign word = flush_push ? 64'd0 : push_data;
  assign word_last = flush_push ? (remaining == 9'd1) : push_last;
  assign header_length = push_data[27:16];
  assign frame_words = 9'((header_length + 12'd7) >> 3);

  always_ff @(posedge clk) begin
    if (east_rst) begin
      frame_open <= 1'b0;
      remaining <= 9'd0;
      flushing <= 1'b0;
    end else begin
      if (core_rst_late && frame_open) begin
        flushing <= 1'b1;
      end
      if (any_push) begin
        if (!frame_open) begin
          frame_open <= 1'b1;
          remaining <= frame_words;
        end else begin
          remaining <= remaining - 9'd1;
          if (word_last) begin
            frame_open <= 1'b0;
            flushing <= 1'b0;
          end
        end
      end
    end
  end

  dec_out_queue #(.W(66)) u_queue (
    .clk       (clk),
    .rst       (east_rst),
    .scan_en   (scan_en),
    .push      (any_push),
    .push_data ({!frame_open, word_last && frame_open, word}),
    .drop      (1'b0),
    .ready     (llr_ready),
    .valid     (llr_valid),
    .data      (head),
    .fill      (fill),
    .head_new  (head_new)
  );

  assign llr_data = head[63:0];
  assign llr_last = llr_valid && head[64];
  assign header_offered = head_new && head[65];
  assign accepting = !flushing;
  assign busy = frame_open || flushing || fill != 2'd0;

endmodule
