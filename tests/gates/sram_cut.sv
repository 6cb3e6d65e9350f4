// The bank memory as a black box, so that a proof sees its pins and not its contents.
(* blackbox *)
module plumbago_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);
endmodule
