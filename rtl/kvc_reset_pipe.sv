module kvc_reset_pipe #(
  parameter int UNITS = 1,
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             sync_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [BANKS-1:0] bank_rst_n
);

  // one stage, copied per unit and per bank; every bank registers its pin
  // once more, so a bank leaves reset one cycle after the top units, before
  // the first request, fill or move can reach it
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{sync_rst_n}};
    bank_rst_n <= {BANKS{sync_rst_n}};
  end

endmodule
