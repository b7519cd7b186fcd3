module kvc_dest_map (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         set_valid,
  input  logic [7:0]   set_slot,
  input  logic         clear_valid,
  input  logic [7:0]   clear_slot,

  output logic [255:0] pending
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (set_valid & (set_slot == 8'(s))) begin
          pending[s] <= 1'b1;
        end else if (clear_valid & (clear_slot == 8'(s))) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // the remap sets a bit only after seeing it clear, and a move clears only its own bit
  a_set_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !(set_valid && clear_valid && set_slot == clear_slot));

  a_set_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(set_valid && pending[set_slot]));

endmodule
