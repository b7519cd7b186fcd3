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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  logic         bank_rst_n;

  logic         mv_valid_q;
  logic [5:0]   mv_slot_q;
  logic [2:0]   mv_beat_q;
  logic [3:0]   mv_age_q;
  logic         req_valid_q;
  logic [5:0]   req_slot_q;
  logic [2:0]   req_beat_q;
  logic         wr_valid_q;
  logic         wr_fill_q;
  logic [5:0]   wr_slot_q;
  logic [2:0]   wr_beat_q;
  logic [255:0] wr_data_q;
  logic [31:0]  wr_par_q;
  logic         rsp_credit_q;

  logic         att_valid;
  logic [5:0]   att_slot;
  logic [2:0]   att_beat;
  logic         fill_valid;
  logic [5:0]   fill_slot;
  logic [2:0]   fill_beat;
  logic [255:0] fill_data;
  logic         att_grant;
  logic         move_read_grant;
  logic         fill_grant;
  logic         move_write;
  logic         fill_in;

  logic         read_valid;
  logic         read_sub_bank;
  logic [7:0]   read_row;
  logic         write_valid;
  logic         write_sub_bank;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [7:0]   sram_addr [2];
  logic [255:0] sram_rdata [2];

  logic         read_att_q;
  logic         read_move_q;
  logic         read_sub_bank_q;
  logic         data_att_q;
  logic         data_move_q;
  logic         data_clk;
  logic [255:0] read_data_q;
  logic [31:0]  read_par;
  logic         move_out_clk;
  logic         wr_error;

  // boundary reset
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      mv_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      mv_valid_q <= mv_valid;
      req_valid_q <= req_valid;
      wr_valid_q <= wr_valid;
      rsp_credit_q <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    mv_slot_q <= mv_slot;
    mv_beat_q <= mv_beat;
    mv_age_q <= mv_age;
    req_slot_q <= req_slot;
    req_beat_q <= req_beat;
    wr_fill_q <= wr_fill;
    wr_slot_q <= wr_slot;
    wr_beat_q <= wr_beat;
    wr_data_q <= wr_data;
    wr_par_q <= wr_par;
  end

  // request and fill buffers
  kvc_bank_req_buffer #(
    .DEPTH (SKID_DEPTH)
  ) u_req_buffer (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .in_valid   (req_valid_q),
    .in_slot    (req_slot_q),
    .in_beat    (req_beat_q),
    .head_valid (att_valid),
    .head_slot  (att_slot),
    .head_beat  (att_beat),
    .head_grant (att_grant)
  );

  assign move_write = wr_valid_q & ~wr_fill_q;
  assign fill_in = wr_valid_q & wr_fill_q;

  kvc_bank_fill_buffer #(
    .DEPTH (FILL_DEPTH)
  ) u_fill_buffer (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .in_valid   (fill_in),
    .in_slot    (wr_slot_q),
    .in_beat    (wr_beat_q),
    .in_data    (wr_data_q),
    .head_valid (fill_valid),
    .head_slot  (fill_slot),
    .head_beat  (fill_beat),
    .head_data  (fill_data),
    .head_grant (fill_grant)
  );

  // arbitration
  kvc_bank_arbiter u_arbiter (
    .att_valid           (att_valid),
    .att_sub_bank        (att_beat[0]),
    .move_read_valid     (mv_valid_q),
    .move_read_sub_bank  (mv_beat_q[0]),
    .move_age            (mv_age_q),
    .move_write_valid    (move_write),
    .move_write_sub_bank (wr_beat_q[0]),
    .fill_valid          (fill_valid),
    .fill_sub_bank       (fill_beat[0]),
    .att_grant           (att_grant),
    .move_read_grant     (move_read_grant),
    .fill_grant          (fill_grant)
  );

  // sram ports
  assign read_valid = att_grant | move_read_grant;
  assign read_sub_bank = att_grant ? att_beat[0] : mv_beat_q[0];
  assign read_row = att_grant ? {att_slot, att_beat[2:1]} : {mv_slot_q, mv_beat_q[2:1]};

  assign write_valid = move_write | fill_grant;
  assign write_sub_bank = move_write ? wr_beat_q[0] : fill_beat[0];
  assign write_row = move_write ? {wr_slot_q, wr_beat_q[2:1]} : {fill_slot, fill_beat[2:1]};
  assign write_data = move_write ? wr_data_q : fill_data;

  for (genvar s = 0; s < 2; s++) begin : g_port
    assign sram_we[s] = write_valid & (write_sub_bank == 1'(s));
    assign sram_ce[s] = sram_we[s] | (read_valid & (read_sub_bank == 1'(s)));
    assign sram_addr[s] = sram_we[s] ? write_row : read_row;
  end

  kvc_sram_256x256 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (sram_rdata[0])
  );

  kvc_sram_256x256 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (sram_rdata[1])
  );

  // arbitration results
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      mv_refuse <= 1'b0;
      wr_credit <= 1'b0;
      read_att_q <= 1'b0;
      read_move_q <= 1'b0;
      data_att_q <= 1'b0;
      data_move_q <= 1'b0;
      mvo_valid <= 1'b0;
      read_sub_bank_q <= 1'b0;
    end else begin
      mv_refuse <= mv_valid_q & ~move_read_grant;
      wr_credit <= fill_grant;
      read_att_q <= att_grant;
      read_move_q <= move_read_grant;
      data_att_q <= read_att_q;
      data_move_q <= read_move_q;
      mvo_valid <= data_move_q;
      if (read_valid) begin
        read_sub_bank_q <= read_sub_bank;
      end
    end
  end

  // read data register
  kvc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_att_q | read_move_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data_q <= read_sub_bank_q ? sram_rdata[1] : sram_rdata[0];
  end

  kvc_bank_parity_gen u_read_parity (
    .data   (read_data_q),
    .parity (read_par)
  );

  // move output register
  kvc_clock_gate u_move_out_gate (
    .clk         (clk),
    .enable      (data_move_q),
    .test_enable (scan_en),
    .gated_clk   (move_out_clk)
  );

  always_ff @(posedge move_out_clk) begin
    mvo_data <= read_data_q;
    mvo_par <= read_par;
  end

  // attention return
  kvc_bank_skid #(
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .in_valid   (data_att_q),
    .in_data    (read_data_q),
    .in_par     (read_par),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_par    (rsp_par),
    .rsp_credit (rsp_credit_q),
    .req_credit (req_credit)
  );

  // write bus parity
  kvc_bank_parity_check u_write_parity (
    .data   (wr_data_q),
    .parity (wr_par_q),
    .error  (wr_error)
  );

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      err_valid <= 1'b0;
      err_fill <= 1'b0;
      err_slot <= '0;
      err_beat <= '0;
    end else begin
      err_valid <= wr_valid_q & wr_error;
      if (wr_valid_q & wr_error) begin
        err_fill <= wr_fill_q;
        err_slot <= wr_slot_q;
        err_beat <= wr_beat_q;
      end
    end
  end

  // chains are stitched in the layout
  assign scan_out = 4'b0;

  a_sub_bank_conflict: assert property (@(posedge clk) disable iff (!bank_rst_n)
    !(read_valid && write_valid && read_sub_bank == write_sub_bank));

  // move reads and move writes sit on opposite parities
  a_move_parity: assert property (@(posedge clk) disable iff (!bank_rst_n)
    !(mv_valid_q && move_write && mv_beat_q[0] == wr_beat_q[0]));

endmodule
