module mti_estimate #(
  parameter int CORDIC_STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               est_valid,
  input  logic               est_restart,
  input  logic               est_unaveraged,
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
  output logic        [15:0] phase
);

  localparam int CORDIC_CYCLES = (CORDIC_STAGES + 1) / 2;
  localparam int PHASE_ALIGN = CORDIC_CYCLES % 2;
  localparam int EXPONENT_MAX = 24;

  logic               run;
  logic               use_average;
  logic        [1:0]  shift;
  logic        [8:0]  weight;

  logic        [8:1]  valid;
  logic        [8:1]  odd;
  logic        [2:1]  restart;
  logic        [3:1]  unaveraged;
  logic               averaged;

  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic signed [32:0] correlation_i;
  logic signed [32:0] correlation_q;
  logic signed [41:0] term_i;
  logic signed [41:0] term_q;
  logic        [7:0]  loop_k;
  logic signed [32:0] smooth_i;
  logic signed [32:0] smooth_q;

  logic               average_read;
  logic               average_write;
  logic        [9:0]  read_address;
  logic        [9:0]  write_address;
  logic        [63:0] average_data;
  logic        [63:0] average_word;
  logic        [31:0] stored;
  logic signed [35:0] average_i;
  logic signed [35:0] average_q;
  logic signed [35:0] average_held_i;
  logic signed [35:0] average_held_q;

  logic signed [36:0] difference_i;
  logic signed [36:0] difference_q;
  logic signed [36:0] step_i;
  logic signed [36:0] step_q;
  logic signed [35:0] updated_i;
  logic signed [35:0] updated_q;
  logic signed [35:0] normal_i;
  logic signed [35:0] normal_q;

  logic        [35:0] magnitude_i;
  logic        [35:0] magnitude_q;
  logic [EXPONENT_MAX:0] fit_i;
  logic [EXPONENT_MAX:0] fit_q;
  logic        [4:0]  exponent_next;
  logic        [4:0]  exponent;

  logic        [12:0] mantissa_next_i;
  logic        [12:0] mantissa_next_q;
  logic signed [12:0] mantissa_i;
  logic signed [12:0] mantissa_q;
  logic        [4:0]  mantissa_exponent;
  logic        [31:0] pair;
  logic        [15:0] cordic_phase;

  assign run         = history_ok & ~burst_missed;
  assign use_average = run & ~take_unaveraged & cfg_avg_shift != 2'd0;

  // A cell that takes the unaveraged value reads the stored value as zero with shift 0, so v' = s.
  assign averaged = use_average & ~unaveraged[3];

  // weight and shift, registered off the multiply and rounding paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift  <= '0;
      weight <= '0;
    end else begin
      shift  <= averaged ? cfg_avg_shift : 2'd0;
      weight <= restart[1] ? 9'd256 : 9'd256 - {1'b0, cfg_smooth_k};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      odd   <= '0;
      restart <= '0;
      unaveraged <= '0;
    end else begin
      valid <= {valid[7:1], est_valid};
      odd   <= {odd[7:1], est_odd};
      restart <= {restart[1], est_restart};
      unaveraged <= {unaveraged[2:1], est_unaveraged};
    end
  end

  // lag-one correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else begin
      product_ii <= est_p1_i * est_p2_i;
      product_qq <= est_p1_q * est_p2_q;
      product_qi <= est_p1_q * est_p2_i;
      product_iq <= est_p1_i * est_p2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_i <= '0;
      correlation_q <= '0;
    end else begin
      correlation_i <= 33'(product_ii) + 33'(product_qq);
      correlation_q <= 33'(product_qi) - 33'(product_iq);
    end
  end

  // input term of the range recursion
  // A cell that starts the recursion again takes weight 256 and k = 0, which makes the loop load
  // s_r = c_r exactly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
      loop_k <= '0;
    end else begin
      term_i <= 42'(correlation_i) * 42'($signed({1'b0, weight}));
      term_q <= 42'(correlation_q) * 42'($signed({1'b0, weight}));
      loop_k <= restart[2] ? 8'd0 : cfg_smooth_k;
    end
  end

  mti_range_smooth u_smooth_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (loop_k),
    .term        (term_i),
    .smooth      (smooth_i)
  );

  mti_range_smooth u_smooth_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (loop_k),
    .term        (term_q),
    .smooth      (smooth_q)
  );

  // cross-sweep average, a word read with its even cell and written back after its odd cell
  assign average_read  = est_valid & ~est_odd & use_average;
  assign average_write = valid[8] & odd[8] & run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      write_address <= '0;
    end else begin
      if (!est_valid) begin
        read_address <= '0;
      end else if (!est_odd) begin
        read_address <= read_address + 10'd1;
      end
      if (!valid[8]) begin
        write_address <= '0;
      end else if (odd[8]) begin
        write_address <= write_address + 10'd1;
      end
    end
  end

  mti_sram_1024x64 u_average (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (average_read | average_write),
    .write   (average_write),
    .addr    (average_write ? write_address : read_address),
    .wdata   ({1'b0, mantissa_exponent, mantissa_q, mantissa_i, pair}),
    .rdata_q (average_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_word <= '0;
    end else if (valid[2] & ~odd[2] & use_average) begin
      average_word <= average_data;
    end
  end

  // decode the stored value, zero when it is not used
  assign stored = odd[3] ? average_word[63:32] : average_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_i <= '0;
      average_q <= '0;
    end else if (averaged) begin
      average_i <= 36'($signed(stored[12:0])) <<< stored[31:26];
      average_q <= 36'($signed(stored[25:13])) <<< stored[31:26];
    end else begin
      average_i <= '0;
      average_q <= '0;
    end
  end

  // Without averaging the step is the whole difference, so the new value is s.
  assign difference_i = 37'(smooth_i) - 37'(average_i);
  assign difference_q = 37'(smooth_q) - 37'(average_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i         <= '0;
      step_q         <= '0;
      average_held_i <= '0;
      average_held_q <= '0;
    end else begin
      step_i         <= round_shift(difference_i, shift);
      step_q         <= round_shift(difference_q, shift);
      average_held_i <= average_i;
      average_held_q <= average_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_i <= '0;
      updated_q <= '0;
    end else begin
      updated_i <= 36'(37'(average_held_i) + step_i);
      updated_q <= 36'(37'(average_held_q) + step_q);
    end
  end

  // block floating point, smallest exponent that keeps both rounded mantissas in range
  assign magnitude_i = updated_i[35] ? ~updated_i : updated_i;
  assign magnitude_q = updated_q[35] ? ~updated_q : updated_q;

  assign fit_i[0] = magnitude_i <= 36'd4095;
  assign fit_q[0] = magnitude_q <= 36'd4095;

  for (genvar n = 1; n <= EXPONENT_MAX; n++) begin : g_fit
    assign fit_i[n] = (magnitude_i >> (n - 1)) <= (updated_i[35] ? 36'd8192 : 36'd8190);
    assign fit_q[n] = (magnitude_q >> (n - 1)) <= (updated_q[35] ? 36'd8192 : 36'd8190);
  end

  always_comb begin
    exponent_next = 5'(EXPONENT_MAX);
    for (int n = EXPONENT_MAX - 1; n >= 0; n--) begin
      if (fit_i[n] && fit_q[n]) begin
        exponent_next = 5'(n);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      normal_i <= '0;
      normal_q <= '0;
    end else begin
      exponent <= exponent_next;
      normal_i <= updated_i;
      normal_q <= updated_q;
    end
  end

  assign mantissa_next_i = mantissa(normal_i, exponent);
  assign mantissa_next_q = mantissa(normal_q, exponent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_i        <= '0;
      mantissa_q        <= '0;
      mantissa_exponent <= '0;
    end else begin
      mantissa_i        <= mantissa_next_i;
      mantissa_q        <= mantissa_next_q;
      mantissa_exponent <= exponent;
    end
  end

  // cell 2w waits for cell 2w + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else if (valid[8] & ~odd[8]) begin
      pair <= {1'b0, mantissa_exponent, mantissa_q, mantissa_i};
    end
  end

  // clutter phase
  mti_cordic_vector #(
    .STAGES (CORDIC_STAGES)
  ) u_vector (
    .clk   (clk),
    .rst_n (rst_n),
    .in_i  (mantissa_i),
    .in_q  (mantissa_q),
    .phase (cordic_phase)
  );

  if (PHASE_ALIGN != 0) begin : g_align
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= cordic_phase;
      end
    end
  end else begin : g_direct
    assign phase = cordic_phase;
  end

  function automatic logic signed [36:0] round_shift(input logic signed [36:0] value, input logic [1:0] amount);
    logic signed [36:0] biased;
    logic signed [36:0] quotient;
    logic               tie;
    case (amount)
      2'd1: begin
        biased   = value + 37'sd1;
        quotient = biased >>> 1;
        tie      = biased[0] == 1'b0;
      end
      2'd2: begin
        biased   = value + 37'sd2;
        quotient = biased >>> 2;
        tie      = biased[1:0] == 2'd0;
      end
      2'd3: begin
        biased   = value + 37'sd4;
        quotient = biased >>> 3;
        tie      = biased[2:0] == 3'd0;
      end
      default: begin
        biased   = value;
        quotient = value;
        tie      = 1'b0;
      end
    endcase
    round_shift = {quotient[36:1], quotient[0] & ~tie};
  endfunction

  function automatic logic [12:0] mantissa(input logic signed [35:0] value, input logic [4:0] amount);
    logic signed [36:0] doubled;
    logic        [14:0] shifted;
    logic        [36:0] below;
    logic signed [13:0] truncated;
    logic               round_up;
    doubled   = {value, 1'b0};
    shifted   = 15'(doubled >>> amount);
    below     = (37'd1 << amount) - 37'd1;
    truncated = shifted[14:1];
    round_up  = shifted[0] & ((doubled & below) != 37'd0 || truncated[0]);
    mantissa  = 13'(truncated + 14'(round_up));
  endfunction

endmodule
