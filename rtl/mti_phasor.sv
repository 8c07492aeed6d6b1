module mti_phasor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [20:0] sum_i,
  input  logic signed [20:0] sum_q,
  input  logic               preset,
  output logic               done,
  output logic        [11:0] phasor_i,
  output logic        [11:0] phasor_q
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ROTATE,
    FINISH
  } state_t;

  // slave start is RNE(2047 x 16 / K14) for 14 iterations
  localparam logic signed [17:0] SLAVE_START = 18'sd19889;
  localparam logic signed [13:0] UNIT = 14'sd2047;

  state_t             state;
  logic [3:0]         step;
  logic signed [22:0] x;
  logic signed [22:0] y;
  logic signed [17:0] c;
  logic signed [17:0] s;
  logic signed [22:0] x_shifted;
  logic signed [22:0] y_shifted;
  logic signed [17:0] c_shifted;
  logic signed [17:0] s_shifted;
  logic        [11:0] c_rounded;
  logic        [11:0] s_rounded;

  // RNE(value / 16), limited to +-2047
  function automatic logic [11:0] limit(input logic signed [17:0] value);
    logic signed [17:0] biased;
    logic signed [13:0] rounded;
    biased = value + 18'sd8;
    rounded = biased[17:4];
    if (biased[3:0] == 4'd0) begin
      rounded[0] = 1'b0;
    end
    if (rounded > UNIT) begin
      rounded = UNIT;
    end else if (rounded < -UNIT) begin
      rounded = -UNIT;
    end
    return rounded[11:0];
  endfunction

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign c_shifted = c >>> step;
  assign s_shifted = s >>> step;

  assign c_rounded = limit(c);
  assign s_rounded = limit(s);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      step     <= '0;
      x        <= '0;
      y        <= '0;
      c        <= '0;
      s        <= '0;
      done     <= 1'b0;
      phasor_i <= 12'd2047;
      phasor_q <= '0;
    end else if (preset) begin
      state    <= IDLE;
      done     <= 1'b1;
      phasor_i <= 12'd2047;
      phasor_q <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            x     <= 23'(sum_i);
            y     <= 23'(sum_q);
            state <= PREPARE;
          end
        end

        // a zero sum has no angle and gives the unit phasor
        PREPARE: begin
          step <= '0;
          s    <= '0;
          if (x == 23'sd0 && y == 23'sd0) begin
            state    <= IDLE;
            done     <= 1'b1;
            phasor_i <= 12'd2047;
            phasor_q <= '0;
          end else if (x < 23'sd0) begin
            x     <= -x;
            y     <= -y;
            c     <= -SLAVE_START;
            state <= ROTATE;
          end else begin
            c     <= SLAVE_START;
            state <= ROTATE;
          end
        end

        // drive y to zero, turn the slave the other way
        ROTATE: begin
          if (y >= 23'sd0) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            c <= c - s_shifted;
            s <= s + c_shifted;
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            c <= c + s_shifted;
            s <= s - c_shifted;
          end
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state    <= IDLE;
          done     <= 1'b1;
          phasor_i <= c_rounded;
          phasor_q <= s_rounded;
        end
      endcase
    end
  end

endmodule
