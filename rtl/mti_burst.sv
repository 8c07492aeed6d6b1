module mti_burst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        sweep_start,
  input  logic [16:0] cfg_threshold,
  input  logic [4:0]  cfg_validate_n,
  input  logic [4:0]  cfg_fallback_e,
  output logic        burst_done,
  output logic        burst_missed,
  output logic [4:0]  burst_e,
  output logic [5:0]  burst_mu,
  output logic        burst_phasor_done,
  output logic [11:0] burst_phasor_i,
  output logic [11:0] burst_phasor_q
);

  logic [15:0]        abs_i;
  logic [15:0]        abs_q;
  logic [16:0]        magnitude;
  logic [16:0]        magnitude_prev;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic               scan_valid;
  logic [4:0]         scan_index;
  logic               above;
  logic               above_prev;

  logic               searching;
  logic               candidate;
  logic               candidate_open;
  logic               open_next;
  logic               validated;
  logic               exhausted;
  logic               found;
  logic               decided;
  logic [4:0]         run_length;
  logic [4:0]         run_next;
  logic [4:0]         edge_index;

  logic signed [20:0] prefix_i;
  logic signed [20:0] prefix_q;
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic [4:0]         sum_count;
  logic               sum_ready;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  logic               divide_busy;
  logic               divide_ready;
  logic [2:0]         divide_step;
  logic [16:0]        remainder;
  logic [16:0]        divisor;
  logic [6:0]         quotient;
  logic [17:0]        partial;
  logic [16:0]        difference;
  logic               fits;
  logic [17:0]        twice_remainder;
  logic               round_up;
  logic [6:0]         crossing;

  // magnitude stage
  assign abs_i = x_i[15] ? 16'd0 - x_i : x_i;
  assign abs_q = x_q[15] ? 16'd0 - x_q : x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude      <= '0;
      magnitude_prev <= '0;
      sample_i       <= '0;
      sample_q       <= '0;
      above_prev     <= 1'b0;
    end else begin
      magnitude      <= {1'b0, abs_i} + {1'b0, abs_q};
      magnitude_prev <= magnitude;
      sample_i       <= x_i;
      sample_q       <= x_q;
      above_prev     <= above;
    end
  end

  // samples 0 to 31 at the compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_index <= '0;
    end else if (sweep_start) begin
      scan_valid <= 1'b1;
      scan_index <= '0;
    end else if (scan_valid) begin
      scan_valid <= scan_index != 5'd31;
      scan_index <= scan_index + 5'd1;
    end
  end

  // candidate and validation
  assign above     = magnitude >= cfg_threshold;
  assign searching = scan_valid && !found && !decided;
  assign candidate = searching && !candidate_open && above && !above_prev && scan_index != 5'd0 && scan_index <= 5'd16;
  assign run_next  = candidate ? 5'd1 : run_length + 5'd1;
  assign validated = (candidate || (searching && candidate_open && above)) && run_next >= cfg_validate_n;
  assign open_next = (candidate || (candidate_open && above)) && !validated;

  // the search ends at sample 31, or at sample 16 when no candidate is open
  assign exhausted = searching && !validated && (scan_index == 5'd31 || (scan_index >= 5'd16 && !open_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_open <= 1'b0;
      found          <= 1'b0;
      run_length     <= '0;
      edge_index     <= '0;
    end else if (sweep_start) begin
      candidate_open <= 1'b0;
      found          <= 1'b0;
    end else if (searching) begin
      candidate_open <= open_next;
      found          <= validated;
      if (candidate || candidate_open) begin
        run_length <= run_next;
      end
      if (candidate) begin
        edge_index <= scan_index;
      end
    end
  end

  // prefix sums over samples 0 to 31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_i <= '0;
      prefix_q <= '0;
    end else if (sweep_start) begin
      prefix_i <= '0;
      prefix_q <= '0;
    end else if (scan_valid) begin
      prefix_i <= prefix_i + 21'(sample_i);
      prefix_q <= prefix_q + 21'(sample_q);
    end
  end

  // burst sum of samples k to k+15, sixteen cycles after the candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_i    <= '0;
      base_q    <= '0;
      sum_count <= '0;
    end else if (sweep_start) begin
      sum_count <= '0;
    end else if (candidate) begin
      base_i    <= prefix_i;
      base_q    <= prefix_q;
      sum_count <= 5'd1;
    end else if (sum_count != 5'd0) begin
      sum_count <= sum_count + 5'd1;
    end
  end

  assign sum_ready = found && sum_count == 5'd16;
  assign sum_i     = prefix_i - base_i;
  assign sum_q     = prefix_q - base_q;

  // crossing fraction, one quotient bit a cycle
  assign partial    = divide_step == 3'd0 ? {1'b0, remainder} : {remainder, 1'b0};
  assign fits       = partial >= {1'b0, divisor};
  assign difference = partial[16:0] - divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy  <= 1'b0;
      divide_ready <= 1'b0;
      divide_step  <= '0;
      remainder    <= '0;
      divisor      <= '0;
      quotient     <= '0;
    end else if (sweep_start) begin
      divide_busy  <= 1'b0;
      divide_ready <= 1'b0;
    end else if (candidate) begin
      divide_busy  <= 1'b1;
      divide_ready <= 1'b0;
      divide_step  <= '0;
      remainder    <= cfg_threshold - magnitude_prev;
      divisor      <= magnitude - magnitude_prev;
      quotient     <= '0;
    end else if (divide_busy) begin
      remainder   <= fits ? difference : partial[16:0];
      quotient    <= {quotient[5:0], fits};
      divide_step <= divide_step + 3'd1;
      if (divide_step == 3'd6) begin
        divide_busy  <= 1'b0;
        divide_ready <= 1'b1;
      end
    end
  end

  // ties go to the even quotient
  assign twice_remainder = {remainder, 1'b0};
  assign round_up        = twice_remainder > {1'b0, divisor} || (twice_remainder == {1'b0, divisor} && quotient[0]);
  assign crossing        = quotient + {6'd0, round_up};

  // range zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided      <= 1'b0;
      burst_done   <= 1'b0;
      burst_missed <= 1'b0;
      burst_e      <= '0;
      burst_mu     <= '0;
    end else if (sweep_start) begin
      decided    <= 1'b0;
      burst_done <= 1'b0;
    end else if (exhausted) begin
      decided      <= 1'b1;
      burst_done   <= 1'b1;
      burst_missed <= 1'b1;
      burst_e      <= cfg_fallback_e;
      burst_mu     <= '0;
    end else if (found && divide_ready && !decided) begin
      decided      <= 1'b1;
      burst_done   <= 1'b1;
      burst_missed <= 1'b0;
      burst_e      <= crossing[6] ? edge_index : edge_index - 5'd1;
      burst_mu     <= crossing[6] ? 6'd0 : crossing[5:0];
    end else begin
      burst_done <= 1'b0;
    end
  end

  mti_phasor u_phasor (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (sum_ready),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .preset     (exhausted),
    .done       (burst_phasor_done),
    .phasor_i   (burst_phasor_i),
    .phasor_q   (burst_phasor_q)
  );

endmodule
