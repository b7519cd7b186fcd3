module kvc_bank_fill_buffer
  import kvc_pkg::*;
#(
  parameter int DEPTH = FILL_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_beat,
  input  logic [255:0] in_data,

  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic [2:0]   head_beat,
  output logic [255:0] head_data,
  input  logic         head_grant
);

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0][264:0] masked;
  logic [264:0]            stored;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign empty = ~occupied[0];
  assign push = in_valid & ~(empty & head_grant);
  assign pop = ~empty & head_grant;

  // entries, loaded on every fill because the entry under the write pointer is free
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [264:0] value;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_slot, in_beat, in_data};
    end

    assign masked[i] = value & {265{read_select[i]}};
  end

  // head, bypassed when empty
  always_comb begin
    stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored = stored | masked[i];
    end
  end

  assign head_valid = in_valid | ~empty;
  assign {head_slot, head_beat, head_data} = empty ? {in_slot, in_beat, in_data} : stored;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push & ~pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end
  end

  // the top sends a fill only against a credit
  a_fill_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && occupied[DEPTH-1]));

  a_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    (occupied & (occupied + 1'b1)) == '0);

endmodule
