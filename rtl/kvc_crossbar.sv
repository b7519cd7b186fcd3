module kvc_crossbar (
  input  logic                clk,
  input  logic                scan_en,

  // move read data of every bank, edge 4
  input  logic [3:0]          mvo_valid,
  input  logic [3:0][255:0]   mvo_data,
  input  logic [3:0][31:0]    mvo_par,

  // write control per destination bank, edge 5
  input  logic [3:0]          xw_valid,
  input  logic [3:0][1:0]     xw_src,
  input  logic [3:0][5:0]     xw_slot,
  input  logic [3:0][2:0]     xw_beat,

  // fill output register
  input  logic                fill_valid,
  input  logic [1:0]          fill_bank,
  input  logic [5:0]          fill_slot,
  input  logic [2:0]          fill_beat,
  input  logic [255:0]        fill_data,
  input  logic [31:0]         fill_par,

  // bank write buses, registered in the banks at edge 6
  output logic [3:0]          wr_valid,
  output logic [3:0]          wr_fill,
  output logic [3:0][5:0]     wr_slot,
  output logic [3:0][2:0]     wr_beat,
  output logic [3:0][255:0]   wr_data,
  output logic [3:0][31:0]    wr_par
);

  logic [3:0][287:0] source;

  // crossbar input registers, edge 5
  for (genvar b = 0; b < 4; b++) begin : g_source
    logic         source_clk;
    logic [287:0] value;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (mvo_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk) begin
      value <= {mvo_par[b], mvo_data[b]};
    end

    assign source[b] = value;
  end

  // one 4:1 select per destination, fill beat where no move writes
  for (genvar d = 0; d < 4; d++) begin : g_dest
    logic         fill_here;
    logic [3:0]   pick;
    logic [287:0] beat;

    assign fill_here = fill_valid & (fill_bank == 2'(d));

    // one-hot select; the fill data sits on the bus whenever no move writes
    always_comb begin
      beat = {288{~xw_valid[d]}} & {fill_par, fill_data};
      for (int s = 0; s < 4; s++) begin
        pick[s] = xw_valid[d] & (xw_src[d] == 2'(s));
        beat = beat | ({288{pick[s]}} & source[s]);
      end
    end

    assign wr_valid[d] = xw_valid[d] | fill_here;
    assign wr_fill[d] = ~xw_valid[d];
    assign wr_slot[d] = xw_valid[d] ? xw_slot[d] : fill_slot;
    assign wr_beat[d] = xw_valid[d] ? xw_beat[d] : fill_beat;
    assign {wr_par[d], wr_data[d]} = beat;
  end

endmodule
