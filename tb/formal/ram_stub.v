module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  (* anyseq *) wire [63:0] data;

  assign rd_out = data;

endmodule
