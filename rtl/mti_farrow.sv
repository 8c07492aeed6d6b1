module mti_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] tap_m1,
  input  logic signed [15:0] tap_0,
  input  logic signed [15:0] tap_1,
  input  logic signed [15:0] tap_2,
  input  logic        [5:0]  mu,
  output logic signed [20:0] value
);

  logic signed [6:0]  mu_signed;

  logic signed [16:0] b1;
  logic signed [19:0] b2;
  logic signed [18:0] b3;
  logic signed [16:0] b1_d1;
  logic signed [19:0] b2_d1;
  logic signed [18:0] b3_d1;
  logic signed [15:0] centre_d1;

  logic signed [25:0] b3_mu;
  logic signed [26:0] b2_scaled;
  logic signed [26:0] h1;
  logic signed [26:0] h1_d2;
  logic signed [16:0] b1_d2;
  logic signed [15:0] centre_d2;

  logic signed [32:0] h1_mu;
  logic signed [32:0] b1_scaled;
  logic signed [32:0] h2;
  logic signed [32:0] h2_d3;
  logic signed [15:0] centre_d3;

  logic signed [35:0] h2_mu;
  logic signed [35:0] centre_scaled;
  logic signed [35:0] biased;
  logic signed [20:0] rounded;

  assign mu_signed = {1'b0, mu};

  // Farrow coefficients
  assign b1 = 17'(tap_1) - 17'(tap_m1);
  assign b2 = 20'(tap_m1) * 20'sd2 - 20'(tap_0) * 20'sd5 + 20'(tap_1) * 20'sd4 - 20'(tap_2);
  assign b3 = 19'(tap_0) * 19'sd3 - 19'(tap_1) * 19'sd3 + 19'(tap_2) - 19'(tap_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_d1     <= '0;
      b2_d1     <= '0;
      b3_d1     <= '0;
      centre_d1 <= '0;
    end else begin
      b1_d1     <= b1;
      b2_d1     <= b2;
      b3_d1     <= b3;
      centre_d1 <= tap_0;
    end
  end

  // Horner step 1
  assign b3_mu     = b3_d1 * mu_signed;
  assign b2_scaled = {b2_d1[19], b2_d1, 6'd0};
  assign h1        = 27'(b3_mu) + b2_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_d2     <= '0;
      b1_d2     <= '0;
      centre_d2 <= '0;
    end else begin
      h1_d2     <= h1;
      b1_d2     <= b1_d1;
      centre_d2 <= centre_d1;
    end
  end

  // Horner step 2
  assign h1_mu     = h1_d2 * mu_signed;
  assign b1_scaled = {{4{b1_d2[16]}}, b1_d2, 12'd0};
  assign h2        = h1_mu + b1_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h2_d3     <= '0;
      centre_d3 <= '0;
    end else begin
      h2_d3     <= h2;
      centre_d3 <= centre_d2;
    end
  end

  // Horner step 3 with the rounding half folded in. Z itself takes 39 bits, but f is
  // bits 35:15 and always fits 21 bits, so only the low 36 bits are formed.
  assign h2_mu         = h2_d3 * mu_signed;
  assign centre_scaled = {centre_d3[15], centre_d3, 19'd0};
  assign biased        = h2_mu + centre_scaled + 36'sd16384;

  // an exact half clears the lowest bit, which makes the tie go to even
  always_comb begin
    rounded = biased[35:15];
    if (biased[14:0] == 15'd0) begin
      rounded[0] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= rounded;
    end
  end

endmodule
