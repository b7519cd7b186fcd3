`timescale 1ns/1ps

module kvc_scan_tb;

  localparam int CHAINS = 20;

  logic          clk;
  logic          rst_n;
  logic [3:0]    att_req_valid;
  logic [3:0]    att_req_ready;
  logic [31:0]   att_req_slot;
  logic [11:0]   att_req_beat;
  logic [3:0]    att_rsp_valid;
  logic [3:0]    att_rsp_ready;
  logic [1023:0] att_rsp_data;
  logic [127:0]  att_rsp_par;
  logic          fill_valid;
  logic [7:0]    fill_slot;
  logic [2:0]    fill_beat;
  logic [255:0]  fill_data;
  logic [31:0]   fill_par;
  logic          fill_credit;
  logic          fill_credit_reset;
  logic          pkt_in_valid;
  logic          pkt_in_ready;
  logic          pkt_in_sop;
  logic [63:0]   pkt_in_data;
  logic          pkt_out_valid;
  logic          pkt_out_ready;
  logic          pkt_out_sop;
  logic [31:0]   pkt_out_data;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  kvc_top dut (.*);

  real period_ns = 10.0;
  int margin = 64;
  int length [CHAINS];
  int inverted [CHAINS];
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int cycles;
    int failed;

    void'($value$plusargs("margin=%d", margin));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no polarity for chain %0d", chain);
      if (length[chain] + margin > cycles)
        cycles = length[chain] + margin;
    end

    // shift mode throughout; the reset input stays released
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    att_req_valid = '0;
    att_req_slot = '0;
    att_req_beat = '0;
    att_rsp_ready = '1;
    fill_valid = 1'b0;
    fill_slot = '0;
    fill_beat = '0;
    fill_data = '0;
    fill_par = '0;
    pkt_in_valid = 1'b0;
    pkt_in_sop = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b1;

    // inputs change and outputs are read at the falling edge
    applied = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      applied[cycle] = CHAINS'($urandom);
      scan_in = applied[cycle];
    end

    // a bit applied before edge n leaves chain i at edge n + length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      wrong = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain]))
          unknown++;
        else if (seen[cycle][chain] != (applied[cycle - length[chain]][chain] ^ inverted[chain][0]))
          wrong++;
      end
      $display("chain %2d length %5d inverted %0d checked %5d wrong %5d unknown %5d %s", chain, length[chain],
               inverted[chain], cycles - length[chain], wrong, unknown, (wrong || unknown) ? "FAIL" : "PASS");
      if (wrong || unknown)
        failed++;
    end

    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
