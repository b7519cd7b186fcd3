module kvc_move_sched
  import kvc_pkg::*;
#(
  parameter int N = MOVE_TABLE_DEPTH,
  parameter int CROWDED = 16
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  // registered table state
  input  logic [N-1:0]                 valid,
  input  logic [N-1:0]                 eop,
  input  logic [N-1:0][7:0]            src,
  input  logic [N-1:0][7:0]            dst,
  input  logic [N-1:0][7:0]            issued,
  input  logic [N-1:0]                 blocked,
  input  logic [N-1:0][N-1:0]          follow_mask,
  input  logic [N-1:0]                 upper,

  // pair counts
  input  logic                         load_move,
  input  logic [1:0]                   load_src_bank,
  input  logic [1:0]                   load_dst_bank,
  input  logic [BANKS-1:0]             write_valid,
  input  logic [BANKS-1:0][1:0]        write_src_bank,

  // entries chosen for the beat commands of the next cycle
  output logic [N-1:0]                 chosen_q,
  output logic [N-1:0][2:0]            chosen_beat_q,

  output logic                         phase
);

  logic stage1_parity;
  logic [N-1:0][3:0] waiting;
  logic [N-1:0][3:0] first_waiting;
  logic [N-1:0][3:0] order_ok;
  logic [N-1:0] eligible;
  logic [N-1:0] waiting_any;
  logic [BANKS-1:0][BANKS-1:0] pair_ready;
  logic [BANKS-1:0][BANKS-1:0] oldest_pair;

  logic [N-1:0] eligible_q;
  logic [N-1:0][1:0] candidate_q;
  logic [BANKS-1:0][BANKS-1:0] pair_ready_q;
  logic [BANKS-1:0][BANKS-1:0] forced_q;
  logic [4:0] valid_count;

  logic [N-1:0] oldest;
  logic [15:0][7:0] pair_left;
  logic [15:0] pair_write;
  logic [BANKS-1:0][BANKS-1:0] grant;
  logic [N-1:0] chosen;

  // cycle parity; a beat command during cycle c carries beat parity c[0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // stage 1: eligibility for the commands three cycles ahead, whose parity is
  // that of the entries chosen in the previous cycle, so those count as issued
  assign stage1_parity = !phase;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int j = 0; j < 4; j++) begin
        waiting[e][j] = !issued[e][2*j + int'(stage1_parity)] && !(chosen_q[e] && (chosen_beat_q[e][2:1] == 2'(j)));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int j = 0; j < 4; j++) begin
        logic [N-1:0] column;
        for (int x = 0; x < N; x++) begin
          column[x] = waiting[x][j];
        end
        order_ok[e][j] = ((follow_mask[e] & column) == '0);
      end
      first_waiting[e] = waiting[e] & ~(waiting[e] - 4'd1);
      waiting_any[e] = valid[e] && !eop[e] && !blocked[e] && (waiting[e] != '0);
      eligible[e] = valid[e] && !eop[e] && !blocked[e] && ((first_waiting[e] & order_ok[e]) != '0);
    end
  end

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      for (int d = 0; d < BANKS; d++) begin
        pair_ready[s][d] = 1'b0;
        for (int e = 0; e < N; e++) begin
          if (eligible[e] && (src[e][1:0] == 2'(s)) && (dst[e][1:0] == 2'(d))) begin
            pair_ready[s][d] = 1'b1;
          end
        end
      end
    end
  end

  // pair of the oldest entry with a waiting beat of this parity; while the ring
  // is crowded the matching serves it first, so that the head is not starved by
  // complete permutations and the ring keeps taking descriptors
  always_comb begin
    valid_count = '0;
    for (int e = 0; e < N; e++) begin
      valid_count = valid_count + 5'(valid[e]);
    end
  end

  always_comb begin
    logic [N-1:0] high;
    logic [N-1:0] first;
    high = waiting_any & upper;
    if (high != '0) begin
      first = high & ~(high - 1'b1);
    end else begin
      first = waiting_any & ~(waiting_any - 1'b1);
    end
    oldest_pair = '0;
    for (int e = 0; e < N; e++) begin
      if (first[e]) begin
        oldest_pair[src[e][1:0]][dst[e][1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      pair_ready_q <= '0;
      forced_q <= '0;
    end else begin
      eligible_q <= eligible;
      pair_ready_q <= pair_ready;
      forced_q <= (valid_count >= 5'(CROWDED)) ? (oldest_pair & pair_ready) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      candidate_q[e][0] <= first_waiting[e][1] || first_waiting[e][3];
      candidate_q[e][1] <= first_waiting[e][2] || first_waiting[e][3];
    end
  end

  // stage 2: oldest eligible entry of each bank pair, ring order from the head
  always_comb begin
    oldest = '0;
    for (int s = 0; s < BANKS; s++) begin
      for (int d = 0; d < BANKS; d++) begin
        logic [N-1:0] members;
        logic [N-1:0] high;
        for (int e = 0; e < N; e++) begin
          members[e] = eligible_q[e] && (src[e][1:0] == 2'(s)) && (dst[e][1:0] == 2'(d));
        end
        high = members & upper;
        if (high != '0) begin
          oldest = oldest | (high & ~(high - 1'b1));
        end else begin
          oldest = oldest | (members & ~(members - 1'b1));
        end
      end
    end
  end

  // unwritten beats per bank pair, counted one cycle after the load or write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write <= '0;
    end else begin
      for (int s = 0; s < BANKS; s++) begin
        for (int d = 0; d < BANKS; d++) begin
          pair_write[4*s + d] <= write_valid[d] && (write_src_bank[d] == 2'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_left <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        logic add;
        add = load_move && ({load_src_bank, load_dst_bank} == 4'(p));
        pair_left[p] <= pair_left[p] + (add ? 8'd8 : 8'd0) - (pair_write[p] ? 8'd1 : 8'd0);
      end
    end
  end

  kvc_move_match u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .pair_left   (pair_left),
    .pair_ready  (pair_ready_q),
    .forced      (forced_q),
    .match       (grant)
  );

  always_comb begin
    for (int e = 0; e < N; e++) begin
      chosen[e] = oldest[e] && grant[src[e][1:0]][dst[e][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q <= '0;
    end else begin
      chosen_q <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      chosen_beat_q[e] <= {candidate_q[e], phase};
    end
  end

  // a chosen entry was eligible in stage 1: no older entry writes its source or
  // destination (rule 1), and every older entry that reads its destination had
  // issued the beat in an earlier cycle (rule 2)
  for (genvar e = 0; e < N; e++) begin : g_rules
    a_rule1: assert property (@(posedge clk) disable iff (!rst_n)
      chosen[e] |-> !$past(blocked[e]) && $past(valid[e]) && !$past(eop[e]));
    for (genvar x = 0; x < N; x++) begin : g_older
      a_rule2: assert property (@(posedge clk) disable iff (!rst_n)
        chosen[e] && follow_mask[e][x] |->
          (($past(issued[x]) >> {candidate_q[e], phase}) & 8'd1) != '0 ||
          ($past(chosen_q[x]) && ($past(chosen_beat_q[x]) == {candidate_q[e], phase})));
    end
  end

  // at most one beat for each source bank and each destination bank
  for (genvar b = 0; b < BANKS; b++) begin : g_banks
    a_one_source: assert property (@(posedge clk) disable iff (!rst_n)
      $countones(grant[b]) <= 1);
    a_one_destination: assert property (@(posedge clk) disable iff (!rst_n)
      $countones({grant[3][b], grant[2][b], grant[1][b], grant[0][b]}) <= 1);
  end

  a_ready_pairs: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~pair_ready_q) == '0 && $countones(chosen) == $countones(grant));

endmodule
