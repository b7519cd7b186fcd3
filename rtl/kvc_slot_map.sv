module kvc_slot_map (
  input  logic        clk,
  input  logic        rst_n,

  // destination entries from the remap
  input  logic        remap_write,
  input  logic [7:0]  remap_slot,
  input  logic [31:0] remap_entry,

  // allocation entries and slot reads from the decoder
  input  logic        decode_valid,
  input  logic        decode_write,
  input  logic [7:0]  decode_slot,
  input  logic [31:0] decode_entry,

  // read data in the cycle after a read
  output logic [31:0] read_entry
);

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [31:0] wdata;

  // the decoder waits while an accept is in the remap, so the two never meet
  assign ce = remap_write | decode_valid;
  assign we = remap_write | decode_write;
  assign addr = remap_write ? remap_slot : decode_slot;
  assign wdata = remap_write ? remap_entry : decode_entry;

  kvc_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (read_entry)
  );

  a_one_user: assert property (@(posedge clk) disable iff (!rst_n)
    !(remap_write && decode_valid));

endmodule
