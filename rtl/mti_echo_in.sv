module mti_echo_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        echo_valid,
  input  logic        echo_sweep,
  input  logic [15:0] echo_i,
  input  logic [15:0] echo_q,
  output logic        x_valid,
  output logic        x_sweep,
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  // a gap sample enters as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_sweep <= 1'b0;
      x_i     <= '0;
      x_q     <= '0;
    end else begin
      x_valid <= echo_valid;
      x_sweep <= echo_sweep;
      x_i     <= echo_valid ? echo_i : 16'd0;
      x_q     <= echo_valid ? echo_q : 16'd0;
    end
  end

endmodule
