module tiny (clk,
    enable,
    scan_en,
    scan_in,
    d,
    q);
 input clk;
 input enable;
 input scan_en;
 input scan_in;
 input d;
 output q;
 wire gated_clk;
 wire first_qn;
 wire second_qn;
 wire n1;
 wire n2;
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(d),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R hold1 (.A(first_qn),
    .Y(n1));
 BUFx4_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_R second (.CLK(gated_clk),
    .D(d),
    .QN(second_qn),
    .SE(scan_en),
    .SI(n2));
 BUFx2_ASAP7_75t_L hold3 (.A(second_qn),
    .Y(q));
endmodule
