module mti_derotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [20:0] f_i,
  input  logic signed [20:0] f_q,
  input  logic        [11:0] phasor_i,
  input  logic        [11:0] phasor_q,
  output logic signed [15:0] a_i,
  output logic signed [15:0] a_q
);

  logic signed [11:0] p_i;
  logic signed [11:0] p_q;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_ii_d1;
  logic signed [31:0] product_qq_d1;
  logic signed [31:0] product_qi_d1;
  logic signed [31:0] product_iq_d1;

  logic signed [31:0] biased_i;
  logic signed [31:0] biased_q;
  logic signed [15:0] upper_i_d2;
  logic signed [15:0] upper_q_d2;
  logic               tie_i_d2;
  logic               tie_q_d2;

  assign p_i = phasor_i;
  assign p_q = phasor_q;

  // multiply by the conjugate phasor
  assign product_ii = f_i * p_i;
  assign product_qq = f_q * p_q;
  assign product_qi = f_q * p_i;
  assign product_iq = f_i * p_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii_d1 <= '0;
      product_qq_d1 <= '0;
      product_qi_d1 <= '0;
      product_iq_d1 <= '0;
    end else begin
      product_ii_d1 <= product_ii;
      product_qq_d1 <= product_qq;
      product_qi_d1 <= product_qi;
      product_iq_d1 <= product_iq;
    end
  end

  // sum with the rounding half
  assign biased_i = product_ii_d1 + product_qq_d1 + 32'sd32768;
  assign biased_q = product_qi_d1 - product_iq_d1 + 32'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_i_d2 <= '0;
      upper_q_d2 <= '0;
      tie_i_d2   <= 1'b0;
      tie_q_d2   <= 1'b0;
    end else begin
      upper_i_d2 <= biased_i[31:16];
      upper_q_d2 <= biased_q[31:16];
      tie_i_d2   <= biased_i[15:0] == 16'd0;
      tie_q_d2   <= biased_q[15:0] == 16'd0;
    end
  end

  // ties go to even
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
    end else begin
      a_i <= {upper_i_d2[15:1], upper_i_d2[0] & !tie_i_d2};
      a_q <= {upper_q_d2[15:1], upper_q_d2[0] & !tie_q_d2};
    end
  end

endmodule
