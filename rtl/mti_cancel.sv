module mti_cancel #(
  parameter int CORDIC_STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] canc_p1_i,
  input  logic signed [15:0] canc_p1_q,
  input  logic signed [15:0] canc_p2_i,
  input  logic signed [15:0] canc_p2_q,
  input  logic        [15:0] phase,
  input  logic               direct_valid,
  input  logic               direct_first,
  input  logic signed [15:0] direct_i,
  input  logic signed [15:0] direct_q,
  input  logic               history_ok,
  input  logic               burst_missed,
  output logic               video_valid,
  output logic               video_sweep,
  output logic        [15:0] video_i,
  output logic        [15:0] video_q
);

  localparam logic signed [37:0] GAIN = 38'sd39797;

  logic signed [19:0] rotated1_i;
  logic signed [19:0] rotated1_q;
  logic signed [19:0] rotated2_i;
  logic signed [19:0] rotated2_q;
  logic signed [21:0] difference_i;
  logic signed [21:0] difference_q;
  logic signed [37:0] scaled_i;
  logic signed [37:0] scaled_q;
  logic signed [21:0] weighted_i;
  logic signed [21:0] weighted_q;
  logic signed [22:0] residual_i;
  logic signed [22:0] residual_q;
  logic signed [15:0] output_i;
  logic signed [15:0] output_q;

  logic        [2:0]  valid;
  logic        [2:0]  first;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  // p1 by phi, p2 by 2 phi
  mti_cordic_rotate #(
    .STAGES (CORDIC_STAGES)
  ) u_rotate_p1 (
    .clk   (clk),
    .rst_n (rst_n),
    .in_i  (canc_p1_i),
    .in_q  (canc_p1_q),
    .angle (phase),
    .out_i (rotated1_i),
    .out_q (rotated1_q)
  );

  mti_cordic_rotate #(
    .STAGES (CORDIC_STAGES)
  ) u_rotate_p2 (
    .clk   (clk),
    .rst_n (rst_n),
    .in_i  (canc_p2_i),
    .in_q  (canc_p2_q),
    .angle ({phase[14:0], 1'b0}),
    .out_i (rotated2_i),
    .out_q (rotated2_q)
  );

  // gain correction of 2 x1 - x2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      difference_i <= {rotated1_i[19], rotated1_i, 1'b0} - 22'(rotated2_i);
      difference_q <= {rotated1_q[19], rotated1_q, 1'b0} - 22'(rotated2_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= 38'(difference_i) * GAIN;
      scaled_q <= 38'(difference_q) * GAIN;
    end
  end

  // residual sum, the direct cell joins here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_i <= '0;
      weighted_q <= '0;
      held_i     <= '0;
      held_q     <= '0;
    end else begin
      weighted_i <= round_gain(scaled_i);
      weighted_q <= round_gain(scaled_q);
      held_i     <= direct_i;
      held_q     <= direct_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= '0;
      residual_q <= '0;
    end else begin
      residual_i <= {{5{held_i[15]}}, held_i, 2'd0} - 23'(weighted_i);
      residual_q <= {{5{held_q[15]}}, held_q, 2'd0} - 23'(weighted_q);
    end
  end

  // round, saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_i <= '0;
      output_q <= '0;
    end else begin
      output_i <= round_saturate(residual_i);
      output_q <= round_saturate(residual_q);
    end
  end

  // output register, zero outside the cells and for blanked sweeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= '0;
      first       <= '0;
      video_valid <= 1'b0;
      video_sweep <= 1'b0;
      video_i     <= '0;
      video_q     <= '0;
    end else begin
      valid       <= {valid[1:0], direct_valid};
      first       <= {first[1:0], direct_first};
      video_valid <= valid[2];
      video_sweep <= valid[2] & first[2];
      video_i     <= valid[2] & history_ok & ~burst_missed ? output_i : 16'd0;
      video_q     <= valid[2] & history_ok & ~burst_missed ? output_q : 16'd0;
    end
  end

  function automatic logic signed [21:0] round_gain(input logic signed [37:0] value);
    logic up;
    up         = value[15] & (value[16] | value[14:0] != 15'd0);
    round_gain = value[37:16] + 22'(up);
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic signed [22:0] value);
    logic               up;
    logic signed [20:0] rounded;
    up      = value[1] & (value[0] | value[2]);
    rounded = value[22:2] + 21'(up);
    if (rounded > 21'sd32767) begin
      round_saturate = 16'sd32767;
    end else if (rounded < -21'sd32768) begin
      round_saturate = -16'sd32768;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

endmodule
