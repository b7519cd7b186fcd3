// run state
longint cyc;
int errors;
string test_name;
real period_ns;
int seed;
longint cycle_limit;
logic [63:0] rng;
int generation;
longint report_start;

localparam int READ_BOUND = 10;
localparam int SETTLE_CYCLES = 500;

// phases of the reset sequence as seen by the bench
localparam int PHASE_RUN = 0;
localparam int PHASE_LOW = 1;
localparam int PHASE_WAIT = 2;

int phase;
longint reset_edge;
longint release_edge;
longint run_edge;

// statistics
int reads_strict;
int reads_relaxed;
int reads_unknown;
int reads_total;
int reports_total;
int latency_low;
int latency_high;
int read_latency_max;
bit measure_latency;
bit limit_latency;
longint latency_from;

function automatic logic [31:0] rnd();
  rng = rng ^ (rng << 13);
  rng = rng ^ (rng >> 7);
  rng = rng ^ (rng << 17);
  return rng[31:0] ^ rng[63:32];
endfunction

function automatic int pick(int n);
  return int'(rnd() % n);
endfunction

function automatic void finish_run();
  $display("INFO reads %0d (exact %0d, range %0d, unknown %0d), reports %0d, read latency %0d..%0d",
           reads_total, reads_strict, reads_relaxed, reads_unknown, reports_total, latency_low, latency_high);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

bit stop_requested;

function automatic void fail(string text);
  errors++;
  $display("%0d ERROR %s", cyc, text);
  if (errors >= 20)
    stop_requested = 1;
endfunction

function automatic void fatal(string text);
  fail(text);
  stop_requested = 1;
endfunction

function automatic logic [31:0] parity_of(logic [255:0] data);
  logic [31:0] result;
  /*verilator unroll_disable*/
  for (int i = 0; i < 32; i++)
    result[i] = ^data[8*i +: 8];
  return result;
endfunction

function automatic int count_ones(logic [63:0] mask);
  int total = 0;
  /*verilator unroll_disable*/
  for (int i = 0; i < 64; i++)
    total += int'(mask[i]);
  return total;
endfunction

// SRAM image: every beat keeps the contents a read may still return, oldest
// first. A move or fill that shares its edge with an accept gets two values.

typedef struct {
  logic [255:0] value;
  logic [255:0] other;
  bit two;
  bit known;
  longint seen_after;
  longint visible_after;
  longint accept_start;
} version_t;

version_t image [2048][$];
int lat_strict;

typedef struct {
  int slot;
  int beat;
  longint request;
} read_t;

read_t reads [4][$];

function automatic int beat_index(int slot, int beat);
  return (slot & 255) * 8 + (beat & 7);
endfunction

function automatic longint oldest_request();
  longint oldest = cyc + 1;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    if (reads[j].size() > 0 && reads[j][0].request < oldest)
      oldest = reads[j][0].request;
  return oldest;
endfunction

function automatic void image_push(int index, version_t entry);
  longint oldest = oldest_request();
  image[index].push_back(entry);
  while (image[index].size() > 1 && image[index][1].seen_after < oldest)
    void'(image[index].pop_front());
endfunction

function automatic void image_fill(int slot, int beat, logic [255:0] data);
  version_t entry;
  entry.value = data;
  entry.other = data;
  entry.two = 0;
  entry.known = 1;
  entry.seen_after = cyc;
  entry.visible_after = cyc;
  entry.accept_start = -1;
  image_push(beat_index(slot, beat), entry);
endfunction

function automatic void image_unknown(int index);
  version_t entry;
  entry.value = '0;
  entry.other = '0;
  entry.two = 0;
  entry.known = 0;
  entry.seen_after = cyc;
  entry.visible_after = cyc - 1;
  entry.accept_start = -1;
  image_push(index, entry);
endfunction

function automatic bit version_visible(version_t entry, longint request, longint done);
  if (done <= entry.visible_after)
    return 0;
  // a read that left the hazard stage before the accept began reads the old beat
  if (entry.accept_start >= 0 && request + 3 <= entry.accept_start && done - request <= lat_strict)
    return 0;
  return 1;
endfunction

