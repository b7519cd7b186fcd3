diff -ru a/tb/kvc_match_tb.sv b/tb/kvc_match_tb.sv
--- /dev/null
+++ b/tb/kvc_match_tb.sv
@@ -0,0 +1,347 @@
+`timescale 1ns/1ps
+
+module kvc_match_tb;
+  import kvc_pkg::*;
+
+  logic                        clk;
+  logic                        rst_n;
+  logic                        scan_en;
+  logic [15:0][7:0]            pair_left;
+  logic                        left_step;
+  logic [BANKS-1:0][BANKS-1:0] pair_ready;
+  logic [BANKS-1:0][BANKS-1:0] forced;
+  logic [BANKS-1:0][BANKS-1:0] match;
+
+  kvc_move_match dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .pair_left  (pair_left),
+    .left_step  (left_step),
+    .pair_ready (pair_ready),
+    .forced     (forced),
+    .match      (match)
+  );
+
+  real period_ns;
+  int seed;
+  int cycles;
+  longint unsigned rng;
+  longint cycle;
+  int errors;
+  int checked;
+  int complete_checked;
+  int not_lowest;
+  int partial_checked;
+
+  int permutation [24][4];
+  logic [15:0][7:0] left_previous;
+  logic [15:0][7:0] left_next;
+
+  // the wavefront's order of diagonals, the way its start turns and the start after reset are not
+  // given, so every choice that the matches seen since the reset allow is kept
+  bit start_possible [2][2][4];
+  int cycle_index;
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
+    $display("%0d ERROR %s", cycle, text);
+    if (errors >= 20) begin
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endfunction
+
+  // permutations as the destination bank of each source bank, in lexicographic order
+  function automatic void list_permutations();
+    int n = 0;
+    for (int d0 = 0; d0 < 4; d0++)
+      for (int d1 = 0; d1 < 4; d1++)
+        for (int d2 = 0; d2 < 4; d2++)
+          for (int d3 = 0; d3 < 4; d3++)
+            if (d0 != d1 && d0 != d2 && d0 != d3 && d1 != d2 && d1 != d3 && d2 != d3) begin
+              permutation[n] = '{d0, d1, d2, d3};
+              n++;
+            end
+  endfunction
+
+  // beats left in classes of 1 to 8, 9 to 16, 17 to 24 and more
+  function automatic int beat_class(int left);
+    if (left > 24)
+      return 3;
+    if (left > 16)
+      return 2;
+    if (left > 8)
+      return 1;
+    return 0;
+  endfunction
+
+  function automatic bit same_classes(logic [15:0][7:0] a, logic [15:0][7:0] b);
+    for (int p = 0; p < 16; p++)
+      if (beat_class(a[p]) != beat_class(b[p]))
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic string show(logic [BANKS-1:0][BANKS-1:0] pairs);
+    string text = "";
+    for (int s = 0; s < BANKS; s++)
+      for (int d = 0; d < BANKS; d++)
+        if (pairs[s][d])
+          text = {text, $sformatf(" %0d>%0d", s, d)};
+    return text == "" ? " none" : text;
+  endfunction
+
+  function automatic logic [BANKS-1:0][BANKS-1:0] wavefront(int start, int order);
+    logic [BANKS-1:0][BANKS-1:0] grant = forced;
+    logic [BANKS-1:0] row_free = '1;
+    logic [BANKS-1:0] column_free = '1;
+    for (int s = 0; s < BANKS; s++)
+      for (int d = 0; d < BANKS; d++)
+        if (forced[s][d]) begin
+          row_free[s] = 0;
+          column_free[d] = 0;
+        end
+    for (int w = 0; w < BANKS; w++) begin
+      int diagonal = (start + order * w) % 4;
+      logic [BANKS-1:0][BANKS-1:0] wave = '0;
+      for (int s = 0; s < BANKS; s++) begin
+        int d = (s + diagonal) % 4;
+        if (pair_ready[s][d] && row_free[s] && column_free[d])
+          wave[s][d] = 1;
+      end
+      for (int s = 0; s < BANKS; s++)
+        for (int d = 0; d < BANKS; d++)
+          if (wave[s][d]) begin
+            row_free[s] = 0;
+            column_free[d] = 0;
+          end
+      grant = grant | wave;
+    end
+    return grant;
+  endfunction
+
+  // the match against the rule, with the counts of the cycle before
+  function automatic void check_match();
+    int best = -1;
+    int best_score = -1;
+    int lowest = -1;
+    logic [BANKS-1:0][BANKS-1:0] expected = '0;
+
+    checked++;
+    for (int i = 0; i < 24; i++) begin
+      bit complete = 1;
+      bit served = forced == '0;
+      int score = 0;
+      for (int s = 0; s < BANKS; s++) begin
+        complete = complete && pair_ready[s][permutation[i][s]];
+        served = served || forced[s][permutation[i][s]];
+        score += beat_class(left_previous[4 * s + permutation[i][s]]);
+      end
+      if (complete && served) begin
+        if (lowest < 0)
+          lowest = i;
+        if (score > best_score) begin
+          best = i;
+          best_score = score;
+        end
+      end
+    end
+
+    if (best >= 0) begin
+      for (int s = 0; s < BANKS; s++)
+        expected[s][permutation[best][s]] = 1;
+      complete_checked++;
+      if (best != lowest)
+        not_lowest++;
+      if (match !== expected)
+        fail($sformatf("ready%s forced%s: match%s, expected the permutation%s with score %0d",
+                       show(pair_ready), show(forced), show(match), show(expected), best_score));
+      return;
+    end
+
+    // no complete permutation: a maximal matching that starts with the forced pair
+    partial_checked++;
+    begin
+      logic [BANKS-1:0] row_used = '0;
+      logic [BANKS-1:0] column_used = '0;
+      bit matching = 1;
+      bit any_start = 0;
+      for (int s = 0; s < BANKS; s++)
+        for (int d = 0; d < BANKS; d++)
+          if (match[s][d] === 1'b1) begin
+            if (row_used[s] || column_used[d] || !pair_ready[s][d])
+              matching = 0;
+            row_used[s] = 1;
+            column_used[d] = 1;
+          end
+      if ($isunknown(match) || !matching || (forced & ~match) != '0) begin
+        fail($sformatf("ready%s forced%s: match%s is not a matching of ready pairs with the forced pair",
+                       show(pair_ready), show(forced), show(match)));
+        return;
+      end
+      for (int s = 0; s < BANKS; s++)
+        for (int d = 0; d < BANKS; d++)
+          if (pair_ready[s][d] && !row_used[s] && !column_used[d])
+            fail($sformatf("ready%s forced%s: match%s is not maximal, %0d>%0d is free", show(pair_ready),
+                           show(forced), show(match), s, d));
+      for (int order = 0; order < 2; order++)
+        for (int turn = 0; turn < 2; turn++)
+          for (int r = 0; r < 4; r++)
+            if (start_possible[order][turn][r]) begin
+              int start = (r + (turn ? 3 : 1) * (cycle_index % 4)) % 4;
+              if (wavefront(start, order ? 3 : 1) !== match)
+                start_possible[order][turn][r] = 0;
+              else
+                any_start = 1;
+            end
+      if (!any_start)
+        fail($sformatf("ready%s forced%s: match%s is no wavefront whose start diagonal has turned once a cycle",
+                       show(pair_ready), show(forced), show(match)));
+    end
+  endfunction
+
+  function automatic void new_start();
+    for (int order = 0; order < 2; order++)
+      for (int turn = 0; turn < 2; turn++)
+        for (int r = 0; r < 4; r++)
+          start_possible[order][turn][r] = 1;
+  endfunction
+
+  // counts for the next cycle: loads of eight and written beats as the scheduler makes them, or
+  // jumps to any count of one to forty
+  function automatic void plan_counts();
+    left_next = pair_left;
+    if (pick(2) == 0) begin
+      if (pick(3) == 0) begin
+        int p = pick(16);
+        if (left_next[p] <= 8'd240)
+          left_next[p] = left_next[p] + 8'd8;
+      end
+      for (int d = 0; d < BANKS; d++)
+        if (pick(2) == 0) begin
+          int p = 4 * pick(4) + d;
+          if (left_next[p] > 8'd1)
+            left_next[p] = left_next[p] - 8'd1;
+        end
+    end else begin
+      int changes = 1 + pick(3);
+      for (int k = 0; k < changes; k++)
+        left_next[pick(16)] = 8'(1 + pick(40));
+    end
+  endfunction
+
+  // ready pairs, dense enough for several complete permutations, and sometimes a forced one
+  function automatic void plan_pairs(int density);
+    for (int s = 0; s < BANKS; s++)
+      for (int d = 0; d < BANKS; d++)
+        pair_ready[s][d] = pick(100) < density;
+    forced = '0;
+    if (pick(10) < 3) begin
+      int s = pick(4);
+      int d = pick(4);
+      if (pair_ready[s][d])
+        forced[s][d] = 1;
+    end
+  endfunction
+
+  task automatic step(int density);
+    @(posedge clk);
+    cycle++;
+    #(period_ns / 4.0);
+    left_previous = pair_left;
+    pair_left = left_next;
+    plan_counts();
+    // a step is needed wherever a class changes, and is allowed anywhere else
+    left_step = !same_classes(pair_left, left_next) || pick(10) == 0;
+    plan_pairs(density);
+    @(negedge clk);
+    if (rst_n) begin
+      check_match();
+      cycle_index++;
+    end
+  endtask
+
+  task automatic apply_reset(int length);
+    rst_n = 0;
+    pair_ready = '0;
+    forced = '0;
+    left_next = '0;
+    repeat (length) begin
+      @(posedge clk);
+      cycle++;
+      #(period_ns / 4.0);
+      left_previous = pair_left;
+      pair_left = left_next;
+      left_step = 0;
+    end
+    rst_n = 1;
+    new_start();
+    cycle_index = 0;
+    for (int p = 0; p < 16; p++)
+      left_next[p] = 8'(1 + pick(40));
+    left_step = 1;
+  endtask
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 1.0;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("cycles=%d", cycles))
+      cycles = 20000;
+    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
+    cycle = 0;
+    errors = 0;
+    checked = 0;
+    complete_checked = 0;
+    not_lowest = 0;
+    partial_checked = 0;
+    list_permutations();
+    $display("INFO matcher bench seed %0d, %0d cycles", seed, cycles);
+
+    clk = 0;
+    scan_en = 0;
+    pair_left = '0;
+    left_step = 0;
+    fork
+      forever #(period_ns / 2.0) clk = ~clk;
+      begin
+        #(period_ns * (cycles + 1000));
+        fail("watchdog");
+        $display("BENCH FAIL");
+        $finish;
+      end
+    join_none
+
+    apply_reset(4);
+    for (int c = 0; c < cycles; c++) begin
+      if (c == cycles / 2)
+        apply_reset(3);
+      step(c % 1000 < 700 ? 85 : 55);
+    end
+
+    $display("INFO %0d cycles checked: %0d with a complete permutation (%0d not the lowest), %0d without",
+             checked, complete_checked, not_lowest, partial_checked);
+    if (not_lowest < cycles / 20 || partial_checked < cycles / 20)
+      fail($sformatf("bench: too few cases (%0d best permutations above the lowest, %0d partial matchings)",
+                     not_lowest, partial_checked));
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
