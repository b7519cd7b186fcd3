module kvc_accept_remap
  import kvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // accept from the decoder, held there until done
  input  logic         start,
  input  logic [7:0]   seq,
  input  logic [7:0]   base,
  input  logic [7:0]   base_dst,
  input  logic [63:0]  mask,
  input  logic [63:0]  draft,
  output logic         done,
  output logic         busy,

  // fills that arrived before the accept's last word
  input  logic         older_pending,

  // path record
  input  logic         record_ready,
  input  logic [2:0]   record_tag,
  output logic         record_write,
  output logic [63:0]  record_freed,
  output logic [6:0]   record_count,

  // descriptor queue
  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic         desc_ready,

  // destination-pending map
  input  logic [255:0] pending,
  output logic         map_set_valid,
  output logic [7:0]   map_set_slot,

  // destinations marked allocated, with their slot map entries
  output logic         mark_valid,
  output logic [7:0]   mark_slot,
  output logic [31:0]  mark_entry
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RANK,
    FINISH
  } state_t;

  state_t          state;
  logic [7:0]      offset;
  logic            offset_zero;

  logic [63:0]     remaining;
  logic [6:0]      rank;
  logic [7:0]      dest;
  logic [5:0]      lowest;
  logic            advance;

  logic            issue_valid;
  logic [5:0]      issue_position;
  logic [5:0]      issue_rank;
  logic [7:0]      issue_dest;
  logic            issue_pending;
  logic [7:0]      issue_src;
  logic            issue_moves;
  logic            issue_fire;

  logic [5:0]      prologue;
  logic [7:0][3:0] mask_bytes;
  logic [6:0]      accepted;
  logic [8:0]      window_end;
  logic [7:0]      kept;
  logic [7:0]      kept_q;
  logic [7:0][3:0] freed_bytes;
  logic [6:0]      freed_sum;
  logic [6:0]      accepted_sum;

  assign offset = base_dst - base;
  assign offset_zero = offset == 8'd0;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (~older_pending) begin
            state <= RANK;
          end
        end
        RANK: begin
          if ((remaining == '0) & (~issue_valid | issue_fire)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // rank loop: the lowest accepted position left takes the next rank
  always_comb begin
    lowest = '0;
    for (int p = 63; p >= 0; p--) begin
      if (remaining[p]) begin
        lowest = 6'(p);
      end
    end
  end

  assign advance = (state == RANK) & (remaining != '0) & (~issue_valid | issue_fire);

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= mask;
      rank <= '0;
      dest <= base_dst;
    end else if (advance) begin
      remaining[lowest] <= 1'b0;
      rank <= rank + 7'd1;
      dest <= dest + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= 1'b1;
    end else if (issue_fire) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_position <= lowest;
      issue_rank <= rank[5:0];
      issue_dest <= dest;
    end
  end

  // a destination that really moves waits until no earlier move to it is
  // still in the queue, because the map holds one bit per slot; the bit is
  // read a cycle early, which only delays the issue, as the remap alone sets bits
  always_ff @(posedge clk) begin
    issue_pending <= advance ? pending[dest] : pending[issue_dest];
  end

  assign issue_src = base + 8'(issue_position);
  assign issue_moves = ~offset_zero | (issue_position != issue_rank);
  assign issue_fire = issue_valid & (~issue_moves | (~issue_pending & desc_ready));

  assign map_set_valid = issue_fire & issue_moves;
  assign map_set_slot = issue_dest;
  assign mark_valid = issue_fire;
  assign mark_slot = issue_dest;
  assign mark_entry = {seq, 6'd0, STATE_COMMITTED, 2'd0, issue_rank, 8'd0};

  // descriptors in rank order, then the end of the path
  assign done = (state == FINISH) & (prologue == '0) & record_ready & desc_ready;
  assign desc_valid = (issue_fire & issue_moves) | done;
  assign desc_data = done ? {1'b1, record_tag, 60'd0}
                          : {1'b0, record_tag, 44'd0, issue_src, issue_dest};
  assign record_write = done;

  // freed positions: draft positions outside the destination window; with an
  // offset of 64 or more only the wrapped tail of the window overlaps positions 0 to 63
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prologue <= '0;
    end else begin
      prologue <= {prologue[4:0], start};
    end
  end

  always_comb begin
    accepted_sum = '0;
    freed_sum = '0;
    for (int k = 0; k < 8; k++) begin
      accepted_sum = accepted_sum + 7'(mask_bytes[k]);
      freed_sum = freed_sum + 7'(freed_bytes[k]);
    end
  end

  assign window_end = 9'(offset) + 9'(accepted);
  assign kept = offset_zero ? 8'(accepted) : (window_end[8] ? window_end[7:0] : 8'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 8; k++) begin
        mask_bytes[k] <= 4'($countones(mask[k*8 +: 8]));
      end
    end
    if (prologue[0]) begin
      accepted <= accepted_sum;
    end
    if (prologue[1]) begin
      kept_q <= kept;
    end
    if (prologue[2]) begin
      for (int p = 0; p < 64; p++) begin
        record_freed[p] <= draft[p] & (8'(p) >= kept_q);
      end
    end
    if (prologue[3]) begin
      for (int k = 0; k < 8; k++) begin
        freed_bytes[k] <= 4'($countones(record_freed[k*8 +: 8]));
      end
    end
    if (prologue[4]) begin
      record_count <= freed_sum;
    end
  end

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> state == IDLE);

endmodule
