`timescale 1ns/1ps

// kvc_top from an unknown start
module kvc_xcheck_tb;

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

  // idle inputs
  assign att_req_valid = '0;
  assign att_req_slot = '0;
  assign att_req_beat = '0;
  assign att_rsp_ready = '1;
  assign fill_valid = 1'b0;
  assign fill_slot = '0;
  assign fill_beat = '0;
  assign fill_data = '0;
  assign fill_par = '0;
  assign pkt_in_valid = 1'b0;
  assign pkt_in_sop = 1'b0;
  assign pkt_in_data = '0;
  assign pkt_out_ready = 1'b1;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  kvc_xcheck_run #(
    .CONTROLS (13),
    .NAMES    ({"att_req_ready[0] att_req_ready[1] att_req_ready[2] att_req_ready[3] ",
                "att_rsp_valid[0] att_rsp_valid[1] att_rsp_valid[2] att_rsp_valid[3] ",
                "fill_credit fill_credit_reset pkt_in_ready pkt_out_valid pkt_out_sop"})
  ) run (
    .clk     (clk),
    .rst_n   (rst_n),
    .control ({pkt_out_sop, pkt_out_valid, pkt_in_ready, fill_credit_reset, fill_credit, att_rsp_valid,
               att_req_ready})
  );

endmodule

// kvc_bank alone
module kvc_xcheck_bank_tb;

  logic          clk;
  logic          rst_n;
  logic          req_valid;
  logic [5:0]    req_slot;
  logic [2:0]    req_beat;
  logic          req_credit;
  logic          rsp_valid;
  logic [255:0]  rsp_data;
  logic [31:0]   rsp_par;
  logic          rsp_credit;
  logic          mv_valid;
  logic [5:0]    mv_slot;
  logic [2:0]    mv_beat;
  logic [3:0]    mv_age;
  logic          mv_refuse;
  logic          mvo_valid;
  logic [255:0]  mvo_data;
  logic [31:0]   mvo_par;
  logic          wr_valid;
  logic          wr_fill;
  logic [5:0]    wr_slot;
  logic [2:0]    wr_beat;
  logic [255:0]  wr_data;
  logic [31:0]   wr_par;
  logic          wr_credit;
  logic          err_valid;
  logic          err_fill;
  logic [5:0]    err_slot;
  logic [2:0]    err_beat;
  logic          scan_en;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  kvc_bank dut (.*);

  // idle inputs; a credit input idles low
  assign req_valid = 1'b0;
  assign req_slot = '0;
  assign req_beat = '0;
  assign rsp_credit = 1'b0;
  assign mv_valid = 1'b0;
  assign mv_slot = '0;
  assign mv_beat = '0;
  assign mv_age = '0;
  assign wr_valid = 1'b0;
  assign wr_fill = 1'b0;
  assign wr_slot = '0;
  assign wr_beat = '0;
  assign wr_data = '0;
  assign wr_par = '0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  kvc_xcheck_run #(
    .CONTROLS (16),
    .NAMES    ({"req_credit rsp_valid mv_refuse mvo_valid wr_credit err_valid err_fill ",
                "err_slot[0] err_slot[1] err_slot[2] err_slot[3] err_slot[4] err_slot[5] ",
                "err_beat[0] err_beat[1] err_beat[2]"})
  ) run (
    .clk     (clk),
    .rst_n   (rst_n),
    .control ({err_beat, err_slot, err_fill, err_valid, wr_credit, mvo_valid, mv_refuse, rsp_valid, req_credit})
  );

endmodule

// clock, reset and the check; NAMES lists the control bits from bit 0 up
module kvc_xcheck_run #(
  parameter int    CONTROLS = 1,
  parameter string NAMES = ""
) (
  output logic                clk,
  output logic                rst_n,
  input  logic [CONTROLS-1:0] control
);

  real period_ns = 1.0;
  int reset_cycles = 8;
  int check_cycles = 48;
  int inject_x = -1;
  string names [$];
  int unknown [CONTROLS];
  int first [CONTROLS];

  initial begin
    string word;
    logic [CONTROLS-1:0] observed;
    int failed;

    word = "";
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == " ") begin
        if (word.len())
          names.push_back(word);
        word = "";
      end else begin
        word = {word, NAMES.substr(i, i)};
      end
    end
    if (names.size() != CONTROLS)
      $fatal(1, "%0d names for %0d control outputs", names.size(), CONTROLS);

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("inject_x=%d", inject_x));

    // reset from time 0, released at a falling edge, or at once with +reset_cycles=0. Assertions stay off
    // until the release, because their disable conditions are unknown until the reset has passed the pipeline.
    $assertoff;
    clk = 1'b0;
    rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    $asserton;

    // a bit of the observed vector can be made unknown on purpose, to show that the check fails
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      observed = control;
      if (inject_x >= 0 && inject_x < CONTROLS && cycle == 3)
        observed[inject_x] = 1'bx;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(observed[bit_index])) begin
          if (unknown[bit_index] == 0)
            first[bit_index] = cycle;
          unknown[bit_index]++;
        end
      end
    end

    failed = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown[bit_index]) begin
        $display("unknown %s in %0d cycles, first %0d cycles after release", names[bit_index],
                 unknown[bit_index], first[bit_index]);
        failed++;
      end
    end
    $display("reset %0d cycles, %0d control outputs checked for %0d cycles after release, %0d unknown",
             reset_cycles, CONTROLS, check_cycles, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
