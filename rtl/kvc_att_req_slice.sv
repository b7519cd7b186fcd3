module kvc_att_req_slice (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [5:0] in_slot,
  input  logic [2:0] in_beat,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [5:0] out_slot,
  output logic [2:0] out_beat
);

  logic       spare_valid;
  logic [5:0] spare_slot;
  logic [2:0] spare_beat;
  logic       push;
  logic       head_free;
  logic       head_valid_next;
  logic       spare_valid_next;

  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;

  // the head is always the older entry
  always_comb begin
    if (head_free) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= ~(head_valid_next & spare_valid_next);
    end
  end

  // data registers load without the port's valid; the valid bits decide
  always_ff @(posedge clk) begin
    if (head_free) begin
      out_slot <= spare_valid ? spare_slot : in_slot;
      out_beat <= spare_valid ? spare_beat : in_beat;
    end
    if (in_ready) begin
      spare_slot <= in_slot;
      spare_beat <= in_beat;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && out_valid && spare_valid && !out_ready));

endmodule
