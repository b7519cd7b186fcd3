module scan_part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire first_q;
 wire second_q;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk),
    .D(second_q),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk),
    .D(first_q),
    .QN(second_q),
    .SE(scan_en),
    .SI(first_q));
 BUFx2_ASAP7_75t_R \scan_out[0]_buffer  (.A(second_q),
    .Y(scan_out[0]));
endmodule

module scan_top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire \scan_in[0]_chain ;
 wire part_out;
 wire a_q;
 wire a_inverted;
 wire b_q;
 wire c_q;
 wire net7;

 BUFx2_ASAP7_75t_R \scan_in[0]_buffer  (.A(scan_in[0]),
    .Y(\scan_in[0]_chain ));
 scan_part u_part0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(\scan_in[0]_chain ),
    .scan_out({part_out}));
 SDFHx1_ASAP7_75t_R \u_reset_sync.sync_rst_n$_DFF_P_  (.CLK(clk),
    .D(c_q),
    .QN(a_q),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R hold1 (.A(a_q),
    .Y(a_inverted));
 SDFHx1_ASAP7_75t_R \b$_DFF_P_  (.CLK(clk),
    .D(a_q),
    .QN(b_q),
    .SE(scan_en),
    .SI(a_inverted));
 HB1xp67_ASAP7_75t_R hold2 (.A(b_q),
    .Y(net7));
 SDFHx1_ASAP7_75t_L \c$_DFF_P_  (.CLK(clk),
    .D(b_q),
    .QN(c_q),
    .SE(scan_en),
    .SI(net7));
 assign scan_out[0] = part_out;
 assign scan_out[1] = c_q;
endmodule
