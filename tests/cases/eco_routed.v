module kvc_bank (clk,
    a,
    b,
    c,
    y);
 input clk;
 input a;
 input b;
 input c;
 output y;

 wire qa;
 wire qb;
 wire d;
 wire net1;
 wire net2;
 wire net3;
 wire clknet_0_clk;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(b),
    .Y(net2));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \ra$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qa),
    .D(net1));
 SDFHx1_ASAP7_75t_R \rb$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qb),
    .D(net2),
    .SI(qa));
 AND2x4_ASAP7_75t_R _1_ (.A(qa),
    .B(qb),
    .Y(d));
 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \ry$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(y),
    .D(net3),
    .SI(qb));
endmodule
