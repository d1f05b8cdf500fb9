// A twin whose gate is missing
module top (clk, en, se, d, q0, q1);
 input clk;
 input en;
 input se;
 input d;
 output q0;
 output q1;
 wire en_n;
 wire en_b;
 wire gclk;
 wire gclk_twin;
 INVx1_ASAP7_75t_R inv0 (.A(en),
    .Y(en_n));
 INVx1_ASAP7_75t_R inv1 (.A(en_n),
    .Y(en_b));
 ICGx1_ASAP7_75t_R \u_cg.u_other  (.GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(se));
 ICGx1_ASAP7_75t_R \u_cg.u_icg_twin  (.GCLK(gclk_twin),
    .CLK(clk),
    .ENA(en_b),
    .SE(se));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk),
    .D(d),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk_twin),
    .D(d),
    .QN(q1));
endmodule
