module kvc_move_table
  import kvc_pkg::*;
#(
  parameter int N = MOVE_TABLE_DEPTH,
  parameter int PORTS = BANKS + 1
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // descriptor queue head
  input  logic                   q_valid,
  input  logic [63:0]            q_data,
  output logic                   q_ready,
  output logic                   map_clr_valid,
  output logic [7:0]             map_clr_slot,

  // beat state updates
  input  logic [N-1:0]           issue,
  input  logic [N-1:0][2:0]      issue_beat,
  input  logic [BANKS-1:0]       cancel_valid,
  input  logic [BANKS-1:0][4:0]  cancel_entry,
  input  logic [BANKS-1:0][2:0]  cancel_beat,
  input  logic [BANKS-1:0]       write_valid,
  input  logic [BANKS-1:0][4:0]  write_entry,
  input  logic [BANKS-1:0][2:0]  write_beat,

  // registered table state
  output logic [N-1:0]           valid,
  output logic [N-1:0]           eop,
  output logic [N-1:0][7:0]      src,
  output logic [N-1:0][7:0]      dst,
  output logic [N-1:0][7:0]      issued,
  output logic [N-1:0]           blocked,
  output logic [N-1:0][N-1:0]    follow_mask,
  output logic [N-1:0]           upper,

  // pair load event, one cycle after the load
  output logic                   load_move,
  output logic [1:0]             load_src_bank,
  output logic [1:0]             load_dst_bank,

  // path retire
  output logic                   end_valid,
  output logic [2:0]             end_tag,

  // hazard compares
  input  logic [PORTS-1:0][7:0]  check_slot,
  input  logic [PORTS-1:0][2:0]  check_beat,
  output logic [PORTS-1:0]       check_hit
);

  logic [N-1:0] head;
  logic [N-1:0] tail;
  logic [N-1:0] head_next;
  logic load;

  logic load_eop;
  logic [7:0] load_src;
  logic [7:0] load_dst;
  logic [N-1:0] new_wait;
  logic [N-1:0] new_follow;
  logic [N-1:0][N-1:0] wait_mask;
  logic [N-1:0][N-1:0] wait_next;
  logic [N-1:0][7:0] written;

  logic [N-1:0] retire;
  logic [N-1:0] path_end;
  logic [N-1:0] last_beat;
  logic [2:0] end_tag_next;

  logic [N-1:0][BANKS-1:0] write_hit;
  logic [N-1:0][BANKS-1:0] cancel_hit;
  logic [BANKS-1:0][7:0] write_select;
  logic [BANKS-1:0][7:0] cancel_select;
  logic [N-1:0][7:0] set_written;
  logic [N-1:0][7:0] clear_issued;

  // ring of one-hot pointers: the head is the oldest valid entry, so the
  // ring is full when head and tail meet over a valid entry; the age split
  // (upper) follows the head one cycle late, which keeps the order of the
  // valid entries because the slots passed over are empty and a load into
  // one of them appears only in the next cycle
  assign load = q_valid && !(((head & tail) != '0) && (valid != '0));
  assign q_ready = load;
  assign load_eop = q_data[63];
  assign load_src = q_data[15:8];
  assign load_dst = q_data[7:0];
  assign map_clr_valid = load && !load_eop;
  assign map_clr_slot = load_dst;

  // beat events
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_select[b] = 8'b1 << write_beat[b];
      cancel_select[b] = 8'b1 << cancel_beat[b];
    end
    for (int e = 0; e < N; e++) begin
      set_written[e] = '0;
      clear_issued[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        write_hit[e][b] = write_valid[b] && (write_entry[b] == 5'(e));
        cancel_hit[e][b] = cancel_valid[b] && (cancel_entry[b] == 5'(e));
        set_written[e] = set_written[e] | (write_hit[e][b] ? write_select[b] : 8'd0);
        clear_issued[e] = clear_issued[e] | (cancel_hit[e][b] ? cancel_select[b] : 8'd0);
      end
    end
  end

  // a move retires with its last write, found from one beat left and a write to
  // the entry, because a beat is never written twice; an end of path retires
  // when it is the oldest entry
  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic [3:0] low;
      logic [3:0] high;
      logic low_one;
      logic high_one;
      low = ~written[e][3:0];
      high = ~written[e][7:4];
      low_one = (low != '0) && ((low & (low - 4'd1)) == '0);
      high_one = (high != '0) && ((high & (high - 4'd1)) == '0);
      last_beat[e] = (low_one && (high == '0)) || (high_one && (low == '0));
      path_end[e] = valid[e] && eop[e] && head[e];
      retire[e] = path_end[e] || (valid[e] && !eop[e] && last_beat[e] && (write_hit[e] != '0));
    end
  end

  always_comb begin
    logic [N-1:0] left;
    logic [N-1:0] left_high;
    left = valid & ~retire;
    left_high = left & upper;
    if (left_high != '0) begin
      head_next = left_high & ~(left_high - 1'b1);
    end else if (left != '0) begin
      head_next = left & ~(left - 1'b1);
    end else begin
      head_next = tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= N'(1);
      tail <= N'(1);
      upper <= '1;
    end else begin
      if (load) begin
        tail <= {tail[N-2:0], tail[N-1]};
      end
      head <= head_next;
      for (int e = 0; e < N; e++) begin
        upper[e] <= ((head & ((N'(2) << e) - 1'b1)) != '0);
      end
    end
  end

  // dependency masks of the loaded entry against every older entry; a bit of an
  // entry that retires in the same cycle is cleared one cycle later through valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_move <= 1'b0;
    end else begin
      load_move <= load && !load_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_src_bank <= load_src[1:0];
      load_dst_bank <= load_dst[1:0];
    end
  end

  always_comb begin
    for (int x = 0; x < N; x++) begin
      logic older_move;
      older_move = valid[x] && !eop[x];
      new_wait[x] = !load_eop && older_move && ((dst[x] == load_src) || (dst[x] == load_dst));
      new_follow[x] = !load_eop && older_move && (src[x] == load_dst);
    end
    for (int e = 0; e < N; e++) begin
      wait_next[e] = (load && tail[e]) ? new_wait : (wait_mask[e] & valid & ~retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      wait_mask[e] <= wait_next[e];
      if (load && tail[e]) begin
        follow_mask[e] <= new_follow;
      end else begin
        follow_mask[e] <= follow_mask[e] & valid & ~retire;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      blocked[e] = (wait_mask[e] != '0);
    end
  end

  // entry fields; an end of path keeps its tag in the source field
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (load && tail[e]) begin
        src[e] <= load_eop ? {5'd0, q_data[62:60]} : load_src;
        dst[e] <= load_dst;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      eop <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (load && tail[e]) begin
          valid[e] <= 1'b1;
          eop[e] <= load_eop;
        end else if (retire[e]) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // beat state: issued (in flight or written) and written, set up at the load
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (load && tail[e]) begin
        written[e] <= '0;
        issued[e] <= '0;
      end else begin
        written[e] <= written[e] | set_written[e];
        issued[e] <= (issued[e] | (issue[e] ? (8'b1 << issue_beat[e]) : 8'd0)) & ~clear_issued[e];
      end
    end
  end

  // path retire, at most one in a cycle
  always_comb begin
    end_tag_next = '0;
    for (int e = 0; e < N; e++) begin
      end_tag_next = end_tag_next | (path_end[e] ? src[e][2:0] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_tag <= '0;
    end else begin
      end_valid <= (path_end != '0);
      end_tag <= end_tag_next;
    end
  end

  // hazard compares against the registered table
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] beat_select;
      beat_select = 8'b1 << check_beat[p];
      check_hit[p] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (valid[e] && !eop[e] && (dst[e] == check_slot[p]) && ((~written[e] & beat_select) != '0)) begin
          check_hit[p] = 1'b1;
        end
      end
    end
  end

  // a beat is written once, a cancelled beat was never written, and at most one
  // path ends in a cycle
  for (genvar e = 0; e < N; e++) begin : g_beats
    a_write_once: assert property (@(posedge clk) disable iff (!rst_n)
      (set_written[e] & written[e]) == '0 && (set_written[e] == '0 || (valid[e] && !eop[e])));
    a_cancel_unwritten: assert property (@(posedge clk) disable iff (!rst_n)
      (clear_issued[e] & (written[e] | set_written[e] | ~issued[e])) == '0);
  end

  a_ring: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(head) && $onehot(tail) && $onehot0(path_end));

endmodule
