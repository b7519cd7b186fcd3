module kvc_move_gen
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // descriptor queue head
  input  logic                 q_valid,
  input  logic [63:0]          q_data,
  output logic                 q_ready,

  // destination-pending map clear
  output logic                 map_clr_valid,
  output logic [7:0]           map_clr_slot,

  // beat commands, index = source bank
  output logic [BANKS-1:0]     mv_valid,
  output logic [BANKS*6-1:0]   mv_slot,
  output logic [BANKS*3-1:0]   mv_beat,
  output logic [BANKS*4-1:0]   mv_age,
  input  logic [BANKS-1:0]     mv_refuse,

  // crossbar control, index = destination bank
  output logic [BANKS-1:0]     xw_valid,
  output logic [BANKS*2-1:0]   xw_src,
  output logic [BANKS*6-1:0]   xw_slot,
  output logic [BANKS*3-1:0]   xw_beat,

  // path retire
  output logic                 end_valid,
  output logic [2:0]           end_tag,

  // hazard compares, lane j at [8j+7:8j] and [3j+2:3j]
  input  logic [BANKS*8-1:0]   hz_slot,
  input  logic [BANKS*3-1:0]   hz_beat,
  output logic [BANKS-1:0]     hz_hit,
  input  logic [7:0]           fchk_slot,
  input  logic [2:0]           fchk_beat,
  output logic                 fchk_hit,

  output logic                 busy
);

  localparam int N = MOVE_TABLE_DEPTH;

  logic [N-1:0] valid;
  logic [N-1:0] eop;
  logic [N-1:0][7:0] src;
  logic [N-1:0][7:0] dst;
  logic [N-1:0][7:0] issued;
  logic [N-1:0] blocked;
  logic [N-1:0][N-1:0] follow_mask;
  logic [N-1:0] upper;
  logic load_move;
  logic [1:0] load_src_bank;
  logic [1:0] load_dst_bank;

  logic [N-1:0] issue;
  logic [N-1:0][2:0] issue_beat;
  logic [N-1:0] chosen_q;
  logic [N-1:0][2:0] chosen_beat_q;
  logic [BANKS-1:0] cancel_valid;
  logic [BANKS-1:0][4:0] cancel_entry;
  logic [BANKS-1:0][2:0] cancel_beat;
  logic [BANKS-1:0] write_valid;
  logic [BANKS-1:0][4:0] write_entry;
  logic [BANKS-1:0][2:0] write_beat;
  logic [BANKS-1:0][1:0] write_src_bank;

  logic phase;
  logic pipe_busy;

  logic [BANKS:0][7:0] check_slot;
  logic [BANKS:0][2:0] check_beat;
  logic [BANKS:0] check_hit;

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      check_slot[j] = hz_slot[8*j +: 8];
      check_beat[j] = hz_beat[3*j +: 3];
    end
    check_slot[BANKS] = fchk_slot;
    check_beat[BANKS] = fchk_beat;
  end

  assign hz_hit = check_hit[BANKS-1:0];
  assign fchk_hit = check_hit[BANKS];

  kvc_move_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .q_valid        (q_valid),
    .q_data         (q_data),
    .q_ready        (q_ready),
    .map_clr_valid  (map_clr_valid),
    .map_clr_slot   (map_clr_slot),
    .issue          (issue),
    .issue_beat     (issue_beat),
    .cancel_valid   (cancel_valid),
    .cancel_entry   (cancel_entry),
    .cancel_beat    (cancel_beat),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_beat     (write_beat),
    .valid          (valid),
    .eop            (eop),
    .src            (src),
    .dst            (dst),
    .issued         (issued),
    .blocked        (blocked),
    .follow_mask    (follow_mask),
    .upper          (upper),
    .load_move      (load_move),
    .load_src_bank  (load_src_bank),
    .load_dst_bank  (load_dst_bank),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .check_slot     (check_slot),
    .check_beat     (check_beat),
    .check_hit      (check_hit)
  );

  kvc_move_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid          (valid),
    .eop            (eop),
    .src            (src),
    .dst            (dst),
    .issued         (issued),
    .blocked        (blocked),
    .follow_mask    (follow_mask),
    .upper          (upper),
    .load_move      (load_move),
    .load_src_bank  (load_src_bank),
    .load_dst_bank  (load_dst_bank),
    .write_valid    (write_valid),
    .write_src_bank (write_src_bank),
    .chosen_q       (chosen_q),
    .chosen_beat_q  (chosen_beat_q),
    .phase          (phase)
  );

  kvc_move_inflight u_inflight (
    .clk            (clk),
    .rst_n          (rst_n),
    .chosen_q       (chosen_q),
    .chosen_beat_q  (chosen_beat_q),
    .src            (src),
    .dst            (dst),
    .issue          (issue),
    .issue_beat     (issue_beat),
    .mv_valid       (mv_valid),
    .mv_slot        (mv_slot),
    .mv_beat        (mv_beat),
    .mv_age         (mv_age),
    .mv_refuse      (mv_refuse),
    .xw_valid       (xw_valid),
    .xw_src         (xw_src),
    .xw_slot        (xw_slot),
    .xw_beat        (xw_beat),
    .cancel_valid   (cancel_valid),
    .cancel_entry   (cancel_entry),
    .cancel_beat    (cancel_beat),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_beat     (write_beat),
    .write_src_bank (write_src_bank),
    .busy           (pipe_busy)
  );

  assign busy = (valid != '0) || pipe_busy;

  // beat k leaves only in cycles whose parity is k[0]
  for (genvar s = 0; s < BANKS; s++) begin : g_parity
    a_parity: assert property (@(posedge clk) disable iff (!rst_n)
      mv_valid[s] |-> (mv_beat[3*s] == phase));
  end

endmodule
