module mti_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);

  logic [63:0] dout;

  // BIST port idle, delay select as the datasheet asks
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture at the pins, nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= dout;
    end
  end

endmodule
