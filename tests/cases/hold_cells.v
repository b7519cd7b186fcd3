module hold_case (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
  HB2xp67_ASAP7_75t_R input2 (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R hold2 (.A(n3), .Y(y));
endmodule
