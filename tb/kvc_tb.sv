`timescale 1ns/1ps

module kvc_tb;
  import kvc_pkg::*;

  logic          clk;
  logic          rst_n;
  logic [3:0]    att_req_valid;
  logic [3:0]    att_req_ready;
  logic [31:0]   att_req_slot;
  logic [11:0]   att_req_beat;
  logic [3:0]    att_rsp_valid;
  logic [3:0]    att_rsp_ready;
  logic [1023:0] att_rsp_data;
  logic [127:0]  att_rsp_par;
  logic          fill_valid;
  logic [7:0]    fill_slot;
  logic [2:0]    fill_beat;
  logic [255:0]  fill_data;
  logic [31:0]   fill_par;
  logic          fill_credit;
  logic          fill_credit_reset;
  logic          pkt_in_valid;
  logic          pkt_in_ready;
  logic          pkt_in_sop;
  logic [63:0]   pkt_in_data;
  logic          pkt_out_valid;
  logic          pkt_out_ready;
  logic          pkt_out_sop;
  logic [31:0]   pkt_out_data;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  kvc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .att_req_valid     (att_req_valid),
    .att_req_ready     (att_req_ready),
    .att_req_slot      (att_req_slot),
    .att_req_beat      (att_req_beat),
    .att_rsp_valid     (att_rsp_valid),
    .att_rsp_ready     (att_rsp_ready),
    .att_rsp_data      (att_rsp_data),
    .att_rsp_par       (att_rsp_par),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_par          (fill_par),
    .fill_credit       (fill_credit),
    .fill_credit_reset (fill_credit_reset),
    .pkt_in_valid      (pkt_in_valid),
    .pkt_in_ready      (pkt_in_ready),
    .pkt_in_sop        (pkt_in_sop),
    .pkt_in_data       (pkt_in_data),
    .pkt_out_valid     (pkt_out_valid),
    .pkt_out_ready     (pkt_out_ready),
    .pkt_out_sop       (pkt_out_sop),
    .pkt_out_data      (pkt_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // the loops carry unroll_disable because Verilator otherwise unrolls them into every
  // inlined call site, and the bench then takes minutes to build
  `include "kvc_tb_model.svh"
  `include "kvc_tb_io.svh"
  `include "kvc_tb_tests.svh"

endmodule
