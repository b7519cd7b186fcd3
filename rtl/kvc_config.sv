module kvc_config
  import kvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  output logic        read_known,

  input  logic [8:0]  free_count,
  input  logic [2:0]  parity_errors,
  input  logic        move_pending,
  input  logic [7:0]  queue_occupancy,
  output logic        parity_report_enable
);

  logic [15:0] parity_total;
  logic [16:0] parity_sum;

  // registers
  assign parity_sum = 17'(parity_total) + 17'(parity_errors);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_report_enable <= 1'b1;
      parity_total <= '0;
    end else begin
      if (write_valid & (write_addr == REG_CTRL)) begin
        parity_report_enable <= write_data[0];
      end
      if (write_valid & (write_addr == REG_PARITY_ERRORS)) begin
        parity_total <= '0;
      end else if (parity_sum[16]) begin
        parity_total <= 16'hffff;
      end else begin
        parity_total <= parity_sum[15:0];
      end
    end
  end

  // reads
  always_comb begin
    read_known = 1'b1;
    case (read_addr)
      REG_CTRL: read_data = {31'd0, parity_report_enable};
      REG_FREE_COUNT: read_data = {23'd0, free_count};
      REG_PARITY_ERRORS: read_data = {16'd0, parity_total};
      REG_STATUS: read_data = {16'd0, queue_occupancy, 7'd0, move_pending};
      default: begin
        read_data = '0;
        read_known = 1'b0;
      end
    endcase
  end

endmodule
