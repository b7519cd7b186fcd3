--- /dev/null
+++ b/tb/kvc_bank_tb.sv
@@ -0,0 +1,742 @@
+`timescale 1ns/1ps
+
+module kvc_bank_tb;
+  import kvc_pkg::*;
+
+  logic          clk;
+  logic          rst_n;
+  logic          req_valid;
+  logic [5:0]    req_slot;
+  logic [2:0]    req_beat;
+  logic          req_credit;
+  logic          rsp_valid;
+  logic [255:0]  rsp_data;
+  logic [31:0]   rsp_par;
+  logic          rsp_credit;
+  logic          mv_valid;
+  logic [5:0]    mv_slot;
+  logic [2:0]    mv_beat;
+  logic [3:0]    mv_age;
+  logic          mv_refuse;
+  logic          mvo_valid;
+  logic [255:0]  mvo_data;
+  logic [31:0]   mvo_par;
+  logic          wr_valid;
+  logic          wr_fill;
+  logic [5:0]    wr_slot;
+  logic [2:0]    wr_beat;
+  logic [255:0]  wr_data;
+  logic [31:0]   wr_par;
+  logic          wr_credit;
+  logic          err_valid;
+  logic          err_fill;
+  logic [5:0]    err_slot;
+  logic [2:0]    err_beat;
+  logic          scan_en;
+  logic [3:0]    scan_in;
+  logic [3:0]    scan_out;
+
+  kvc_bank dut (.*);
+
+  localparam int MOVE_WAIT_BOUND = 8;
+  localparam int HEAD_WAIT_BOUND = 5;
+  localparam int RING = 32;
+
+  // local slots by use: move sources, incoming move writes, fills, attention reads
+  localparam int SOURCE_SLOTS = 0;
+  localparam int WRITTEN_SLOTS = 16;
+  localparam int FILLED_SLOTS = 32;
+  localparam int READ_SLOTS = 48;
+
+  // run state
+
+  longint cyc;
+  int errors;
+  real period_ns;
+  int seed;
+  logic [63:0] rng;
+  bit in_reset;
+  bit stop_requested;
+
+  function automatic logic [31:0] rnd();
+    rng = rng ^ (rng << 13);
+    rng = rng ^ (rng >> 7);
+    rng = rng ^ (rng << 17);
+    return rng[31:0] ^ rng[63:32];
+  endfunction
+
+  function automatic int pick(int n);
+    return int'(rnd() % n);
+  endfunction
+
+  function automatic void fail(string text);
+    errors++;
+    $display("%0d ERROR %s", cyc, text);
+    if (errors >= 20)
+      stop_requested = 1;
+  endfunction
+
+  function automatic logic [31:0] parity_of(logic [255:0] data);
+    logic [31:0] result;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 32; i++)
+      result[i] = ^data[8*i +: 8];
+    return result;
+  endfunction
+
+  function automatic logic [255:0] random_data();
+    logic [255:0] data;
+    /*verilator unroll_disable*/
+    for (int w = 0; w < 8; w++)
+      data[32*w +: 32] = rnd();
+    return data;
+  endfunction
+
+  // SRAM image, beat index slot * 8 + beat
+  logic [255:0] image [512];
+  bit known [512];
+
+  // stimulus settings, in percent of cycles
+  int read_rate;
+  int move_rate;
+  int write_rate;
+  int cancel_rate;
+  bit age_sweep;
+  bit stalled;
+  bit judge_grants;
+
+  typedef struct {
+    int slot;
+    int beat;
+    longint first;
+    int age;
+    bit timed;
+  } command_t;
+
+  // beats waiting for a first issue, by parity, and refused beats due again
+  command_t waiting [2][$];
+  command_t reissue [RING];
+  bit reissue_valid [RING];
+
+  // pins driven in each cycle, by the edge at which the top's register would take them
+  command_t sent_command [RING];
+  bit sent_command_valid [RING];
+  bit sent_write_valid [RING];
+  int sent_write_index [RING];
+
+  // results of the arbitration cycle that ends at each edge
+  bit refused_at [RING];
+  bit fill_at [RING];
+
+  typedef struct {
+    int slot;
+    int beat;
+    longint sent;
+  } request_t;
+
+  request_t planned [$];
+  request_t requests [$];
+  longint grants [$];
+  longint last_grant;
+  int skid_credits;
+  int rsp_owed;
+
+  typedef struct {
+    int slot;
+    int beat;
+    logic [255:0] data;
+    longint sent;
+  } fill_t;
+
+  fill_t fills [$];
+  int fill_credits;
+
+  // statistics
+  int move_wait_max;
+  int head_wait_max;
+  int moves_read;
+  int moves_refused;
+  int aged_reads;
+  int attention_reads;
+  int fills_written;
+  int rows [6];
+
+  // drivers, at the falling edge
+
+  function automatic void drive_idle();
+    req_valid = 1'b0;
+    req_slot = 6'(rnd());
+    req_beat = 3'(rnd());
+    mv_valid = 1'b0;
+    mv_slot = 6'(rnd());
+    mv_beat = 3'(rnd());
+    wr_valid = 1'b0;
+    wr_fill = 1'(rnd());
+    wr_slot = 6'(rnd());
+    wr_beat = 3'(rnd());
+    wr_data = random_data();
+    wr_par = rnd();
+    rsp_credit = 1'b0;
+  endfunction
+
+  // a new beat only in a cycle of its parity, and never beside a re-issue; without a
+  // command the age pins keep whatever they had or change at random
+  function automatic void drive_command(int index);
+    command_t command;
+    bit valid = 0;
+    if (reissue_valid[index]) begin
+      command = reissue[index];
+      reissue_valid[index] = 0;
+      valid = 1;
+    end else if (waiting[cyc % 2].size() > 0 && pick(100) < move_rate) begin
+      command = waiting[cyc % 2].pop_front();
+      command.first = cyc;
+      command.timed = !age_sweep;
+      command.age = age_sweep ? pick(16) : 0;
+      valid = 1;
+    end
+    sent_command_valid[index] = valid;
+    if (valid) begin
+      sent_command[index] = command;
+      mv_valid = 1'b1;
+      mv_slot = 6'(command.slot);
+      mv_beat = 3'(command.beat);
+      mv_age = 4'(command.age);
+    end else if (pick(4) == 0)
+      mv_age = 4'(rnd());
+  endfunction
+
+  // a move write from another bank takes the sub-bank that this cycle's move read leaves
+  function automatic void drive_write(int index);
+    sent_write_valid[index] = 0;
+    if (pick(100) < write_rate) begin
+      int slot = WRITTEN_SLOTS + pick(16);
+      int beat = 2 * pick(4) + int'(cyc % 2 == 0);
+      logic [255:0] data = random_data();
+      wr_valid = 1'b1;
+      wr_fill = 1'b0;
+      wr_slot = 6'(slot);
+      wr_beat = 3'(beat);
+      wr_data = data;
+      wr_par = parity_of(data);
+      sent_write_valid[index] = 1;
+      sent_write_index[index] = slot * 8 + beat;
+      image[slot * 8 + beat] = data;
+      known[slot * 8 + beat] = 1;
+    end else if (fill_credits > 0) begin
+      int position = 0;
+      while (position < fills.size() && fills[position].sent >= 0)
+        position++;
+      if (position < fills.size()) begin
+        fills[position].sent = cyc;
+        fill_credits--;
+        wr_valid = 1'b1;
+        wr_fill = 1'b1;
+        wr_slot = 6'(fills[position].slot);
+        wr_beat = 3'(fills[position].beat);
+        wr_data = fills[position].data;
+        wr_par = parity_of(fills[position].data);
+      end
+    end
+  endfunction
+
+  function automatic void drive_request();
+    request_t item;
+    if (skid_credits == 0)
+      return;
+    if (planned.size() > 0)
+      item = planned.pop_front();
+    else if (pick(100) < read_rate) begin
+      item.slot = READ_SLOTS + pick(16);
+      item.beat = pick(8);
+    end else
+      return;
+    item.sent = cyc;
+    requests.push_back(item);
+    skid_credits--;
+    req_valid = 1'b1;
+    req_slot = 6'(item.slot);
+    req_beat = 3'(item.beat);
+  endfunction
+
+  function automatic void drive();
+    int index = int'(cyc % RING);
+    drive_idle();
+    sent_command_valid[index] = 0;
+    sent_write_valid[index] = 0;
+    if (!in_reset) begin
+      drive_command(index);
+      drive_write(index);
+      drive_request();
+      if (rsp_owed > 0 && !stalled) begin
+        rsp_credit = 1'b1;
+        rsp_owed--;
+      end
+    end else
+      mv_age = 4'(rnd());
+    scan_in = 4'(rnd());
+  endfunction
+
+  always @(negedge clk)
+    drive();
+
+  // judges
+
+  function automatic void judge_attention(longint e, bit attention, bit expected, bit head_valid);
+    request_t item;
+    int ahead = 0;
+    int waited;
+    if (judge_grants && attention != expected)
+      fail($sformatf("attention read %s in the cycle to edge %0d", attention ? "granted" : "not granted", e));
+    if (!attention)
+      return;
+    if (requests.size() == 0) begin
+      fail("attention return with no request outstanding");
+      return;
+    end
+    item = requests.pop_front();
+    attention_reads++;
+    if (known[item.slot * 8 + item.beat] && rsp_data !== image[item.slot * 8 + item.beat])
+      fail($sformatf("slot %0d beat %0d reads %h.., expected %h..", item.slot, item.beat, rsp_data[255:224],
+                     image[item.slot * 8 + item.beat][255:224]));
+    if (rsp_par !== parity_of(rsp_data))
+      fail($sformatf("slot %0d beat %0d returns parity %h, data gives %h", item.slot, item.beat, rsp_par,
+                     parity_of(rsp_data)));
+    // ages that the top never sends can hold the head for as long as they come
+    if (judge_grants && !age_sweep) begin
+      waited = int'(e - (item.sent + 2 > last_grant + 1 ? item.sent + 2 : last_grant + 1));
+      if (waited > head_wait_max)
+        head_wait_max = waited;
+      if (waited > HEAD_WAIT_BOUND)
+        fail($sformatf("the head of the request buffer waited %0d cycles, above %0d", waited, HEAD_WAIT_BOUND));
+      /*verilator unroll_disable*/
+      foreach (grants[i])
+        if (grants[i] >= item.sent + 2)
+          ahead++;
+      if (e - (item.sent + 1) > 4 * ahead + 6)
+        fail($sformatf("a request with %0d ahead granted %0d cycles after its arrival, above %0d", ahead,
+                       e - (item.sent + 1), 4 * ahead + 6));
+    end
+    last_grant = e;
+    grants.push_back(e);
+    if (grants.size() > SKID_DEPTH)
+      void'(grants.pop_front());
+    rsp_owed++;
+  endfunction
+
+  function automatic void judge_move(longint e, command_t command, bit refused, bit attention);
+    bit aged = command.age >= 4;
+    int index = command.slot * 8 + command.beat;
+    if (judge_grants && refused != attention)
+      fail($sformatf("move read of slot %0d beat %0d age %0d %s in the cycle to edge %0d, attention read %s",
+                     command.slot, command.beat, command.age, refused ? "refused" : "granted", e,
+                     attention ? "granted" : "not granted"));
+    if (aged && refused)
+      fail($sformatf("aged move read of slot %0d beat %0d age %0d refused in the cycle to edge %0d", command.slot,
+                     command.beat, command.age, e));
+    if (refused) begin
+      moves_refused++;
+      return;
+    end
+    moves_read++;
+    if (aged)
+      aged_reads++;
+    if (known[index] && mvo_data !== image[index])
+      fail($sformatf("move read of slot %0d beat %0d gives %h.., expected %h..", command.slot, command.beat,
+                     mvo_data[255:224], image[index][255:224]));
+    if (mvo_par !== parity_of(mvo_data))
+      fail($sformatf("move read of slot %0d beat %0d gives parity %h, data gives %h", command.slot, command.beat,
+                     mvo_par, parity_of(mvo_data)));
+    if (command.timed) begin
+      int waited = int'(e - command.first);
+      if (waited > move_wait_max)
+        move_wait_max = waited;
+      if (waited > MOVE_WAIT_BOUND)
+        fail($sformatf("move beat of slot %0d beat %0d read %0d cycles after its first issue, above %0d",
+                       command.slot, command.beat, waited, MOVE_WAIT_BOUND));
+      // the top can still cancel a re-issue that has read; the beat then starts again
+      if (command.age >= 4 && pick(100) < cancel_rate)
+        waiting[command.beat % 2].push_back(command);
+    end
+  endfunction
+
+  function automatic void judge_fill(longint e, bit written, bit write_valid, int read_sub_bank);
+    fill_t item;
+    if (judge_grants && fills.size() > 0 && fills[0].sent >= 0 && fills[0].sent + 2 <= e) begin
+      bit expected = !write_valid && read_sub_bank != fills[0].beat % 2;
+      if (written != expected)
+        fail($sformatf("fill of slot %0d beat %0d %s in the cycle to edge %0d (move write %0d, read of sub-bank %0d)",
+                       fills[0].slot, fills[0].beat, written ? "written" : "not written", e, write_valid,
+                       read_sub_bank));
+    end
+    if (!written)
+      return;
+    if (fills.size() == 0 || fills[0].sent < 0) begin
+      fail("fill credit with no fill sent");
+      return;
+    end
+    item = fills.pop_front();
+    image[item.slot * 8 + item.beat] = item.data;
+    known[item.slot * 8 + item.beat] = 1;
+    fill_credits++;
+    fills_written++;
+  endfunction
+
+  // the arbitration cycle that ends at edge e, judged at edge e + 3, when its reads show
+  function automatic void judge(longint e);
+    int index = int'(e % RING);
+    int sent = int'((e - 2) % RING);
+    bit command_valid = sent_command_valid[sent];
+    command_t command = sent_command[sent];
+    bit aged = command_valid && command.age >= 4;
+    bit write_valid = sent_write_valid[sent];
+    int write_sub_bank = 1 - int'(e % 2);
+    bit head_valid = requests.size() > 0 && requests[0].sent + 2 <= e;
+    int head_sub_bank = head_valid ? requests[0].beat % 2 : -1;
+    bit attention = rsp_valid === 1'b1;
+    bit move_read = command_valid && !refused_at[index];
+    int read_sub_bank = -1;
+
+    // rows of the grant table that this cycle meets
+    if (judge_grants && head_valid && command_valid) begin
+      bit same = head_sub_bank == command.beat % 2;
+      if (aged)
+        rows[write_valid ? 1 : 0]++;
+      else if (same)
+        rows[write_valid ? 3 : 2]++;
+      else
+        rows[write_valid ? 4 : 5]++;
+    end
+
+    judge_attention(e, attention, head_valid && !aged && !(write_valid && write_sub_bank == head_sub_bank),
+                    head_valid);
+    if (attention)
+      read_sub_bank = head_sub_bank;
+    if (command_valid)
+      judge_move(e, command, refused_at[index], attention);
+    if (mvo_valid !== 1'(move_read))
+      fail($sformatf("mvo_valid %b three edges after a move read %s", mvo_valid, move_read ? "granted" : "not granted"));
+    if (move_read)
+      read_sub_bank = command.beat % 2;
+    judge_fill(e, fill_at[index], write_valid, read_sub_bank);
+  endfunction
+
+  // monitors, at the rising edge
+
+  // the refusal of the command that left three edges ago, and the fill credit, both
+  // registered at the end of the cycle before
+  function automatic void sample();
+    int sent = int'((cyc - 3) % RING);
+    int ended = int'((cyc - 1) % RING);
+    refused_at[ended] = sent_command_valid[sent] && mv_refuse === 1'b1;
+    fill_at[ended] = wr_credit === 1'b1;
+    if (!sent_command_valid[sent] && mv_refuse !== 1'b0)
+      fail($sformatf("mv_refuse %b without a move read", mv_refuse));
+    if (refused_at[ended]) begin
+      command_t command = sent_command[sent];
+      if (command.timed && pick(100) < cancel_rate)
+        waiting[command.beat % 2].push_back(command);
+      else begin
+        command.age = command.age > 11 ? 15 : command.age + 4;
+        reissue[(cyc + 1) % RING] = command;
+        reissue_valid[(cyc + 1) % RING] = 1;
+      end
+    end
+    if (req_credit === 1'b1)
+      skid_credits++;
+    judge(cyc - 3);
+    if (err_valid !== 1'b0)
+      fail($sformatf("write parity error reported for slot %0d beat %0d", err_slot, err_beat));
+  endfunction
+
+  always @(posedge clk) begin
+    cyc = cyc + 1;
+    if (!in_reset)
+      sample();
+    if (cyc > 40000) begin
+      fail("watchdog: 40000 cycles");
+      stop_requested = 1;
+    end
+    if (stop_requested)
+      finish_run();
+  end
+
+  // sequences
+
+  task automatic tick(int count = 1);
+    repeat (count) begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end
+  endtask
+
+  function automatic bit busy();
+    if (waiting[0].size() > 0 || waiting[1].size() > 0 || planned.size() > 0 || requests.size() > 0 ||
+        fills.size() > 0 || rsp_owed > 0)
+      return 1;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < RING; i++)
+      if (reissue_valid[i] || sent_command_valid[i])
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic settle(int limit = 6000);
+    longint start = cyc;
+    read_rate = 0;
+    write_rate = 0;
+    while (busy()) begin
+      tick();
+      if (cyc - start > limit) begin
+        fail($sformatf("traffic still pending after %0d cycles", limit));
+        finish_run();
+      end
+    end
+    tick(8);
+  endtask
+
+  function automatic void queue_fill(int slot, int beat);
+    fill_t item;
+    item.slot = slot;
+    item.beat = beat;
+    item.data = random_data();
+    item.sent = -1;
+    fills.push_back(item);
+  endfunction
+
+  function automatic void queue_moves(int rounds);
+    /*verilator unroll_disable*/
+    for (int r = 0; r < rounds; r++) begin
+      /*verilator unroll_disable*/
+      for (int s = 0; s < 16; s++) begin
+        /*verilator unroll_disable*/
+        for (int b = 0; b < 8; b++) begin
+          command_t item;
+          item.slot = SOURCE_SLOTS + s;
+          item.beat = b;
+          item.first = -1;
+          item.age = 0;
+          item.timed = 1;
+          waiting[b % 2].push_back(item);
+        end
+      end
+    end
+  endfunction
+
+  function automatic void queue_fills(int count);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++)
+      queue_fill(FILLED_SLOTS + pick(16), pick(8));
+  endfunction
+
+  function automatic void set_rates(int reads, int moves, int writes);
+    read_rate = reads;
+    move_rate = moves;
+    write_rate = writes;
+  endfunction
+
+  task automatic wait_moves();
+    while (waiting[0].size() > 0 || waiting[1].size() > 0)
+      tick();
+    settle();
+  endtask
+
+  task automatic move_phase(int reads, int moves, int writes, int rounds);
+    set_rates(reads, moves, writes);
+    queue_moves(rounds);
+    wait_moves();
+  endtask
+
+  function automatic void queue_readback();
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 64; s++) begin
+      /*verilator unroll_disable*/
+      for (int b = 0; b < 8; b++) begin
+        request_t item;
+        item.slot = s;
+        item.beat = b;
+        item.sent = -1;
+        planned.push_back(item);
+      end
+    end
+  endfunction
+
+  function automatic void clear_state();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < RING; i++) begin
+      reissue_valid[i] = 0;
+      sent_command_valid[i] = 0;
+      sent_write_valid[i] = 0;
+      refused_at[i] = 0;
+      fill_at[i] = 0;
+    end
+    waiting[0].delete();
+    waiting[1].delete();
+    planned.delete();
+    requests.delete();
+    grants.delete();
+    last_grant = -100;
+    skid_credits = SKID_DEPTH;
+    fill_credits = FILL_DEPTH;
+    rsp_owed = 0;
+  endfunction
+
+  // a reset takes every command, request and fill in flight; writes of the last cycles
+  // may or may not have reached the SRAM
+  task automatic reset_bank(int length);
+    fill_t kept [$];
+    /*verilator unroll_disable*/
+    foreach (fills[i])
+      if (fills[i].sent >= 0)
+        known[fills[i].slot * 8 + fills[i].beat] = 0;
+      else
+        kept.push_back(fills[i]);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 4; i++)
+      if (sent_write_valid[(cyc - i) % RING])
+        known[sent_write_index[(cyc - i) % RING]] = 0;
+    rst_n = 1'b0;
+    in_reset = 1;
+    tick(length);
+    rst_n = 1'b1;
+    tick(3);
+    clear_state();
+    fills = kept;
+    in_reset = 0;
+  endtask
+
+  function automatic void show_rows();
+    $display("%0d INFO grant table rows met: aged alone %0d, aged with a move write %0d, new on the read's sub-bank %0d and %0d, new on the other %0d and %0d",
+             cyc, rows[0], rows[1], rows[2], rows[3], rows[4], rows[5]);
+  endfunction
+
+  // a beat still waiting for its read at the end counts with its wait so far
+  function automatic void finish_run();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < RING; i++)
+      if (reissue_valid[i] && reissue[i].timed && cyc - reissue[i].first > move_wait_max)
+        move_wait_max = int'(cyc - reissue[i].first);
+    $display("INFO %0d move reads (%0d aged), %0d refusals, %0d attention reads, %0d fills", moves_read, aged_reads,
+             moves_refused, attention_reads, fills_written);
+    $display("INFO the head of the request buffer waited at most %0d cycles", head_wait_max);
+    $display("FIGURE move_wait_cycles %0d", move_wait_max);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  initial begin
+    clk = 1'b0;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 1.0;
+    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
+    if (rng == 0)
+      rng = 1;
+    cyc = 0;
+    errors = 0;
+    stop_requested = 0;
+    read_rate = 0;
+    move_rate = 0;
+    write_rate = 0;
+    cancel_rate = 0;
+    age_sweep = 0;
+    stalled = 0;
+    judge_grants = 1;
+    move_wait_max = 0;
+    head_wait_max = 0;
+    moves_read = 0;
+    moves_refused = 0;
+    aged_reads = 0;
+    attention_reads = 0;
+    fills_written = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++)
+      rows[i] = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 512; i++)
+      known[i] = 0;
+    fills.delete();
+    clear_state();
+    scan_en = 1'b0;
+    scan_in = '0;
+    mv_age = '0;
+    drive_idle();
+    $display("INFO bank bench seed %0d period %0.3f ns", seed, period_ns);
+
+    // reset, then known contents everywhere
+    rst_n = 1'b0;
+    in_reset = 1;
+    $assertoff;
+    tick(6);
+    $asserton;
+    rst_n = 1'b1;
+    tick(3);
+    in_reset = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 512; i++)
+      queue_fill(i / 8, i % 8);
+    settle();
+    queue_readback();
+    settle();
+
+    // reads in every cycle while the source slots are moved out beat after beat, with
+    // move writes from the other banks and fills beside them
+    queue_fills(128);
+    move_phase(100, 100, 50, 4);
+    show_rows();
+
+    // every age at the first issue: four and above must never be refused
+    age_sweep = 1;
+    move_phase(100, 100, 30, 2);
+    age_sweep = 0;
+
+    // cancels of first issues and of re-issues that have read, as a chain in place makes them
+    cancel_rate = 30;
+    move_phase(100, 100, 40, 2);
+    cancel_rate = 0;
+
+    // mixed rates, so that new move reads meet no attention read as well
+    queue_fills(64);
+    move_phase(60, 70, 30, 2);
+
+    // reads that keep their skid entries while the return path stalls; their returns
+    // then leave the skid buffer late, so grants are judged again once it is empty
+    judge_grants = 0;
+    set_rates(100, 100, 30);
+    queue_moves(2);
+    stalled = 1;
+    tick(60);
+    stalled = 0;
+    wait_moves();
+    judge_grants = 1;
+
+    // reset during a transfer, with re-issues in flight and the age pins at random
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 4; k++) begin
+      set_rates(100, 100, 50);
+      queue_moves(1);
+      tick(20 + 7 * k);
+      reset_bank(4 + k);
+      move_phase(100, 100, 50, 1);
+    end
+
+    show_rows();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++)
+      if (rows[i] == 0)
+        fail($sformatf("row %0d of the grant table was never met", i + 1));
+    queue_readback();
+    settle();
+    finish_run();
+  end
+
+  initial begin
+    wait (period_ns > 0.0);
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+endmodule
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -68,5 +68,6 @@
   `include "kvc_tb_model.svh"
   `include "kvc_tb_io.svh"
   `include "kvc_tb_tests.svh"
