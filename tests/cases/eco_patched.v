module kvc_bank(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire qa;
  wire qb;
  wire qc;
  wire d;
  DFFHQNx1_ASAP7_75t_R \ra$_DFF_P_  (
    .QN(qa),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R \rb$_DFF_P_  (
    .QN(qb),
    .CLK(clk),
    .D(b)
  );
  OR2x2_ASAP7_75t_R _1_ (
    .A(qa),
    .B(qb),
    .Y(d)
  );
  DFFHQNx1_ASAP7_75t_R \ry$_DFF_P_  (
    .QN(y),
    .CLK(clk),
    .D(d)
  );
endmodule
