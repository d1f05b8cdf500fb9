// synthesized netlist of the small spare cases, five cells
module spare_case (clk, scan_en, scan_in);
  input clk;
  input scan_en;
  input scan_in;
  wire n_q;
  wire n_and;
  wire n_buf;
  wire n_inv;

  SDFHx1_ASAP7_75t_R \u_core.u_reg  (.CLK(clk),
    .D(n_inv),
    .SE(scan_en),
    .SI(scan_in),
    .QN(n_q));
  NAND2x1_ASAP7_75t_R \u_core.u_and  (.A(n_q),
    .B(n_buf),
    .Y(n_and));
  BUFx2_ASAP7_75t_R \u_core.u_buf  (.A(n_and),
    .Y(n_buf));
  INVx1_ASAP7_75t_R \u_core.u_inv  (.A(n_buf),
    .Y(n_inv));
  fakeram_256x64 u_mem (.clk(clk));
endmodule
