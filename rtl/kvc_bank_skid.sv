module kvc_bank_skid
  import kvc_pkg::*;
#(
  parameter int DEPTH = SKID_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_par,

  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_par,
  input  logic         rsp_credit,
  output logic         req_credit
);

  localparam int CREDIT_W = $clog2(RSP_SLICE_DEPTH + 1);

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        occupied;
  logic [CREDIT_W-1:0]     credits;
  logic [DEPTH-1:0][287:0] masked;
  logic [287:0]            stored;
  logic                    empty;
  logic                    send;
  logic                    push;
  logic                    pop;
  logic                    out_clk;

  assign empty = ~occupied[0];

  // a returned credit is spent in the cycle it arrives
  assign send = ((credits != '0) | rsp_credit) & (in_valid | ~empty);
  assign pop = send & ~empty;
  assign push = in_valid & ~(send & empty);

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [287:0] value;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_par, in_data};
    end

    assign masked[i] = value & {288{read_select[i]}};
  end

  always_comb begin
    stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored = stored | masked[i];
    end
  end

  // output register, bypassed when empty
  kvc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {rsp_par, rsp_data} <= empty ? {in_par, in_data} : stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      req_credit <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      credits <= CREDIT_W'(RSP_SLICE_DEPTH);
    end else begin
      rsp_valid <= send;
      req_credit <= send;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push & ~pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
      credits <= credits + CREDIT_W'(rsp_credit) - CREDIT_W'(send);
    end
  end

  // a beat enters only against a reserved entry
  a_skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && occupied[DEPTH-1]));

  a_rsp_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(rsp_credit && !send && credits == CREDIT_W'(RSP_SLICE_DEPTH)));

  a_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    (occupied & (occupied + 1'b1)) == '0);

endmodule
