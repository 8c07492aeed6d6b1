module window_first_proof (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [15:0] x_i,
  input  logic        [15:0] x_q,
  input  logic               sweep_start,
  input  logic        [11:0] sample_index,
  input  logic        [11:0] cfg_ncells,
  input  logic        [4:0]  burst_e,
  input  logic        [5:0]  burst_mu,
  input  logic        [11:0] burst_phasor_i,
  input  logic        [11:0] burst_phasor_q,
  input  logic        [63:0] ring_data,
  input  logic signed [20:0] farrow_i,
  input  logic signed [20:0] farrow_q,
  input  logic signed [15:0] derotated_i,
  input  logic signed [15:0] derotated_q
);

  // original and mutant with the same inputs and the same outputs of the ring and the datapath units,
  // every output and every pin into the ring and the units compared
  miter u_miter (
    .in_clk                (clk),
    .in_rst_n              (rst_n),
    .in_x_i                (x_i),
    .in_x_q                (x_q),
    .in_sweep_start        (sweep_start),
    .in_sample_index       (sample_index),
    .in_cfg_ncells         (cfg_ncells),
    .in_burst_e            (burst_e),
    .in_burst_mu           (burst_mu),
    .in_burst_phasor_i     (burst_phasor_i),
    .in_burst_phasor_q     (burst_phasor_q),
    .in_u_ring_rdata_q     (ring_data),
    .in_u_farrow_i_value   (farrow_i),
    .in_u_farrow_q_value   (farrow_q),
    .in_u_derotate_a_i     (derotated_i),
    .in_u_derotate_a_q     (derotated_q)
  );

  initial assume (!rst_n);

endmodule
