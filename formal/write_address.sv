module write_address_proof (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               est_valid,
  input  logic               est_restart,
  input  logic               est_odd,
  input  logic signed [15:0] est_p1_i,
  input  logic signed [15:0] est_p1_q,
  input  logic signed [15:0] est_p2_i,
  input  logic signed [15:0] est_p2_q,
  input  logic        [7:0]  cfg_smooth_k,
  input  logic        [1:0]  cfg_avg_shift,
  input  logic               take_unaveraged,
  input  logic               history_ok,
  input  logic               burst_missed,
  input  logic        [63:0] average_data
);

  logic even_before;

  // original and mutant with the same inputs and read data, the memory's enable, write and address compared
  miter u_miter (
    .in_clk                (clk),
    .in_rst_n              (rst_n),
    .in_est_valid          (est_valid),
    .in_est_restart        (est_restart),
    .in_est_odd            (est_odd),
    .in_est_p1_i           (est_p1_i),
    .in_est_p1_q           (est_p1_q),
    .in_est_p2_i           (est_p2_i),
    .in_est_p2_q           (est_p2_q),
    .in_cfg_smooth_k       (cfg_smooth_k),
    .in_cfg_avg_shift      (cfg_avg_shift),
    .in_take_unaveraged    (take_unaveraged),
    .in_history_ok         (history_ok),
    .in_burst_missed       (burst_missed),
    .in_u_average_rdata_q  (average_data)
  );

  // cells as the sweep store sends them: each run of est_valid starts with an even cell and alternates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_before <= 1'b0;
    end else begin
      even_before <= est_valid & ~est_odd;
    end
  end

  always_comb begin
    if (rst_n && est_valid) begin
      assume (est_odd == even_before);
    end
  end

  initial assume (!rst_n);

endmodule
