// Shift flush through every scan chain of the stitched netlist
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int PORTS = 8;
  localparam realtime HALF_PERIOD = 5ns;
  localparam logic [15:0] PATTERN = 16'b0110_1000_1111_0000;

  // tester side
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;

  // functional ports held quiet
  logic desc_valid;
  logic [63:0] desc_data;
  wire desc_ready;
  logic re_valid;
  logic [127:0] re_data;
  logic [15:0] re_tag;
  wire re_ready;
  wire uci_valid;
  wire [63:0] uci_data;
  logic uci_ready;
  wire llr_valid;
  wire [63:0] llr_data;
  wire llr_last;
  logic llr_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  pucch_rx dut (.*);

  logic tester_clock;
  always #(HALF_PERIOD) tester_clock = ~tester_clock;
  assign clk = tester_clock;
  assign reg_clk = tester_clock;

  int chains;
  int length [PORTS];
  bit inverted [PORTS];
  int compared [PORTS];
  int mismatches [PORTS];

  function automatic logic pattern_bit(int index);
    return PATTERN[15 - index % 16];
  endfunction

  // chain table, a line each: index, flops, 1 where the chain inverts
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_flush: no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_flush: cannot open %s", path);
    end
    chains = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain != chains || chain >= PORTS || flops < 1) begin
        $fatal(1, "scan_flush: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "scan_flush: no chains in %s", path);
    end
  endtask

  initial begin
    int longest;
    int shifts;
    int failed;
    logic expected;

    tester_clock = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    re_valid = 1'b0;
    re_data = '0;
    re_tag = '0;
    uci_ready = 1'b0;
    llr_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shifts = longest + 16;
    $display("scan_flush: %0d chains, longest %0d flops, %0d shifts", chains, longest, shifts);

    // The bit taken at edge n reaches scan_out after edge n + length - 1, so
    // we compare on the falling edge and drive the next bit there too.
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[chain] = pattern_bit(0);
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < chains; chain++) begin
        if (shift >= length[chain]) begin
          expected = pattern_bit(shift - length[chain]) ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_flush: chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, shift, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(shift);
      end
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string parity;
      parity = inverted[chain] ? ", inverted" : "";
      $display("scan_flush: chain %0d, %0d flops%s: %0d bits compared, %0d wrong",
               chain, length[chain], parity, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 17) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL: %0d of %0d chains", failed, chains);
      $error("scan flush failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
