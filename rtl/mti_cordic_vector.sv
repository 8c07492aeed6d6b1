module mti_cordic_vector #(
  parameter int STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [12:0] in_i,
  input  logic signed [12:0] in_q,
  output logic        [15:0] phase
);

  localparam int STEPS = (STAGES + 1) / 2;

  function automatic logic [15:0] angle(input int iteration);
    case (iteration)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      13:      angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  logic signed [17:0] x [STEPS];
  logic signed [17:0] y [STEPS];
  logic        [15:0] z [STEPS];
  logic               zero [STEPS];

  logic               negative;
  logic signed [17:0] start_i;
  logic signed [17:0] start_q;

  // start in the right half plane
  assign negative = in_i[12];
  assign start_i  = {{2{in_i[12]}}, in_i, 3'd0};
  assign start_q  = {{2{in_q[12]}}, in_q, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0]    <= '0;
      y[0]    <= '0;
      z[0]    <= '0;
      zero[0] <= 1'b0;
    end else begin
      x[0]    <= negative ? -start_i : start_i;
      y[0]    <= negative ? -start_q : start_q;
      z[0]    <= negative ? 16'd32768 : 16'd0;
      zero[0] <= in_i == 13'd0 && in_q == 13'd0;
    end
  end

  // two iterations a cycle
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;
    localparam logic [15:0] ANGLE_FIRST = angle(FIRST);
    localparam logic [15:0] ANGLE_SECOND = angle(SECOND);

    logic        down_first;
    logic [15:0] z_mid;

    assign down_first = y[s][17];
    assign z_mid      = down_first ? z[s] - ANGLE_FIRST : z[s] + ANGLE_FIRST;

    if (SECOND >= STAGES) begin : g_single
      // an odd stage count ends on one iteration, which only moves the angle
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          phase <= '0;
        end else begin
          phase <= zero[s] ? 16'd0 : z_mid;
        end
      end
    end else begin : g_pair
      // the last step needs only the sign of y
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [17:0] y_mid;
      /* verilator lint_on UNUSEDSIGNAL */
      logic               down_second;
      logic        [15:0] z_end;

      assign y_mid       = down_first ? y[s] + (x[s] >>> FIRST) : y[s] - (x[s] >>> FIRST);
      assign down_second = y_mid[17];
      assign z_end       = down_second ? z_mid - ANGLE_SECOND : z_mid + ANGLE_SECOND;

      if (s == STEPS - 1) begin : g_out
        // a zero vector has no phase
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            phase <= '0;
          end else begin
            phase <= zero[s] ? 16'd0 : z_end;
          end
        end
      end else begin : g_next
        logic signed [17:0] x_mid;
        logic signed [17:0] x_up;
        logic signed [17:0] x_down;
        logic signed [17:0] y_up;
        logic signed [17:0] y_down;
        logic signed [17:0] x_end;
        logic signed [17:0] y_end;

        // both second iterations are formed, and the late sign of y only selects
        assign x_mid  = down_first ? x[s] - (y[s] >>> FIRST) : x[s] + (y[s] >>> FIRST);
        assign x_up   = x_mid + (y_mid >>> SECOND);
        assign x_down = x_mid - (y_mid >>> SECOND);
        assign y_up   = y_mid - (x_mid >>> SECOND);
        assign y_down = y_mid + (x_mid >>> SECOND);
        assign x_end  = down_second ? x_down : x_up;
        assign y_end  = down_second ? y_down : y_up;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            x[s+1]    <= '0;
            y[s+1]    <= '0;
            z[s+1]    <= '0;
            zero[s+1] <= 1'b0;
          end else begin
            x[s+1]    <= x_end;
            y[s+1]    <= y_end;
            z[s+1]    <= z_end;
            zero[s+1] <= zero[s];
          end
        end
      end
    end
  end

endmodule
