module kvc_bank
  import kvc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // attention read requests, credited by skid entries
  input  logic          req_valid,
  input  logic [5:0]    req_slot,
  input  logic [2:0]    req_beat,
  output logic          req_credit,

  // attention read data, credited by return slice entries
  output logic          rsp_valid,
  output logic [255:0]  rsp_data,
  output logic [31:0]   rsp_par,
  input  logic          rsp_credit,

  // move beat commands
  input  logic          mv_valid,
  input  logic [5:0]    mv_slot,
  input  logic [2:0]    mv_beat,
  input  logic [3:0]    mv_age,
  output logic          mv_refuse,

  // move read data
  output logic          mvo_valid,
  output logic [255:0]  mvo_data,
  output logic [31:0]   mvo_par,

  // write bus, move and fill beats
  input  logic          wr_valid,
  input  logic          wr_fill,
  input  logic [5:0]    wr_slot,
  input  logic [2:0]    wr_beat,
  input  logic [255:0]  wr_data,
  input  logic [31:0]   wr_par,
  output logic          wr_credit,

  // parity errors on the write bus
  output logic          err_valid,
  output logic          err_fill,
  output logic [5:0]    err_slot,
  output logic [2:0]    err_beat,

  // scan
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

endmodule
