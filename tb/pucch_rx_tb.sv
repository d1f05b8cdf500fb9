// Self-checking testbench of pucch_rx, driven by the case files of one run
`timescale 1ns/1ps
module pucch_rx_tb;

  // case file sizes
  localparam int MAX_OPS = 2048;
  localparam int MAX_DESCS = 256;
  localparam int MAX_RES = 32768;
  localparam int MAX_UCIS = 256;
  localparam int MAX_LLRS = 4096;

  // bounds of the specification
  localparam int INTERVAL_BOUND = 16128;
  localparam int LATENCY_BOUND = 20000;
  localparam int RETURN_BOUND = 12;

  // interval groups
  localparam int INTERVAL_RM = 1;
  localparam int INTERVAL_RM_HOPPING = 2;
  localparam int INTERVAL_MIXED = 3;

  // script operations
  localparam int OP_END = 'h00;
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ = 'h02;
  localparam int OP_WAIT = 'h03;
  localparam int OP_WAIT_COUNT = 'h04;
  localparam int OP_SIGNAL = 'h05;
  localparam int OP_CORE_RESET = 'h06;
  localparam int OP_REG_RESET = 'h07;
  localparam int OP_READY = 'h08;
  localparam int OP_WAIT_IDLE = 'h09;
  localparam int OP_FIGURES = 'h0A;
  localparam int OP_START_READ = 'h0B;
  localparam int OP_START_WRITE = 'h0C;
  localparam int OP_WAIT_ACCESS = 'h0D;
  localparam int OP_WAIT_DONE = 'h0E;
  localparam int OP_CHECK_MON = 'h0F;
  localparam int OP_CHECK_RESULTS = 'h10;
  localparam int OP_CHECK_OCC_LAST = 'h11;
  localparam int OP_CHECK_PORT = 'h12;
  localparam int OP_QUIET = 'h13;
  localparam int OP_WATCHDOG = 'h14;
  localparam int OP_KEEP = 'h15;
  localparam int OP_SAME = 'h16;
  localparam int OP_WAIT_VALID = 'h17;
  localparam int OP_CHECK_SPAN = 'h18;
  localparam int OP_SCAN_MODE = 'h19;
  localparam int OP_WAIT_RESULT = 'h1A;
  localparam int OP_SAME_LATENCY = 'h1B;
  localparam int OP_CHECK_CUT = 'h1C;

  // core reset flags
  localparam int RESET_ON_OFFER = 0;
  localparam int RESET_SHORT = 1;
  localparam int RESET_REGISTERS = 2;
  localparam int RESET_TAKE_UCI = 3;
  localparam int RESET_TIMED = 4;

  // counters that gates and waits refer to
  localparam int CNT_DESC_OFFERED = 0;
  localparam int CNT_DESC_TAKEN = 1;
  localparam int CNT_RE_TAKEN = 2;
  localparam int CNT_UCI = 3;
  localparam int CNT_LLR_WORDS = 4;
  localparam int CNT_LLR_FRAMES = 5;
  localparam int CNT_TOKEN = 6;
  localparam int CNT_CYCLE = 7;
  localparam int CNT_UCI_PHASE = 8;
  localparam int CNT_LLR_PHASE = 9;
  localparam int CNT_RE_PHASE = 10;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERIODIC = 3;

  // ports
  localparam int PORT_LLR = 0;
  localparam int PORT_UCI = 1;
  localparam int PORT_RE = 2;
  localparam int PORT_DESC = 3;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LLR_CFG = 12'h008;
  localparam logic [11:0] REG_DIAG_LOAD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_RESULTS = 12'h028;
  localparam logic [11:0] REG_MON_RETURN = 12'h030;
  localparam logic [11:0] REG_MON_OCC_LAST = 12'h034;
  localparam logic [11:0] REG_MON_OCC_WORST = 12'h038;

  // scan mode with functional clocks
  localparam string SCAN_CAPTURE_RUN = "reg_reset";
  localparam int ACCESS_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h5043_0301;
  localparam logic [31:0] DIAG_LOAD_RESET = 32'd16;
  localparam logic [31:0] LLR_CFG_RESET = 32'd4;
  localparam logic [31:0] DIAG_LOAD_PATTERN = 32'h0000_2A5C;

  // clocks
  real period_ns = 1.01725;
  real reg_period_ns = 4.069;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd phase, so its edges drift against clk.
  initial begin
    #(1.3337);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // design under test
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [127:0] re_data = '0;
  logic [15:0]  re_tag = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_out;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic         llr_last;
  logic [63:0]  llr_data;
  logic         uci_valid;
  logic         uci_ready = 1'b1;
  logic [63:0]  uci_data;

  pucch_rx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data    (re_data),
    .re_tag     (re_tag),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .uci_valid  (uci_valid),
    .uci_ready  (uci_ready),
    .uci_data   (uci_data)
  );

  // case data
  string test = "sizes";
  string folder;
  logic [127:0] ops_mem [MAX_OPS];
  logic [127:0] desc_mem [MAX_DESCS];
  logic [239:0] re_mem [MAX_RES];
  logic [127:0] uci_mem [MAX_UCIS];
  logic [127:0] llr_mem [MAX_LLRS];
  logic [31:0]  meta_mem [8];
  int ops_total;
  int desc_total;
  int re_total;
  int uci_total;
  int llr_total;
  bit loaded = 1'b0;
  int max_errors = 20;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_errors=%d", max_errors));
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < 8; i++) begin
      meta_mem[i] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    ops_total = int'(meta_mem[0]);
    desc_total = int'(meta_mem[1]);
    re_total = int'(meta_mem[2]);
    uci_total = int'(meta_mem[3]);
    llr_total = int'(meta_mem[4]);
    if (ops_total == 0 || ops_total > MAX_OPS || desc_total > MAX_DESCS || re_total > MAX_RES
        || uci_total > MAX_UCIS || llr_total > MAX_LLRS) begin
      $display("BENCH: case %s is missing or too large (%0d ops, %0d descriptors, %0d REs, %0d results, %0d LLR words)",
               test, ops_total, desc_total, re_total, uci_total, llr_total);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "ops.hex"}, ops_mem, 0, ops_total - 1);
    if (desc_total > 0) $readmemh({folder, "desc.hex"}, desc_mem, 0, desc_total - 1);
    if (re_total > 0) $readmemh({folder, "re.hex"}, re_mem, 0, re_total - 1);
    if (uci_total > 0) $readmemh({folder, "uci.hex"}, uci_mem, 0, uci_total - 1);
    if (llr_total > 0) $readmemh({folder, "llr.hex"}, llr_mem, 0, llr_total - 1);
    $display("BENCH: run %s, %0d descriptors, %0d REs, %0d results, %0d LLR words, clk %0.5f ns",
             test, desc_total, re_total, uci_total, llr_total, period_ns);
    loaded = 1'b1;
  end

  // shared state
  longint cycle = 0;
  int phase = 0;
  int token = 0;
  bit started = 1'b0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  longint last_progress = 0;
  longint watchdog_limit = 2000000;
  int stall_limit = 100000;
  int desc_offered = 0;
  int desc_taken = 0;
  int re_taken = 0;
  int uci_count = 0;
  int llr_words = 0;
  int llr_frames = 0;
  int results_base = 0;
  int uci_in_phase = 0;
  int re_in_phase = 0;
  int llr_in_phase = 0;
  bit finished = 1'b0;

  int op_index = 0;
  logic [31:0] kept_value;
  logic [31:0] pending_expected;
  logic [11:0] pending_address;
  bit pending_check = 1'b0;

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH: too many errors, stopping");
      finish_run();
    end
  endtask

  function automatic longint counter(input int kind);
    case (kind)
      CNT_DESC_OFFERED: return longint'(desc_offered);
      CNT_DESC_TAKEN: return longint'(desc_taken);
      CNT_RE_TAKEN: return longint'(re_taken);
      CNT_UCI: return longint'(uci_count);
      CNT_LLR_WORDS: return longint'(llr_words);
      CNT_LLR_FRAMES: return longint'(llr_frames);
      CNT_TOKEN: return longint'(token);
      CNT_UCI_PHASE: return longint'(uci_in_phase);
      CNT_RE_PHASE: return longint'(re_in_phase);
      CNT_LLR_PHASE: return longint'(llr_in_phase);
      default: return cycle;
    endcase
  endfunction

  // measurements
  longint last_re_cycle [MAX_UCIS];
  longint latency_of [MAX_UCIS];
  longint worst_latency = -1;
  longint last_latency = -1;
  bit last_measured = 1'b0;
  longint interval_worst [4];
  longint previous_offer = -1;
  longint re_take_cycle [MAX_RES];
  // An occasion cut short by a tag error: the cycle its mismatching RE was
  // taken, the span from there to the first offer of its UCI word, and how
  // many UCI words had been offered by then.
  longint cut_re_cycle [MAX_UCIS];
  longint count_re_cycle [MAX_UCIS];
  longint cut_span [MAX_UCIS];
  int cut_offers [MAX_UCIS];
  int uci_offers = 0;

  // output ready patterns
  int ready_mode [2] = '{READY_HIGH, READY_HIGH};
  int ready_level [2] = '{0, 0};
  logic [31:0] ready_state [2] = '{32'h1234_5678, 32'h8765_4321};

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic ready_next(input int port);
    ready_state[port] = xorshift(ready_state[port]);
    case (ready_mode[port])
      READY_HIGH:     return 1'b1;
      READY_LOW:      return 1'b0;
      READY_RANDOM:   return int'(ready_state[port][15:8]) < ready_level[port];
      default:        return ready_level[port] <= 1 || (cycle % longint'(ready_level[port])) == 0;
    endcase
  endfunction

  // RE and descriptor drivers
  int re_ptr = 0;
  int re_gap = 0;
  bit re_offered = 1'b0;
  int desc_ptr = 0;
  bit desc_offered_now = 1'b0;

  function automatic bit gate_open(input int kind, input longint value);
    return counter(kind) >= value;
  endfunction

  // output checkers
  int uci_ptr = 0;
  bit uci_pending = 1'b0;
  logic [63:0] uci_held;
  longint uci_offer_cycle = 0;
  bit uci_old_allowed = 1'b0;
  int llr_ptr = 0;
  bit llr_pending = 1'b0;
  logic [64:0] llr_held;
  bit llr_in_frame = 1'b0;
  bit llr_old_allowed = 1'b0;
  bit llr_cut = 1'b0;
  longint llr_offer_cycle = 0;
  longint header_offer [MAX_LLRS];

  initial begin
    for (int i = 0; i < MAX_UCIS; i++) begin
      last_re_cycle[i] = -1;
      latency_of[i] = -1;
      cut_re_cycle[i] = -1;
      count_re_cycle[i] = -1;
      cut_span[i] = -1;
    end
    for (int g = 0; g < 4; g++) begin
      interval_worst[g] = -1;
    end
    for (int i = 0; i < MAX_LLRS; i++) begin
      header_offer[i] = -1;
    end
    for (int i = 0; i < MAX_RES; i++) begin
      re_take_cycle[i] = -1;
    end
  end

  function automatic int uci_phase(input int index);
    return int'(uci_mem[index][127:120]);
  endfunction

  function automatic int llr_phase(input int index);
    return int'(llr_mem[index][127:120]);
  endfunction

  // A word of the phase that a core reset ended still left the block, so
  // its latency counts as the last one, as in MON_OCC_LAST.
  task automatic measure_old(input int index);
    if (last_re_cycle[index] < 0) return;
    latency_of[index] = uci_offer_cycle - last_re_cycle[index];
    last_latency = latency_of[index];
    last_measured = 1'b1;
    if (latency_of[index] > worst_latency) begin
      worst_latency = latency_of[index];
    end
    $display("BENCH: result %0d offered at cycle %0d, latency %0d", index, uci_offer_cycle,
             latency_of[index]);
  endtask

  task automatic check_uci(input logic [63:0] word);
    int index;
    int exact;
    int group;
    longint interval;
    if (uci_ptr < uci_total && uci_phase(uci_ptr) < phase) begin
      if (uci_old_allowed && word == uci_mem[uci_ptr][63:0]) begin
        $display("BENCH: result %0d, offered before the core reset, accepted at cycle %0d",
                 int'(uci_mem[uci_ptr][79:64]), cycle);
        uci_old_allowed = 1'b0;
        measure_old(int'(uci_mem[uci_ptr][79:64]));
        uci_ptr++;
        return;
      end
      while (uci_ptr < uci_total && uci_phase(uci_ptr) < phase) begin
        uci_ptr++;
      end
    end
    uci_old_allowed = 1'b0;
    if (uci_ptr >= uci_total || uci_phase(uci_ptr) > phase) begin
      fail($sformatf("UCI word %h with none expected", word));
      return;
    end
    index = int'(uci_mem[uci_ptr][79:64]);
    exact = int'(uci_mem[uci_ptr][95:80]);
    group = int'(uci_mem[uci_ptr][114:113]);
    if (word !== uci_mem[uci_ptr][63:0]) begin
      fail($sformatf("UCI word %0d is %h, expected %h (occ_id %0d status %0d payload %h/%h metric %0d)",
                     index, word, uci_mem[uci_ptr][63:0], word[7:0], word[10:8], word[26:16],
                     word[58:48], word[47:32]));
    end

    if (cut_re_cycle[index] >= 0) begin
      cut_span[index] = uci_offer_cycle - cut_re_cycle[index];
      cut_offers[index] = uci_offers;
      $display("BENCH: result %0d offered %0d cycles after its mismatching RE was taken", index,
               cut_span[index]);
    end

    // latency, and the exact figure of a reference occasion
    last_measured = last_re_cycle[index] >= 0;
    if (last_re_cycle[index] >= 0) begin
      latency_of[index] = uci_offer_cycle - last_re_cycle[index];
      last_latency = latency_of[index];
      if (latency_of[index] > worst_latency) begin
        worst_latency = latency_of[index];
      end
      if (uci_mem[uci_ptr][112] && latency_of[index] > LATENCY_BOUND) begin
        fail($sformatf("result %0d latency %0d cycles, bound %0d", index, latency_of[index],
                       LATENCY_BOUND));
      end
    end
    if (exact != 0 && latency_of[index] != longint'(exact)) begin
      fail($sformatf("reference result %0d latency %0d cycles, the schedule gives %0d", index,
                     latency_of[index], exact));
    end

    // interval to the previous result, where both are back-to-back full-size occasions
    interval = previous_offer >= 0 ? uci_offer_cycle - previous_offer : 0;
    if (group != 0) begin
      if (previous_offer < 0) begin
        fail($sformatf("result %0d has no previous result to measure its interval from", index));
      end else if (interval > INTERVAL_BOUND) begin
        fail($sformatf("results %0d and %0d: interval %0d cycles, bound %0d", index - 1, index,
                       interval, INTERVAL_BOUND));
      end
      if (interval > interval_worst[group]) begin
        interval_worst[group] = interval;
      end
    end
    $display("BENCH: result %0d, occ_id %0d, status %0d, offered at cycle %0d, %0d after the last, latency %0d",
             index, word[7:0], word[10:8], uci_offer_cycle, interval, latency_of[index]);
    previous_offer = uci_offer_cycle;
    check_frame_order(int'(uci_mem[uci_ptr][111:96]), index);
    uci_ptr++;
    uci_in_phase++;
  endtask

  // a polar occasion's frame must start no later than its UCI word
  task automatic check_frame_order(input int header, input int index);
    longint start;
    if (header == 16'hFFFF || header >= llr_total) return;
    start = header_offer[header];
    if (start < 0 && llr_ptr == header && (llr_pending || llr_valid === 1'b1)) begin
      start = llr_offer_cycle;
    end
    if (start < 0 || start > uci_offer_cycle) begin
      fail($sformatf("result %0d offered at cycle %0d before its LLR frame started", index,
                     uci_offer_cycle));
    end
  endtask

  task automatic check_llr(input logic [63:0] word, input logic last);
    bit header;
    bit expected_last;
    if (llr_ptr < llr_total && llr_phase(llr_ptr) < phase) begin
      if (llr_old_allowed) begin
        header = llr_mem[llr_ptr][113];
        expected_last = llr_mem[llr_ptr][112];
        if (!(word === llr_mem[llr_ptr][63:0] || (!header && word == 64'd0))) begin
          fail($sformatf("LLR word %0d of a frame cut by reset is %h, expected %h or zero",
                         llr_ptr, word, llr_mem[llr_ptr][63:0]));
        end
        if (last !== expected_last) begin
          fail($sformatf("llr_last %b on word %0d of a frame cut by reset, expected %b",
                         last, llr_ptr, expected_last));
        end
        llr_ptr++;
        if (expected_last) begin
          llr_old_allowed = 1'b0;
        end
        return;
      end
      while (llr_ptr < llr_total && llr_phase(llr_ptr) < phase) begin
        llr_ptr++;
      end
    end
    if (llr_ptr >= llr_total || llr_phase(llr_ptr) > phase) begin
      fail($sformatf("LLR word %h with none expected", word));
      return;
    end
    if (llr_cut && !llr_mem[llr_ptr][113] && word == 64'd0) begin
      // zero fill of a frame that a core reset cut
    end else if (word !== llr_mem[llr_ptr][63:0]) begin
      fail($sformatf("LLR word %0d (frame %0d) is %h, expected %h", llr_ptr,
                     int'(llr_mem[llr_ptr][95:64]), word, llr_mem[llr_ptr][63:0]));
    end
    if (last !== llr_mem[llr_ptr][112]) begin
      fail($sformatf("llr_last %b on LLR word %0d (frame %0d), expected %b", last, llr_ptr,
                     int'(llr_mem[llr_ptr][95:64]), llr_mem[llr_ptr][112]));
    end
    if (llr_mem[llr_ptr][113]) begin
      header_offer[llr_ptr] = llr_offer_cycle;
    end
    if (llr_mem[llr_ptr][112]) begin
      llr_cut = 1'b0;
    end
    llr_ptr++;
    llr_in_phase++;
  endtask

  function automatic bit outputs_done();
    int u;
    int l;
    u = uci_ptr;
    l = llr_ptr;
    while (u < uci_total && uci_phase(u) < phase) u++;
    while (l < llr_total && llr_phase(l) < phase) l++;
    return (u >= uci_total || uci_phase(u) > phase) && (l >= llr_total || llr_phase(l) > phase);
  endfunction

  // The ready flags come from flops, so they change only at rising edges of
  // clk, also when rst_n falls inside a cycle.
  realtime clk_edge_time = 0.0;

  always @(posedge clk) clk_edge_time = $realtime;

  always @(re_ready or desc_ready) begin
    if (started && $realtime != clk_edge_time) begin
      fail($sformatf("re_ready %b desc_ready %b changed %0d ps after the rising edge of clk",
                     re_ready, desc_ready, longint'(($realtime - clk_edge_time) * 1000.0)));
    end
  end

  // core clock domain: drivers, checkers and protocol rules
  always @(posedge clk) begin
    logic [239:0] re_entry;
    logic [127:0] desc_entry;
    cycle <= cycle + 1;

    // reset bookkeeping
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    // ports held in reset
    if (core_reset_edges >= 3) begin
      if (re_ready !== 1'b0) fail($sformatf("re_ready is %b in core reset", re_ready));
      if (desc_ready !== 1'b0) fail($sformatf("desc_ready is %b in core reset", desc_ready));
    end
    if (core_reset_edges >= 3 && !reg_rst_n && reg_reset_edges >= 3) begin
      if (llr_valid !== 1'b0) fail($sformatf("llr_valid is %b with both resets asserted", llr_valid));
      if (uci_valid !== 1'b0) fail($sformatf("uci_valid is %b with both resets asserted", uci_valid));
    end

    // control outputs known once out of power-on reset
    if (started) begin
      if ($isunknown({re_ready, desc_ready, llr_valid, uci_valid})) begin
        fail($sformatf("unknown control output: re_ready %b desc_ready %b llr_valid %b uci_valid %b",
                       re_ready, desc_ready, llr_valid, uci_valid));
      end
      if (llr_valid === 1'b1 && $isunknown({llr_last, llr_data})) fail("unknown LLR word");
      if (uci_valid === 1'b1 && $isunknown(uci_data)) fail("unknown UCI word");
    end

    // RE port
    if (re_offered && re_valid && re_ready === 1'b1) begin
      re_entry = re_mem[re_ptr];
      re_taken++;
      re_in_phase++;
      re_take_cycle[re_ptr] = cycle;
      last_progress = cycle;
      if (re_entry[216]) begin
        last_re_cycle[int'(re_entry[159:144])] = cycle;
      end
      if (re_entry[217]) begin
        cut_re_cycle[int'(re_entry[159:144])] = cycle;
      end
      if (re_entry[218]) begin
        count_re_cycle[int'(re_entry[159:144])] = cycle;
      end
      re_ptr++;
      re_offered = 1'b0;
    end
    if (re_offered && int'(re_mem[re_ptr][239:232]) < phase) begin
      re_offered = 1'b0;
      re_ptr++;
    end
    if (!re_offered) begin
      while (re_ptr < re_total && int'(re_mem[re_ptr][239:232]) < phase) begin
        re_ptr++;
      end
      if (started && re_ptr < re_total && int'(re_mem[re_ptr][239:232]) == phase && rst_n) begin
        re_entry = re_mem[re_ptr];
        if (gate_open(int'(re_entry[231:224]), longint'(re_entry[207:176]))) begin
          if (re_gap < int'(re_entry[175:160])) begin
            re_gap++;
          end else begin
            re_gap = 0;
            re_offered = 1'b1;
          end
        end
      end
    end
    re_valid <= re_offered;
    if (re_offered) begin
      re_tag <= re_mem[re_ptr][143:128];
      re_data <= re_mem[re_ptr][127:0];
    end

    // descriptor port
    if (desc_offered_now && desc_valid && desc_ready === 1'b1) begin
      desc_taken++;
      last_progress = cycle;
      desc_ptr++;
      desc_offered_now = 1'b0;
    end
    if (desc_offered_now && int'(desc_mem[desc_ptr][127:120]) < phase) begin
      desc_offered_now = 1'b0;
      desc_ptr++;
    end
    if (!desc_offered_now) begin
      while (desc_ptr < desc_total && int'(desc_mem[desc_ptr][127:120]) < phase) begin
        desc_ptr++;
      end
      if (started && desc_ptr < desc_total && int'(desc_mem[desc_ptr][127:120]) == phase && rst_n) begin
        desc_entry = desc_mem[desc_ptr];
        if (gate_open(int'(desc_entry[119:112]), longint'(desc_entry[95:64]))) begin
          desc_offered_now = 1'b1;
          desc_offered = desc_ptr + 1;
        end
      end
    end
    desc_valid <= desc_offered_now;
    if (desc_offered_now) begin
      desc_data <= desc_mem[desc_ptr][63:0];
    end

    // UCI port
    if (started) begin
      if (uci_pending && uci_valid !== 1'b1) begin
        fail("uci_valid dropped before uci_ready");
      end
      if (uci_pending && uci_valid === 1'b1 && uci_data !== uci_held) begin
        fail($sformatf("uci_data changed while waiting for uci_ready: %h to %h", uci_held, uci_data));
      end
      if (uci_valid === 1'b1 && !uci_pending) begin
        uci_offer_cycle = cycle;
        uci_offers++;
      end
      if (uci_valid === 1'b1 && uci_ready) begin
        uci_count++;
        last_progress = cycle;
        check_uci(uci_data);
        uci_pending = 1'b0;
      end else begin
        uci_pending = uci_valid === 1'b1;
        uci_held = uci_data;
      end
    end

    // LLR port
    if (started) begin
      if (llr_pending && llr_valid !== 1'b1) begin
        fail("llr_valid dropped before llr_ready");
      end
      if (llr_pending && llr_valid === 1'b1 && {llr_last, llr_data} !== llr_held) begin
        fail($sformatf("LLR word changed while waiting for llr_ready: %h to %h", llr_held,
                       {llr_last, llr_data}));
      end
      if (llr_valid === 1'b1 && !llr_pending) begin
        llr_offer_cycle = cycle;
      end
      if (llr_valid === 1'b1 && llr_ready) begin
        llr_words++;
        last_progress = cycle;
        check_llr(llr_data, llr_last);
        llr_in_frame = !llr_last;
        if (llr_last) begin
          llr_frames++;
        end
        llr_pending = 1'b0;
      end else begin
        llr_pending = llr_valid === 1'b1;
        llr_held = {llr_last, llr_data};
      end
    end

    llr_ready <= ready_next(PORT_LLR);
    uci_ready <= ready_next(PORT_UCI);

    // watchdogs
    if (started && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      finish_run();
    end
    if (started && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", stall_limit));
      finish_run();
    end
  end

  // register port
  int access_requested = 0;
  int access_done = 0;
  bit access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  bit access_abandoned;
  int reg_state = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (reg_reset_edges >= 3 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b in register-port reset", reg_ack));
    end
    if (started && reg_rst_n && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    if (!reg_rst_n) begin
      reg_req <= 1'b0;
      if (reg_state != 0) begin
        access_abandoned = 1'b1;
        access_done = access_requested;
      end
      reg_state = 0;
    end else begin
      case (reg_state)
        0: begin
          if (reg_ack === 1'b1) begin
            fail("reg_ack high without a request");
          end
          if (access_done != access_requested) begin
            reg_we <= access_we;
            reg_addr <= access_addr;
            reg_wdata <= access_we ? access_wdata : 32'd0;
            reg_req <= 1'b1;
            access_abandoned = 1'b0;
            reg_state = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            access_rdata = reg_rdata;
            reg_req <= 1'b0;
            reg_state = 2;
          end
        end
        default: begin
          if (reg_ack === 1'b1 && reg_rdata !== access_rdata && !access_we) begin
            fail($sformatf("reg_rdata changed while reg_ack was high: %h to %h", access_rdata, reg_rdata));
          end
          if (reg_ack === 1'b0) begin
            reg_state = 0;
            access_done = access_requested;
          end
        end
      endcase
    end
  end

  task automatic start_access(input bit we, input logic [11:0] address, input logic [31:0] data);
    while (access_done != access_requested) begin
      @(posedge clk);
    end
    access_we = we;
    access_addr = address;
    access_wdata = data;
    access_requested++;
  endtask

  task automatic wait_access();
    while (access_done != access_requested) begin
      @(posedge clk);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    start_access(1'b1, address, data);
    wait_access();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    start_access(1'b0, address, '0);
    wait_access();
    data = access_rdata;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    if (access_abandoned) begin
      fail($sformatf("read of %h abandoned by a register-port reset", address));
      return;
    end
    data = access_rdata;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // An access that gets no acknowledge ends the run here, because the script
  // would otherwise hang on it until the stall watchdog.
  task automatic timed_access(input bit we, input logic [11:0] address, input logic [31:0] data);
    longint deadline;
    start_access(we, address, data);
    deadline = cycle + ACCESS_LIMIT;
    while (access_done != access_requested && cycle < deadline) @(posedge clk);
    if (access_done != access_requested) begin
      fail($sformatf("no reg_ack within %0d cycles for a %0s of %h with scan_mode %b", ACCESS_LIMIT,
                     we ? "write" : "read", address, scan_mode));
      finish_run();
    end
  endtask

  task automatic timed_check(input logic [11:0] address, input logic [31:0] expected);
    timed_access(1'b0, address, '0);
    if (!finished) check_read(address, expected, 32'hFFFF_FFFF);
  endtask

  task automatic check_core_ready(input string when);
    if (desc_ready !== 1'b1) fail($sformatf("desc_ready is %b %0s", desc_ready, when));
  endtask

  // With scan_en low, scan mode runs on the functional clocks and takes each
  // reset straight from its pin, so the block must work as in func mode.
  task automatic scan_capture_check();
    $display("BENCH: scan_mode 1 with scan_en 0 from cycle %0d", cycle);

    // enter scan mode
    @(posedge clk);
    scan_mode <= 1'b1;
    repeat (8) @(posedge reg_clk);
    @(posedge clk);
    check_core_ready("in scan mode with both resets high");

    // register port
    timed_check(REG_ID, ID_VALUE);
    timed_access(1'b1, REG_DIAG_LOAD, DIAG_LOAD_PATTERN);
    timed_check(REG_DIAG_LOAD, DIAG_LOAD_PATTERN);

    // core reset alone
    core_reset(8);
    repeat (8) @(posedge clk);
    check_core_ready("after a core reset in scan mode");
    timed_check(REG_DIAG_LOAD, DIAG_LOAD_PATTERN);

    // register-port reset alone
    reg_reset(4);
    timed_check(REG_DIAG_LOAD, DIAG_LOAD_RESET);
    timed_check(REG_LLR_CFG, LLR_CFG_RESET);
    check_core_ready("after a register-port reset in scan mode");

    // back to func mode
    @(posedge clk);
    scan_mode <= 1'b0;
    repeat (8) @(posedge reg_clk);
    @(posedge clk);
    check_core_ready("after scan mode");
    timed_check(REG_ID, ID_VALUE);
    $display("BENCH: scan_mode 0 again at cycle %0d", cycle);
  endtask

  // reports
  task automatic report_state();
    $display("BENCH: ops at %0d of %0d, descriptors %0d/%0d taken, REs %0d/%0d taken, results %0d/%0d, LLR words %0d/%0d, phase %0d",
             op_index, ops_total, desc_taken, desc_total, re_taken, re_total, uci_ptr, uci_total,
             llr_ptr, llr_total, phase);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    report_state();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core reset: at release, a word or frame still offered may finish.
  // With an offset, rst_n falls that many ps after a rising edge of clk.
  // With on_offer, that edge is the one that starts the first cycle of a
  // new UCI word, or the later-th edge after it. With the timed flag, the
  // reset's first edge is the one at which result later[15:0] would first
  // be offered if it had the latency of result later[31:16]. With take_uci,
  // uci_ready is high at the reset's first edge. A short reset rises the
  // same offset after its last edge, so that in scan mode it is high at
  // exactly that many edges.
  task automatic core_reset(input int edges, input int offset_ps = 0,
                            input logic [31:0] flags = '0, input logic [31:0] later = '0);
    bit was_offered;
    longint target;
    int result;
    int model;
    @(posedge clk);
    if (offset_ps > 0) #(offset_ps / 1000.0);
    if (flags[RESET_ON_OFFER]) begin
      was_offered = uci_valid === 1'b1;
      while (was_offered || uci_valid !== 1'b1) begin
        was_offered = uci_valid === 1'b1;
        @(posedge clk);
        if (offset_ps > 0) #(offset_ps / 1000.0);
      end
      repeat (int'(later)) begin
        @(posedge clk);
        if (offset_ps > 0) #(offset_ps / 1000.0);
      end
    end

    // edge from a latency measured at the ports
    if (flags[RESET_TIMED]) begin
      result = int'(later[15:0]);
      model = int'(later[31:16]);
      while (last_re_cycle[result] < 0) begin
        @(posedge clk);
        if (offset_ps > 0) #(offset_ps / 1000.0);
      end
      target = last_re_cycle[result] + latency_of[model] - 1;
      if (latency_of[model] < 0 || cycle > target) begin
        fail($sformatf("core reset timed from result %0d with the latency of result %0d: cycle %0d has passed",
                       result, model, target));
      end
      while (cycle < target) begin
        @(posedge clk);
        if (offset_ps > 0) #(offset_ps / 1000.0);
      end
    end

    // uci_ready rises at the edge before the reset's first edge
    if (flags[RESET_TAKE_UCI]) begin
      ready_mode[PORT_UCI] = READY_HIGH;
      @(posedge clk);
      if (offset_ps > 0) #(offset_ps / 1000.0);
    end

    if (offset_ps > 0) begin
      rst_n = 1'b0;
      if (flags[RESET_REGISTERS]) reg_rst_n = 1'b0;
      $display("BENCH: rst_n falls %0d ps after the edge of cycle %0d, re_valid %b re_ready %b uci_valid %b",
               offset_ps, cycle, re_valid, re_ready, uci_valid);
    end else begin
      rst_n <= 1'b0;
    end
    llr_cut = 1'b1;
    $display("BENCH: core reset at cycle %0d, %0s", cycle,
             llr_in_frame ? "in mid LLR frame" : "between LLR frames");
    repeat (edges) @(posedge clk);
    if (flags[RESET_SHORT] && offset_ps > 0) begin
      #(offset_ps / 1000.0);
      rst_n = 1'b1;
      if (flags[RESET_REGISTERS]) reg_rst_n = 1'b1;
    end else begin
      rst_n <= 1'b1;
    end
    if (flags[RESET_REGISTERS]) begin
      results_base = uci_count;
    end
    phase++;
    uci_in_phase = 0;
    re_in_phase = 0;
    llr_in_phase = 0;
    uci_old_allowed = uci_pending || uci_valid === 1'b1;
    llr_old_allowed = llr_in_frame || llr_pending || llr_valid === 1'b1;
    llr_cut = llr_old_allowed;
    last_progress = cycle;
  endtask

  task automatic reg_reset(input int edges);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (edges) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    results_base = uci_count;
  endtask

  task automatic figures(input logic [31:0] flags);
    logic [31:0] value;
    longint interval;
    reg_read(REG_MON_RETURN, value);
    if (value[31]) fail($sformatf("MON_RETURN sticky bit set, worst %0d", value[15:0]));
    if (int'(value[15:0]) > RETURN_BOUND) fail($sformatf("return latency %0d, bound %0d", value[15:0], RETURN_BOUND));
    interval = -1;
    for (int g = 1; g < 4; g++) begin
      if (interval_worst[g] > interval) interval = interval_worst[g];
    end
    if (flags[0]) begin
      $display("FIGURE occasion_interval_cycles %0d", interval);
      $display("FIGURE occasion_latency_cycles %0d", worst_latency);
      $display("FIGURE return_latency_cycles %0d", value[15:0]);
      $display("BENCH: interval of Reed-Muller occasions without hopping %0d, with hopping %0d, of polar and mixed ones %0d cycles",
               interval_worst[INTERVAL_RM], interval_worst[INTERVAL_RM_HOPPING], interval_worst[INTERVAL_MIXED]);
      if (interval < 0) fail("no interval measured");
    end else begin
      $display("BENCH: worst occasion latency %0d cycles, worst return latency %0d cycles",
               worst_latency, value[15:0]);
    end
    if (flags[1]) begin
      if (value[15:0] == 16'd0) fail("MON_RETURN holds no measurement after residual passes");
      reg_read(REG_MON_OCC_WORST, value);
      if (worst_latency >= 0 && longint'(value[15:0]) != worst_latency) begin
        fail($sformatf("MON_OCC_WORST %0d against %0d measured at the ports", value[15:0], worst_latency));
      end
      if (value[31] !== (worst_latency > LATENCY_BOUND)) begin
        fail($sformatf("MON_OCC_WORST sticky bit %b with worst %0d", value[31], worst_latency));
      end
      reg_read(REG_MON_OCC_LAST, value);
      if (last_measured && longint'(value[15:0]) != last_latency) begin
        fail($sformatf("MON_OCC_LAST %0d against %0d measured at the ports", value[15:0], last_latency));
      end
    end
  endtask

  task automatic check_monitors();
    logic [31:0] value;
    reg_read(REG_MON_RETURN, value);
    if (value[30:16] != 0 || value[31] !== (value[15:0] > RETURN_BOUND)) begin
      fail($sformatf("MON_RETURN reads %h: sticky bit disagrees with the value", value));
    end
    reg_read(REG_MON_OCC_WORST, value);
    if (value[30:16] != 0 || value[31] !== (value[15:0] > LATENCY_BOUND)) begin
      fail($sformatf("MON_OCC_WORST reads %h: sticky bit disagrees with the value", value));
    end
    reg_read(REG_STATUS, value);
    if (value[31:4] != 0 || value[3:1] > 3'd4 || (value[0] && value[3:1] != 0)) begin
      fail($sformatf("STATUS reads %h: idle with descriptors queued, or more than four", value));
    end
  endtask

  // script
  initial begin
    logic [127:0] entry;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    longint deadline;
    longint cut_first;
    longint cut_last;
    longint cut_offer;

    // power-on reset: both resets together, outputs idle
    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait (loaded);
    repeat (8) @(posedge reg_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge clk);
    started = 1'b1;
    last_progress = cycle;

    for (op_index = 0; op_index < ops_total; op_index++) begin
      entry = ops_mem[op_index];
      code = entry[127:120];
      a = entry[119:96];
      b = entry[95:64];
      c = entry[63:32];
      d = entry[31:0];
      case (int'(code))
        OP_WRITE: begin
          reg_write(a[11:0], b);
        end
        OP_READ: begin
          reg_read(a[11:0], value);
          check_read(a[11:0], b, c);
        end
        OP_START_READ: begin
          start_access(1'b0, a[11:0], '0);
          pending_expected = b;
          pending_address = a[11:0];
          pending_check = 1'b1;
        end
        OP_START_WRITE: begin
          start_access(1'b1, a[11:0], b);
          pending_check = 1'b0;
        end
        OP_WAIT_ACCESS: begin
          wait_access();
          if (pending_check) begin
            check_read(pending_address, pending_expected, 32'hFFFF_FFFF);
          end
          pending_check = 1'b0;
        end
        OP_WAIT: begin
          repeat (int'(a)) @(posedge clk);
        end
        OP_WAIT_COUNT: begin
          while (counter(int'(a)) < longint'(b)) @(posedge clk);
        end
        OP_SIGNAL: begin
          token++;
        end
        OP_CORE_RESET: begin
          core_reset(int'(a), int'(b), c, d);
        end
        OP_REG_RESET: begin
          reg_reset(int'(a));
        end
        OP_READY: begin
          ready_mode[a] = int'(b);
          ready_level[a] = int'(c);
          if (d != 0) ready_state[a] = d;
        end
        OP_WAIT_IDLE: begin
          value = '0;
          for (int tries = 0; tries < 20000 && !value[0]; tries++) begin
            reg_read(REG_STATUS, value);
          end
          if (!value[0]) fail("STATUS never read idle");
        end
        OP_WAIT_DONE: begin
          while (!outputs_done()) @(posedge clk);
        end
        OP_FIGURES: begin
          figures(b);
        end
        OP_CHECK_MON: begin
          check_monitors();
        end
        OP_CHECK_RESULTS: begin
          reg_read(REG_RESULTS, value);
          if (int'(value[15:0]) != ((uci_count - results_base) & 16'hFFFF)) begin
            fail($sformatf("RESULTS reads %0d, %0d results sent", value[15:0], uci_count - results_base));
          end
        end
        OP_CHECK_OCC_LAST: begin
          reg_read(REG_MON_OCC_LAST, value);
          if (last_latency >= 0 && longint'(value[15:0]) != last_latency) begin
            fail($sformatf("MON_OCC_LAST %0d against %0d measured at the ports", value[15:0], last_latency));
          end
        end
        OP_CHECK_CUT: begin
          // MON_OCC_LAST of an occasion that a tag error ended counts from the
          // earlier of the cycle the error is found, b to c cycles after its
          // mismatching RE was taken, and the cycle the port took the RE that
          // completes its count. It is read before any later UCI word is
          // offered, or the check fails.
          while (cut_span[int'(a)] < 0 && !finished) @(posedge clk);
          reg_read(REG_MON_OCC_LAST, value);
          if (cut_span[int'(a)] < 0) begin
            fail($sformatf("result %0d: no UCI word after its mismatching RE", a));
          end else if (uci_offers != cut_offers[int'(a)]) begin
            fail($sformatf("result %0d: another UCI word was offered before MON_OCC_LAST was read", a));
          end else begin
            cut_first = cut_re_cycle[int'(a)] + longint'(b);
            cut_last = cut_re_cycle[int'(a)] + longint'(c);
            if (count_re_cycle[int'(a)] >= 0 && count_re_cycle[int'(a)] < cut_first) begin
              cut_first = count_re_cycle[int'(a)];
            end
            if (count_re_cycle[int'(a)] >= 0 && count_re_cycle[int'(a)] < cut_last) begin
              cut_last = count_re_cycle[int'(a)];
            end
            cut_offer = cut_re_cycle[int'(a)] + cut_span[int'(a)];
            $display("BENCH: MON_OCC_LAST %0d after result %0d: its count started %0d cycles after the mismatching RE was taken (the RE completing its count: %0d)",
                     value[15:0], a, cut_offer - longint'(value[15:0]) - cut_re_cycle[int'(a)],
                     count_re_cycle[int'(a)] < 0 ? -1 : count_re_cycle[int'(a)] - cut_re_cycle[int'(a)]);
            if (longint'(value[15:0]) > cut_offer - cut_first || longint'(value[15:0]) < cut_offer - cut_last) begin
              fail($sformatf("MON_OCC_LAST %0d after result %0d, whose count should start %0d to %0d cycles after its mismatching RE was taken",
                             value[15:0], a, cut_first - cut_re_cycle[int'(a)],
                             cut_last - cut_re_cycle[int'(a)]));
            end
          end
        end
        OP_CHECK_PORT: begin
          if (int'(a) == PORT_DESC && desc_ready !== b[0]) fail($sformatf("desc_ready is %b, expected %b", desc_ready, b[0]));
          if (int'(a) == PORT_RE && re_ready !== b[0]) fail($sformatf("re_ready is %b, expected %b", re_ready, b[0]));
        end
        OP_QUIET: begin
          repeat (int'(a)) begin
            @(posedge clk);
            if (llr_valid !== 1'b0 || uci_valid !== 1'b0) fail("output offered while the block should be quiet");
          end
        end
        OP_WAIT_VALID: begin
          while (!(int'(a) == PORT_UCI ? uci_valid === 1'b1 : llr_valid === 1'b1)) @(posedge clk);
        end
        OP_KEEP: begin
          reg_read(a[11:0], kept_value);
        end
        OP_SAME: begin
          reg_read(a[11:0], value);
          if (value !== kept_value) begin
            fail($sformatf("register %h changed from %h to %h, with no event that may change it",
                           a[11:0], kept_value, value));
          end
        end
        OP_CHECK_SPAN: begin
          while (re_ptr <= int'(b) && !finished) @(posedge clk);
          if (a >= MAX_RES || b >= MAX_RES || re_take_cycle[a] < 0 || re_take_cycle[b] < 0) begin
            fail($sformatf("RE %0d or RE %0d never taken", a, b));
          end else begin
            value = 32'(re_take_cycle[b] - re_take_cycle[a]);
            $display("BENCH: REs %0d and %0d taken %0d cycles apart, %0d to %0d allowed", a, b,
                     value, c, d);
            if (value < c || value > d) begin
              fail($sformatf("RE %0d taken %0d cycles after RE %0d, expected %0d to %0d", b, value,
                             a, c, d));
            end
          end
        end
        OP_SCAN_MODE: begin
          @(posedge clk);
          scan_mode <= a[0];
          repeat (8) @(posedge reg_clk);
          @(posedge clk);
          $display("BENCH: scan_mode %0d with scan_en 0 from cycle %0d", a[0], cycle);
        end
        OP_WAIT_RESULT: begin
          deadline = cycle + longint'(b);
          while (latency_of[int'(a)] < 0 && !finished) begin
            if (last_re_cycle[int'(a)] >= 0) deadline = last_re_cycle[int'(a)] + longint'(b);
            if (cycle > deadline) begin
              if (last_re_cycle[int'(a)] >= 0) begin
                fail($sformatf("result %0d: no UCI word within %0d cycles of its last RE", a, b));
              end else begin
                fail($sformatf("result %0d: last RE not taken within %0d cycles", a, b));
              end
              finish_run();
            end
            @(posedge clk);
          end
          if (latency_of[int'(a)] > longint'(b)) begin
            fail($sformatf("result %0d latency %0d cycles, bound %0d", a, latency_of[int'(a)], b));
          end
        end
        OP_SAME_LATENCY: begin
          if (latency_of[int'(a)] < 0 || latency_of[int'(a)] != latency_of[int'(b)]) begin
            fail($sformatf("result %0d latency %0d, result %0d of the same timing %0d",
                           a, latency_of[int'(a)], b, latency_of[int'(b)]));
          end
        end
        OP_WATCHDOG: begin
          watchdog_limit = longint'(a) * 16;
          if (b != 0) stall_limit = int'(b);
        end
        default: begin
          // end of the script: every expected output, then nothing more
          while (!outputs_done()) @(posedge clk);
          deadline = cycle + 3000;
          while (cycle < deadline) @(posedge clk);
          if (desc_ptr < desc_total) fail($sformatf("%0d descriptors never taken", desc_total - desc_ptr));
          if (re_ptr < re_total) fail($sformatf("%0d REs never taken", re_total - re_ptr));
          $display("BENCH: %0d results and %0d LLR words checked in %0d cycles", uci_count, llr_words, cycle);
          if (test == SCAN_CAPTURE_RUN) scan_capture_check();
          finish_run();
        end
      endcase
    end
    finish_run();
  end

endmodule
