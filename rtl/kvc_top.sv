module kvc_top
  import kvc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // attention requests, lane j serves bank j
  input  logic [3:0]    att_req_valid,
  output logic [3:0]    att_req_ready,
  input  logic [31:0]   att_req_slot,
  input  logic [11:0]   att_req_beat,

  // attention returns
  output logic [3:0]    att_rsp_valid,
  input  logic [3:0]    att_rsp_ready,
  output logic [1023:0] att_rsp_data,
  output logic [127:0]  att_rsp_par,

  // kv fill
  input  logic          fill_valid,
  input  logic [7:0]    fill_slot,
  input  logic [2:0]    fill_beat,
  input  logic [255:0]  fill_data,
  input  logic [31:0]   fill_par,
  output logic          fill_credit,
  output logic          fill_credit_reset,

  // packets in
  input  logic          pkt_in_valid,
  output logic          pkt_in_ready,
  input  logic          pkt_in_sop,
  input  logic [63:0]   pkt_in_data,

  // packets out
  output logic          pkt_out_valid,
  input  logic          pkt_out_ready,
  output logic          pkt_out_sop,
  output logic [31:0]   pkt_out_data,

  // scan
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

endmodule
