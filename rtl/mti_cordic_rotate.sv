module mti_cordic_rotate #(
  parameter int STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [15:0] angle,
  output logic signed [19:0] out_i,
  output logic signed [19:0] out_q
);

  localparam int STEPS = (STAGES + 1) / 2;

  function automatic logic [15:0] step_angle(input int iteration);
    case (iteration)
      0:       step_angle = 16'd8192;
      1:       step_angle = 16'd4836;
      2:       step_angle = 16'd2555;
      3:       step_angle = 16'd1297;
      4:       step_angle = 16'd651;
      5:       step_angle = 16'd326;
      6:       step_angle = 16'd163;
      7:       step_angle = 16'd81;
      8:       step_angle = 16'd41;
      9:       step_angle = 16'd20;
      10:      step_angle = 16'd10;
      11:      step_angle = 16'd5;
      12:      step_angle = 16'd3;
      13:      step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  endfunction

  logic signed [19:0] x [STEPS];
  logic signed [19:0] y [STEPS];
  logic        [1:0]  turn [STEPS];
  logic signed [15:0] rest [STEPS];

  logic               flip;
  logic signed [19:0] start_i;
  logic signed [19:0] start_q;
  logic signed [15:0] angle_0;
  logic signed [15:0] angle_1;
  logic signed [15:0] angle_2;

  // fold into -90 to 90 degrees, where a half turn only flips bit 15
  assign flip    = angle[15] ^ angle[14];
  assign start_i = {{2{in_i[15]}}, in_i, 2'd0};
  assign start_q = {{2{in_q[15]}}, in_q, 2'd0};

  // The angle track runs one cycle ahead of x and y, so each step gets its two directions
  // from a register and only its two adders sit between registers.
  assign angle_0 = {angle[14], angle[14:0]};
  assign angle_1 = angle_0[15] ? angle_0 + step_angle(0) : angle_0 - step_angle(0);
  assign angle_2 = angle_1[15] ? angle_1 + step_angle(1) : angle_1 - step_angle(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0]    <= '0;
      y[0]    <= '0;
      turn[0] <= '0;
      rest[0] <= '0;
    end else begin
      x[0]    <= flip ? -start_i : start_i;
      y[0]    <= flip ? -start_q : start_q;
      turn[0] <= {angle_1[15], angle_0[15]};
      rest[0] <= angle_2;
    end
  end

  // two iterations a cycle
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [19:0] x_end;
    logic signed [19:0] y_end;

    assign x_mid = turn[s][0] ? x[s] + (y[s] >>> FIRST) : x[s] - (y[s] >>> FIRST);
    assign y_mid = turn[s][0] ? y[s] - (x[s] >>> FIRST) : y[s] + (x[s] >>> FIRST);

    if (SECOND >= STAGES) begin : g_single
      assign x_end = x_mid;
      assign y_end = y_mid;
    end else begin : g_pair
      assign x_end = turn[s][1] ? x_mid + (y_mid >>> SECOND) : x_mid - (y_mid >>> SECOND);
      assign y_end = turn[s][1] ? y_mid - (x_mid >>> SECOND) : y_mid + (x_mid >>> SECOND);
    end

    if (s == STEPS - 1) begin : g_out
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_i <= '0;
          out_q <= '0;
        end else begin
          out_i <= x_end;
          out_q <= y_end;
        end
      end
    end else begin : g_next
      localparam logic [15:0] ANGLE_NEXT = step_angle(SECOND + 1);
      localparam logic [15:0] ANGLE_AFTER = step_angle(SECOND + 2);

      // the last step needs only the sign of the angle
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [15:0] rest_mid;
      /* verilator lint_on UNUSEDSIGNAL */

      assign rest_mid = rest[s][15] ? rest[s] + ANGLE_NEXT : rest[s] - ANGLE_NEXT;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x[s+1]    <= '0;
          y[s+1]    <= '0;
          turn[s+1] <= '0;
        end else begin
          x[s+1]    <= x_end;
          y[s+1]    <= y_end;
          turn[s+1] <= {rest_mid[15], rest[s][15]};
        end
      end

      if (s < STEPS - 2) begin : g_rest
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            rest[s+1] <= '0;
          end else begin
            rest[s+1] <= rest_mid[15] ? rest_mid + ANGLE_AFTER : rest_mid - ANGLE_AFTER;
          end
        end
      end
    end
  end

endmodule
