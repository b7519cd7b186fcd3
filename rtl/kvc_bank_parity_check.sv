module kvc_bank_parity_check (
  input  logic [255:0] data,
  input  logic [31:0]  parity,
  output logic         error
);

  logic [31:0] expected;

  kvc_bank_parity_gen u_gen (
    .data   (data),
    .parity (expected)
  );

  assign error = |(expected ^ parity);

endmodule
