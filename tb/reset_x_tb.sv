// Four-state check after power-on reset: no control output may be unknown
`timescale 1ns/1ps
module reset_x_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         re_ready;
  logic         desc_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;
  logic         llr_valid;
  logic         llr_last;
  logic [63:0]  llr_data;
  logic         uci_valid;
  logic [63:0]  uci_data;
  int           errors = 0;

  always #0.508625 clk = ~clk;
  always #2.0345 reg_clk = ~reg_clk;

  pucch_rx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_valid   (1'b0),
    .re_ready   (re_ready),
    .re_data    (128'd0),
    .re_tag     (16'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'd0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b1),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .uci_valid  (uci_valid),
    .uci_ready  (1'b1),
    .uci_data   (uci_data)
  );

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      $display("reset_x: %s is unknown at %0t", name, $time);
      errors++;
    end
  endtask

  // both resets together for eight reg_clk cycles, as at power-on
  initial begin
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      expect_known("re_ready", re_ready);
      expect_known("desc_ready", desc_ready);
      expect_known("llr_valid", llr_valid);
      expect_known("llr_last", llr_last);
      expect_known("uci_valid", uci_valid);
      expect_known("reg_ack", reg_ack);
      expect_known("scan_out", ^scan_out);
    end
    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
