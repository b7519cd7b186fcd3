module kvc_hazard
  import kvc_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic        clk,
  input  logic        rst_n,

  // request from the lane's slice
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [5:0]  in_slot,
  input  logic [2:0]  in_beat,

  // move table compare
  output logic [7:0]  hz_slot,
  output logic [2:0]  hz_beat,
  input  logic        tbl_hit,

  // other holds
  input  logic        map_bit,
  input  logic        fill_hit,
  input  logic        acc_hold_valid,
  input  logic [7:0]  acc_hold_base,

  // skid credits of the bank
  input  logic        credit_in,

  // bank request register
  output logic        req_valid,
  output logic [5:0]  req_slot,
  output logic [2:0]  req_beat
);

  // SKID_DEPTH is at most 12
  localparam int CREDIT_W = 4;

  logic [CREDIT_W-1:0] credits;
  logic credit_q;
  logic [7:0] offset;
  logic in_window;
  logic pass;

  assign hz_slot = {in_slot, 2'(LANE)};
  assign hz_beat = in_beat;

  assign offset = hz_slot - acc_hold_base;
  assign in_window = acc_hold_valid && (offset[7:6] == 2'b00);

  assign in_ready = !tbl_hit && !map_bit && !fill_hit && !in_window && (credits != '0);
  assign pass = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_W'(SKID_DEPTH);
      req_valid <= 1'b0;
    end else begin
      credit_q <= credit_in;
      credits <= credits - CREDIT_W'(pass) + CREDIT_W'(credit_q);
      req_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    req_slot <= in_slot;
    req_beat <= in_beat;
  end

  // a credit returns only for a request that left
  a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= CREDIT_W'(SKID_DEPTH));

endmodule
