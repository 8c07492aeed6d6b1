module mti_range_smooth (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [7:0]  coefficient,
  input  logic signed [41:0] term,
  output logic signed [32:0] smooth
);

  localparam logic [41:0] HALF = 42'd128;

  logic [41:0] previous;
  logic [41:0] partial [8];

  logic [41:0] sum_a1;
  logic [41:0] carry_a1;
  logic [41:0] sum_b1;
  logic [41:0] carry_b1;
  logic [41:0] sum_c1;
  logic [41:0] carry_c1;
  logic [41:0] sum_a2;
  logic [41:0] carry_a2;
  logic [41:0] sum_b2;
  logic [41:0] carry_b2;
  logic [41:0] sum_3;
  logic [41:0] carry_3;
  logic [41:0] sum_4;
  logic [41:0] carry_4;
  logic [41:0] sum_5;
  logic [41:0] carry_5;

  logic [40:0] total;
  logic        tie;
  logic [32:0] rounded;

  // partial products of k and s
  assign previous = {{9{smooth[32]}}, smooth};

  for (genvar j = 0; j < 8; j++) begin : g_partial
    assign partial[j] = {42{coefficient[j]}} & (previous << j);
  end

  // carry-save tree, the input term and the rounding constant folded in
  assign sum_a1   = partial[0] ^ partial[1] ^ partial[2];
  assign carry_a1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum_b1   = partial[3] ^ partial[4] ^ partial[5];
  assign carry_b1 = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;
  assign sum_c1   = partial[6] ^ partial[7] ^ term;
  assign carry_c1 = ((partial[6] & partial[7]) | (partial[6] & term) | (partial[7] & term)) << 1;

  assign sum_a2   = sum_a1 ^ carry_a1 ^ sum_b1;
  assign carry_a2 = ((sum_a1 & carry_a1) | (sum_a1 & sum_b1) | (carry_a1 & sum_b1)) << 1;
  assign sum_b2   = carry_b1 ^ sum_c1 ^ carry_c1;
  assign carry_b2 = ((carry_b1 & sum_c1) | (carry_b1 & carry_c1) | (sum_c1 & carry_c1)) << 1;

  assign sum_3    = sum_a2 ^ carry_a2 ^ sum_b2;
  assign carry_3  = ((sum_a2 & carry_a2) | (sum_a2 & sum_b2) | (carry_a2 & sum_b2)) << 1;

  assign sum_4    = sum_3 ^ carry_3 ^ carry_b2;
  assign carry_4  = ((sum_3 & carry_3) | (sum_3 & carry_b2) | (carry_3 & carry_b2)) << 1;

  assign sum_5    = sum_4 ^ carry_4 ^ HALF;
  assign carry_5  = ((sum_4 & carry_4) | (sum_4 & HALF) | (carry_4 & HALF)) << 1;

  // one carry-propagate add, then round half to even
  assign total   = 41'(sum_5 + carry_5);
  assign tie     = total[7:0] == 8'd0;
  assign rounded = {total[40:9], total[8] & ~tie};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
    end else begin
      smooth <= rounded;
    end
  end

endmodule
