// Unit bench of the register port: both clocks, both resets, map and races
module reg_bridge_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real  period_ns = 1.01725;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #0.731ns;
    forever #2.0345ns reg_clk = ~reg_clk;
  end

  logic        core_rst;
  logic        reg_side_rst;
  logic        regc_rst;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0]  cfg_group;
  logic [9:0]  cfg_n_id;
  logic [2:0]  cfg_llr_shift;
  logic [15:0] cfg_diag_load;
  logic [23:0] cfg_phi12;
  logic [47:0] cfg_phi24;
  logic        st_idle = 1'b1;
  logic [2:0]  st_queue = '0;
  logic        ev_malformed = 1'b0;
  logic        ev_unsupported = 1'b0;
  logic        ev_tag_error = 1'b0;
  logic        ev_discard = 1'b0;
  logic        ev_result = 1'b0;
  logic        mon_ret_valid = 1'b0;
  logic [15:0] mon_ret_value = '0;
  logic        mon_occ_valid = 1'b0;
  logic [15:0] mon_occ_value = '0;

  reset_sync u_rst_core (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst(core_rst));

  logic [1:0] core_rst_stage;
  logic       core_rst_late;

  always @(posedge clk) core_rst_stage <= {core_rst_stage[0], core_rst};
  assign core_rst_late = core_rst_stage[1];
  reset_sync u_rst_reg (.clk(reg_clk), .rst_n(reg_rst_n), .scan_mode(1'b0), .rst(reg_side_rst));
  reset_sync u_rst_regc (.clk(clk), .rst_n(reg_rst_n), .scan_mode(1'b0), .rst(regc_rst));

  reg_bridge dut (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_side_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .core_rst_late  (core_rst_late),
    .regc_rst       (regc_rst),
    .cfg_group      (cfg_group),
    .cfg_n_id       (cfg_n_id),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_diag_load  (cfg_diag_load),
    .cfg_phi12      (cfg_phi12),
    .cfg_phi24      (cfg_phi24),
    .st_idle        (st_idle),
    .st_queue       (st_queue),
    .ev_malformed   (ev_malformed),
    .ev_unsupported (ev_unsupported),
    .ev_tag_error   (ev_tag_error),
    .ev_discard     (ev_discard),
    .ev_result      (ev_result),
    .mon_ret_valid  (mon_ret_valid),
    .mon_ret_value  (mon_ret_value),
    .mon_occ_valid  (mon_occ_valid),
    .mon_occ_value  (mon_occ_value)
  );

  int errors = 0;

  task automatic fail(string what);
    $display("ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  // four-phase access on reg_clk
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge reg_clk);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) fail($sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (reg_ack && reg_rdata != rdata) fail("read data changed while acknowledged");
    end while (reg_ack && wait_cycles < 200);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    if (value !== expected) fail($sformatf("read %h gave %h, expected %h", addr, value, expected));
  endtask

  // one-cycle event pulses in the core domain
  typedef enum {EV_MALFORMED, EV_UNSUPPORTED, EV_TAG_ERROR, EV_DISCARD, EV_RESULT} event_t;

  task automatic core_pulse(input event_t which);
    @(posedge clk);
    case (which)
      EV_MALFORMED: ev_malformed <= 1'b1;
      EV_UNSUPPORTED: ev_unsupported <= 1'b1;
      EV_TAG_ERROR: ev_tag_error <= 1'b1;
      EV_DISCARD: ev_discard <= 1'b1;
      default: ev_result <= 1'b1;
    endcase
    @(posedge clk);
    ev_malformed <= 1'b0;
    ev_unsupported <= 1'b0;
    ev_tag_error <= 1'b0;
    ev_discard <= 1'b0;
    ev_result <= 1'b0;
  endtask

  // Returns in the middle of the cycle in which the core side performs the
  // access, so that a signal set now is seen together with the write.
  task automatic wait_access_cycle();
    do begin
      @(negedge clk);
    end while (!dut.u_file.access);
  endtask

  task automatic measure_return(input logic [15:0] value);
    @(posedge clk);
    mon_ret_valid <= 1'b1;
    mon_ret_value <= value;
    @(posedge clk);
    mon_ret_valid <= 1'b0;
  endtask

  task automatic measure_occasion(input logic [15:0] value);
    @(posedge clk);
    mon_occ_valid <= 1'b1;
    mon_occ_value <= value;
    @(posedge clk);
    mon_occ_valid <= 1'b0;
  endtask

  task automatic check_reset_values();
    check_read(12'h000, 32'h5043_0301);
    check_read(12'h004, 32'h0);
    check_read(12'h008, 32'h4);
    check_read(12'h00c, 32'd16);
    check_read(12'h010, 32'h0);
    check_read(12'h014, 32'h0);
    check_read(12'h018, 32'h0);
    check_read(12'h024, 32'h0);
    check_read(12'h028, 32'h0);
    check_read(12'h030, 32'h0);
    check_read(12'h034, 32'h0);
    check_read(12'h038, 32'h0);
  endtask

  initial begin
    logic [31:0] value;

    // both resets together at power-on
    repeat (8) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);

    check_reset_values();
    st_queue = 3'd3;
    st_idle = 1'b0;
    check_read(12'h020, 32'h6);
    st_queue = 3'd0;
    st_idle = 1'b1;
    check_read(12'h020, 32'h1);

    // configuration registers, byte address bits 1:0 ignored
    write(12'h004, 32'hffff_ffff);
    check_read(12'h004, 32'h03ff_001f);
    if (cfg_group != 5'h1f || cfg_n_id != 10'h3ff) fail("CELL outputs");
    write(12'h007, 32'h0215_0011);
    check_read(12'h004, 32'h0215_0011);
    write(12'h008, 32'h0000_0003);
    check_read(12'h008, 32'h3);
    if (cfg_llr_shift != 3'd3) fail("LLR_CFG output");
    write(12'h00c, 32'h1234_abcd);
    check_read(12'h00c, 32'h0000_abcd);
    if (cfg_diag_load != 16'habcd) fail("DIAG_LOAD output");
    write(12'h010, 32'hfedc_ba98);
    check_read(12'h010, 32'h00dc_ba98);
    write(12'h014, 32'h1357_9bdf);
    write(12'h018, 32'hffff_2468);
    check_read(12'h014, 32'h1357_9bdf);
    check_read(12'h018, 32'h0000_2468);
    if (cfg_phi12 != 24'hdc_ba98 || cfg_phi24 != 48'h2468_1357_9bdf) fail("PHI outputs");

    // read-only and unused addresses
    write(12'h000, 32'h0);
    check_read(12'h000, 32'h5043_0301);
    write(12'h01c, 32'hffff_ffff);
    check_read(12'h01c, 32'h0);
    write(12'hffc, 32'hffff_ffff);
    check_read(12'hffc, 32'h0);
    check_read(12'h800, 32'h0);

    // error bits, sticky until written with 1
    core_pulse(EV_MALFORMED);
    core_pulse(EV_DISCARD);
    check_read(12'h024, 32'h9);
    write(12'h024, 32'h1);
    check_read(12'h024, 32'h8);
    core_pulse(EV_UNSUPPORTED);
    core_pulse(EV_TAG_ERROR);
    check_read(12'h024, 32'hE);
    write(12'h024, 32'hf);
    check_read(12'h024, 32'h0);

    // a clearing write and an event on the same bit: the bit stays set
    fork
      write(12'h024, 32'h4);
      begin
        wait_access_cycle();
        ev_tag_error = 1'b1;
        @(negedge clk);
        ev_tag_error = 1'b0;
      end
    join
    check_read(12'h024, 32'h4);
    write(12'h024, 32'h4);
    check_read(12'h024, 32'h0);

    // results counter
    repeat (5) core_pulse(EV_RESULT);
    check_read(12'h028, 32'd5);

    // return monitor: worst value and the sticky bound flag
    measure_return(16'd9);
    measure_return(16'd11);
    measure_return(16'd10);
    check_read(12'h030, 32'd11);
    measure_return(16'd13);
    check_read(12'h030, 32'h8000_000d);
    write(12'h030, 32'h0000_0000);
    check_read(12'h030, 32'h8000_000d);
    write(12'h030, 32'h8000_0000);
    check_read(12'h030, 32'h0);

    // a clear and a measurement in one cycle: the clear goes first
    measure_return(16'd20);
    fork
      write(12'h030, 32'h8000_0000);
      begin
        wait_access_cycle();
        mon_ret_value = 16'd7;
        mon_ret_valid = 1'b1;
        @(negedge clk);
        mon_ret_valid = 1'b0;
      end
    join
    check_read(12'h030, 32'd7);

    // occasion monitors
    measure_occasion(16'd17000);
    measure_occasion(16'd15000);
    check_read(12'h034, 32'd15000);
    check_read(12'h038, 32'd17000);
    measure_occasion(16'd20001);
    check_read(12'h038, 32'h8000_0000 | 32'd20001);
    write(12'h038, 32'h8000_0000);
    check_read(12'h038, 32'h0);
    check_read(12'h034, 32'd20001);
    fork
      write(12'h038, 32'h8000_0000);
      begin
        wait_access_cycle();
        mon_occ_value = 16'd123;
        mon_occ_valid = 1'b1;
        @(negedge clk);
        mon_occ_valid = 1'b0;
      end
    join
    check_read(12'h038, 32'd123);

    // a core reset after the acknowledge has started: the read completes
    write(12'h00c, 32'h0000_5555);
    fork
      check_read(12'h00c, 32'h5555);
      begin
        wait (dut.cross_ack);
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    check_read(12'h00c, 32'h5555);

    // a request during a core reset waits for its end
    rst_n = 1'b0;
    fork
      check_read(12'h008, 32'h3);
      begin
        repeat (4) @(posedge reg_clk);
        if (dut.cross_ack) fail("access acknowledged in core reset");
        repeat (10) @(posedge reg_clk);
        if (reg_ack) fail("access acknowledged in core reset");
        rst_n = 1'b1;
      end
    join

    // an access in the first cycle after a core reset ends
    @(posedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    wait (!core_rst);
    check_read(12'h008, 32'h3);

    // a register-port reset in mid-access returns the port to idle and
    // resets the map
    fork
      begin
        @(posedge reg_clk);
        reg_we <= 1'b0;
        reg_addr <= 12'h00c;
        reg_req <= 1'b1;
        repeat (3) @(posedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req <= 1'b0;
        repeat (6) @(posedge reg_clk);
        if (reg_ack) fail("acknowledge high in register-port reset");
        reg_rst_n = 1'b1;
      end
    join
    wait (!reg_side_rst);
    check_read(12'h00c, 32'd16);
    check_reset_values();

    // an access in the first cycle after the register-port reset ends
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #0.1ns reg_rst_n = 1'b1;
    @(negedge reg_side_rst);
    write(12'h008, 32'h6);
    check_read(12'h008, 32'h6);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
