// stimulus queues

typedef struct {
  int slot;
  int beat;
} request_t;

typedef struct {
  int slot;
  int beat;
  logic [255:0] data;
  logic [31:0] par;
  bit uncredited;
} fill_item_t;

typedef struct {
  logic sop;
  logic [63:0] data;
} word_t;

typedef struct {
  bit on_fill;
  longint count;
  int slot;
  int beat;
} armed_read_t;

typedef struct {
  bit on_fill;
  longint count;
  fill_item_t item;
} armed_fill_t;

typedef struct {
  bit on_fill;
  longint count;
  word_t word;
} armed_word_t;

request_t request_queue [4][$];
longint request_count [4];
bit request_shown [4];
int request_gap;
int return_stall [4];
bit return_hold [4];
int report_stall;

fill_item_t fill_queue [$];
int fill_gap;
int credits;
longint fill_pushed;

word_t packet_queue [$];
bit packet_shown;
int packet_gap;
longint pkt_pushed;

armed_read_t armed_reads [$];
armed_fill_t armed_fills [$];
armed_word_t armed_words [$];

// monitor state

logic [31:0] report_words [3];
int report_count;
int report_length;
int parity_reports;
int overrun_reports;

bit credit_watch;
int credit_seen;
longint credit_first;
bit ready_watch;
logic [4:0] ready_seen;

bit previous_run;
logic [3:0] previous_rsp_valid;
logic [3:0] previous_rsp_ready;
logic [1023:0] previous_rsp_data;
logic [127:0] previous_rsp_par;
logic previous_out_valid;
logic previous_out_ready;
logic previous_out_sop;
logic [31:0] previous_out_data;

int burst_lane;
int burst_left;
bit fill_timing;
longint fill_first_edge;
longint fill_last_edge;

function automatic int report_size(logic [3:0] kind);
  case (kind)
    4'h1: return 3;
    4'h2: return 1;
    4'h3: return 1;
    4'h4: return 2;
    4'h5: return 2;
    default: return 0;
  endcase
endfunction

