module kvc_pkt_decoder
  import kvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // packets in
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic        pkt_in_sop,
  input  logic [63:0] pkt_in_data,

  // accept window hold for the hazard stages, fill ordering
  output logic        hold_valid,
  output logic [7:0]  hold_base,
  output logic        mark_older,

  // accepts to the remap
  output logic        accept_start,
  output logic [7:0]  accept_seq,
  output logic [7:0]  accept_base,
  output logic [7:0]  accept_base_dst,
  output logic [63:0] accept_mask,
  output logic [63:0] accept_draft,
  input  logic        accept_done,

  // free bitmap
  output logic        alloc_request,
  input  logic        alloc_done,
  input  logic [7:0]  alloc_slot,
  input  logic        alloc_fail,
  output logic        mark_valid,
  output logic [7:0]  mark_slot,
  output logic [7:0]  query_slot,
  input  logic        query_free,
  input  logic        free_busy,

  // slot map
  output logic        slot_valid,
  output logic        slot_write,
  output logic [7:0]  slot_addr,
  output logic [31:0] slot_entry,
  input  logic [31:0] read_entry,

  // configuration registers
  output logic        config_write,
  output logic [7:0]  config_addr,
  output logic [31:0] config_data,
  input  logic [31:0] config_read_data,
  input  logic        config_known,

  // reports
  output logic        report_push,
  output logic        report_long,
  output logic [31:0] report_word0,
  output logic [31:0] report_word1,
  input  logic        report_taken
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_MASK,
    ACCEPT_DRAFT,
    ACCEPT_CHECK,
    ACCEPT_RUN,
    DROP,
    ALLOC_WAIT,
    SLOT_WAIT
  } state_t;

  logic        transfer;
  logic [1:0]  accept_words;
  logic        last_word;
  logic        block;
  logic        block_next;
  logic        release_accept;
  logic        first_word;
  logic        other_word;
  logic [7:0]  first_base;

  logic        head_valid;
  logic        head_sop;
  logic [63:0] head_data;
  logic        spare_valid;
  logic        spare_sop;
  logic [63:0] spare_data;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        pop;

  state_t      state;
  state_t      state_next;
  logic [3:0]  head_type;
  logic [7:0]  offset;
  logic        offset_bad;
  logic        mask_bad;
  logic [7:0]  alloc_seq;
  logic [5:0]  alloc_depth;
  logic [7:0]  alloc_position;
  logic [7:0]  read_slot;
  logic        report_valid;
  logic        report_load;
  logic        report_load_long;
  logic [31:0] report_load_word0;
  logic [31:0] report_load_word1;
  logic        capture_accept;
  logic        capture_mask;
  logic        capture_draft;
  logic        capture_alloc;
  logic        capture_read;

  // port side: accepts are tracked here, where their words arrive
  assign transfer = pkt_in_valid & pkt_in_ready;
  assign last_word = transfer & ~pkt_in_sop & (accept_words == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_words <= '0;
    end else if (transfer) begin
      if (pkt_in_sop) begin
        accept_words <= (pkt_in_data[63:60] == PKT_ACCEPT) ? 2'd1 : 2'd0;
      end else if (accept_words == 2'd1) begin
        accept_words <= 2'd2;
      end else begin
        accept_words <= 2'd0;
      end
    end
  end

  // a complete accept stops the port until the remap has set its map bits
  // or the accept is refused
  assign block_next = (block | last_word) & ~release_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 1'b0;
      mark_older <= 1'b0;
      first_word <= 1'b0;
      other_word <= 1'b0;
    end else begin
      block <= block_next;
      mark_older <= last_word;
      first_word <= transfer & pkt_in_sop & (pkt_in_data[63:60] == PKT_ACCEPT);
      other_word <= transfer & pkt_in_sop & (pkt_in_data[63:60] != PKT_ACCEPT);
    end
  end

  always_ff @(posedge clk) begin
    first_base <= pkt_in_data[43:36];
  end

  // the window hold starts one cycle after the first word, which a read in
  // the same cycle as that word may pass, as the interface allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (first_word) begin
      hold_valid <= 1'b1;
    end else if (other_word | release_accept) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word) begin
      hold_base <= first_base;
    end
  end

  // two-word input buffer with a registered ready
  assign head_free = ~head_valid | pop;

  always_comb begin
    if (head_free) begin
      head_valid_next = spare_valid | transfer;
      spare_valid_next = spare_valid & transfer;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pkt_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      pkt_in_ready <= ~(head_valid_next & spare_valid_next) & ~block_next;
    end
  end

  // the spare is empty whenever ready is high, so the data registers load
  // without the port's valid
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_sop <= spare_valid ? spare_sop : pkt_in_sop;
      head_data <= spare_valid ? spare_data : pkt_in_data;
    end
    if (pkt_in_ready) begin
      spare_sop <= pkt_in_sop;
      spare_data <= pkt_in_data;
    end
  end

  // packet decode
  assign head_type = head_data[63:60];
  assign offset = head_data[43:36] - head_data[51:44];
  assign config_addr = head_data[59:52];
  assign config_data = head_data[31:0];

  always_comb begin
    state_next = state;
    pop = 1'b0;
    release_accept = 1'b0;
    accept_start = 1'b0;
    alloc_request = 1'b0;
    config_write = 1'b0;
    slot_valid = 1'b0;
    slot_write = 1'b0;
    slot_addr = head_data[51:44];
    slot_entry = {alloc_seq, alloc_depth, STATE_DRAFT, alloc_position, 8'd0};
    mark_valid = 1'b0;
    mark_slot = alloc_slot;
    capture_accept = 1'b0;
    capture_mask = 1'b0;
    capture_draft = 1'b0;
    capture_alloc = 1'b0;
    capture_read = 1'b0;
    report_load = 1'b0;
    report_load_long = 1'b0;
    report_load_word0 = '0;
    report_load_word1 = '0;

    case (state)
      IDLE: begin
        if (head_valid & ~head_sop) begin
          pop = 1'b1;
        end else if (head_valid) begin
          case (head_type)
            PKT_ACCEPT: begin
              pop = 1'b1;
              capture_accept = 1'b1;
              state_next = ACCEPT_MASK;
            end
            PKT_ALLOC: begin
              if (~report_valid & ~free_busy) begin
                pop = 1'b1;
                alloc_request = 1'b1;
                capture_alloc = 1'b1;
                state_next = ALLOC_WAIT;
              end
            end
            PKT_CFG_WRITE: begin
              if (config_known) begin
                pop = 1'b1;
                config_write = 1'b1;
              end else if (~report_valid) begin
                pop = 1'b1;
                report_load = 1'b1;
                report_load_word0 = {RPT_ERROR, ERR_ADDRESS, 16'd0, config_addr};
              end
            end
            PKT_CFG_READ: begin
              if (~report_valid & ~free_busy) begin
                pop = 1'b1;
                report_load = 1'b1;
                if (config_known) begin
                  report_load_long = 1'b1;
                  report_load_word0 = {RPT_CFG_DATA, config_addr, 20'd0};
                  report_load_word1 = config_read_data;
                end else begin
                  report_load_word0 = {RPT_ERROR, ERR_ADDRESS, 16'd0, config_addr};
                end
              end
            end
            PKT_SLOT_READ: begin
              if (~report_valid & ~free_busy) begin
                pop = 1'b1;
                slot_valid = 1'b1;
                capture_read = 1'b1;
                state_next = SLOT_WAIT;
              end
            end
            default: begin
              if (~report_valid) begin
                pop = 1'b1;
                report_load = 1'b1;
                report_load_word0 = {RPT_ERROR, ERR_TYPE, 20'd0, head_type};
                state_next = DROP;
              end
            end
          endcase
        end
      end

      ACCEPT_MASK, ACCEPT_DRAFT: begin
        if (head_valid & head_sop) begin
          // cut short: report, then take the new first word from idle
          if (~report_valid) begin
            report_load = 1'b1;
            report_load_word0 = {RPT_ERROR, ERR_FRAMING, 20'd0, PKT_ACCEPT};
            state_next = IDLE;
          end
        end else if (head_valid) begin
          pop = 1'b1;
          if (state == ACCEPT_MASK) begin
            capture_mask = 1'b1;
            state_next = ACCEPT_DRAFT;
          end else begin
            capture_draft = 1'b1;
            state_next = ACCEPT_CHECK;
          end
        end
      end

      ACCEPT_CHECK: begin
        if (offset_bad | mask_bad) begin
          if (~report_valid) begin
            report_load = 1'b1;
            report_load_word0 = {RPT_ERROR, offset_bad ? ERR_OFFSET : ERR_MASK,
                                 accept_seq, accept_base, accept_base_dst};
            release_accept = 1'b1;
            state_next = IDLE;
          end
        end else begin
          accept_start = 1'b1;
          state_next = ACCEPT_RUN;
        end
      end

      ACCEPT_RUN: begin
        if (accept_done) begin
          release_accept = 1'b1;
          state_next = IDLE;
        end
      end

      DROP: begin
        if (head_valid & head_sop) begin
          state_next = IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
        end
      end

      ALLOC_WAIT: begin
        if (alloc_done) begin
          report_load = 1'b1;
          report_load_word0 = {RPT_ALLOC, alloc_seq, alloc_fail ? 8'd0 : alloc_slot, alloc_fail, 11'd0};
          mark_valid = ~alloc_fail;
          slot_valid = ~alloc_fail;
          slot_write = ~alloc_fail;
          slot_addr = alloc_slot;
          state_next = IDLE;
        end
      end

      SLOT_WAIT: begin
        report_load = 1'b1;
        report_load_long = 1'b1;
        report_load_word0 = {RPT_SLOT, read_slot, 20'd0};
        report_load_word1 = read_entry;
        if (query_free) begin
          report_load_word1[17:16] = STATE_FREE;
        end
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign query_slot = read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      report_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (report_load) begin
        report_valid <= 1'b1;
      end else if (report_taken) begin
        report_valid <= 1'b0;
      end
    end
  end

  assign report_push = report_load;

  // fields of the packet in decode
  always_ff @(posedge clk) begin
    if (capture_accept) begin
      accept_seq <= head_data[59:52];
      accept_base <= head_data[51:44];
      accept_base_dst <= head_data[43:36];
      offset_bad <= (offset != 8'd0) & (offset < 8'(WINDOW));
    end
    if (capture_mask) begin
      accept_mask <= head_data;
    end
    if (capture_draft) begin
      accept_draft <= head_data;
      mask_bad <= |(accept_mask & ~head_data);
    end
    if (capture_alloc) begin
      alloc_seq <= head_data[59:52];
      alloc_depth <= head_data[51:46];
      alloc_position <= head_data[45:38];
    end
    if (capture_read) begin
      read_slot <= head_data[51:44];
    end
    if (report_load) begin
      report_long <= report_load_long;
      report_word0 <= report_load_word0;
      report_word1 <= report_load_word1;
    end
  end

  a_report_free: assert property (@(posedge clk) disable iff (!rst_n)
    report_load |-> !report_valid);

endmodule
