// LLR store of polar occasions. Two 256x64 banks, word-interleaved, hold 512
// words as a circular store. Pass 1 of an occasion takes the next ceil(E/8)
// words, its pass 2 overwrites them, and they are freed as its frame is read
// out. A bank serves the LLR write first, then the reconstruction's read,
// then the frame read.
module dec_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // LLRs of polar passes, with their index in the pass
  input  logic        llr_valid,
  input  logic [1:0]  llr_count,
  input  logic [15:0] llr_data,
  input  logic [11:0] llr_index,
  input  logic        llr_last,
  input  logic [1:0]  llr_slot,
  input  logic        llr_pass_2,
  input  logic [8:0]  llr_words,
  output logic        stored,
  output logic [1:0]  stored_slot,
  output logic        stored_pass_2,

  // reads of the reconstruction
  input  logic        lrd_valid,
  input  logic [1:0]  lrd_slot,
  input  logic [8:0]  lrd_word,
  output logic        lrd_ready,
  output logic        lrd_rvalid,
  output logic [63:0] lrd_rdata,

  // frame reads into the LLR port
  input  logic        frame_start,
  input  logic [1:0]  frame_slot,
  input  logic [20:0] frame_header,
  input  logic [8:0]  frame_words,
  output logic        frame_busy,
  input  logic [1:0]  port_fill,
  input  logic        port_accepting,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last,

  output logic [9:0]  free_words,
  output logic        busy,

  // the two memory banks
  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][7:0]  bank_address,
  output logic [63:0]      bank_wdata,
  input  logic [1:0][63:0] bank_rdata
);

  // allocation
  logic [8:0] base [4];
  logic [9:0] alloc_pointer;
  logic [9:0] release_pointer;
  logic       allocate;
  logic [8:0] write_base;
  logic       base_clk;

  assign allocate = llr_valid && !llr_pass_2 && llr_index == 12'd0;
  assign write_base = allocate ? alloc_pointer[8:0] : base[llr_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 10'd0;
    end else if (allocate) begin
      alloc_pointer <= alloc_pointer + 10'(llr_words);
    end
  end

  clock_gate u_cg_base (
    .clk     (clk),
    .enable  (allocate),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base[llr_slot] <= alloc_pointer[8:0];
  end

  assign free_words = 10'd512 - (alloc_pointer - release_pointer);

  a_alloc_room: assert property (@(posedge clk) disable iff (rst)
    allocate |-> free_words >= 10'(llr_words))
    else $error("dec_store: %0d LLR words allocated with %0d free", llr_words, free_words);

  // Packing eight LLRs to a word. Every byte of a full word is written
  // before it completes, so the buffer is never cleared. Only the last word
  // of a pass has its bytes after the last LLR set to zero. A completed word
  // is written from the buffer in the next cycle, before the following LLRs
  // change it.
  logic [63:0] pack;
  logic [63:0] merged;
  logic [7:0]  last_mask;
  logic [7:0]  write_mask;
  logic        complete;
  logic [2:0]  byte_index;
  logic [2:0]  last_byte;
  logic        write_pending;
  logic        write_last;
  logic [8:0]  write_address;
  logic        pack_clk;
  logic        complete_clk;

  assign byte_index = llr_index[2:0];
  assign complete = llr_valid && (llr_last || byte_index + 3'(llr_count) == 3'd0);

  // Byte lanes are selected by comparison, not by a variable part-select,
  // so that every reader of the RTL builds the same merge.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (byte_index == 3'(b)) begin
        merged[8*b +: 8] = llr_data[7:0];
      end else if (llr_count == 2'd2 && {1'b0, byte_index} + 4'd1 == 4'(b)) begin
        merged[8*b +: 8] = llr_data[15:8];
      end else begin
        merged[8*b +: 8] = pack[8*b +: 8];
      end
    end
  end

  assign last_byte = byte_index + 3'(llr_count) - 3'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      last_mask[b] = !llr_last || 3'(b) <= last_byte;
    end
  end

  clock_gate u_cg_pack (
    .clk     (clk),
    .enable  (llr_valid),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_pending <= complete;
      write_last <= complete && llr_last;
    end
  end

  clock_gate u_cg_complete (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    write_mask <= last_mask;
    write_address <= write_base + llr_index[11:3];
    stored_slot <= llr_slot;
    stored_pass_2 <= llr_pass_2;
  end

  assign stored = write_last;

  // Reconstruction reads are taken into a request register and served from
  // there in the next cycle the bank is not written, which keeps the address
  // adder off the path to the macro.
  logic [8:0] lrd_address;
  logic       lrd_held;
  logic       lrd_take;
  logic       lrd_pending;
  logic       lrd_bank;

  assign lrd_ready = !lrd_held;
  assign lrd_take = lrd_held && !(write_pending && write_address[0] == lrd_address[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lrd_held <= 1'b0;
    end else if (lrd_valid && lrd_ready) begin
      lrd_held <= 1'b1;
    end else if (lrd_take) begin
      lrd_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lrd_valid && lrd_ready) begin
      lrd_address <= base[lrd_slot] + lrd_word;
    end
  end

  // frame read
  logic       reading;
  logic       header_due;
  logic [8:0] frame_address;
  logic [8:0] words_left;
  logic       credit;
  logic       frame_take;
  logic       frame_pending;
  logic       frame_pending_last;
  logic       frame_bank;
  logic       header_push;

  assign credit = port_accepting && (3'(port_fill) + 3'(frame_pending)) < 3'd3;
  assign header_push = header_due && credit;
  assign frame_take = reading && !header_due && credit
                      && !(write_pending && write_address[0] == frame_address[0])
                      && !(lrd_take && lrd_address[0] == frame_address[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      header_due <= 1'b0;
      release_pointer <= 10'd0;
    end else if (frame_start) begin
      reading <= 1'b1;
      header_due <= 1'b1;
    end else if (header_push) begin
      header_due <= 1'b0;
    end else if (frame_take) begin
      release_pointer <= release_pointer + 10'd1;
      if (words_left == 9'd1) begin
        reading <= 1'b0;
      end
    end
  end

  logic [20:0] header_word;
  logic [63:0] header;
  logic        header_clk;
  logic        frame_step;
  logic        frame_clk;

  clock_gate u_cg_header (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_word <= frame_header;
  end

  assign frame_step = frame_start || frame_take;

  clock_gate u_cg_frame (
    .clk     (clk),
    .enable  (frame_step),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (frame_start) begin
      frame_address <= base[frame_slot];
      words_left <= frame_words;
    end else begin
      frame_address <= frame_address + 9'd1;
      words_left <= words_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending <= 1'b0;
      lrd_pending <= 1'b0;
    end else begin
      frame_pending <= frame_take;
      lrd_pending <= lrd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      frame_pending_last <= words_left == 9'd1;
      frame_bank <= frame_address[0];
    end
    if (lrd_take) begin
      lrd_bank <= lrd_address[0];
    end
  end

  // banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_address[b] = frame_address[8:1];
      if (write_pending && write_address[0] == 1'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_address[b] = write_address[8:1];
      end else if (lrd_take && lrd_address[0] == 1'(b)) begin
        bank_ce[b] = 1'b1;
        bank_address[b] = lrd_address[8:1];
      end else if (frame_take && frame_address[0] == 1'(b)) begin
        bank_ce[b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_wdata[8*b +: 8] = write_mask[b] ? pack[8*b +: 8] : 8'd0;
    end
  end

  // The reconstruction takes the read data straight from the bank, in the
  // cycle after the access.
  assign lrd_rvalid = lrd_pending;
  assign lrd_rdata = bank_rdata[lrd_bank];

  // reconstruction read data
  a_lrd_read_data: assert property (@(posedge clk) disable iff (rst)
    lrd_pending |-> (lrd_bank ? $past(bank_ce[1] && !bank_we[1]) : $past(bank_ce[0] && !bank_we[0])))
    else $error("dec_store: reconstruction word taken without a read in the cycle before");

  // frame read data
  a_frame_read_data: assert property (@(posedge clk) disable iff (rst)
    frame_pending |-> (frame_bank ? $past(bank_ce[1] && !bank_we[1]) : $past(bank_ce[0] && !bank_we[0])))
    else $error("dec_store: frame word taken without a read in the cycle before");

  // into the port
  assign push = header_push || frame_pending;
  assign header = {36'd0, header_word[20:9], 7'd0, header_word[8:0]};
  assign push_data = frame_pending ? bank_rdata[frame_bank] : header;
  assign push_last = frame_pending && frame_pending_last;

  assign frame_busy = reading || frame_pending;
  assign busy = frame_busy || write_pending || lrd_held || lrd_pending;

endmodule
