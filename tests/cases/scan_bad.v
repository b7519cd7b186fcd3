module scan_part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire first_q;
 wire second_q;
 wire third_q;
 wire open;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk),
    .D(second_q),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk),
    .D(first_q),
    .QN(second_q),
    .SE(scan_en),
    .SI(first_q));
 SDFHx1_ASAP7_75t_R \third$_DFF_P_  (.CLK(clk),
    .D(first_q),
    .QN(third_q),
    .SE(scan_en),
    .SI(open));
 assign scan_out[0] = second_q;
 assign scan_out[1] = third_q;
endmodule

module scan_top (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire part_out0;
 wire part_out1;
 wire x_q;
 wire meta_q;
 wire stray_q;
 wire tie;

 scan_part u_part0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({part_out1, part_out0}));
 SDFHx1_ASAP7_75t_R \x$_DFF_P_  (.CLK(clk),
    .D(meta_q),
    .QN(x_q),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_reset_sync.meta$_DFF_PN0_  (.CLK(clk),
    .D(rst_n),
    .QN(meta_q),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \stray$_DFF_P_  (.CLK(clk),
    .D(x_q),
    .QN(stray_q),
    .SE(scan_en),
    .SI(tie));
 TIELOx1_ASAP7_75t_R tie_low (.L(tie));
 BUFx2_ASAP7_75t_R \scan_out[2]_buffer  (.A(x_q),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R \scan_out[3]_buffer  (.A(meta_q),
    .Y(scan_out[3]));
 assign scan_out[0] = part_out0;
 assign scan_out[1] = part_out1;
endmodule
