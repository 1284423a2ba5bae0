module mdm_cmd_decode
  import mdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] phy_cmd,
  output logic        dec_act,
  output logic        dec_pre,
  output logic        dec_read,
  output logic        dec_write,
  output logic        dec_poison,
  output logic        dec_illegal,
  output logic        dec_ccd,
  output logic [3:0]  dec_bank,
  output logic [15:0] dec_row,
  output logic [5:0]  dec_col
);

  logic [23:0] command;
  logic        column_last;
  logic [3:0]  opcode;
  logic        column;

  // input register
  always_ff @(posedge clk) begin
    if (rst)
      command <= '0;
    else
      command <= phy_cmd;
  end

  // opcode and fields
  assign opcode = command[23:20];
  assign dec_act = opcode == OP_ACT;
  assign dec_pre = opcode == OP_PRE;
  assign dec_read = opcode == OP_RD;
  assign dec_write = (opcode == OP_WR) | (opcode == OP_WRP);
  assign dec_poison = opcode == OP_WRP;
  assign dec_illegal = opcode > OP_WRP;
  assign dec_bank = command[19:16];
  assign dec_row = command[15:0];
  assign dec_col = command[5:0];

  // column spacing
  // only a column command that is not itself ignored starts a new tCCD window
  assign column = dec_read | dec_write;
  assign dec_ccd = column & column_last;

  always_ff @(posedge clk) begin
    if (rst)
      column_last <= 1'b0;
    else
      column_last <= column & ~column_last;
  end

endmodule
