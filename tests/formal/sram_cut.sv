// Table macros with free read data

`default_nettype none

// Read these with read_verilog -formal, because read_slang has no $anyseq
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

`default_nettype wire
