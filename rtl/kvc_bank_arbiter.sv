module kvc_bank_arbiter (
  input  logic       att_valid,
  input  logic       att_sub_bank,

  input  logic       move_read_valid,
  input  logic       move_read_sub_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  // carried with the command so that a starvation limit needs no new pins
  input  logic [3:0] move_age,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic       move_write_valid,
  input  logic       move_write_sub_bank,

  input  logic       fill_valid,
  input  logic       fill_sub_bank,

  output logic       att_grant,
  output logic       move_read_grant,
  output logic       fill_grant
);

  logic read_valid;
  logic read_sub_bank;

  // reads
  assign att_grant = att_valid & ~(move_write_valid & (move_write_sub_bank == att_sub_bank));

  // the sub-bank test never fires while the top keeps move reads and writes on opposite parities
  assign move_read_grant = move_read_valid & ~att_grant
                         & ~(move_write_valid & (move_write_sub_bank == move_read_sub_bank));

  assign read_valid = att_grant | move_read_grant;
  assign read_sub_bank = att_grant ? att_sub_bank : move_read_sub_bank;

  // fill writes take what is left
  assign fill_grant = fill_valid & ~move_write_valid & ~(read_valid & (read_sub_bank == fill_sub_bank));

endmodule
