// the average memory's wrapper as an empty box, so that its pins become ports of the proof
module mti_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);
endmodule
