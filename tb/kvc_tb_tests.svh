// stimulus helpers

function automatic logic [255:0] make_data(int slot, int beat);
  logic [255:0] data;
  generation++;
  /*verilator unroll_disable*/
  for (int w = 0; w < 7; w++)
    data[32*w +: 32] = rnd();
  data[255:224] = {8'(slot), 3'(beat), 2'd0, 19'(generation)};
  return data;
endfunction

function automatic fill_item_t make_fill(int slot, int beat, bit bad, bit uncredited);
  fill_item_t item;
  item.slot = slot & 255;
  item.beat = beat & 7;
  item.data = make_data(slot, beat);
  item.par = parity_of(item.data);
  if (bad) begin
    int bit_index = pick(32);
    item.par[bit_index] = !item.par[bit_index];
  end
  item.uncredited = uncredited;
  return item;
endfunction

function automatic void put_fill(int slot, int beat, bit bad = 0, bit uncredited = 0);
  fill_queue.push_back(make_fill(slot, beat, bad, uncredited));
  fill_pushed++;
endfunction

function automatic void put_fill_slot(int slot);
  /*verilator unroll_disable*/
  for (int b = 0; b < 8; b++)
    put_fill(slot, b);
endfunction

function automatic void read_beat(int slot, int beat);
  request_t item;
  item.slot = (slot & 252) | pick(4);
  item.beat = beat & 7;
  request_queue[slot & 3].push_back(item);
endfunction

function automatic void read_slot(int slot);
  /*verilator unroll_disable*/
  for (int b = 0; b < 8; b++)
    read_beat(slot, b);
endfunction

function automatic void send_word(logic sop, logic [63:0] data);
  word_t item;
  item.sop = sop;
  item.data = data;
  packet_queue.push_back(item);
  pkt_pushed++;
endfunction

