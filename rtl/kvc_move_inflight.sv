module kvc_move_inflight
  import kvc_pkg::*;
#(
  parameter int N = MOVE_TABLE_DEPTH
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  // entries chosen by the scheduler and their slots
  input  logic [N-1:0]                 chosen_q,
  input  logic [N-1:0][2:0]            chosen_beat_q,
  input  logic [N-1:0][7:0]            src,
  input  logic [N-1:0][7:0]            dst,

  // chosen beats that leave as commands
  output logic [N-1:0]                 issue,
  output logic [N-1:0][2:0]            issue_beat,

  // beat commands to the banks
  output logic [BANKS-1:0]             mv_valid,
  output logic [BANKS*6-1:0]           mv_slot,
  output logic [BANKS*3-1:0]           mv_beat,
  output logic [BANKS*4-1:0]           mv_age,
  input  logic [BANKS-1:0]             mv_refuse,

  // crossbar control, index = destination bank
  output logic [BANKS-1:0]             xw_valid,
  output logic [BANKS*2-1:0]           xw_src,
  output logic [BANKS*6-1:0]           xw_slot,
  output logic [BANKS*3-1:0]           xw_beat,

  // table updates
  output logic [BANKS-1:0]             cancel_valid,
  output logic [BANKS-1:0][4:0]        cancel_entry,
  output logic [BANKS-1:0][2:0]        cancel_beat,
  output logic [BANKS-1:0]             write_valid,
  output logic [BANKS-1:0][4:0]        write_entry,
  output logic [BANKS-1:0][2:0]        write_beat,
  output logic [BANKS-1:0][1:0]        write_src_bank,

  output logic                         busy
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic [4:0] entry;
    logic [2:0] beat;
    logic [5:0] slot;
    logic [3:0] age;
    logic [1:0] dst_bank;
    logic [5:0] dst_slot;
  } issue_t;

  // stage n holds the command issued at edge n, index = source bank
  logic [STAGES-1:0][BANKS-1:0] live;
  logic [STAGES-1:1][BANKS-1:0] cancelled;
  issue_t [STAGES-1:0][BANKS-1:0] stage;
  logic [BANKS-1:0] refused4;
  logic [BANKS-1:0] refuse_q;
  logic [BANKS-1:0] refused;
  logic [BANKS-1:0] cancel0;
  logic [BANKS-1:0] cancel1;

  logic [BANKS-1:0] hold_src;
  logic [BANKS-1:0] hold_dst;
  logic [BANKS-1:0] new_valid;
  issue_t [BANKS-1:0] new_issue;
  logic [BANKS-1:0] dropped;
  logic [BANKS-1:0] next_live;
  issue_t [BANKS-1:0] next_issue;

  // new beats dropped for a re-issue, kept for two cycles
  logic [2:0][BANKS-1:0] drop_valid;
  logic [2:0][BANKS-1:0][5:0] drop_slot;
  logic [2:0][BANKS-1:0][2:0] drop_beat;

  logic [BANKS-1:0] xw_next_valid;
  logic [BANKS-1:0][1:0] xw_next_src;
  logic [BANKS-1:0][5:0] xw_next_slot;
  logic [BANKS-1:0][2:0] xw_next_beat;
  logic [BANKS-1:0][4:0] xw_next_entry;
  logic [BANKS-1:0][4:0] xw_entry;

  // stage 3 of the schedule: chosen entry of each source bank
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      new_valid[s] = 1'b0;
      new_issue[s] = '0;
      for (int e = 0; e < N; e++) begin
        if (chosen_q[e] && (src[e][1:0] == 2'(s))) begin
          new_valid[s] = 1'b1;
          new_issue[s].entry = new_issue[s].entry | 5'(e);
          new_issue[s].beat = new_issue[s].beat | chosen_beat_q[e];
          new_issue[s].slot = new_issue[s].slot | src[e][7:2];
          new_issue[s].dst_bank = new_issue[s].dst_bank | dst[e][1:0];
          new_issue[s].dst_slot = new_issue[s].dst_slot | dst[e][7:2];
        end
      end
    end
  end

  // refusal of the command issued three cycles ago (edge 3); a refusal of a
  // cancelled command is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_q <= '0;
    end else begin
      refuse_q <= mv_refuse;
    end
  end

  always_comb begin
    hold_dst = '0;
    for (int s = 0; s < BANKS; s++) begin
      refused[s] = live[3][s] && !cancelled[3][s] && refuse_q[s];
      if (refused[s]) begin
        hold_dst[stage[3][s].dst_bank] = 1'b1;
      end
    end
    hold_src = refused;
  end

  // re-issues take their banks, a new beat that meets one is dropped
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      dropped[s] = new_valid[s] && (hold_src[s] || hold_dst[new_issue[s].dst_bank]);
    end
    for (int e = 0; e < N; e++) begin
      issue[e] = chosen_q[e] && !hold_src[src[e][1:0]] && !hold_dst[dst[e][1:0]];
      issue_beat[e] = chosen_beat_q[e];
    end
  end

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      if (refused[s]) begin
        next_live[s] = 1'b1;
        next_issue[s] = stage[3][s];
        next_issue[s].age = (stage[3][s].age > 4'd11) ? 4'd15 : stage[3][s].age + 4'd4;
      end else begin
        next_live[s] = new_valid[s] && !dropped[s];
        next_issue[s] = new_issue[s];
      end
    end
  end

  // cancels: the successor of a refused beat, two cycles behind it, and any beat
  // chosen on a view that missed the cancel, drop or refusal of its predecessor
  // (an older entry whose source is the successor's destination, same beat)
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      issue_t command0;
      issue_t command1;
      logic [1:0] bank0;
      logic [1:0] bank1;
      logic after_cancel;
      logic after_refusal;
      logic after_drop;
      command0 = stage[0][s];
      command1 = stage[1][s];
      bank0 = command0.dst_bank;
      bank1 = command1.dst_bank;
      after_cancel = live[2][bank0] && cancelled[2][bank0] && (stage[2][bank0].entry != command0.entry) &&
        (stage[2][bank0].slot == command0.dst_slot) && (stage[2][bank0].beat == command0.beat);
      after_refusal = live[4][bank0] && (cancelled[4][bank0] || refused4[bank0]) && (stage[4][bank0].entry != command0.entry) &&
        (stage[4][bank0].slot == command0.dst_slot) && (stage[4][bank0].beat == command0.beat);
      after_drop = drop_valid[2][bank0] && (drop_slot[2][bank0] == command0.dst_slot) && (drop_beat[2][bank0] == command0.beat);
      cancel0[s] = live[0][s] && (after_cancel || after_refusal || after_drop);
      cancel1[s] = live[1][s] && !cancelled[1][s] && refused[bank1] && (stage[3][bank1].entry != command1.entry) &&
        (stage[3][bank1].slot == command1.dst_slot) && (stage[3][bank1].beat == command1.beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      cancelled <= '0;
      refused4 <= '0;
      drop_valid <= '0;
    end else begin
      live <= {live[STAGES-2:0], next_live};
      cancelled[1] <= cancel0;
      cancelled[2] <= cancelled[1] | cancel1;
      cancelled[3] <= cancelled[2];
      cancelled[4] <= cancelled[3];
      refused4 <= refused;
      drop_valid <= {drop_valid[1:0], dropped};
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], next_issue};
    for (int s = 0; s < BANKS; s++) begin
      drop_slot[0][s] <= new_issue[s].slot;
      drop_beat[0][s] <= new_issue[s].beat;
    end
    drop_slot[2:1] <= drop_slot[1:0];
    drop_beat[2:1] <= drop_beat[1:0];
  end

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      mv_valid[s] = live[0][s];
      mv_slot[6*s +: 6] = stage[0][s].slot;
      mv_beat[3*s +: 3] = stage[0][s].beat;
      mv_age[4*s +: 4] = stage[0][s].age;
    end
  end

  // a cancelled beat goes back to waiting when it reaches stage 2
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      cancel_valid[s] = live[2][s] && cancelled[2][s];
      cancel_entry[s] = stage[2][s].entry;
      cancel_beat[s] = stage[2][s].beat;
    end
  end

  // crossbar control for the beats read at edge 2 and neither refused nor cancelled
  always_comb begin
    xw_next_valid = '0;
    xw_next_src = '0;
    xw_next_slot = '0;
    xw_next_beat = '0;
    xw_next_entry = '0;
    for (int d = 0; d < BANKS; d++) begin
      for (int s = 0; s < BANKS; s++) begin
        if (live[4][s] && !cancelled[4][s] && !refused4[s] && (stage[4][s].dst_bank == 2'(d))) begin
          xw_next_valid[d] = 1'b1;
          xw_next_src[d] = xw_next_src[d] | 2'(s);
          xw_next_slot[d] = xw_next_slot[d] | stage[4][s].dst_slot;
          xw_next_beat[d] = xw_next_beat[d] | stage[4][s].beat;
          xw_next_entry[d] = xw_next_entry[d] | stage[4][s].entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xw_valid <= '0;
      write_valid <= '0;
    end else begin
      xw_valid <= xw_next_valid;
      write_valid <= xw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < BANKS; d++) begin
      xw_src[2*d +: 2] <= xw_next_src[d];
      xw_slot[6*d +: 6] <= xw_next_slot[d];
      xw_beat[3*d +: 3] <= xw_next_beat[d];
      xw_entry[d] <= xw_next_entry[d];
      write_entry[d] <= xw_entry[d];
      write_beat[d] <= xw_beat[3*d +: 3];
      write_src_bank[d] <= xw_src[2*d +: 2];
    end
  end

  assign busy = (live != '0) || (xw_valid != '0) || (write_valid != '0);

  // commands of one cycle go to distinct destination banks, and a refused
  // command comes back four cycles later with its age advanced
  for (genvar s = 0; s < BANKS; s++) begin : g_checks
    for (genvar t = s + 1; t < BANKS; t++) begin : g_pair
      a_one_dst_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(live[0][s] && live[0][t] && (stage[0][s].dst_bank == stage[0][t].dst_bank)));
    end
    a_reissue: assert property (@(posedge clk) disable iff (!rst_n)
      refused[s] |=> live[0][s] && (stage[0][s].entry == $past(stage[3][s].entry)) &&
        (stage[0][s].beat == $past(stage[3][s].beat)) && (stage[0][s].slot == $past(stage[3][s].slot)));
  end

  for (genvar d = 0; d < BANKS; d++) begin : g_write
    a_one_write: assert property (@(posedge clk) disable iff (!rst_n)
      $countones({live[4][3] && !cancelled[4][3] && !refused4[3] && (stage[4][3].dst_bank == 2'(d)),
                  live[4][2] && !cancelled[4][2] && !refused4[2] && (stage[4][2].dst_bank == 2'(d)),
                  live[4][1] && !cancelled[4][1] && !refused4[1] && (stage[4][1].dst_bank == 2'(d)),
                  live[4][0] && !cancelled[4][0] && !refused4[0] && (stage[4][0].dst_bank == 2'(d))}) <= 1);
  end

endmodule