function automatic void sample_reset();
  if (rst_n !== 1'b1) begin
    if (phase != PHASE_LOW) begin
      phase = PHASE_LOW;
      reset_edge = cyc;
      credit_watch = 0;
      ready_watch = 0;
      model_reset();
    end
  end else if (phase == PHASE_LOW) begin
    phase = PHASE_WAIT;
    release_edge = cyc;
  end
  if (phase == PHASE_WAIT && fill_credit_reset === 1'b0) begin
    phase = PHASE_RUN;
    run_edge = cyc;
    frame_state = 0;
    report_count = 0;
    credit_watch = 1;
    credit_seen = 0;
    ready_watch = 1;
    ready_seen = '0;
    $display("%0d INFO reset released at %0d, fill_credit_reset low at %0d", cyc, release_edge, cyc);
  end
endfunction

function automatic void check_outputs();
  if (phase == PHASE_LOW && cyc - reset_edge >= 8) begin
    if (att_req_ready !== 4'd0 || pkt_in_ready !== 1'b0)
      fail($sformatf("ready in reset (att_req_ready %b pkt_in_ready %b)", att_req_ready, pkt_in_ready));
    if (att_rsp_valid !== 4'd0 || pkt_out_valid !== 1'b0)
      fail($sformatf("valid in reset (att_rsp_valid %b pkt_out_valid %b)", att_rsp_valid, pkt_out_valid));
    if (fill_credit_reset !== 1'b1)
      fail("fill_credit_reset low in reset");
  end
  if (phase == PHASE_WAIT && (att_rsp_valid !== 4'd0 || pkt_out_valid !== 1'b0))
    fail($sformatf("valid before the end of reset (att_rsp_valid %b pkt_out_valid %b)", att_rsp_valid,
                   pkt_out_valid));
  if (phase == PHASE_RUN) begin
    if (fill_credit_reset !== 1'b0)
      fail("fill_credit_reset high without a reset");
    if ($isunknown({att_req_ready, att_rsp_valid, pkt_in_ready, pkt_out_valid, fill_credit}))
      fail($sformatf("unknown control output (att_req_ready %b att_rsp_valid %b pkt_in_ready %b pkt_out_valid %b fill_credit %b)",
                     att_req_ready, att_rsp_valid, pkt_in_ready, pkt_out_valid, fill_credit));
    if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_sop))
      fail("unknown pkt_out_sop");
  end
  // scan_out is free in mission mode once the chains are stitched, so the bench leaves it unchecked

  // held returns and reports
  if (phase == PHASE_RUN && previous_run) begin
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      if (previous_rsp_valid[j] && !previous_rsp_ready[j])
        if (att_rsp_valid[j] !== 1'b1 || att_rsp_data[256*j +: 256] !== previous_rsp_data[256*j +: 256] ||
            att_rsp_par[32*j +: 32] !== previous_rsp_par[32*j +: 32])
          fail($sformatf("lane %0d return changed before its transfer", j));
    if (previous_out_valid && !previous_out_ready)
      if (pkt_out_valid !== 1'b1 || pkt_out_data !== previous_out_data || pkt_out_sop !== previous_out_sop)
        fail("report word changed before its transfer");
  end

  // readiness after reset
  if (ready_watch) begin
    ready_seen = ready_seen | {pkt_in_ready === 1'b1, att_req_ready};
    if (ready_seen == 5'h1f) begin
      ready_watch = 0;
      $display("%0d INFO every port ready %0d cycles after fill_credit_reset fell, %0d after rst_n rose", cyc,
               cyc - run_edge, cyc - release_edge);
    end else if (cyc - run_edge >= 4) begin
      fail($sformatf("ports not ready within four cycles of fill_credit_reset falling (seen %b)", ready_seen));
      ready_watch = 0;
    end
  end
endfunction

function automatic void take_requests();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    if (att_req_valid[j] && att_req_ready[j] === 1'b1) begin
      request_t item;
      if (request_queue[j].size() == 0 || !request_shown[j]) begin
        fail($sformatf("bench: lane %0d transfer with no request driven", j));
        continue;
      end
      item = request_queue[j].pop_front();
      request_shown[j] = 0;
      request_count[j]++;
      if (phase == PHASE_RUN) begin
        read_t entry;
        entry.slot = (item.slot & 252) | j;
        entry.beat = item.beat;
        entry.request = cyc;
        reads[j].push_back(entry);
      end
    end
endfunction

function automatic void take_returns();
  if (phase != PHASE_RUN)
    return;
  /*verilator unroll_disable*/
  if (burst_left > 0 && att_rsp_ready[burst_lane] === 1'b1 && att_rsp_valid[burst_lane] !== 1'b1) begin
    fail($sformatf("lane %0d holds buffered beats but returns none with att_rsp_ready high", burst_lane));
    burst_left = 0;
  end
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    if (att_rsp_valid[j] === 1'b1) begin
      logic [255:0] data = att_rsp_data[256*j +: 256];
      logic [31:0] par = att_rsp_par[32*j +: 32];
      if (reads[j].size() == 0) begin
        fail($sformatf("lane %0d return valid with no request pending", j));
        continue;
      end
      if (att_rsp_ready[j]) begin
        read_t entry = reads[j].pop_front();
        int latency = int'(cyc - entry.request);
        int index = beat_index(entry.slot, entry.beat);
        if (burst_left > 0 && j == burst_lane)
          burst_left--;
        reads_total++;
        if (par !== parity_of(data))
          fail($sformatf("lane %0d slot %0d beat %0d parity %h, data gives %h", j, entry.slot, entry.beat, par,
                         parity_of(data)));
        if (latency < latency_low)
          latency_low = latency;
        if (latency > latency_high)
          latency_high = latency;
        if (latency < lat_strict) begin
          $display("%0d INFO read latency %0d, below the nominal %0d", cyc, latency, lat_strict);
          lat_strict = latency;
        end
        if (measure_latency && entry.request >= latency_from && latency > read_latency_max)
          read_latency_max = latency;
        if (limit_latency && latency > READ_BOUND)
          fail($sformatf("lane %0d slot %0d beat %0d latency %0d above %0d", j, entry.slot, entry.beat, latency,
                         READ_BOUND));
        if (!image_check(index, entry.request, cyc, data))
          fail($sformatf("lane %0d slot %0d beat %0d requested at %0d returns %h..; history%s", j, entry.slot,
                         entry.beat, entry.request, data[255:192], image_text(index)));
      end
    end
endfunction

function automatic void take_fill();
  edge_fill = 0;
  edge_fill_merged = 0;
  if (fill_valid !== 1'b1)
    return;
  begin
    fill_item_t item;
    bit credited = credits > 0;
    if (fill_queue.size() == 0) begin
      fail("bench: fill with no beat queued");
      return;
    end
    item = fill_queue.pop_front();
    fill_transfers++;
    if (verbose)
      $display("%0d TRACE fill slot %0d beat %0d%s", cyc, item.slot, item.beat, credited ? "" : " uncredited");
    if (credited)
      credits--;
    if (fill_timing) begin
      if (fill_first_edge < 0)
        fill_first_edge = cyc;
      fill_last_edge = cyc;
    end
    if (phase != PHASE_RUN)
      image_unknown(beat_index(item.slot, item.beat));
    else if (!credited) begin
      overrun_t entry;
      entry.slot = item.slot;
      entry.beat = item.beat;
      overrun_queue.push_back(entry);
    end else begin
      edge_fill = 1;
      edge_fill_slot = item.slot;
      edge_fill_beat = item.beat;
      edge_fill_data = item.data;
      if (item.par !== parity_of(item.data)) begin
        parity_t entry;
        entry.slot = item.slot;
        entry.beat = item.beat;
        entry.stamp = cyc;
        entry.done = 0;
        parity_events.push_back(entry);
        parity_edges.push_back(cyc);
      end
    end
  end
endfunction

function automatic void commit_fill();
  if (edge_fill && !edge_fill_merged)
    image_fill(edge_fill_slot, edge_fill_beat, edge_fill_data);
endfunction

function automatic void take_packet();
  if (pkt_in_valid && pkt_in_ready === 1'b1) begin
    word_t item;
    if (packet_queue.size() == 0 || !packet_shown) begin
      fail("bench: packet transfer with no word driven");
      return;
    end
    item = packet_queue.pop_front();
    packet_shown = 0;
    pkt_transfers++;
    packet_word(item.sop, item.data, phase != PHASE_RUN);
  end
endfunction

function automatic void take_report();
  if (pkt_out_valid !== 1'b1 || pkt_out_ready !== 1'b1 || phase != PHASE_RUN)
    return;
  if (report_count > 0 && pkt_out_sop === 1'b1) begin
    fail($sformatf("report %h cut by a new first word", report_words[0]));
    report_count = 0;
  end
  if (report_count == 0) begin
    if (pkt_out_sop !== 1'b1)
      fail($sformatf("report word %h without sop where a report starts", pkt_out_data));
    report_length = report_size(pkt_out_data[31:28]);
    report_start = cyc;
    if (report_length == 0) begin
      fail($sformatf("report word %h of unknown type", pkt_out_data));
      return;
    end
  end
  report_words[report_count] = pkt_out_data;
  report_count++;
  if (report_count == report_length) begin
    if (report_words[0][31:28] == 4'h3 && report_words[0][27:24] == 4'h5)
      parity_reports++;
    if (report_words[0][31:28] == 4'h3 && report_words[0][27:24] == 4'h7)
      overrun_reports++;
    check_report(report_words, report_length);
    report_count = 0;
  end
endfunction

function automatic void take_credit();
  if (fill_credit_reset === 1'b1) begin
    credits = 0;
    return;
  end
  if (fill_credit === 1'b1) begin
    credits++;
    if (credits > 4) begin
      fail("fill credit returned beyond the credits owed");
      credits = 4;
    end
  end
  if (credit_watch && phase == PHASE_RUN) begin
    if (fill_credit === 1'b1) begin
      if (credit_seen == 0) begin
        credit_first = cyc;
        $display("%0d INFO first fill credit %0d cycles after fill_credit_reset fell", cyc, cyc - run_edge);
        if (cyc - run_edge > 4)
          fail($sformatf("first fill credit %0d cycles after fill_credit_reset fell", cyc - run_edge));
      end else if (cyc != credit_first + credit_seen)
        fail("the four initial fill credits are not in consecutive cycles");
      credit_seen++;
      if (credit_seen == 4)
        credit_watch = 0;
    end else if (credit_seen == 0 && cyc - run_edge >= 4) begin
      fail("no fill credit within four cycles of fill_credit_reset falling");
      credit_watch = 0;
    end else if (credit_seen > 0) begin
      fail($sformatf("only %0d initial fill credits in consecutive cycles", credit_seen));
      credit_watch = 0;
    end
  end
endfunction

function automatic void release_armed();
  armed_read_t reads_left [$];
  armed_fill_t fills_left [$];
  armed_word_t words_left [$];
  /*verilator unroll_disable*/
  foreach (armed_reads[i])
    if ((armed_reads[i].on_fill ? fill_transfers : pkt_transfers) >= armed_reads[i].count) begin
      request_t item;
      item.slot = (armed_reads[i].slot & 252) | pick(4);
      item.beat = armed_reads[i].beat;
      request_queue[armed_reads[i].slot & 3].push_back(item);
    end else
      reads_left.push_back(armed_reads[i]);
  armed_reads = reads_left;
  /*verilator unroll_disable*/
  foreach (armed_fills[i])
    if ((armed_fills[i].on_fill ? fill_transfers : pkt_transfers) >= armed_fills[i].count) begin
      fill_queue.push_back(armed_fills[i].item);
      fill_pushed++;
    end else
      fills_left.push_back(armed_fills[i]);
  armed_fills = fills_left;
  /*verilator unroll_disable*/
  foreach (armed_words[i])
    if ((armed_words[i].on_fill ? fill_transfers : pkt_transfers) >= armed_words[i].count) begin
      packet_queue.push_back(armed_words[i].word);
      pkt_pushed++;
    end else
      words_left.push_back(armed_words[i]);
  armed_words = words_left;
endfunction

function automatic void remember();
  previous_run = phase == PHASE_RUN;
  previous_rsp_valid = att_rsp_valid;
  previous_rsp_ready = att_rsp_ready;
  previous_rsp_data = att_rsp_data;
  previous_rsp_par = att_rsp_par;
  previous_out_valid = pkt_out_valid;
  previous_out_ready = pkt_out_ready;
  previous_out_sop = pkt_out_sop;
  previous_out_data = pkt_out_data;
endfunction

always @(posedge clk) begin
  cyc = cyc + 1;
  sample_reset();
  check_outputs();
  take_requests();
  take_returns();
  take_fill();
  take_packet();
  commit_fill();
  take_report();
  take_credit();
  release_armed();
  remember();
  if (cyc > cycle_limit)
    fatal($sformatf("watchdog: %0d cycles", cyc));
  if (stop_requested) begin
    show_state();
    finish_run();
  end
end

// drivers, at the falling edge

always @(negedge clk) begin
  bit allow;
  logic [31:0] noise;
  allow = fill_credit_reset === 1'b0;

  // attention requests
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    if (!(request_shown[j] && allow)) begin
      request_shown[j] = 0;
      noise = rnd();
      if (allow && request_queue[j].size() > 0 && pick(100) >= request_gap) begin
        att_req_valid[j] = 1'b1;
        att_req_slot[8*j +: 8] = 8'(request_queue[j][0].slot);
        att_req_beat[3*j +: 3] = 3'(request_queue[j][0].beat);
        request_shown[j] = 1;
      end else begin
        att_req_valid[j] = 1'b0;
        att_req_slot[8*j +: 8] = noise[7:0];
        att_req_beat[3*j +: 3] = noise[10:8];
      end
    end
  end

  // fills
  fill_valid = 1'b0;
  fill_slot = 8'(rnd());
  fill_beat = 3'(rnd());
  fill_data = {8{rnd()}};
  fill_par = rnd();
  if (allow && fill_queue.size() > 0 && pick(100) >= fill_gap)
    if (fill_queue[0].uncredited ? (credits == 0 && fill_credit !== 1'b1) : credits > 0) begin
      fill_valid = 1'b1;
      fill_slot = 8'(fill_queue[0].slot);
      fill_beat = 3'(fill_queue[0].beat);
      fill_data = fill_queue[0].data;
      fill_par = fill_queue[0].par;
    end

  // packets
  if (!(packet_shown && allow)) begin
    packet_shown = 0;
    if (allow && packet_queue.size() > 0 && pick(100) >= packet_gap) begin
      pkt_in_valid = 1'b1;
      pkt_in_sop = packet_queue[0].sop;
      pkt_in_data = packet_queue[0].data;
      packet_shown = 1;
    end else begin
      pkt_in_valid = 1'b0;
      pkt_in_sop = rnd() % 2;
      pkt_in_data = {rnd(), rnd()};
    end
  end

  // receivers
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    att_rsp_ready[j] = !return_hold[j] && pick(100) >= return_stall[j];
  pkt_out_ready = pick(100) >= report_stall;
  scan_in = 20'(rnd());
end
