module kvc_fill_input
  import kvc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // fill port
  input  logic              fill_valid,
  input  logic [7:0]        fill_slot,
  input  logic [2:0]        fill_beat,
  input  logic [255:0]      fill_data,
  input  logic [31:0]       fill_par,
  output logic              fill_credit,
  output logic              fill_credit_reset,

  // ordering against accepts
  input  logic              mark_older,
  output logic              older_pending,
  input  logic [255:0]      pending,
  input  logic              hold_valid,
  input  logic [7:0]        hold_base,
  output logic [7:0]        check_slot,
  output logic [2:0]        check_beat,
  input  logic              check_hit,

  // compare with the request at each lane's hazard stage
  input  logic [3:0][5:0]   lane_slot,
  input  logic [3:0][2:0]   lane_beat,
  output logic [3:0]        lane_hit,

  // bank side
  input  logic [3:0]        bank_credit,
  input  logic [3:0]        move_write,
  output logic              out_valid,
  output logic [1:0]        out_bank,
  output logic [5:0]        out_slot,
  output logic [2:0]        out_beat,
  output logic [255:0]      out_data,
  output logic [31:0]       out_par,

  // beat sent without a credit
  output logic              overrun_valid,
  output logic [7:0]        overrun_slot,
  output logic [2:0]        overrun_beat
);

  localparam int QUEUE = FILL_QUEUE_DEPTH;

  logic [2:0]              source_credits;
  logic [2:0]              initial_credits;
  logic                    initial_take;
  logic                    accept;

  logic [QUEUE-1:0]        entry_valid;
  logic [QUEUE-1:0]        entry_older;
  logic [QUEUE-1:0][7:0]   entry_slot;
  logic [QUEUE-1:0][2:0]   entry_beat;
  logic [QUEUE-1:0][287:0] entry_data;
  logic [QUEUE-1:0][287:0] entry_masked;
  logic [1:0]              write_index;
  logic [1:0]              read_index;
  logic [1:0]              read_index_next;

  logic                    head_valid;
  logic                    head_older;
  logic                    head_pending;
  logic [7:0]              head_slot;
  logic [2:0]              head_beat;
  logic [7:0]              hold_offset;
  logic                    hold_hit;
  logic                    taken;
  logic                    load;
  logic [287:0]            head_data;
  logic                    out_clk;

  logic [3:0][2:0]         credits;
  logic [3:0][3:0]         record_valid;
  logic [3:0][3:0]         record_older;
  logic [3:0][3:0][5:0]    record_slot;
  logic [3:0][3:0][2:0]    record_beat;
  logic [3:0][1:0]         record_write;
  logic [3:0][1:0]         record_read;

  // source credits, returned one per cycle after reset and one per beat leaving the queue
  assign accept = fill_valid & (source_credits != 3'd0);
  assign initial_take = (initial_credits != 3'd0) & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_reset <= 1'b1;
      fill_credit <= 1'b0;
      initial_credits <= 3'(FILL_QUEUE_DEPTH);
      source_credits <= '0;
      overrun_valid <= 1'b0;
    end else begin
      fill_credit_reset <= 1'b0;
      fill_credit <= load | initial_take;
      if (initial_take) begin
        initial_credits <= initial_credits - 3'd1;
      end
      source_credits <= source_credits + 3'(load | initial_take) - 3'(accept);
      overrun_valid <= fill_valid & (source_credits == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    overrun_slot <= fill_slot;
    overrun_beat <= fill_beat;
  end

  // fill queue
  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic entry_clk;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[i] <= {fill_par, fill_data};
    end

    assign entry_masked[i] = entry_data[i] & {288{read_index == 2'(i)}};
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE; i++) begin
      head_data = head_data | entry_masked[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (accept) begin
        write_index <= write_index + 2'd1;
      end
      read_index <= read_index_next;
      for (int i = 0; i < QUEUE; i++) begin
        if (accept & (write_index == 2'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_older[i] <= 1'b0;
        end else begin
          if (load & (read_index == 2'(i))) begin
            entry_valid[i] <= 1'b0;
          end
          if (mark_older) begin
            entry_older[i] <= 1'b1;
          end
        end
      end
    end
  end

  // the free entry under the write index takes the port every cycle; only
  // the index and the valid bit depend on the fill being accepted
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if ((write_index == 2'(i)) & ~entry_valid[i]) begin
        entry_slot[i] <= fill_slot;
        entry_beat[i] <= fill_beat;
      end
    end
  end

  // copy of the head fields, so that its checks start from registers; a beat
  // becomes the head one cycle after it was written
  assign read_index_next = read_index + 2'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_older <= 1'b0;
    end else begin
      head_valid <= entry_valid[read_index_next];
      head_older <= entry_older[read_index_next] | mark_older;
    end
  end

  // the map bit of the head is read a cycle early; a bit set meanwhile
  // belongs to an accept whose window hold covers the fill
  always_ff @(posedge clk) begin
    head_slot <= entry_slot[read_index_next];
    head_beat <= entry_beat[read_index_next];
    head_pending <= load ? pending[entry_slot[read_index + 2'd1]] : pending[entry_slot[read_index]];
  end

  // a fill waits for pending moves to its beat, and for an accept in decode
  // unless it arrived before that accept's last word
  assign check_slot = head_slot;
  assign check_beat = head_beat;
  assign hold_offset = head_slot - hold_base;
  assign hold_hit = hold_valid & ~head_older & (hold_offset < 8'(WINDOW));
  assign taken = out_valid & ~move_write[out_bank];
  assign load = head_valid & ~head_pending & ~check_hit & ~hold_hit
              & (credits[head_slot[1:0]] != 3'd0) & (~out_valid | taken);

  // output register, driven onto the bank's write bus in a cycle without a move write
  kvc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_par, out_data} <= head_data;
    out_bank <= head_slot[1:0];
    out_slot <= head_slot[7:2];
    out_beat <= head_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~taken);
    end
  end

  // bank credits and the beats charged to them but not yet written
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic charge;

    assign charge = load & (head_slot[1:0] == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= 3'(FILL_DEPTH);
        record_valid[b] <= '0;
        record_write[b] <= '0;
        record_read[b] <= '0;
      end else begin
        credits[b] <= credits[b] - 3'(charge) + 3'(bank_credit[b]);
        if (charge) begin
          record_write[b] <= record_write[b] + 2'd1;
        end
        if (bank_credit[b]) begin
          record_read[b] <= record_read[b] + 2'd1;
        end
        for (int k = 0; k < 4; k++) begin
          if (charge & (record_write[b] == 2'(k))) begin
            record_valid[b][k] <= 1'b1;
          end else if (bank_credit[b] & (record_read[b] == 2'(k))) begin
            record_valid[b][k] <= 1'b0;
          end
        end
      end
    end

    // the free record under the write index follows the head until it is charged
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if ((record_write[b] == 2'(k)) & ~record_valid[b][k]) begin
          record_slot[b][k] <= head_slot[7:2];
          record_beat[b][k] <= head_beat;
          record_older[b][k] <= head_older | mark_older;
        end else if (mark_older) begin
          record_older[b][k] <= 1'b1;
        end
      end
    end

    a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_credit[b] && credits[b] == 3'(FILL_DEPTH)));
  end

  // pending fills
  always_comb begin
    older_pending = |(entry_valid & entry_older);
    for (int b = 0; b < 4; b++) begin
      older_pending = older_pending | (|(record_valid[b] & record_older[b]));
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_hit[j] = 1'b0;
      for (int i = 0; i < QUEUE; i++) begin
        lane_hit[j] = lane_hit[j] | (entry_valid[i] & (entry_slot[i] == {lane_slot[j], 2'(j)})
                                     & (entry_beat[i] == lane_beat[j]));
      end
      for (int k = 0; k < 4; k++) begin
        lane_hit[j] = lane_hit[j] | (record_valid[j][k] & (record_slot[j][k] == lane_slot[j])
                                     & (record_beat[j][k] == lane_beat[j]));
      end
    end
  end

  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && entry_valid[write_index]));

  a_head_copy: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> entry_valid[read_index] && head_slot == entry_slot[read_index]
                   && head_beat == entry_beat[read_index]);

endmodule
