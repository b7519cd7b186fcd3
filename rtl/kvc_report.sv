module kvc_report
  import kvc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // packets out
  output logic            pkt_out_valid,
  input  logic            pkt_out_ready,
  output logic            pkt_out_sop,
  output logic [31:0]     pkt_out_data,

  // decoder reports, held until taken
  input  logic            decode_push,
  input  logic            decode_long,
  input  logic [31:0]     decode_word0,
  input  logic [31:0]     decode_word1,
  output logic            decode_taken,

  // free reports, held in the path records
  input  logic            free_push,
  input  logic [7:0]      free_seq,
  input  logic [7:0]      free_base,
  input  logic [6:0]      free_count,
  input  logic [63:0]     free_mask,
  output logic            free_done,

  // fill beat without a credit
  input  logic            overrun_valid,
  input  logic [7:0]      overrun_slot,
  input  logic [2:0]      overrun_beat,

  // write bus parity errors of the banks
  input  logic [3:0]      bank_error,
  input  logic [3:0]      bank_error_fill,
  input  logic [3:0][5:0] bank_error_slot,
  input  logic [3:0][2:0] bank_error_beat,
  input  logic            parity_report_enable,
  output logic [2:0]      parity_errors
);

  typedef enum logic [1:0] {
    SOURCE_DECODE,
    SOURCE_FREE,
    SOURCE_OVERRUN,
    SOURCE_PARITY
  } source_t;

  logic [7:0][1:0] tokens;
  logic [2:0]      token_write;
  logic [2:0]      token_read;
  logic [3:0]      token_count;
  logic            token_pop;
  logic [1:0]      push_count;
  logic            overrun_take;

  logic            overrun_pending;
  logic [7:0]      overrun_pending_slot;
  logic [2:0]      overrun_pending_beat;

  logic [3:0]      error_q;
  logic [3:0]      error_fill_q;
  logic [3:0][5:0] error_slot_q;
  logic [3:0][2:0] error_beat_q;
  logic            parity_pending;
  logic            parity_take;
  logic [1:0]      parity_bank;
  logic            parity_fill;
  logic [5:0]      parity_slot;
  logic [2:0]      parity_beat;

  logic            active;
  source_t         source;
  logic [1:0]      word_index;
  logic [1:0]      last_index;
  logic            start;
  source_t         start_source;
  logic            room;
  logic            emit;
  logic            finish;
  logic [31:0]     word;

  logic            spare_valid;
  logic            spare_sop;
  logic [31:0]     spare_data;
  logic            out_pop;
  logic            head_load;

  // order of report events, several may arrive in one cycle
  assign overrun_take = overrun_valid & (~overrun_pending | (finish & (source == SOURCE_OVERRUN)));
  assign push_count = 2'(free_push) + 2'(overrun_take) + 2'(decode_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_write <= '0;
      token_read <= '0;
      token_count <= '0;
    end else begin
      token_write <= token_write + 3'(push_count);
      if (token_pop) begin
        token_read <= token_read + 3'd1;
      end
      token_count <= token_count + 4'(push_count) - 4'(token_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) begin
      tokens[token_write] <= SOURCE_FREE;
    end
    if (overrun_take) begin
      tokens[token_write + 3'(free_push)] <= SOURCE_OVERRUN;
    end
    if (decode_push) begin
      tokens[token_write + 3'(free_push) + 3'(overrun_take)] <= SOURCE_DECODE;
    end
  end

  // an overrun report waits in one register; overruns meanwhile go unreported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pending <= 1'b0;
    end else if (overrun_take) begin
      overrun_pending <= 1'b1;
    end else if (finish & (source == SOURCE_OVERRUN)) begin
      overrun_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overrun_take) begin
      overrun_pending_slot <= overrun_slot;
      overrun_pending_beat <= overrun_beat;
    end
  end

  // parity errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
      parity_errors <= '0;
    end else begin
      error_q <= bank_error;
      parity_errors <= 3'(error_q[0]) + 3'(error_q[1]) + 3'(error_q[2]) + 3'(error_q[3]);
    end
  end

  always_ff @(posedge clk) begin
    error_fill_q <= bank_error_fill;
    error_slot_q <= bank_error_slot;
    error_beat_q <= bank_error_beat;
  end

  assign parity_take = (|error_q) & parity_report_enable
                     & (~parity_pending | (finish & (source == SOURCE_PARITY)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_pending <= 1'b0;
    end else if (parity_take) begin
      parity_pending <= 1'b1;
    end else if (finish & (source == SOURCE_PARITY)) begin
      parity_pending <= 1'b0;
    end
  end

  // the lowest bank wins when several report in one cycle
  always_ff @(posedge clk) begin
    if (parity_take) begin
      for (int b = 3; b >= 0; b--) begin
        if (error_q[b]) begin
          parity_bank <= 2'(b);
          parity_fill <= error_fill_q[b];
          parity_slot <= error_slot_q[b];
          parity_beat <= error_beat_q[b];
        end
      end
    end
  end

  // report framing, a waiting parity report goes first at each boundary
  assign start = ~active & (parity_pending | (token_count != '0));
  assign start_source = parity_pending ? SOURCE_PARITY : source_t'(tokens[token_read]);
  assign token_pop = start & ~parity_pending;
  assign room = ~(pkt_out_valid & spare_valid);
  assign emit = active & room;
  assign finish = emit & (word_index == last_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      source <= SOURCE_DECODE;
      word_index <= '0;
      last_index <= '0;
    end else if (start) begin
      active <= 1'b1;
      source <= start_source;
      word_index <= '0;
      case (start_source)
        SOURCE_DECODE: last_index <= decode_long ? 2'd1 : 2'd0;
        SOURCE_FREE: last_index <= 2'd2;
        default: last_index <= 2'd0;
      endcase
    end else if (finish) begin
      active <= 1'b0;
    end else if (emit) begin
      word_index <= word_index + 2'd1;
    end
  end

  assign decode_taken = finish & (source == SOURCE_DECODE);
  assign free_done = finish & (source == SOURCE_FREE);

  always_comb begin
    case (source)
      SOURCE_DECODE: word = (word_index == 2'd0) ? decode_word0 : decode_word1;
      SOURCE_FREE: begin
        case (word_index)
          2'd0: word = {RPT_FREE, free_seq, free_base, free_count, 5'd0};
          2'd1: word = free_mask[31:0];
          default: word = free_mask[63:32];
        endcase
      end
      SOURCE_OVERRUN: word = {RPT_ERROR, ERR_FILL_OVERRUN, 13'd0, overrun_pending_slot, overrun_pending_beat};
      default: word = {RPT_ERROR, ERR_PARITY, 11'd0, parity_fill, parity_bank, parity_slot, 1'b0, parity_beat};
    endcase
  end

  // two-word output buffer, the first word is the port register
  assign out_pop = pkt_out_valid & pkt_out_ready;
  assign head_load = ~pkt_out_valid | out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_load) begin
      pkt_out_valid <= spare_valid | emit;
      spare_valid <= spare_valid & emit;
    end else begin
      spare_valid <= spare_valid | emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_out_sop <= 1'b0;
    end else if (head_load) begin
      if (spare_valid) begin
        pkt_out_sop <= spare_sop;
      end else if (emit) begin
        pkt_out_sop <= word_index == 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid) begin
        pkt_out_data <= spare_data;
      end else if (emit) begin
        pkt_out_data <= word;
      end
    end
    if (emit) begin
      spare_sop <= word_index == 2'd0;
      spare_data <= word;
    end
  end

  a_token_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (token_count + 4'(push_count)) <= 4'd8);

  a_decode_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(decode_push && decode_taken));

endmodule
