module kvc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic meta;

  // the only asynchronous clear in the design; release is synchronous
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_rst_n <= meta;
    end
  end

endmodule
