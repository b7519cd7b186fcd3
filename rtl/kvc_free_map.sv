module kvc_free_map
  import kvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // allocation of the lowest free slot
  input  logic        alloc_request,
  output logic        alloc_done,
  output logic [7:0]  alloc_slot,
  output logic        alloc_fail,

  // slots marked allocated
  input  logic        mark_valid,
  input  logic [7:0]  mark_slot,

  // slot report
  input  logic [7:0]  query_slot,
  output logic        query_free,

  // path records, written by the remap
  output logic        record_ready,
  output logic [2:0]  record_tag,
  input  logic        record_write,
  input  logic [7:0]  record_seq,
  input  logic [7:0]  record_base,
  input  logic [63:0] record_freed,
  input  logic [6:0]  record_count,

  // path retire
  input  logic        end_valid,
  input  logic [2:0]  end_tag,

  // free reports
  output logic        report_push,
  output logic [7:0]  report_seq,
  output logic [7:0]  report_base,
  output logic [6:0]  report_count,
  output logic [63:0] report_mask,
  input  logic        report_done,

  output logic [8:0]  free_count,
  output logic        busy
);

  localparam int RECORDS = PATH_RECORDS;

  logic [255:0]              allocated;
  logic [RECORDS-1:0]        record_used;
  logic [RECORDS-1:0][7:0]   record_seqs;
  logic [RECORDS-1:0][7:0]   record_bases;
  logic [RECORDS-1:0][63:0]  record_masks;
  logic [RECORDS-1:0][6:0]   record_counts;
  logic [1:0]                write_index;
  logic [1:0]                report_index;
  logic [1:0]                retire_index;
  logic [2:0]                ends_waiting;
  logic                      end_take;
  logic                      alloc_active;

  logic                      mark_q;
  logic                      mark_free_q;
  logic [7:0]                mark_slot_q;
  logic [63:0]               end_mask;
  logic [7:0]                end_base;
  logic                      rotate_valid;
  logic [63:0]               rotated;
  logic [5:0]                rotate_shift;
  logic [1:0]                rotate_group;
  logic [63:0]               low_part;
  logic [63:0]               high_part;
  logic [1:0]                next_group;
  logic [255:0]              clear;
  logic [63:0]               released;
  logic                      count_valid;
  logic [63:0]               count_bits;
  logic                      sum_valid;
  logic                      add_valid;
  logic [6:0]                released_total;
  logic [7:0][3:0]           byte_counts;
  logic [6:0]                released_count;
  logic                      mark_takes;

  logic [7:0]                probe_slot;
  logic                      probe;
  logic                      search_valid;
  logic [3:0]                group_full;
  logic [1:0]                search_group;
  logic                      search_fail;
  logic [63:0]               search_bits;
  logic [5:0]                search_first;

  // path records
  assign record_ready = ~record_used[write_index];
  assign record_tag = {1'b0, write_index};
  assign report_seq = record_seqs[report_index];
  assign report_base = record_bases[report_index];
  assign report_count = record_counts[report_index];
  assign report_mask = record_masks[report_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_used <= '0;
      write_index <= '0;
      report_index <= '0;
    end else begin
      if (record_write) begin
        write_index <= write_index + 2'd1;
      end
      if (report_done) begin
        report_index <= report_index + 2'd1;
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (record_write & (write_index == 2'(r))) begin
          record_used[r] <= 1'b1;
        end else if (report_done & (report_index == 2'(r))) begin
          record_used[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (record_write & (write_index == 2'(r))) begin
        record_seqs[r] <= record_seq;
        record_bases[r] <= record_base;
        record_masks[r] <= record_freed;
        record_counts[r] <= record_count;
      end
    end
  end

  // retired paths wait while an allocation is between its search and its
  // mark, so that the allocation and the free each act on the bitmap as a
  // whole and their reports come in the order of their effects
  assign alloc_active = alloc_request | search_valid | alloc_done;
  assign end_take = (ends_waiting != 3'd0) & ~alloc_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_waiting <= '0;
      retire_index <= '0;
    end else begin
      ends_waiting <= ends_waiting + 3'(end_valid) - 3'(end_take);
      if (end_take) begin
        retire_index <= retire_index + 2'd1;
      end
    end
  end

  // retire: rotate the freed mask onto the 64-slot groups of the bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= end_take;
    end
  end

  assign end_mask = record_masks[retire_index];
  assign end_base = record_bases[retire_index];

  function automatic logic [63:0] rotate_left(logic [63:0] value, logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int k = 0; k < 6; k++) begin
      if (amount[k]) begin
        result = (result << (1 << k)) | (result >> (64 - (1 << k)));
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (end_take) begin
      rotated <= rotate_left(end_mask, end_base[5:0]);
      rotate_shift <= end_base[5:0];
      rotate_group <= end_base[7:6];
    end
  end

  // positions at or above the shift stay in the base's group, the rest wrap into the next one
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      low_part[p] = rotated[p] & (6'(p) >= rotate_shift);
      high_part[p] = rotated[p] & (6'(p) < rotate_shift);
    end
  end

  assign next_group = rotate_group + 2'd1;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      clear[g*64 +: 64] = ({64{rotate_valid & (rotate_group == 2'(g))}} & low_part)
                        | ({64{rotate_valid & (next_group == 2'(g))}} & high_part);
    end
    for (int p = 0; p < 64; p++) begin
      released[p] = (low_part[p] & allocated[{rotate_group, 6'(p)}])
                  | (high_part[p] & allocated[{next_group, 6'(p)}]);
    end
  end

  // bitmap, marks applied one cycle after they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
      mark_free_q <= 1'b0;
    end else begin
      mark_q <= mark_valid;
      mark_free_q <= mark_valid & ~probe;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot_q <= mark_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (mark_q & (mark_slot_q == 8'(s))) begin
          allocated[s] <= 1'b1;
        end else if (clear[s]) begin
          allocated[s] <= 1'b0;
        end
      end
    end
  end

  // one read port on the bitmap, shared by marks and slot reports, which
  // never come in the same cycle
  assign probe_slot = mark_valid ? mark_slot : query_slot;
  assign probe = allocated[probe_slot];
  assign query_free = ~probe;

  // free report requested in the cycle after the bitmap changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_push <= 1'b0;
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      report_push <= rotate_valid;
      count_valid <= rotate_valid;
      sum_valid <= count_valid;
      add_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      count_bits <= released;
    end
    if (count_valid) begin
      for (int k = 0; k < 8; k++) begin
        byte_counts[k] <= 4'($countones(count_bits[k*8 +: 8]));
      end
    end
    if (sum_valid) begin
      released_total <= released_count;
    end
  end

  always_comb begin
    released_count = '0;
    for (int k = 0; k < 8; k++) begin
      released_count = released_count + 7'(byte_counts[k]);
    end
  end

  // free count
  assign mark_takes = mark_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count - 9'(mark_takes) + (add_valid ? 9'(released_total) : 9'd0);
    end
  end

  // allocations, slot and configuration reads wait for a free in progress,
  // so that their reports fall on one side of the free report
  assign busy = end_valid | (ends_waiting != 3'd0) | rotate_valid | count_valid | sum_valid | add_valid | mark_q;

  // first group with a free slot, then its lowest free slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      alloc_done <= 1'b0;
    end else begin
      search_valid <= alloc_request;
      alloc_done <= search_valid;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_full[g] = &allocated[g*64 +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_request) begin
      search_fail <= &group_full;
      search_group <= ~group_full[0] ? 2'd0 : ~group_full[1] ? 2'd1 : ~group_full[2] ? 2'd2 : 2'd3;
    end
  end

  assign search_bits = allocated[search_group*64 +: 64];

  always_comb begin
    search_first = '0;
    for (int p = 63; p >= 0; p--) begin
      if (!search_bits[p]) begin
        search_first = 6'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      alloc_fail <= search_fail;
      alloc_slot <= search_fail ? 8'd0 : {search_group, search_first};
    end
  end

  a_end_order: assert property (@(posedge clk) disable iff (!rst_n)
    end_valid |-> record_used[end_tag[1:0]] && end_tag[2] == 1'b0);

  a_record_free: assert property (@(posedge clk) disable iff (!rst_n)
    record_write |-> !record_used[write_index]);

endmodule