function automatic bit image_check(int index, longint request, longint done, logic [255:0] data);
  int size = image[index].size();
  int low = 0;
  int high = size - 1;
  bit result = 0;
  bit exact = 1;
  /*verilator unroll_disable*/
  for (int i = 0; i < size; i++)
    if (image[index][i].seen_after < request)
      low = i;
  /*verilator unroll_disable*/
  for (int i = low + 1; i < size; i++)
    if (!version_visible(image[index][i], request, done)) begin
      high = i - 1;
      break;
    end
  if (high < low)
    high = low;
  /*verilator unroll_disable*/
  for (int i = low; i <= high; i++) begin
    if (!image[index][i].known) begin
      reads_unknown++;
      return 1;
    end
    if (image[index][i].two)
      exact = 0;
    if (image[index][i].value == data || (image[index][i].two && image[index][i].other == data))
      result = 1;
  end
  if (high > low || !exact)
    reads_relaxed++;
  else
    reads_strict++;
  return result;
endfunction

function automatic string image_text(int index);
  string text = "";
  /*verilator unroll_disable*/
  foreach (image[index][i])
    text = {text, $sformatf(" [%s %h.. after %0d visible %0d start %0d]",
                            image[index][i].known ? "" : "unknown", image[index][i].value[255:192],
                            image[index][i].seen_after, image[index][i].visible_after,
                            image[index][i].accept_start)};
  return text;
endfunction

function automatic bit image_known(int slot, int beat);
  int index = beat_index(slot, beat);
  return image[index].size() > 0 && image[index][$].known && !image[index][$].two;
endfunction

// accepts, free bitmap, slot map and registers

typedef struct {
  int seq;
  int base;
  int dest;
  logic [63:0] accept_mask;
  logic [63:0] draft_mask;
  logic [63:0] freed;
  int count;
  int moves;
  longint first_word;
  longint last_word;
  longint report;
  bit refused;
} accept_t;

accept_t accepts [$];
longint free_edge [256];
longint accept_edge [256];

localparam int EV_ACCEPT = 0;
localparam int EV_ERROR = 1;
localparam int EV_ALLOC = 2;
localparam int EV_WRITE = 3;
localparam int EV_READ = 4;
localparam int EV_SLOT = 5;

typedef struct {
  int kind;
  int code;
  int other_code;
  int detail;
  int seq;
  int depth;
  int position;
  int address;
  logic [31:0] data;
  int slot;
  int accept;
  longint stamp;
} event_t;

event_t decode_queue [$];
int pending_accepts [$];

bit free_map [256];
logic [31:0] slot_entry [256];
bit slot_known [256];
bit ctrl_enable;
longint parity_clear_edge;
longint parity_edges [$];

typedef struct {
  int slot;
  int beat;
  longint stamp;
  bit done;
} parity_t;

parity_t parity_events [$];

typedef struct {
  int slot;
  int beat;
} overrun_t;

overrun_t overrun_queue [$];

function automatic bit in_dest(int slot, int dest, int count);
  return ((slot - dest) & 255) < count;
endfunction

function automatic logic [63:0] freed_mask(int base, int dest, logic [63:0] accept_mask, logic [63:0] draft_mask);
  logic [63:0] result = '0;
  int count = count_ones(accept_mask);
  /*verilator unroll_disable*/
  for (int i = 0; i < 64; i++)
    result[i] = draft_mask[i] && !in_dest((base + i) & 255, dest, count);
  return result;
endfunction

function automatic bit accept_refused(int base, int dest, logic [63:0] accept_mask, logic [63:0] draft_mask);
  int offset = (dest - base) & 255;
  return (offset >= 1 && offset <= 63) || ((accept_mask & ~draft_mask) != 0);
endfunction

function automatic int free_count();
  int total = 0;
  /*verilator unroll_disable*/
  for (int s = 0; s < 256; s++)
    total += int'(free_map[s]);
  return total;
endfunction

function automatic bit event_silent(int kind);
  return kind == EV_ACCEPT || kind == EV_WRITE;
endfunction

