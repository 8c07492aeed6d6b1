// the ring SRAM wrapper as an empty box, whose read data is free and whose pins a proof can expose as ports
module mti_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);
endmodule
