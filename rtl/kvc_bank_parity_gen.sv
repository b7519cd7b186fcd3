module kvc_bank_parity_gen (
  input  logic [255:0] data,
  output logic [31:0]  parity
);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
  end

endmodule
