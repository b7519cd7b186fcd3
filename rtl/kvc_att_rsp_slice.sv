module kvc_att_rsp_slice
  import kvc_pkg::*;
#(
  parameter int DEPTH = RSP_SLICE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_par,
  output logic         credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_par
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);

  logic [STORE-1:0]        store_valid;
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      read_index;
  logic [STORE-1:0][287:0] store;
  logic [287:0]            store_head;
  logic                    pop;
  logic                    head_load;
  logic                    store_push;
  logic                    store_pop;
  logic                    head_clk;

  // the bank sends only against a credit, so an arriving beat always has room
  assign pop = out_valid & out_ready;
  assign head_load = ~out_valid | pop;
  assign store_pop = head_load & (|store_valid);
  assign store_push = in_valid & ~(head_load & ~(|store_valid));

  // storage entries
  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic store_clk;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push & (write_index == INDEX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store[i] <= {in_par, in_data};
    end
  end

  assign store_head = store[read_index];

  // output register
  kvc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load & (in_valid | (|store_valid))),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {out_par, out_data} <= (|store_valid) ? store_head : {in_par, in_data};
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      store_valid <= '0;
      write_index <= '0;
      read_index <= '0;
      credit <= 1'b0;
    end else begin
      out_valid <= ~head_load | in_valid | (|store_valid);
      credit <= pop;
      if (store_push) begin
        write_index <= (write_index == INDEX_W'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (store_pop) begin
        read_index <= (read_index == INDEX_W'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      for (int i = 0; i < STORE; i++) begin
        if (store_push & (write_index == INDEX_W'(i))) begin
          store_valid[i] <= 1'b1;
        end else if (store_pop & (read_index == INDEX_W'(i))) begin
          store_valid[i] <= 1'b0;
        end
      end
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(store_push && store_valid[write_index]));

endmodule