function automatic void send_accept(int seq, int base, int dest, logic [63:0] accept_mask, logic [63:0] draft_mask);
  send_word(1, {4'h1, 8'(seq), 8'(base), 8'(dest), 36'd0});
  send_word(0, accept_mask);
  send_word(0, draft_mask);
endfunction

function automatic void send_alloc(int seq, int depth, int position);
  send_word(1, {4'h2, 8'(seq), 6'(depth), 8'(position), 38'd0});
endfunction

function automatic void send_write(int address, logic [31:0] data);
  send_word(1, {4'h3, 8'(address), 20'd0, data});
endfunction

function automatic void send_read(int address);
  send_word(1, {4'h4, 8'(address), 52'd0});
endfunction

function automatic void send_slot_read(int slot);
  send_word(1, {4'h5, 8'd0, 8'(slot), 44'd0});
endfunction

function automatic void arm_read(bit on_fill, longint count, int slot, int beat);
  armed_read_t item;
  item.on_fill = on_fill;
  item.count = count;
  item.slot = slot & 255;
  item.beat = beat & 7;
  armed_reads.push_back(item);
endfunction

function automatic void arm_read_slot(bit on_fill, longint count, int slot);
  /*verilator unroll_disable*/
  for (int b = 0; b < 8; b++)
    arm_read(on_fill, count, slot, b);
endfunction

function automatic void arm_fill(bit on_fill, longint count, int slot, int beat);
  armed_fill_t item;
  item.on_fill = on_fill;
  item.count = count;
  item.item = make_fill(slot, beat, 0, 0);
  armed_fills.push_back(item);
endfunction

function automatic void arm_word(bit on_fill, longint count, logic sop, logic [63:0] data);
  armed_word_t item;
  item.on_fill = on_fill;
  item.count = count;
  item.word.sop = sop;
  item.word.data = data;
  armed_words.push_back(item);
endfunction

function automatic void arm_accept(bit on_fill, longint count, int seq, int base, int dest,
                                   logic [63:0] accept_mask, logic [63:0] draft_mask);
  arm_word(on_fill, count, 1, {4'h1, 8'(seq), 8'(base), 8'(dest), 36'd0});
  arm_word(on_fill, count, 0, accept_mask);
  arm_word(on_fill, count, 0, draft_mask);
endfunction

function automatic logic [63:0] bits_range(int low, int high);
  logic [63:0] mask = '0;
  /*verilator unroll_disable*/
  for (int i = low; i <= high; i++)
    mask[i] = 1'b1;
  return mask;
endfunction

function automatic logic [63:0] bits_list(int positions [$]);
  logic [63:0] mask = '0;
  /*verilator unroll_disable*/
  foreach (positions[i])
    mask[positions[i]] = 1'b1;
  return mask;
endfunction

// mask of a window at a multiple of four whose rank r reads bank banks[r % 4]
function automatic logic [63:0] bits_by_bank(int banks [4], int number);
  logic [63:0] mask = '0;
  int position = 0;
  /*verilator unroll_disable*/
  for (int r = 0; r < number; r++) begin
    while (position % 4 != banks[r % 4])
      position++;
    mask[position] = 1'b1;
    position++;
  end
  return mask;
endfunction

function automatic void read_destinations(bit armed, longint count, int dest, int number);
  /*verilator unroll_disable*/
  for (int r = 0; r < number; r++)
    if (armed)
      arm_read_slot(0, count, (dest + r) & 255);
    else
      read_slot((dest + r) & 255);
endfunction

function automatic void readback(int first, int number);
  /*verilator unroll_disable*/
  for (int s = first; s < first + number; s++) begin
    /*verilator unroll_disable*/
    for (int b = 0; b < 8; b++)
      if (image_known(s & 255, b))
        read_beat(s & 255, b);
  end
endfunction

task automatic tick(int count = 1);
  repeat (count) begin
    @(posedge clk);
    #(period_ns / 4.0);
  end
endtask

function automatic bit quiet();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    if (request_queue[j].size() > 0 || reads[j].size() > 0)
      return 0;
  if (fill_queue.size() > 0 || packet_queue.size() > 0)
    return 0;
  if (armed_reads.size() > 0 || armed_fills.size() > 0 || armed_words.size() > 0)
    return 0;
  if (phase != PHASE_RUN || report_count != 0 || frame_state == 1)
    return 0;
  return !reports_owed();
endfunction

function automatic void show_state();
  $display("%0d STATE phase %0d queues req %0d/%0d/%0d/%0d fill %0d pkt %0d armed %0d/%0d/%0d credits %0d",
           cyc, phase, request_queue[0].size(), request_queue[1].size(), request_queue[2].size(),
           request_queue[3].size(), fill_queue.size(), packet_queue.size(), armed_reads.size(),
           armed_fills.size(), armed_words.size(), credits);
  $display("%0d STATE outstanding reads %0d/%0d/%0d/%0d, decode events %0d, accepts owed %0d, overruns %0d",
           cyc, reads[0].size(), reads[1].size(), reads[2].size(), reads[3].size(), decode_queue.size(),
           pending_accepts.size(), overrun_queue.size());
  /*verilator unroll_disable*/
  foreach (decode_queue[i])
    if (i < 4)
      $display("%0d STATE decode event %0d kind %0d code %0d seq %0d address %0d slot %0d", cyc, i,
               decode_queue[i].kind, decode_queue[i].code, decode_queue[i].seq, decode_queue[i].address,
               decode_queue[i].slot);
  /*verilator unroll_disable*/
  foreach (accepts[i])
    if (accepts[i].report == -1 && !accepts[i].refused)
      $display("%0d STATE accept seq %0d base %0d dest %0d moves %0d last word %0d pending", cyc, accepts[i].seq,
               accepts[i].base, accepts[i].dest, accepts[i].moves, accepts[i].last_word);
endfunction

bit drain_active;
int drain_limit;

task automatic drain(int limit = 20000);
  drain_limit = limit;
  drain_active = 1;
  while (drain_active)
    tick();
endtask

task automatic drain_server();
  longint start;
  int round;
  while (1) begin
    if (drain_active) begin
      start = cyc;
      round = 0;
      while (round < 2) begin
        if (quiet()) begin
          tick(40);
          round++;
          if (round == 2 && phase == PHASE_RUN && credits != 4)
            fail($sformatf("the source holds %0d fill credits with no fill in flight", credits));
        end else begin
          if (cyc - start > drain_limit)
            fatal($sformatf("stimulus or expected responses still pending after %0d cycles", drain_limit));
          tick();
        end
      end
      drain_active = 0;
    end
    tick();
  end
endtask

task automatic wait_free(int seq, int limit = 5000);
  longint start = cyc;
  while (free_edge[seq & 255] < 0) begin
    if (cyc - start > limit)
      fatal($sformatf("no free report for seq %0d after %0d cycles", seq, limit));
    tick();
  end
endtask

task automatic wait_transfers(longint count, int limit = 2000);
  longint start = cyc;
  while (pkt_transfers < count) begin
    if (cyc - start > limit)
      fatal("packet words not taken");
    tick();
  end
endtask

task automatic wait_run(int limit = 200);
  longint start = cyc;
  while (phase != PHASE_RUN) begin
    if (cyc - start > limit)
      fatal("fill_credit_reset never fell after reset");
    tick();
  end
endtask

// random traffic

int read_rate;
int fill_rate;
int packet_rate;
int bad_rate;
int junk_rate;
int hold_rate;
int accept_limit;
int random_seq;
longint hold_until [4];
bit busy_slot [256];
bit fill_slot_queued [256];

function automatic int mark_busy(logic [63:0] words [3]);
  int base = words[0][51:44];
  int dest = words[0][43:36];
  logic [63:0] freed;
  if (accept_refused(base, dest, words[1], words[2]))
    return 0;
  freed = freed_mask(base, dest, words[1], words[2]);
  /*verilator unroll_disable*/
  for (int i = 0; i < 64; i++)
    if (freed[i])
      busy_slot[(base + i) & 255] = 1;
  return 1;
endfunction

function automatic int busy_update();
  int pending = 0;
  int count = 0;
  logic [63:0] words [3];
  /*verilator unroll_disable*/
  for (int s = 0; s < 256; s++) begin
    busy_slot[s] = 0;
    fill_slot_queued[s] = 0;
  end
  /*verilator unroll_disable*/
  foreach (fill_queue[i])
    fill_slot_queued[fill_queue[i].slot] = 1;
  /*verilator unroll_disable*/
  foreach (accepts[i])
    if (!accepts[i].refused && accepts[i].report == -1) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 64; p++)
        if (accepts[i].freed[p])
          busy_slot[(accepts[i].base + p) & 255] = 1;
      pending++;
    end
  if (frame_state == 1 && frame_words[0][63:60] == 4'h1) begin
    /*verilator unroll_disable*/
    for (int k = 0; k < frame_count; k++)
      words[k] = frame_words[k];
    count = frame_count;
  end
  /*verilator unroll_disable*/
  foreach (packet_queue[k]) begin
    if (packet_queue[k].sop) begin
      count = 0;
      if (packet_queue[k].data[63:60] == 4'h1) begin
        words[0] = packet_queue[k].data;
        count = 1;
      end
    end else if (count > 0) begin
      words[count] = packet_queue[k].data;
      count++;
    end
    if (count == 3) begin
      pending += mark_busy(words);
      count = 0;
    end
  end
  return pending;
endfunction

function automatic bit random_accept();
  /*verilator unroll_disable*/
  for (int attempt = 0; attempt < 20; attempt++) begin
    int base = pick(100) < 30 ? 4 * pick(64) : pick(256);
    int offset = pick(100) < 35 ? 0 : 64 + pick(192);
    int dest = (base + offset) & 255;
    int wanted = pick(100) < 10 ? 20 + pick(40) : pick(17);
    logic [63:0] accept_mask = '0;
    logic [63:0] draft_mask;
    logic [63:0] freed;
    int count;
    bit legal = 1;
    if (pick(100) < 15) begin
      int start = pick(64);
      /*verilator unroll_disable*/
      for (int i = start; i < 64 && i < start + wanted; i++)
        accept_mask[i] = 1'b1;
    end else
      for (int k = 0; k < wanted; k++)
        accept_mask[pick(64)] = 1'b1;
    draft_mask = accept_mask;
    /*verilator unroll_disable*/
    for (int k = pick(8); k > 0; k--)
      draft_mask[pick(64)] = 1'b1;
    count = count_ones(accept_mask);
    freed = freed_mask(base, dest, accept_mask, draft_mask);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      int slot = (base + i) & 255;
      if ((draft_mask[i] && busy_slot[slot]) || (freed[i] && fill_slot_queued[slot]))
        legal = 0;
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < count; r++)
      if (busy_slot[(dest + r) & 255])
        legal = 0;
    if (legal) begin
      send_accept(random_seq, base, dest, accept_mask, draft_mask);
      random_seq = (random_seq + 1) & 255;
      return 1;
    end
  end
  return 0;
endfunction

function automatic void random_junk();
  case (pick(5))
    0: send_word(0, {rnd(), rnd()});
    1: begin
      send_word(1, {4'(6 + pick(10)), 28'(rnd()), rnd()});
      /*verilator unroll_disable*/
      for (int k = pick(3); k > 0; k--)
        send_word(0, {rnd(), rnd()});
    end
    2: send_word(1, {4'h0, 28'(rnd()), rnd()});
    3: begin
      send_word(1, {4'h1, 8'(pick(256)), 8'(pick(256)), 8'(pick(256)), 36'd0});
      if (pick(2) == 1)
        send_word(0, {rnd(), rnd()});
    end
    default: begin
      int base = pick(256);
      if (pick(2) == 1)
        send_accept(random_seq, base, (base + 1 + pick(63)) & 255, {rnd(), rnd()}, {rnd(), rnd()});
      else
        send_accept(random_seq, base, base, 64'h1 << pick(64), 64'd0);
      random_seq = (random_seq + 1) & 255;
    end
  endcase
endfunction

function automatic void random_packet(int pending);
  int kind = pick(100);
  if (kind < 35) begin
    if (pending < accept_limit)
      void'(random_accept());
  end else if (kind < 50)
    send_alloc(pick(256), pick(64), pick(256));
  else if (kind < 62)
    send_slot_read(pick(256));
  else if (kind < 74)
    send_read(pick(100) < 5 ? 4 + pick(252) : pick(4));
  else if (kind < 80) begin
    case (pick(5))
      0: send_write(0, rnd());
      1: send_write(2, rnd());
      2: send_write(1, rnd());
      3: send_write(3, rnd());
      default: send_write(4 + pick(252), rnd());
    endcase
  end else if (kind < 80 + junk_rate)
    random_junk();
endfunction

function automatic void random_cycle();
  int pending = busy_update();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    if (request_queue[j].size() < 3 && pick(100) < read_rate)
      read_beat(4 * pick(64) + j, pick(8));
    if (hold_until[j] > 0 && cyc >= hold_until[j]) begin
      return_hold[j] = 0;
      hold_until[j] = 0;
    end
  end
  if (hold_rate > 0 && pick(1000) < hold_rate) begin
    int j = pick(4);
    return_hold[j] = 1;
    hold_until[j] = cyc + 5 + pick(60);
  end
  if (fill_queue.size() < 6 && pick(100) < fill_rate) begin
    int slot = pick(256);
    if (!busy_slot[slot])
      put_fill(slot, pick(8), pick(1000) < bad_rate);
  end
  if (packet_queue.size() < 6 && pick(100) < packet_rate)
    random_packet(pending);
endfunction

longint traffic_stop;

task automatic random_traffic(int cycles);
  traffic_stop = cyc + cycles;
  while (cyc < traffic_stop)
    tick();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    return_hold[j] = 0;
    hold_until[j] = 0;
  end
endtask

task automatic traffic_server();
  while (1) begin
    if (cyc < traffic_stop && phase == PHASE_RUN)
      random_cycle();
    tick();
  end
endtask

function automatic void random_settings(int level);
  read_rate = 20 + pick(70);
  fill_rate = 10 + pick(50);
  packet_rate = 5 + pick(30);
  bad_rate = 0;
  junk_rate = 0;
  hold_rate = 0;
  accept_limit = 3;
  request_gap = 0;
  fill_gap = 0;
  packet_gap = 0;
  report_stall = 0;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    return_stall[j] = 0;
  if (level > 0) begin
    bad_rate = 5;
    junk_rate = 8;
    hold_rate = 8;
    request_gap = pick(30);
    fill_gap = pick(40);
    packet_gap = pick(40);
    report_stall = pick(4) * 20;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      return_stall[j] = pick(4) * 15;
  end
  $display("%0d INFO traffic reads %0d%% fills %0d%% packets %0d%% stalls %0d/%0d/%0d/%0d report stall %0d",
           cyc, read_rate, fill_rate, packet_rate, return_stall[0], return_stall[1], return_stall[2],
           return_stall[3], report_stall);
endfunction

function automatic void quiet_settings();
  request_gap = 0;
  fill_gap = 0;
  packet_gap = 0;
  report_stall = 0;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    return_stall[j] = 0;
    return_hold[j] = 0;
  end
endfunction

// reads on the given lanes in every cycle until stopped, from slots at or above stream_floor
bit stream_on [4];
int stream_floor;

task automatic stream_reads();
  while (1) begin
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      if (stream_on[j] && phase == PHASE_RUN)
        while (request_queue[j].size() < 3)
          read_beat(stream_floor + 4 * pick(64 - stream_floor / 4) + j, pick(8));
    tick();
  end
endtask

// reads of slots 192 and up on every lane refuse every move read while on
task automatic hold_moves(bit on);
  stream_floor = on ? 192 : 0;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    stream_on[j] = on;
  if (on)
    tick(20);
endtask

// workload: sustained paths, read latency, fill rate, mixed traffic

int path_windows [3] = '{64, 128, 192};

task automatic run_paths(logic [63:0] mask, int first_seq, string name, output int interval);
  longint edges [8];
  longint total;
  string text = "";
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    if (k >= 3)
      wait_free(first_seq + k - 3);
    send_accept(first_seq + k, path_windows[k % 3], 16 * (k % 4), mask, mask);
  end
  wait_free(first_seq + 7);
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    edges[k] = free_edge[first_seq + k];
    if (k > 0)
      text = {text, $sformatf(" %0d", edges[k] - edges[k - 1])};
  end
  total = edges[7] - edges[2];
  interval = int'((total + 4) / 5);
  $display("%0d INFO %s paths: free report intervals%s, steady %0d", cyc, name, text, interval);
  drain();
  readback(0, 64);
  drain();
endtask

task automatic test_workload();
  logic [63:0] rotated = bits_range(1, 16);
  logic [63:0] permuted = bits_list('{0, 1, 2, 3, 6, 8, 9, 12, 15, 19, 23, 25, 29, 30, 32, 34});
  int interval_rotated;
  int interval_permuted;
  int path_cycles;
  int read_cycles;
  real fill_rate_measured;

  /*verilator unroll_disable*/
  foreach (path_windows[w]) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < 35; p++)
      if (rotated[p] || permuted[p])
        put_fill_slot(path_windows[w] + p);
  end
  drain();

  run_paths(rotated, 10, "rotated", interval_rotated);
  run_paths(permuted, 30, "permutation", interval_permuted);
  path_cycles = interval_rotated > interval_permuted ? interval_rotated : interval_permuted;
  $display("FIGURE path16_cycles %0d", path_cycles);

  // read latency with nothing else running
  measure_latency = 1;
  limit_latency = 1;
  latency_from = cyc;
  read_latency_max = 0;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      read_beat(4 * pick(16) + j, k);
  end
  drain();
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      read_beat(4 * pick(64) + j, pick(8));
    tick(k + 3);
  end
  drain();
  measure_latency = 0;
  limit_latency = 0;
  read_cycles = read_latency_max;
  $display("FIGURE att_read_cycles %0d", read_cycles);

  // sustained fill into bank 0
  fill_timing = 1;
  fill_first_edge = -1;
  /*verilator unroll_disable*/
  for (int s = 0; s < 8; s++)
    put_fill_slot(200 + 4 * s);
  drain();
  fill_timing = 0;
  fill_rate_measured = real'(fill_last_edge - fill_first_edge + 1) / 64.0;
  $display("FIGURE fill_cycles_per_beat %0.2f", fill_rate_measured);
  readback(200, 32);
  drain();

  // mixed traffic for activity
  random_settings(0);
  read_rate = 60;
  fill_rate = 40;
  packet_rate = 25;
  random_traffic(2500);
  quiet_settings();
  drain();
  readback(0, 256);
  drain();

  if (path_cycles > 32)
    fail($sformatf("path16_cycles %0d above 32", path_cycles));
  if (read_cycles > READ_BOUND)
    fail($sformatf("att_read_cycles %0d above %0d", read_cycles, READ_BOUND));
  if (fill_rate_measured > 1.25)
    fail($sformatf("fills take %0.2f cycles per beat into one bank", fill_rate_measured));
endtask

// accepted paths: in-place frees, shifts, queued paths, offsets, chains

task automatic test_paths();
  logic [63:0] in_place [3] = '{64'h0F, 64'h1, 64'h0};
  int expected_freed [3] = '{60, 63, 64};
  int seq = 1;

  // frees of in-place accepts
  /*verilator unroll_disable*/
  for (int c = 0; c < 3; c++) begin
    send_accept(seq, 64, 64, '1, '1);
    send_read(1);
    send_accept(seq + 1, 64, 64, in_place[c], '1);
    drain();
    if (count_ones(accepts[accepts.size() - 1].freed) != expected_freed[c])
      fail("bench: in-place case frees the wrong number of slots");
    send_read(1);
    send_slot_read(64);
    send_slot_read(67);
    send_slot_read(68);
    send_slot_read(127);
    drain();
    seq += 2;
  end

  // in-place shifts by one to four slots, every destination read from the cycle after the accept
  /*verilator unroll_disable*/
  for (int s = 64; s < 128; s++)
    put_fill_slot(s);
  drain();
  /*verilator unroll_disable*/
  for (int k = 1; k <= 4; k++) begin
    send_accept(seq, 64, 64, bits_range(k, 63), '1);
    read_destinations(1, pkt_pushed, 64, 64 - k);
    drain();
    $display("%0d INFO shift by %0d: free report %0d cycles after the accept", cyc, k,
             free_edge[seq] - accept_edge[seq]);
    seq++;
  end

  // a queued 16-slot path behind a pending one, destinations read from the cycle after each accept
  /*verilator unroll_disable*/
  for (int p = 0; p < 16; p++)
    put_fill_slot(128 + p);
  drain();
  send_accept(seq, 128, 192, bits_range(0, 15), bits_range(0, 15));
  read_destinations(1, pkt_pushed, 192, 16);
  send_accept(seq + 1, 64, 0, bits_range(0, 15), bits_range(0, 15));
  read_destinations(1, pkt_pushed, 0, 16);
  seq += 2;
  drain();

  // offsets 0, 8, 63, 64 and 248 on windows that wrap
  begin
    logic [63:0] wrap_a = bits_list('{0, 1, 5, 9, 14, 22, 27, 31, 33, 40, 47, 60});
    logic [63:0] wrap_b = bits_list('{2, 5, 6, 10, 20, 63});
    int bases [7] = '{224, 224, 224, 224, 224, 250, 250};
    int offsets [7] = '{0, 8, 63, 64, 248, 64, 248};
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (wrap_a[i])
        put_fill_slot((224 + i) & 255);
      if (wrap_b[i])
        put_fill_slot((250 + i) & 255);
    end
    drain();
    /*verilator unroll_disable*/
    for (int c = 0; c < 7; c++) begin
      logic [63:0] accept_mask = bases[c] == 224 ? wrap_a : wrap_b;
      logic [63:0] draft_mask = accept_mask | (64'h1 << (3 + c)) | (64'h1 << 50);
      int dest = (bases[c] + offsets[c]) & 255;
      send_accept(seq, bases[c], dest, accept_mask, draft_mask);
      read_destinations(1, pkt_pushed, dest, count_ones(accept_mask));
      drain();
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++)
        if (accept_mask[i])
          read_slot((bases[c] + i) & 255);
      drain();
      seq++;
    end
  end

  // chained pair: a younger path moves 40 to 60 while an older one still has to write 40
  /*verilator unroll_disable*/
  for (int p = 0; p < 16; p++)
    put_fill_slot(128 + p);
  drain();
  send_accept(seq, 128, 192, bits_range(0, 15), bits_range(0, 15));
  send_accept(seq + 1, 64, 40, bits_list('{16, 18, 20, 22, 24, 26, 28, 30}),
              bits_list('{16, 18, 20, 22, 24, 26, 28, 30}));
  send_accept(seq + 2, 233, 60, 64'h1 << 63, 64'h1 << 63);
  arm_read_slot(0, pkt_pushed, 60);
  read_destinations(1, pkt_pushed, 40, 8);
  read_destinations(1, pkt_pushed, 192, 16);
  seq += 3;
  drain();
  read_slot(60);
  drain();

  // two in-place shifts by one, the second right behind the first
  /*verilator unroll_disable*/
  for (int s = 16; s < 40; s++)
    put_fill_slot(s);
  put_fill_slot(40);
  drain();
  send_accept(seq, 0, 0, bits_range(1, 40), bits_range(1, 40));
  send_accept(seq + 1, 0, 0, bits_range(1, 39), bits_range(1, 39));
  arm_read_slot(0, pkt_pushed, 38);
  read_destinations(1, pkt_pushed, 0, 39);
  seq += 2;
  drain();

  // three long shifts fill the descriptor queue
  send_accept(seq, 0, 0, bits_range(1, 63), '1);
  send_accept(seq + 1, 64, 64, bits_range(1, 63), '1);
  send_accept(seq + 2, 128, 128, bits_range(1, 63), '1);
  send_read(3);
  send_accept(seq + 3, 192, 192, bits_range(2, 63), '1);
  seq += 4;
  drain();
  readback(0, 256);
  send_read(1);
  send_read(3);
  drain();

  // two paths held by reads on every lane, the younger with twice the beats in each of its bank
  // pairs, for two pairs of bank orders taken both ways. Once the reads stop the younger pairs go
  // first until their counts meet the older ones, so the two paths end close together; serving
  // the older path first would part them by 16 cycles.
  /*verilator unroll_disable*/
  for (int c = 0; c < 4; c++) begin
    int orders [4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{3, 2, 0, 1}};
    logic [63:0] older = bits_by_bank(orders[c], 4);
    logic [63:0] younger = bits_by_bank(orders[c ^ 1], 8);
    longint released;
    longint gap;
    /*verilator unroll_disable*/
    for (int p = 0; p < 64; p++) begin
      if (older[p])
        put_fill_slot(64 + p);
      if (younger[p])
        put_fill_slot(128 + p);
    end
    drain();
    hold_moves(1);
    send_accept(seq, 64, 0, older, older);
    send_accept(seq + 1, 128, 16, younger, younger);
    tick(80);
    if (free_edge[seq] >= 0)
      fail("bench: the reads did not hold the older path");
    hold_moves(0);
    released = cyc;
    wait_free(seq + 1);
    gap = free_edge[seq + 1] - free_edge[seq];
    $display("%0d INFO held paths: free reports %0d and %0d cycles after the reads stopped", cyc,
             free_edge[seq] - released, free_edge[seq + 1] - released);
    if (gap > 12)
      fail($sformatf("free report of the younger path %0d cycles after the older one, which had fewer beats left",
                     gap));
    seq += 2;
    drain();
    readback(0, 24);
    drain();
  end

  // a held path keeps its last descriptors queued, so the next accept waits on their
  // destinations; the slot map entries must still carry the ranks of the waiting accept
  /*verilator unroll_disable*/
  for (int p = 0; p < 30; p++)
    put_fill_slot(64 + p);
  /*verilator unroll_disable*/
  for (int p = 0; p < 8; p++)
    put_fill_slot(128 + p);
  drain();
  hold_moves(1);
  send_accept(seq, 64, 0, bits_range(0, 29), bits_range(0, 29));
  send_accept(seq + 1, 128, 26, bits_range(0, 7), bits_range(0, 7));
  tick(100);
  if (free_edge[seq] >= 0)
    fail("bench: the reads did not hold the 30-slot path");
  hold_moves(0);
  seq += 2;
  /*verilator unroll_disable*/
  for (int s = 0; s < 34; s++)
    send_slot_read(s);
  drain();
  readback(0, 34);
  drain();
endtask

// reads against moves and fills

task automatic test_hazards();
  int seq = 100;
  longint start;
  longint requests;

  // back-to-back reads on every lane
  /*verilator unroll_disable*/
  for (int s = 0; s < 16; s++)
    put_fill_slot(s);
  drain();
  limit_latency = 1;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      read_beat(4 * (k % 4) + j, k);
  end
  drain();
  limit_latency = 0;

  // a fill, then a read of the same beat in the next cycle
  /*verilator unroll_disable*/
  for (int i = 0; i < 16; i++) begin
    read_beat(16 + i, i);
    put_fill(16 + i, i);
    arm_read(1, fill_pushed, 16 + i, i);
  end
  drain();

  // the same while a path writes every bank; some fills land on its destinations
  /*verilator unroll_disable*/
  for (int s = 64; s < 96; s++)
    put_fill_slot(s);
  drain();
  send_accept(seq, 64, 128, bits_range(0, 31), bits_range(0, 31));
  /*verilator unroll_disable*/
  for (int i = 0; i < 8; i++) begin
    put_fill(200 + i, i);
    arm_read(1, fill_pushed, 200 + i, i);
    put_fill(152 + i, 7 - i);
    arm_read(1, fill_pushed, 152 + i, 7 - i);
  end
  seq++;
  drain();
  readback(128, 32);
  readback(200, 8);
  drain();

  // fills that wait on a pending move, just before an accept that moves the filled slot,
  // and a fill of a rejected slot, while another path writes those banks
  send_accept(seq, 64, 160, bits_range(0, 31), bits_range(0, 31));
  put_fill(191, 0);
  put_fill(191, 1);
  put_fill(191, 2);
  put_fill(190, 0);
  arm_accept(1, fill_pushed, seq + 1, 128, 0, bits_list('{0, 1, 2, 3, 63}), bits_list('{0, 1, 2, 3, 62, 63}));
  arm_read_slot(1, fill_pushed, 191);
  seq += 2;
  tick(20);
  put_fill(180, 3);
  put_fill(181, 4);
  drain();
  read_destinations(0, 0, 0, 5);
  read_slot(190);
  read_slot(191);
  drain();

  // in-place shift by one with reads on every lane in every cycle
  /*verilator unroll_disable*/
  for (int s = 96; s < 128; s++)
    put_fill_slot(s);
  drain();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    stream_on[j] = 1;
  send_accept(seq, 64, 64, bits_range(1, 63), '1);
  start = cyc;
  while (free_edge[seq] < 0 && cyc - start < 3000)
    tick();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    stream_on[j] = 0;
  wait_free(seq);
  $display("%0d INFO shift by one under reads on every lane: free report %0d cycles after the accept", cyc,
           free_edge[seq] - accept_edge[seq]);
  seq++;
  drain();
  readback(64, 64);
  drain();

  // lane 1 reads bank 1 in every cycle while a path moves out of bank 1
  /*verilator unroll_disable*/
  for (int i = 0; i < 16; i++)
    put_fill_slot(129 + 4 * i);
  drain();
  stream_floor = 64;
  stream_on[1] = 1;
  tick(20);
  send_accept(seq, 128, 0, bits_list('{1, 5, 9, 13, 17, 21, 25, 29, 33, 37, 41, 45, 49, 53, 57, 61}), '1);
  start = cyc;
  requests = request_count[1];
  while (free_edge[seq] < 0 && cyc - start < 2000)
    tick();
  stream_on[1] = 0;
  $display("%0d INFO path out of bank 1 %s while lane 1 read bank 1 (%0d reads in %0d cycles)", cyc,
           free_edge[seq] < 0 ? "unfinished" : "finished", request_count[1] - requests, cyc - start);
  wait_free(seq);
  $display("FIGURE starved_path_cycles %0d", free_edge[seq] - accept_edge[seq]);
  seq++;
  drain();
  readback(0, 16);
  drain();

  // the same load while a path moves from bank 0 into every bank
  /*verilator unroll_disable*/
  for (int i = 0; i < 16; i++)
    put_fill_slot(128 + 4 * i);
  drain();
  stream_on[1] = 1;
  tick(20);
  send_accept(seq, 128, 32, bits_list('{0, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 60}), '1);
  start = cyc;
  while (free_edge[seq] < 0 && cyc - start < 2000)
    tick();
  stream_on[1] = 0;
  wait_free(seq);
  stream_floor = 0;
  $display("%0d INFO path from bank 0 under reads of bank 1: free report %0d cycles after the accept", cyc,
           free_edge[seq] - accept_edge[seq]);
  seq++;
  drain();
  readback(32, 16);
  drain();

  // a read waiting for a full return path, then an accept that moves slot 3 to slot 2
  /*verilator unroll_disable*/
  for (int s = 0; s < 4; s++)
    put_fill_slot(s);
  drain();
  return_hold[2] = 1;
  start = cyc;
  /*verilator unroll_disable*/
  for (int k = 0; k < 40 && !(att_req_ready[2] === 1'b0 && request_queue[2].size() > 0); k++) begin
    if (request_queue[2].size() == 0)
      read_beat(6 + 4 * pick(8), pick(8));
    tick();
  end
  read_beat(2, 0);
  tick(2);
  send_accept(seq, 0, 0, bits_list('{0, 1, 3}), bits_range(0, 3));
  seq++;
  tick(30);
  return_hold[2] = 0;
  drain();
  read_slot(2);
  drain();

  // a held lane returns its buffered beats in consecutive cycles once released
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    return_hold[j] = 1;
    stream_on[j] = 1;
    tick(40);
    stream_on[j] = 0;
    tick(20);
    burst_lane = j;
    burst_left = reads[j].size() - 4;
    $display("%0d INFO lane %0d released with %0d reads outstanding", cyc, j, reads[j].size());
    return_hold[j] = 0;
    drain();
    if (burst_left > 0)
      fail($sformatf("lane %0d burst check did not complete", j));
    burst_left = 0;
  end

  // fills of destinations right after the accept's last word win over its moves
  /*verilator unroll_disable*/
  for (int s = 64; s < 80; s++)
    put_fill_slot(s);
  drain();
  send_accept(seq, 64, 192, bits_range(0, 7), bits_range(0, 7));
  arm_fill(0, pkt_pushed, 193, 1);
  arm_fill(0, pkt_pushed, 194, 2);
  arm_fill(0, pkt_pushed, 199, 7);
  arm_fill(0, pkt_pushed, 192, 0);
  seq++;
  drain();
  readback(192, 8);
  drain();

  // the same while the accept waits for older fills that wait on a pending move
  send_accept(seq, 64, 160, bits_range(8, 15), bits_range(8, 15));
  arm_fill(0, pkt_pushed, 167, 3);
  arm_fill(0, pkt_pushed, 167, 5);
  arm_accept(1, fill_pushed + 2, seq + 1, 72, 200, bits_range(0, 7), bits_range(0, 7));
  arm_fill(0, pkt_pushed + 3, 200, 0);
  arm_fill(0, pkt_pushed + 3, 203, 3);
  arm_fill(0, pkt_pushed + 3, 207, 6);
  arm_fill(0, pkt_pushed + 3, 204, 4);
  seq += 2;
  drain();
  readback(160, 8);
  readback(200, 8);
  drain();

  // a random phase with stalls and reads of the destinations of moving paths
  random_settings(1);
  bad_rate = 0;
  junk_rate = 0;
  random_traffic(1500);
  quiet_settings();
  drain();
  readback(0, 256);
  drain();
endtask

// resets

// rst_n low for the given number of edges; the given stimulus is queued once the
// engine shows reset, so that it goes out in the first cycle after fill_credit_reset falls
task automatic reset_then_access(int length, int seq);
  int held = 0;
  bit queued = 0;
  rst_n = 1'b0;
  while (held < length || !queued) begin
    tick();
    held++;
    if (!queued && fill_credit_reset === 1'b1) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        read_beat(64 + 5 * j, seq + j);
      put_fill(224, seq);
      send_accept(seq, 64, 192, bits_range(0, 3), bits_range(0, 3));
      queued = 1;
    end
    if (held > 40)
      fatal("fill_credit_reset not raised by reset");
  end
  rst_n = 1'b1;
  wait_run();
endtask

task automatic test_resets();
  int seq = 150;
  longint start;

  /*verilator unroll_disable*/
  for (int s = 64; s < 80; s++)
    put_fill_slot(s);
  /*verilator unroll_disable*/
  for (int s = 128; s < 136; s++)
    put_fill_slot(s);
  drain();

  // reset at each cycle of an accept, drivers left as they are
  /*verilator unroll_disable*/
  for (int k = 0; k < 7; k++) begin
    start = pkt_pushed;
    send_accept(seq, 128, 0, bits_range(0, 7), bits_range(0, 7));
    wait_transfers(start + 1);
    tick(k);
    reset_then_access(8 + k % 3, seq + 1);
    seq += 2;
    drain();
    read_destinations(0, 0, 192, 4);
    read_destinations(0, 0, 0, 8);
    read_slot(224);
    drain();
  end

  // reset at each cycle of a fill burst
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    start = fill_transfers;
    /*verilator unroll_disable*/
    for (int b = 0; b < 8; b++)
      put_fill(209 + 4 * (b % 2), b);
    while (fill_transfers == start)
      tick();
    tick(k);
    reset_then_access(8 + k % 4, seq);
    seq++;
    drain();
    read_slot(209);
    read_slot(213);
    read_destinations(0, 0, 192, 4);
    drain();
  end

  // reset alone with every port busy
  /*verilator unroll_disable*/
  for (int round = 0; round < 3; round++) begin
    random_settings(1);
    bad_rate = 0;
    read_rate = 90;
    return_stall[round] = 60;
    report_stall = 50;
    random_traffic(300 + 100 * round);
    rst_n = 1'b0;
    tick(10 + round);
    rst_n = 1'b1;
    wait_run();
    random_traffic(300);
    quiet_settings();
    drain();
    send_read(0);
    send_read(1);
    send_read(2);
    send_read(3);
    readback(0, 256);
    drain();
  end
endtask

task automatic test_reset_random();
  /*verilator unroll_disable*/
  for (int s = 0; s < 8; s++)
    send_slot_read(32 * s + 5);
  send_read(0);
  send_read(1);
  send_read(2);
  send_read(3);
  /*verilator unroll_disable*/
  for (int a = 0; a < 4; a++)
    send_alloc(a, a, a);
  drain();
  /*verilator unroll_disable*/
  for (int s = 0; s < 8; s++)
    put_fill_slot(64 + s);
  drain();
  send_accept(1, 64, 0, bits_list('{0, 2, 4, 6}), bits_range(0, 7));
  read_destinations(1, pkt_pushed, 0, 4);
  drain();
  random_settings(1);
  random_traffic(800);
  rst_n = 1'b0;
  tick(8);
  rst_n = 1'b1;
  wait_run();
  send_read(1);
  send_slot_read(0);
  random_traffic(600);
  quiet_settings();
  drain();
  readback(0, 256);
  drain();
endtask

// packets: allocation, registers, errors, framing

task automatic test_packets();
  int reports_before;
  longint start;

  // allocation order, two sequences in one window
  /*verilator unroll_disable*/
  for (int i = 0; i < 10; i++)
    send_alloc(8'hA1, i, i);
  /*verilator unroll_disable*/
  for (int i = 0; i < 10; i++)
    send_alloc(8'hB2, 3, i);
  send_slot_read(0);
  send_slot_read(9);
  send_slot_read(10);
  send_slot_read(19);
  send_slot_read(20);
  send_read(1);
  drain();
  /*verilator unroll_disable*/
  for (int s = 0; s < 20; s++)
    put_fill_slot(s);
  drain();
  send_accept(8'hA1, 0, 0, bits_list('{0, 2, 3, 5, 7}), bits_range(0, 9));
  drain();
  /*verilator unroll_disable*/
  for (int s = 0; s < 21; s++)
    send_slot_read(s);
  send_read(1);
  readback(0, 20);
  send_alloc(8'hC3, 1, 2);
  send_slot_read(5);
  drain();

  // a full bitmap, allocation failure, one slot freed
  /*verilator unroll_disable*/
  for (int w = 0; w < 4; w++)
    send_accept(20 + w, 64 * w, 64 * w, '1, '1);
  send_alloc(30, 1, 1);
  send_read(1);
  send_accept(31, 0, 0, bits_range(0, 62), '1);
  send_alloc(32, 2, 2);
  send_alloc(33, 3, 3);
  send_slot_read(63);
  send_read(1);
  /*verilator unroll_disable*/
  for (int w = 0; w < 4; w++)
    send_accept(40 + w, 64 * w, 64 * w, '0, '1);
  send_read(1);
  drain();

  // the first window fills, loses one slot, then the second window fills
  send_accept(44, 0, 0, '1, '1);
  send_accept(45, 0, 0, bits_range(0, 62), '1);
  drain();
  send_accept(46, 64, 64, '1, '1);
  send_alloc(47, 4, 4);
  send_alloc(48, 4, 4);
  send_read(1);
  drain();
  send_accept(49, 0, 0, '0, '1);
  send_accept(50, 64, 64, '0, '1);
  send_read(1);
  drain();

  // registers
  send_read(0);
  send_write(0, 32'hFFFF_FFFE);
  send_read(0);
  send_write(0, 32'hFFFF_FFFF);
  send_read(0);
  send_write(1, 32'h5);
  send_read(1);
  send_write(3, 32'h77);
  send_read(3);
  send_read(2);
  send_write(4, 32'h1);
  send_write(8'h80, 32'h1);
  send_read(8'hFF);
  send_read(5);
  send_read(0);
  drain();

  // parity errors, reported and counted
  reports_before = parity_reports;
  put_fill(30, 1, 1);
  drain();
  tick(200);
  send_read(2);
  drain();
  if (parity_reports != reports_before + 1)
    fail("no parity report for a fill with bad parity");
  send_write(0, 32'h0);
  drain();
  reports_before = parity_reports;
  put_fill(31, 2, 1);
  drain();
  tick(200);
  send_read(2);
  drain();
  if (parity_reports != reports_before)
    fail("parity report sent while CTRL bit 0 is clear");
  send_write(2, 32'h0);
  send_read(2);
  send_write(0, 32'h1);
  drain();
  reports_before = parity_reports;
  put_fill(33, 3, 1);
  put_fill(37, 4, 1);
  put_fill(41, 5, 1);
  drain();
  tick(200);
  send_read(2);
  drain();
  if (parity_reports == reports_before || parity_reports > reports_before + 3)
    fail($sformatf("%0d parity reports for three bad fills", parity_reports - reports_before));
  readback(30, 12);
  drain();

  // one bad fill at a time, in every bank, on local slots with bits 4 and 5 set and clear
  begin
    int parity_slots [8] = '{64, 189, 62, 195, 84, 169, 254, 3};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      reports_before = parity_reports;
      put_fill(parity_slots[i], 7 - i, 1);
      drain();
      if (parity_reports != reports_before + 1)
        fail($sformatf("%0d parity reports for a bad fill of slot %0d", parity_reports - reports_before,
                       parity_slots[i]));
      read_slot(parity_slots[i]);
    end
    drain();
  end

  // refused accepts
  send_accept(50, 10, 11, 64'h3, 64'h3);
  send_accept(51, 10, 18, 64'h3, 64'h3);
  send_accept(52, 10, 73, 64'h3, 64'h3);
  send_accept(53, 10, 74, 64'h0, 64'h0);
  send_accept(54, 200, 200, 64'h6, 64'h2);
  send_accept(55, 250, 0, 64'h1, 64'h0);
  send_accept(56, 100, 90, 64'hF0, 64'hFF);
  send_read(3);
  drain();

  // framing
  send_word(0, 64'h1234);
  send_word(0, {4'h2, 60'd0});
  send_slot_read(7);
  send_word(0, {4'h5, 60'd0});
  send_word(1, {4'h1, 8'd60, 8'd0, 8'd0, 36'd0});
  send_alloc(61, 1, 1);
  send_word(1, {4'h1, 8'd62, 8'd0, 8'd0, 36'd0});
  send_word(0, 64'h1);
  send_read(1);
  send_word(1, {4'h0, 60'd0});
  send_word(0, {4'h1, 60'd0});
  send_word(1, {4'h6, 60'd0});
  send_word(1, {4'hF, 60'd0});
  send_word(0, 64'hFFFF);
  send_word(0, 64'hFFFF);
  send_word(1, {4'h7, 60'd0});
  send_word(1, {4'h1, 8'd63, 8'd0, 8'd0, 36'd0});
  send_word(0, 64'h0);
  send_word(1, {4'h9, 60'd0});
  send_slot_read(1);
  /*verilator unroll_disable*/
  for (int s = 0; s < 16; s++)
    send_slot_read(pick(256));
  drain();

  // a fill without a credit, while fills wait behind a long path
  /*verilator unroll_disable*/
  for (int s = 64; s < 96; s++)
    put_fill_slot(s);
  drain();
  send_accept(70, 64, 128, bits_range(0, 31), bits_range(0, 31));
  send_read(3);
  wait_transfers(pkt_pushed);
  /*verilator unroll_disable*/
  for (int b = 0; b < 4; b++)
    put_fill(159, b);
  put_fill(250, 0, 0, 1);
  start = cyc;
  while (fill_queue.size() > 0 && cyc - start < 2000)
    tick();
  if (fill_queue.size() > 0) begin
    fail("the fill credits never ran out while fills waited behind a pending move");
    fill_queue.delete();
  end
  drain();
  if (overrun_reports == 0)
    fail("no fill went out without a credit: the credits never ran out while fills waited");
  read_slot(159);
  read_beat(250, 0);
  readback(128, 32);
  drain();

  // an accept whose draft mask names a free slot, freed about when an allocation takes that slot
  /*verilator unroll_disable*/
  for (int w = 0; w < 4; w++)
    send_accept(80 + w, 64 * w, 64 * w, '0, '1);
  /*verilator unroll_disable*/
  for (int a = 0; a < 5; a++)
    send_alloc(a, 0, 0);
  drain();
  /*verilator unroll_disable*/
  for (int c = 0; c < 4; c++) begin
    int moves = c == 0 ? 2 : 8 + c;
    send_accept(92, 64, 192, bits_range(0, moves - 1), bits_range(0, 19) | (64'h1 << 32));
    send_accept(93, 0, 0, '0, 64'h1 << 5);
    /*verilator unroll_disable*/
    for (int k = 0; k < (c == 0 ? 1 : 3); k++)
      send_slot_read(200);
    send_alloc(94, 1, 1);
    drain();
    send_read(1);
    send_slot_read(5);
    drain();
    send_accept(95, 0, 0, '0, 64'h1 << 5);
    send_accept(96, 64, 64, '0, 64'h1 << 32);
    drain();
  end
endtask

// random traffic

task automatic test_random();
  /*verilator unroll_disable*/
  for (int s = 0; s < 64; s++)
    put_fill_slot(4 * pick(64) + s % 4);
  drain();
  random_settings(seed % 2);
  random_traffic(3000);
  quiet_settings();
  drain();
  readback(0, 256);
  send_read(0);
  send_read(1);
  send_read(3);
  drain();
endtask

// run

bit started = 0;

initial begin
  wait (started);
  forever #(period_ns / 2.0) clk = ~clk;
end

initial begin
  wait (started);
  stream_reads();
end

initial begin
  wait (started);
  drain_server();
end

initial begin
  wait (started);
  traffic_server();
end

initial begin
  started = 0;
  cyc = 0;
  errors = 0;
  generation = 0;
  report_start = 0;
  reads_strict = 0;
  reads_relaxed = 0;
  reads_unknown = 0;
  reads_total = 0;
  reports_total = 0;
  latency_low = 1000;
  latency_high = 0;
  read_latency_max = 0;
  measure_latency = 0;
  limit_latency = 0;
  latency_from = 0;
  phase = PHASE_WAIT;
  reset_edge = 0;
  release_edge = 0;
  run_edge = 0;
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  verbose = $test$plusargs("verbose");
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 1.0;
  rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
  if (rng == 0)
    rng = 1;
  cycle_limit = 60000;
  stop_requested = 0;
  drain_active = 0;
  drain_limit = 0;
  traffic_stop = 0;
  stream_floor = 0;
  burst_lane = 0;
  burst_left = 0;
  model_init();
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++) begin
    request_queue[j].delete();
    reads[j].delete();
    request_shown[j] = 0;
    return_stall[j] = 0;
    return_hold[j] = 0;
    stream_on[j] = 0;
    hold_until[j] = 0;
    request_count[j] = 0;
  end
  request_gap = 0;
  report_stall = 0;
  fill_queue.delete();
  fill_gap = 0;
  credits = 0;
  fill_pushed = 0;
  packet_queue.delete();
  packet_shown = 0;
  packet_gap = 0;
  pkt_pushed = 0;
  armed_reads.delete();
  armed_fills.delete();
  armed_words.delete();
  report_count = 0;
  report_length = 0;
  parity_reports = 0;
  overrun_reports = 0;
  credit_watch = 0;
  credit_seen = 0;
  credit_first = 0;
  ready_watch = 0;
  ready_seen = '0;
  previous_run = 0;
  fill_timing = 0;
  fill_first_edge = -1;
  fill_last_edge = -1;
  pkt_transfers = 0;
  fill_transfers = 0;
  edge_fill = 0;
  edge_fill_merged = 0;
  random_seq = 200;
  read_rate = 0;
  fill_rate = 0;
  packet_rate = 0;
  bad_rate = 0;
  junk_rate = 0;
  hold_rate = 0;
  accept_limit = 3;

  att_req_valid = '0;
  att_req_slot = '0;
  att_req_beat = '0;
  att_rsp_ready = '0;
  fill_valid = 1'b0;
  fill_slot = '0;
  fill_beat = '0;
  fill_data = '0;
  fill_par = '0;
  pkt_in_valid = 1'b0;
  pkt_in_sop = 1'b0;
  pkt_in_data = '0;
  pkt_out_ready = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
  rst_n = 1'b0;
  clk = 1'b0;

  $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
  started = 1;

  // the design's assertions judge state that only the reset defines, so they
  // start once the first reset has reached every register
  $assertoff;
  tick(test_name == "reset_random" ? 8 : 12);
  $asserton;
  rst_n = 1'b1;
  wait_run();

  // every beat gets known contents first
  /*verilator unroll_disable*/
  for (int slot = 0; slot < 256; slot++)
    put_fill_slot(slot);
  drain();

  case (test_name)
    "workload": test_workload();
    "paths": test_paths();
    "hazards": test_hazards();
    "resets": test_resets();
    "reset_random": test_reset_random();
    "packets": test_packets();
    "random": test_random();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
  drain();
  finish_run();
end