+  `include "kvc_tb_age.svh"
 
 endmodule
--- /dev/null
+++ b/tb/kvc_tb_age.svh
@@ -0,0 +1,203 @@
+// age limit: moves under reads on every lane in every cycle
+
+// a 16-slot window whose rank r reads bank (r + r / 4) % 4; with a destination at a
+// multiple of four the ranks then cover every pair of banks once
+function automatic logic [63:0] bits_all_pairs();
+  logic [63:0] mask = '0;
+  int position = 0;
+  /*verilator unroll_disable*/
+  for (int r = 0; r < 16; r++) begin
+    while (position % 4 != (r + r / 4) % 4)
+      position++;
+    mask[position] = 1'b1;
+    position++;
+  end
+  return mask;
+endfunction
+
+task automatic timed_path(int seq, int base, int dest, logic [63:0] mask, output int cycles);
+  send_accept(seq, base, dest, mask, mask);
+  wait_free(seq);
+  cycles = int'(free_edge[seq] - accept_edge[seq]);
+endtask
+
+// the reads stop once a path has run well past its bound, so that a path that they hold
+// still ends and the cases after it run
+task automatic wait_loaded(int seq, int bound);
+  longint start = cyc;
+  while (free_edge[seq] < 0 && cyc - start < bound + 200)
+    tick();
+  hold_moves(0);
+  wait_free(seq);
+endtask
+
+function automatic void check_path(string name, int seq, int bound);
+  int cycles = int'(free_edge[seq] - accept_edge[seq]);
+  $display("%0d INFO %s: free report %0d cycles after the accept (bound %0d)", cyc, name, cycles, bound);
+  if (cycles > bound)
+    fail($sformatf("%s took %0d cycles, above %0d", name, cycles, bound));
+endfunction
+
+task automatic test_age_limit();
+  logic [63:0] all_pairs = bits_all_pairs();
+  logic [63:0] out_of_bank1 = bits_by_bank('{1, 1, 1, 1}, 16);
+  int seq = 160;
+  int alone;
+  int bound;
+  longint start;
+
+  // a path between every pair of banks, alone and under reads on every lane. Every beat
+  // takes at most two command cycles of its banks, a refused first issue and its re-issue.
+  timed_path(seq, 64, 0, all_pairs, alone);
+  seq++;
+  drain();
+  bound = 2 * alone;
+  hold_moves(1);
+  send_accept(seq, 64, 0, all_pairs, all_pairs);
+  wait_loaded(seq, bound);
+  check_path("path between every pair of banks under reads on every lane", seq, bound);
+  seq++;
+  drain();
+  readback(0, 16);
+  drain();
+
+  // compaction in place: a shift by one is a chain in which each successor is cancelled
+  // when its predecessor is refused. Each link reads its beat 8 cycles after its predecessor,
+  // where it follows 2 cycles behind alone, so the chain takes at most four times as long.
+  timed_path(seq, 128, 128, bits_range(1, 63), alone);
+  seq++;
+  drain();
+  bound = 4 * alone;
+  hold_moves(1);
+  send_accept(seq, 128, 128, bits_range(1, 63), bits_range(1, 63));
+  wait_loaded(seq, bound);
+  check_path("shift by one in place under reads on every lane", seq, bound);
+  seq++;
+  drain();
+  readback(128, 64);
+  drain();
+
+  // fills into bank 1, sent as fast as the credits allow, while a path moves out of bank 1 under
+  // reads on every lane
+  hold_moves(1);
+  send_accept(seq, 64, 16, out_of_bank1, out_of_bank1);
+  wait_transfers(pkt_pushed);
+  fill_timing = 1;
+  fill_first_edge = -1;
+  /*verilator unroll_disable*/
+  for (int s = 0; s < 24; s++)
+    put_fill_slot(33 + 4 * (s % 8));
+  wait_loaded(seq, STARVED_PATH_BOUND);
+  while (fill_queue.size() > 0)
+    tick();
+  fill_timing = 0;
+  $display("%0d INFO fills into bank 1 beside the path: %0.2f cycles per beat", cyc,
+           real'(fill_last_edge - fill_first_edge + 1) / 192.0);
+  check_path("path out of bank 1 beside fills under reads on every lane", seq, STARVED_PATH_BOUND);
+  seq++;
+  drain();
+  readback(16, 48);
+  drain();
+
+  // reads that keep their skid entries while the return path of lane 1 stalls
+  hold_moves(1);
+  return_hold[1] = 1;
+  send_accept(seq, 64, 16, out_of_bank1, out_of_bank1);
+  tick(60);
+  return_hold[1] = 0;
+  wait_loaded(seq, STARVED_PATH_BOUND);
+  check_path("path out of bank 1 with lane 1 stalled for 60 cycles", seq, STARVED_PATH_BOUND);
+  seq++;
+  drain();
+  readback(16, 16);
+  drain();
+
+  // lone reads of bank 1, each sent once the one before has returned, beside a path out of
+  // bank 1; an aged move read comes only four cycles after a grant to the same lane, so only a
+  // move write can hold such a read, by one cycle
+  measure_latency = 1;
+  latency_from = cyc;
+  read_latency_max = 0;
+  send_accept(seq, 64, 16, out_of_bank1, out_of_bank1);
+  start = cyc;
+  /*verilator unroll_disable*/
+  for (int k = 0; free_edge[seq] < 0 && cyc - start < 2000; k++) begin
+    read_beat(193 + 4 * pick(16), k);
+    while (request_queue[1].size() > 0 || reads[1].size() > 0)
+      tick();
+    tick(k % 4);
+  end
+  seq++;
+  measure_latency = 0;
+  $display("%0d INFO lone reads of bank 1 beside its moves: latency at most %0d", cyc, read_latency_max);
+  if (read_latency_max > LONE_READ_BOUND)
+    fail($sformatf("a lone read beside moves of its bank took %0d cycles, above %0d", read_latency_max,
+                   LONE_READ_BOUND));
+  drain();
+
+  // streamed reads of lane 1 beside the same path, each within 4n + 12 cycles with n reads ahead
+  limit_queued = 1;
+  stream_floor = 192;
+  stream_on[1] = 1;
+  tick(20);
+  send_accept(seq, 64, 16, out_of_bank1, out_of_bank1);
+  wait_loaded(seq, STARVED_PATH_BOUND);
+  check_path("path out of bank 1 under streamed reads of lane 1", seq, STARVED_PATH_BOUND);
+  seq++;
+  drain();
+  limit_queued = 0;
+
+  // reads of one sub-bank in every cycle hold a fill of that sub-bank, and the accept behind it,
+  // with or without the limit; both go on once the reads stop
+  start = cyc;
+  /*verilator unroll_disable*/
+  while (cyc - start < 20) begin
+    while (request_queue[0].size() < 3)
+      read_beat(0, 0);
+    tick();
+  end
+  put_fill(4, 0);
+  send_accept(seq, 128, 64, 64'h2, 64'h2);
+  start = cyc;
+  /*verilator unroll_disable*/
+  while (cyc - start < 300) begin
+    while (request_queue[0].size() < 3)
+      read_beat(0, 0);
+    tick();
+  end
+  $display("%0d INFO accept behind a fill held by reads of its sub-bank: %s after 300 cycles", cyc,
+           free_edge[seq] < 0 ? "pending" : "freed");
+  if (free_edge[seq] >= 0)
+    fail("a fill of sub-bank 0 was written while lane 0 read sub-bank 0 in every cycle");
+  wait_free(seq);
+  seq++;
+  drain();
+  read_beat(4, 0);
+  read_slot(64);
+  drain();
+
+  // reset during a transfer under reads on every lane, at several points of the path,
+  // then a path under the same reads
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 4; k++) begin
+    hold_moves(1);
+    send_accept(seq, 64, 16, out_of_bank1, out_of_bank1);
+    seq++;
+    wait_transfers(pkt_pushed);
+    tick(30 + 13 * k);
+    rst_n = 1'b0;
+    tick(8 + k % 3);
+    rst_n = 1'b1;
+    wait_run();
+    send_accept(seq, 128, 32, out_of_bank1, out_of_bank1);
+    wait_loaded(seq, STARVED_PATH_BOUND);
+    check_path($sformatf("path out of bank 1 after reset %0d under reads on every lane", k), seq,
+               STARVED_PATH_BOUND);
+    seq++;
+    quiet_settings();
+    drain();
+    readback(0, 64);
+    readback(128, 64);
+    drain();
+  end
+endtask
--- a/tb/kvc_tb_io.svh
+++ b/tb/kvc_tb_io.svh
@@ -193,6 +193,7 @@
         entry.slot = (item.slot & 252) | j;
         entry.beat = item.beat;
         entry.request = cyc;
+        entry.ahead = reads[j].size();
         reads[j].push_back(entry);
       end
     end
@@ -238,6 +239,9 @@
         if (limit_latency && latency > READ_BOUND)
           fail($sformatf("lane %0d slot %0d beat %0d latency %0d above %0d", j, entry.slot, entry.beat, latency,
                          READ_BOUND));
+        if (limit_queued && latency > 4 * entry.ahead + 12)
+          fail($sformatf("lane %0d slot %0d beat %0d latency %0d with %0d reads ahead, above %0d", j, entry.slot,
+                         entry.beat, latency, entry.ahead, 4 * entry.ahead + 12));
         if (!image_check(index, entry.request, cyc, data))
           fail($sformatf("lane %0d slot %0d beat %0d requested at %0d returns %h..; history%s", j, entry.slot,
                          entry.beat, entry.request, data[255:192], image_text(index)));
--- a/tb/kvc_tb_model.svh
+++ b/tb/kvc_tb_model.svh
@@ -10,6 +10,8 @@
 longint report_start;
 
 localparam int READ_BOUND = 10;
+localparam int LONE_READ_BOUND = 8;
+localparam int STARVED_PATH_BOUND = 282;
 localparam int SETTLE_CYCLES = 500;
 
 // phases of the reset sequence as seen by the bench
@@ -33,6 +35,7 @@
 int read_latency_max;
 bit measure_latency;
 bit limit_latency;
+bit limit_queued;
 longint latency_from;
 
 function automatic logic [31:0] rnd();
@@ -106,6 +109,7 @@
   int slot;
   int beat;
   longint request;
+  int ahead;
 } read_t;
 
 read_t reads [4][$];
--- /dev/null
+++ b/tb/kvc_tb_probe.sv
@@ -0,0 +1,156 @@
+`timescale 1ns/1ps
+
+// The beat command pins of the four partitions, watched beside kvc_tb. The sign-off
+// bench may not reach inside the design, so this runs in the simulator only, with
+// kvc_probe_top as the top.
+module kvc_probe_top;
+  kvc_tb kvc_tb ();
+  kvc_tb_probe probe ();
+endmodule
+
+module kvc_tb_probe;
+  localparam int MOVE_WAIT_BOUND = 8;
+  localparam int RING = 8;
+  localparam int SERIES_GAP = 24;
+
+  // one beat of a source slot, from its first first issue to the read that no later issue follows
+  typedef struct {
+    bit open;
+    longint first;
+    longint latest;
+    longint read;
+    int issues;
+    bit listed;
+  } series_t;
+
+  longint edge_count;
+  logic [3:0] command_valid [RING];
+  int command_id [RING][4];
+  int command_age [RING][4];
+  series_t series [2048];
+  int reading [$];
+  int move_wait_max;
+  int first_wait_max;
+  int cancels_max;
+  int beats_cancelled;
+  int beats_read;
+
+  function automatic void close_series(int id);
+    int waited = int'(series[id].read - series[id].first);
+    int cancels = series[id].issues - 1;
+    series[id].open = 0;
+    beats_read++;
+    if (cancels == 0)
+      return;
+    beats_cancelled++;
+    if (waited > first_wait_max)
+      first_wait_max = waited;
+    if (cancels > cancels_max)
+      cancels_max = cancels;
+    $display("%0d INFO beat %0d of slot %0d read %0d cycles after its first issue, cancels %0d", kvc_tb.cyc,
+             id % 8, id / 8, waited, cancels);
+  endfunction
+
+  function automatic void take_command(int bank, logic valid, logic [5:0] slot, logic [2:0] beat, logic [3:0] age);
+    int id = (int'(slot) * 4 + bank) * 8 + int'(beat);
+    int index = int'(edge_count % RING);
+    command_valid[index][bank] = valid === 1'b1;
+    command_id[index][bank] = id;
+    command_age[index][bank] = int'(age);
+    if (valid !== 1'b1 || age != 4'd0)
+      return;
+    if (!series[id].open) begin
+      series[id].open = 1;
+      series[id].first = edge_count - 1;
+      series[id].issues = 0;
+      series[id].read = -1;
+    end
+    series[id].latest = edge_count - 1;
+    series[id].issues++;
+  endfunction
+
+  // the refusal of a command that left three edges ago, registered one edge ago
+  function automatic void take_refusal(int bank, logic refuse);
+    int index = int'((edge_count - 2) % RING);
+    int id = command_id[index][bank];
+    int waited;
+    if (edge_count < 3 || !command_valid[index][bank] || refuse === 1'b1)
+      return;
+    series[id].read = edge_count - 1;
+    if (!series[id].listed)
+      reading.push_back(id);
+    series[id].listed = 1;
+    waited = int'(series[id].read - series[id].latest);
+    if (waited > move_wait_max)
+      move_wait_max = waited;
+    if (waited > MOVE_WAIT_BOUND)
+      kvc_tb.fail($sformatf("beat %0d of slot %0d read %0d cycles after its latest first issue, above %0d", id % 8,
+                            id / 8, waited, MOVE_WAIT_BOUND));
+  endfunction
+
+  function automatic void close_finished();
+    int left [$];
+    /*verilator unroll_disable*/
+    foreach (reading[i]) begin
+      int id = reading[i];
+      if (series[id].open && series[id].latest < series[id].read && edge_count - series[id].read > SERIES_GAP)
+        close_series(id);
+      if (series[id].open)
+        left.push_back(id);
+      else
+        series[id].listed = 0;
+    end
+    reading = left;
+  endfunction
+
+  function automatic void clear();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 2048; i++) begin
+      series[i].open = 0;
+      series[i].listed = 0;
+    end
+    /*verilator unroll_disable*/
+    for (int i = 0; i < RING; i++)
+      command_valid[i] = '0;
+    reading.delete();
+  endfunction
+
+  // a command sampled at edge e left the top's register at edge e - 1
+  always @(posedge kvc_tb.clk) begin
+    edge_count++;
+    if (kvc_tb.rst_n !== 1'b1)
+      clear();
+    else begin
+      take_refusal(0, kvc_tb.dut.u_bank0.mv_refuse);
+      take_refusal(1, kvc_tb.dut.u_bank1.mv_refuse);
+      take_refusal(2, kvc_tb.dut.u_bank2.mv_refuse);
+      take_refusal(3, kvc_tb.dut.u_bank3.mv_refuse);
+      take_command(0, kvc_tb.dut.u_bank0.mv_valid, kvc_tb.dut.u_bank0.mv_slot, kvc_tb.dut.u_bank0.mv_beat,
+                   kvc_tb.dut.u_bank0.mv_age);
+      take_command(1, kvc_tb.dut.u_bank1.mv_valid, kvc_tb.dut.u_bank1.mv_slot, kvc_tb.dut.u_bank1.mv_beat,
+                   kvc_tb.dut.u_bank1.mv_age);
+      take_command(2, kvc_tb.dut.u_bank2.mv_valid, kvc_tb.dut.u_bank2.mv_slot, kvc_tb.dut.u_bank2.mv_beat,
+                   kvc_tb.dut.u_bank2.mv_age);
+      take_command(3, kvc_tb.dut.u_bank3.mv_valid, kvc_tb.dut.u_bank3.mv_slot, kvc_tb.dut.u_bank3.mv_beat,
+                   kvc_tb.dut.u_bank3.mv_age);
+      close_finished();
+    end
+  end
+
+  initial begin
+    edge_count = 0;
+    move_wait_max = 0;
+    first_wait_max = 0;
+    cancels_max = 0;
+    beats_cancelled = 0;
+    beats_read = 0;
+    clear();
+  end
+
+  final begin
+    $display("INFO %0d move beats read, %0d of them after cancels: at most %0d cancels and %0d cycles from the first issue",
+             beats_read, beats_cancelled, cancels_max, first_wait_max);
+    $display("FIGURE move_wait_cycles %0d", move_wait_max);
+  end
+
+endmodule
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -544,7 +544,7 @@
   end
 endtask
 
-// reads of slots 192 and up on every lane refuse every move read while on
+// reads of slots 192 and up on every lane refuse the first issue of every move read while on
 task automatic hold_moves(bit on);
   stream_floor = on ? 192 : 0;
   /*verilator unroll_disable*/
@@ -792,7 +792,8 @@
   // two paths held by reads on every lane, the younger with twice the beats in each of its bank
   // pairs, for two pairs of bank orders taken both ways. Once the reads stop the younger pairs go
   // first until their counts meet the older ones, so the two paths end close together; serving
-  // the older path first would part them by 16 cycles.
+  // the older path first would part them by 16 cycles. The age limit lets a refused beat read at
+  // its re-issue, so the reads stop once both paths are in the table and before either has moved far.
   /*verilator unroll_disable*/
   for (int c = 0; c < 4; c++) begin
     int orders [4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{3, 2, 0, 1}};
@@ -811,7 +812,7 @@
     hold_moves(1);
     send_accept(seq, 64, 0, older, older);
     send_accept(seq + 1, 128, 16, younger, younger);
-    tick(80);
+    tick(30);
     if (free_edge[seq] >= 0)
       fail("bench: the reads did not hold the older path");
     hold_moves(0);
@@ -964,6 +965,8 @@
            free_edge[seq] < 0 ? "unfinished" : "finished", request_count[1] - requests, cyc - start);
   wait_free(seq);
   $display("FIGURE starved_path_cycles %0d", free_edge[seq] - accept_edge[seq]);
+  if (free_edge[seq] - accept_edge[seq] > STARVED_PATH_BOUND)
+    fail($sformatf("starved_path_cycles %0d above %0d", free_edge[seq] - accept_edge[seq], STARVED_PATH_BOUND));
   seq++;
   drain();
   readback(0, 16);
@@ -1489,6 +1492,7 @@
   read_latency_max = 0;
   measure_latency = 0;
   limit_latency = 0;
+  limit_queued = 0;
   latency_from = 0;
   phase = PHASE_WAIT;
   reset_edge = 0;
@@ -1602,6 +1606,7 @@
     "workload": test_workload();
     "paths": test_paths();
     "hazards": test_hazards();
+    "age_limit": test_age_limit();
     "resets": test_resets();
     "reset_random": test_reset_random();
     "packets": test_packets();