function automatic void apply_accept(int id);
  /*verilator unroll_disable*/
  for (int r = 0; r < accepts[id].count; r++) begin
    int slot = (accepts[id].dest + r) & 255;
    free_map[slot] = 0;
    slot_entry[slot] = {8'(accepts[id].seq), 6'd0, 2'd2, 8'(r), 8'd0};
    slot_known[slot] = 1;
  end
  pending_accepts.push_back(id);
endfunction

function automatic void apply_write(event_t entry);
  case (entry.address)
    0: ctrl_enable = entry.data[0];
    2: parity_clear_edge = entry.stamp;
    default: ;
  endcase
endfunction

function automatic void apply_silent(bit until_accept);
  while (decode_queue.size() > 0 && event_silent(decode_queue[0].kind)) begin
    event_t entry = decode_queue.pop_front();
    if (entry.kind == EV_ACCEPT)
      apply_accept(entry.accept);
    else
      apply_write(entry);
    if (until_accept && pending_accepts.size() > 0)
      break;
  end
endfunction

function automatic bit reports_owed();
  /*verilator unroll_disable*/
  foreach (decode_queue[i])
    if (decode_queue[i].kind != EV_WRITE)
      return 1;
  return pending_accepts.size() > 0 || overrun_queue.size() > 0;
endfunction

// report checks, in the order of the report stream

function automatic void check_free(logic [31:0] words [3]);
  int id;
  logic [63:0] mask;
  apply_silent(1);
  if (pending_accepts.size() == 0) begin
    fail($sformatf("free report %h %h %h with no accept owed%s", words[0], words[1], words[2],
                   decode_queue.size() > 0 ? " (an earlier packet's report is still missing)" : ""));
    return;
  end
  id = pending_accepts.pop_front();
  mask = accepts[id].freed;
  if (words[0] !== {4'h1, 8'(accepts[id].seq), 8'(accepts[id].base), 7'(count_ones(mask)), 5'd0})
    fail($sformatf("free report word 0 %h, expected seq %0d base %0d count %0d", words[0],
                   accepts[id].seq, accepts[id].base, count_ones(mask)));
  if (words[1] !== mask[31:0] || words[2] !== mask[63:32])
    fail($sformatf("free report of seq %0d mask %h%h, expected %h", accepts[id].seq, words[2], words[1], mask));
  /*verilator unroll_disable*/
  for (int i = 0; i < 64; i++)
    if (mask[i])
      free_map[(accepts[id].base + i) & 255] = 1;
  accepts[id].report = cyc;
  free_edge[accepts[id].seq] = report_start;
endfunction

function automatic int parity_low(longint read_edge);
  int total = 0;
  /*verilator unroll_disable*/
  foreach (parity_edges[i])
    if (parity_edges[i] > parity_clear_edge + 200 && parity_edges[i] < read_edge - 200)
      total++;
  return total > 65535 ? 65535 : total;
endfunction

function automatic int parity_high();
  int total = 0;
  /*verilator unroll_disable*/
  foreach (parity_edges[i])
    if (parity_edges[i] > parity_clear_edge - 200)
      total++;
  return total > 65535 ? 65535 : total;
endfunction

function automatic void check_decoded(logic [31:0] words [3], int length);
  event_t entry;
  apply_silent(0);
  if (decode_queue.size() == 0) begin
    fail($sformatf("report %h with nothing owed", words[0]));
    return;
  end
  entry = decode_queue.pop_front();
  case (entry.kind)
    EV_ERROR: begin
      if (words[0][31:28] !== 4'h3 ||
          !(words[0][27:24] == 4'(entry.code) || words[0][27:24] == 4'(entry.other_code)) ||
          words[0][23:0] !== 24'(entry.detail))
        fail($sformatf("report %h, expected error code %0d detail %h", words[0], entry.code, entry.detail));
    end
    EV_ALLOC: begin
      int slot = -1;
      /*verilator unroll_disable*/
      for (int s = 255; s >= 0; s--)
        if (free_map[s])
          slot = s;
      if (words[0][31:28] !== 4'h2 || words[0][27:20] !== 8'(entry.seq) || words[0][10:0] !== '0)
        fail($sformatf("allocation report %h, expected seq %0d", words[0], entry.seq));
      else if (slot < 0) begin
        if (words[0][11] !== 1'b1)
          fail($sformatf("allocation report %h without fail bit, no slot is free", words[0]));
      end else if (words[0][11] !== 1'b0 || words[0][19:12] !== 8'(slot))
        fail($sformatf("allocation report %h, expected slot %0d", words[0], slot));
      if (slot >= 0 && words[0][11] === 1'b0) begin
        free_map[slot] = 0;
        slot_entry[slot] = {8'(entry.seq), 6'(entry.depth), 2'd1, 8'(entry.position), 8'd0};
        slot_known[slot] = 1;
      end
    end
    EV_READ: begin
      logic [31:0] value;
      bit exact = 1;
      if (length != 2 || words[0] !== {4'h4, 8'(entry.address), 20'd0}) begin
        fail($sformatf("report %h, expected configuration data of address %0d", words[0], entry.address));
        return;
      end
      case (entry.address)
        0: value = {31'd0, ctrl_enable};
        1: value = 32'(free_count());
        2: begin
          int low = parity_low(entry.stamp);
          int high = parity_high();
          exact = 0;
          if (words[1] < low || words[1] > high)
            fail($sformatf("PARITY_ERRORS reads %0d, expected %0d to %0d", words[1], low, high));
        end
        default: begin
          exact = 0;
          if (pending_accepts.size() == 0) begin
            if (words[1] !== 32'd0)
              fail($sformatf("STATUS reads %h with no accept pending", words[1]));
          end else if (words[1][31:16] !== '0 || words[1][7:1] !== '0 || words[1][15:8] > 128)
            fail($sformatf("STATUS reads %h", words[1]));
        end
      endcase
      if (exact && words[1] !== value)
        fail($sformatf("register %0d reads %h, expected %h", entry.address, words[1], value));
    end
    EV_SLOT: begin
      logic [31:0] value = slot_entry[entry.slot];
      if (length != 2 || words[0] !== {4'h5, 8'(entry.slot), 20'd0}) begin
        fail($sformatf("report %h, expected slot report of slot %0d", words[0], entry.slot));
        return;
      end
      if (free_map[entry.slot])
        value[17:16] = 2'd0;
      if (slot_known[entry.slot]) begin
        if (words[1] !== value)
          fail($sformatf("slot %0d entry %h, expected %h", entry.slot, words[1], value));
      end else if (free_map[entry.slot] && words[1][17:16] !== 2'd0)
        fail($sformatf("slot %0d entry %h, expected state free", entry.slot, words[1]));
    end
    default: fail($sformatf("report %h where a silent packet was expected", words[0]));
  endcase
  if (entry.kind == EV_ERROR && length != 1)
    fail("error report longer than one word");
  if (entry.kind == EV_ALLOC && length != 1)
    fail("allocation report longer than one word");
endfunction

function automatic void check_parity_report(logic [31:0] word);
  int found = -1;
  /*verilator unroll_disable*/
  foreach (parity_events[i])
    if (found < 0 && !parity_events[i].done && word[23:0] == {11'd0, 1'b1, 2'(parity_events[i].slot),
                                                            6'(parity_events[i].slot >> 2), 1'b0,
                                                            3'(parity_events[i].beat)})
      found = i;
  if (found < 0) begin
    fail($sformatf("parity report %h matches no parity error", word));
    return;
  end
  /*verilator unroll_disable*/
  for (int i = 0; i <= found; i++)
    parity_events[i].done = 1;
endfunction

function automatic void check_overrun_report(logic [31:0] word);
  overrun_t entry;
  if (overrun_queue.size() == 0) begin
    fail($sformatf("fill error report %h with no uncredited fill", word));
    return;
  end
  entry = overrun_queue.pop_front();
  if (word[23:0] !== {13'd0, 8'(entry.slot), 3'(entry.beat)})
    fail($sformatf("fill error report %h, expected slot %0d beat %0d", word, entry.slot, entry.beat));
endfunction

bit verbose;

function automatic void check_report(logic [31:0] words [3], int length);
  reports_total++;
  if (verbose)
    $display("%0d TRACE report %h %h %h (free %0d)", cyc, words[0], length > 1 ? words[1] : 32'd0,
             length > 2 ? words[2] : 32'd0, free_count());
  if ($isunknown(words[0]) || (length == 3 && $isunknown({words[1], words[2]})) ||
      (length == 2 && words[0][31:28] == 4'h4 && $isunknown(words[1])))
    fail($sformatf("unknown bits in report %h %h %h", words[0], words[1], words[2]));
  case (words[0][31:28])
    4'h1: check_free(words);
    4'h3: begin
      if (words[0][27:24] == 4'h5)
        check_parity_report(words[0]);
      else if (words[0][27:24] == 4'h7)
        check_overrun_report(words[0]);
      else
        check_decoded(words, length);
    end
    default: check_decoded(words, length);
  endcase
endfunction

// packet framing, as the engine must see it

int frame_state;
logic [63:0] frame_words [3];
int frame_count;
int frame_need;
longint frame_first;
longint pkt_transfers;
longint fill_transfers;

bit edge_fill;
int edge_fill_slot;
int edge_fill_beat;
logic [255:0] edge_fill_data;
bit edge_fill_merged;

function automatic event_t new_event(int kind);
  event_t entry;
  entry.kind = kind;
  entry.code = 0;
  entry.other_code = 0;
  entry.detail = 0;
  entry.seq = 0;
  entry.depth = 0;
  entry.position = 0;
  entry.address = 0;
  entry.data = '0;
  entry.slot = 0;
  entry.accept = -1;
  entry.stamp = cyc;
  return entry;
endfunction

function automatic void push_error(int code, int detail);
  event_t entry = new_event(EV_ERROR);
  entry.code = code;
  entry.other_code = code;
  entry.detail = detail;
  decode_queue.push_back(entry);
endfunction

function automatic version_t moved_version(int source, int beat, longint first);
  version_t entry;
  int index = beat_index(source, beat);
  entry = image[index][$];
  if (edge_fill && edge_fill_slot == source && edge_fill_beat == beat) begin
    if (entry.two || !entry.known)
      entry.known = 0;
    entry.other = edge_fill_data;
    entry.two = 1;
  end
  entry.seen_after = cyc;
  entry.visible_after = cyc;
  entry.accept_start = first;
  return entry;
endfunction

function automatic void accept_moves(int base, int dest, logic [63:0] accept_mask, longint first, bit lost);
  int rank = 0;
  /*verilator unroll_disable*/
  for (int i = 0; i < 64; i++)
    if (accept_mask[i]) begin
      int source = (base + i) & 255;
      int target = (dest + rank) & 255;
      rank++;
      if (source != target)
        for (int b = 0; b < 8; b++) begin
          if (lost)
            image_unknown(beat_index(target, b));
          else begin
            version_t entry = moved_version(source, b, first);
            if (edge_fill && edge_fill_slot == target && edge_fill_beat == b) begin
              if (entry.two)
                entry.known = 0;
              entry.other = edge_fill_data;
              entry.two = 1;
              edge_fill_merged = 1;
            end
            image_push(beat_index(target, b), entry);
          end
        end
    end
endfunction

function automatic void packet_done(bit lost);
  logic [3:0] kind = frame_words[0][63:60];
  if (verbose)
    $display("%0d TRACE packet %h %h %h%s", cyc, frame_words[0], frame_count > 1 ? frame_words[1] : 64'd0,
             frame_count > 2 ? frame_words[2] : 64'd0, lost ? " lost" : "");
  frame_state = 0;
  if (lost) begin
    if (kind == 4'h1)
      accept_moves(frame_words[0][51:44], frame_words[0][43:36], frame_words[1], frame_first, 1);
    return;
  end
  case (kind)
    4'h1: begin
      accept_t record;
      int offset;
      bit bad_offset;
      bit bad_mask;
      record.seq = frame_words[0][59:52];
      record.base = frame_words[0][51:44];
      record.dest = frame_words[0][43:36];
      record.accept_mask = frame_words[1];
      record.draft_mask = frame_words[2];
      record.count = count_ones(frame_words[1]);
      record.freed = freed_mask(record.base, record.dest, record.accept_mask, record.draft_mask);
      record.first_word = frame_first;
      record.last_word = cyc;
      record.report = -1;
      record.moves = 0;
      offset = (record.dest - record.base) & 255;
      bad_offset = offset >= 1 && offset <= 63;
      bad_mask = (record.accept_mask & ~record.draft_mask) != 0;
      record.refused = bad_offset || bad_mask;
      accept_edge[record.seq] = cyc;
      free_edge[record.seq] = -1;
      if (record.refused) begin
        event_t entry = new_event(EV_ERROR);
        entry.code = bad_offset ? 1 : 2;
        entry.other_code = bad_mask ? 2 : 1;
        entry.detail = {8'(record.seq), 8'(record.base), 8'(record.dest)};
        decode_queue.push_back(entry);
        accepts.push_back(record);
      end else begin
        event_t entry = new_event(EV_ACCEPT);
        /*verilator unroll_disable*/
        for (int i = 0, r = 0; i < 64; i++)
          if (record.accept_mask[i]) begin
            if (((record.base + i) & 255) != ((record.dest + r) & 255))
              record.moves++;
            r++;
          end
        accepts.push_back(record);
        entry.accept = accepts.size() - 1;
        decode_queue.push_back(entry);
        accept_moves(record.base, record.dest, record.accept_mask, frame_first, 0);
      end
    end
    4'h2: begin
      event_t entry = new_event(EV_ALLOC);
      entry.seq = frame_words[0][59:52];
      entry.depth = frame_words[0][51:46];
      entry.position = frame_words[0][45:38];
      decode_queue.push_back(entry);
    end
    4'h3: begin
      int address = frame_words[0][59:52];
      if (address > 3)
        push_error(6, address);
      else begin
        event_t entry = new_event(EV_WRITE);
        entry.address = address;
        entry.data = frame_words[0][31:0];
        decode_queue.push_back(entry);
      end
    end
    4'h4: begin
      int address = frame_words[0][59:52];
      if (address > 3)
        push_error(6, address);
      else begin
        event_t entry = new_event(EV_READ);
        entry.address = address;
        decode_queue.push_back(entry);
      end
    end
    default: begin
      event_t entry = new_event(EV_SLOT);
      entry.slot = frame_words[0][51:44];
      decode_queue.push_back(entry);
    end
  endcase
endfunction

function automatic void packet_word(logic sop, logic [63:0] data, bit lost);
  if (sop) begin
    if (frame_state == 1 && !lost)
      push_error(3, frame_words[0][63:60]);
    if (data[63:60] >= 4'h1 && data[63:60] <= 4'h5) begin
      frame_words[0] = data;
      frame_count = 1;
      frame_need = data[63:60] == 4'h1 ? 3 : 1;
      frame_first = cyc;
      frame_state = 1;
      if (frame_need == 1)
        packet_done(lost);
    end else begin
      if (!lost)
        push_error(4, data[63:60]);
      frame_state = 2;
    end
  end else if (frame_state == 1) begin
    frame_words[frame_count] = data;
    frame_count++;
    if (frame_count == frame_need)
      packet_done(lost);
  end
endfunction

// reset of the model

function automatic void model_reset();
  longint horizon = cyc - SETTLE_CYCLES;
  bit lose_map = 0;
  /*verilator unroll_disable*/
  foreach (accepts[i])
    if (!accepts[i].refused && (accepts[i].report == -1 || accepts[i].report > cyc - SETTLE_CYCLES))
      if (accepts[i].last_word < horizon)
        horizon = accepts[i].last_word;
  /*verilator unroll_disable*/
  for (int i = 0; i < 2048; i++)
    if (image[i].size() == 0 || image[i][$].visible_after >= horizon)
      image_unknown(i);
  /*verilator unroll_disable*/
  foreach (decode_queue[i])
    if (decode_queue[i].kind == EV_ALLOC)
      lose_map = 1;
  /*verilator unroll_disable*/
  foreach (accepts[i])
    if (!accepts[i].refused && accepts[i].report == -1) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < accepts[i].count; r++)
        slot_known[(accepts[i].dest + r) & 255] = 0;
      accepts[i].report = -2;
    end
  /*verilator unroll_disable*/
  for (int s = 0; s < 256; s++) begin
    free_map[s] = 1;
    if (lose_map)
      slot_known[s] = 0;
  end
  decode_queue.delete();
  pending_accepts.delete();
  overrun_queue.delete();
  /*verilator unroll_disable*/
  foreach (parity_events[i])
    parity_events[i].done = 1;
  ctrl_enable = 1;
  parity_clear_edge = cyc;
  /*verilator unroll_disable*/
  for (int j = 0; j < 4; j++)
    reads[j].delete();
  frame_state = 0;
endfunction

function automatic void model_init();
  version_t entry;
  entry.value = '0;
  entry.other = '0;
  entry.two = 0;
  entry.known = 0;
  entry.seen_after = -1000000;
  entry.visible_after = -1000000;
  entry.accept_start = -1;
  /*verilator unroll_disable*/
  for (int i = 0; i < 2048; i++) begin
    image[i].delete();
    image[i].push_back(entry);
  end
  /*verilator unroll_disable*/
  for (int s = 0; s < 256; s++) begin
    free_map[s] = 1;
    slot_entry[s] = '0;
    slot_known[s] = 0;
    free_edge[s] = -1;
    accept_edge[s] = -1;
  end
  accepts.delete();
  decode_queue.delete();
  pending_accepts.delete();
  overrun_queue.delete();
  parity_events.delete();
  parity_edges.delete();
  ctrl_enable = 1;
  parity_clear_edge = 0;
  frame_state = 0;
  frame_count = 0;
  frame_need = 0;
  frame_first = 0;
  lat_strict = 8;
endfunction
