module mti_sweep_store #(
  parameter int CORDIC_STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [11:0] sample_index,
  input  logic        [4:0]  burst_e,
  input  logic               burst_missed,
  input  logic               history_ok,
  input  logic        [11:0] cfg_ncells,
  input  logic        [1:0]  bank_write,
  input  logic        [1:0]  bank_prior1,
  input  logic        [1:0]  bank_prior2,
  input  logic               cell_valid,
  input  logic               cell_first,
  input  logic signed [15:0] cell_i,
  input  logic signed [15:0] cell_q,
  output logic               est_valid,
  output logic               est_restart,
  output logic               est_unaveraged,
  output logic               est_odd,
  output logic signed [15:0] est_p1_i,
  output logic signed [15:0] est_p1_q,
  output logic signed [15:0] est_p2_i,
  output logic signed [15:0] est_p2_q,
  output logic signed [15:0] canc_p1_i,
  output logic signed [15:0] canc_p1_q,
  output logic signed [15:0] canc_p2_i,
  output logic signed [15:0] canc_p2_q,
  output logic               direct_valid,
  output logic               direct_first,
  output logic signed [15:0] direct_i,
  output logic signed [15:0] direct_q
);

  // Read schedule, counted from range zero e. A read returns its cell 4 cycles later. The
  // estimator takes 9 + H + A cycles from its cell to the clutter phase (H cycles of CORDIC,
  // A = 1 moves an odd H to the other read slot), and the canceller 3 + H more to the gain
  // product, which meets the direct cell in cycle e + r + 76.
  localparam int CORDIC_CYCLES = (CORDIC_STAGES + 1) / 2;
  localparam int PHASE_ALIGN = CORDIC_CYCLES % 2;
  localparam int ESTIMATE_LEAD = 60 - 2 * CORDIC_CYCLES - PHASE_ALIGN;
  localparam int CANCEL_LEAD = ESTIMATE_LEAD + 9 + CORDIC_CYCLES + PHASE_ALIGN;

  logic        run;
  logic        store;
  logic [11:0] last_step;

  logic        estimate_start;
  logic        estimate_active;
  logic [10:0] estimate_step;
  logic        estimate_read;
  logic [2:0]  estimate_valid_pipe;
  logic [2:0]  estimate_odd_pipe;
  logic [2:0]  estimate_restart_pipe;
  logic [2:0]  estimate_unaveraged_pipe;
  logic [4:0]  bank_e [3];
  logic [4:0]  prior1_e;
  logic [4:0]  prior2_e;
  logic [4:0]  least_e;
  logic [5:0]  restart_last;
  logic [5:0]  restart_cell;
  logic [5:0]  written_restart;
  logic [5:0]  unaveraged_last;
  logic [63:0] estimate_word_p1;
  logic [63:0] estimate_word_p2;

  logic        cancel_start;
  logic        cancel_active;
  logic [10:0] cancel_step;
  logic        cancel_read;
  logic [1:0]  cancel_read_pipe;
  logic        cancel_odd;
  logic [63:0] cancel_word_p1;
  logic [63:0] cancel_word_p2;

  logic        transport_valid;
  logic        transport_first;
  logic [15:0] transport_i;
  logic [15:0] transport_q;
  logic        pair_full;
  logic [31:0] pair;
  logic        pair_write;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  logic        read;
  logic [9:0]  read_address;
  logic [2:0]  bank_en;
  logic [9:0]  bank_address [3];
  logic [63:0] bank_data [3];
  logic [2:0]  bank_writer;
  logic [63:0] prior1_word;
  logic [63:0] prior2_word;
  logic [63:0] prior1_data;
  logic [63:0] prior2_data;

  assign run       = history_ok & ~burst_missed;
  assign store     = ~burst_missed;
  assign last_step = cfg_ncells - 12'd1;

  // estimator reads, one word every other cycle from e + ESTIMATE_LEAD
  // The sample index trails the cycle count by one, and the start is registered.
  assign estimate_start = sample_index == {7'd0, burst_e} + 12'(ESTIMATE_LEAD - 2);
  assign estimate_read  = estimate_active & ~estimate_step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_active <= 1'b0;
      estimate_step   <= '0;
    end else if (estimate_start) begin
      estimate_active <= 1'b1;
      estimate_step   <= '0;
    end else if (estimate_active) begin
      estimate_active <= {1'b0, estimate_step} != last_step;
      estimate_step   <= estimate_step + 11'd1;
    end
  end

  // The range recursion starts again at every cell up to the first one whose four taps lie past
  // sample 31 in the current sweep and in both priors, cell 33 - e with the least of their three
  // e, so that the leakage burst's correlation reaches no cell past the burst zone.
  always_comb begin
    prior1_e = bank_prior1 == 2'd0 ? bank_e[0] : bank_prior1 == 2'd1 ? bank_e[1] : bank_e[2];
    prior2_e = bank_prior2 == 2'd0 ? bank_e[0] : bank_prior2 == 2'd1 ? bank_e[1] : bank_e[2];
    least_e  = burst_e;
    if (prior1_e < least_e) least_e = prior1_e;
    if (prior2_e < least_e) least_e = prior2_e;
    restart_cell = 6'd33 - {1'b0, least_e};
  end

  // The average's cells below the restart cell of the sweep that last wrote it may hold the burst's
  // correlation, so every cell up to that one too takes the unaveraged value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_last    <= '0;
      unaveraged_last <= '0;
      written_restart <= '0;
    end else if (estimate_start) begin
      restart_last    <= restart_cell;
      unaveraged_last <= restart_cell > written_restart ? restart_cell : written_restart;
      if (run) begin
        written_restart <= restart_cell;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid_pipe   <= '0;
      estimate_odd_pipe     <= '0;
      estimate_restart_pipe <= '0;
      estimate_unaveraged_pipe <= '0;
    end else begin
      estimate_valid_pipe   <= {estimate_valid_pipe[1:0], estimate_active};
      estimate_odd_pipe     <= {estimate_odd_pipe[1:0], estimate_step[0]};
      estimate_restart_pipe <= {estimate_restart_pipe[1:0],
                                estimate_active & estimate_step <= {5'd0, restart_last}};
      estimate_unaveraged_pipe <= {estimate_unaveraged_pipe[1:0],
                                   estimate_active & estimate_step <= {5'd0, unaveraged_last}};
    end
  end

  // canceller reads, in the other slot from e + CANCEL_LEAD
  assign cancel_start = sample_index == {7'd0, burst_e} + 12'(CANCEL_LEAD - 2);
  assign cancel_read  = cancel_active & ~cancel_step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_active <= 1'b0;
      cancel_step   <= '0;
    end else if (cancel_start) begin
      cancel_active <= 1'b1;
      cancel_step   <= '0;
    end else if (cancel_active) begin
      cancel_active <= {1'b0, cancel_step} != last_step;
      cancel_step   <= cancel_step + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_read_pipe <= '0;
      cancel_odd       <= 1'b0;
    end else begin
      cancel_read_pipe <= {cancel_read_pipe[0], cancel_read};
      cancel_odd       <= ~cancel_read_pipe[1];
    end
  end

  // transport of the direct cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      transport_first <= 1'b0;
      transport_i     <= '0;
      transport_q     <= '0;
      direct_valid    <= 1'b0;
      direct_first    <= 1'b0;
      direct_i        <= '0;
      direct_q        <= '0;
    end else begin
      transport_valid <= cell_valid;
      transport_first <= cell_first;
      transport_i     <= cell_i;
      transport_q     <= cell_q;
      direct_valid    <= transport_valid;
      direct_first    <= transport_first;
      direct_i        <= transport_i;
      direct_q        <= transport_q;
    end
  end

  // pair packing, cell 2w in the low half
  assign pair_write = direct_valid & pair_full & ~direct_first;
  assign write_data = {direct_q, direct_i, pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full     <= 1'b0;
      pair          <= '0;
      write_address <= '0;
    end else begin
      pair_full <= direct_valid & (direct_first | ~pair_full);
      if (direct_valid & (direct_first | ~pair_full)) begin
        pair <= {direct_q, direct_i};
      end
      if (!direct_valid || direct_first) begin
        write_address <= '0;
      end else if (pair_write) begin
        write_address <= write_address + 10'd1;
      end
    end
  end

  // buffer ports
  assign read         = estimate_read | cancel_read;
  assign read_address = estimate_read ? estimate_step[10:1] : cancel_step[10:1];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    localparam logic [1:0] BANK = 2'(b);

    logic prior;

    assign bank_writer[b]  = bank_write == BANK;
    assign prior           = bank_prior1 == BANK || bank_prior2 == BANK;
    assign bank_en[b]      = bank_writer[b] ? pair_write & store : prior & read & run;
    assign bank_address[b] = bank_writer[b] ? write_address : read_address;

    // range zero of the sweep that the buffer holds, taken with its writes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_e[b] <= '0;
      end else if (bank_writer[b] & pair_write & store) begin
        bank_e[b] <= burst_e;
      end
    end
  end

  mti_sram_1024x64 u_sweep0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bank_en[0]),
    .write   (bank_writer[0]),
    .addr    (bank_address[0]),
    .wdata   (write_data),
    .rdata_q (bank_data[0])
  );

  mti_sram_1024x64 u_sweep1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bank_en[1]),
    .write   (bank_writer[1]),
    .addr    (bank_address[1]),
    .wdata   (write_data),
    .rdata_q (bank_data[1])
  );

  mti_sram_1024x64 u_sweep2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bank_en[2]),
    .write   (bank_writer[2]),
    .addr    (bank_address[2]),
    .wdata   (write_data),
    .rdata_q (bank_data[2])
  );

  // bank multiplexers, registered behind the capture registers
  // Priors read as zero without history, because the buffers hold unknown data after reset.
  always_comb begin
    case (bank_prior1)
      2'd0:    prior1_word = bank_data[0];
      2'd1:    prior1_word = bank_data[1];
      default: prior1_word = bank_data[2];
    endcase
  end

  always_comb begin
    case (bank_prior2)
      2'd0:    prior2_word = bank_data[0];
      2'd1:    prior2_word = bank_data[1];
      default: prior2_word = bank_data[2];
    endcase
  end

  assign prior1_data = run ? prior1_word : 64'd0;
  assign prior2_data = run ? prior2_word : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_word_p1 <= '0;
      estimate_word_p2 <= '0;
    end else if (estimate_valid_pipe[1] & ~estimate_odd_pipe[1]) begin
      estimate_word_p1 <= prior1_data;
      estimate_word_p2 <= prior2_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_word_p1 <= '0;
      cancel_word_p2 <= '0;
    end else if (cancel_read_pipe[1]) begin
      cancel_word_p1 <= prior1_data;
      cancel_word_p2 <= prior2_data;
    end
  end

  // one cell a cycle from each word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid   <= 1'b0;
      est_restart <= 1'b0;
      est_unaveraged <= 1'b0;
      est_odd     <= 1'b0;
      est_p1_i    <= '0;
      est_p1_q    <= '0;
      est_p2_i    <= '0;
      est_p2_q    <= '0;
    end else begin
      est_valid   <= estimate_valid_pipe[2];
      est_restart <= estimate_restart_pipe[2];
      est_unaveraged <= estimate_unaveraged_pipe[2];
      est_odd     <= estimate_odd_pipe[2];
      est_p1_i    <= estimate_odd_pipe[2] ? estimate_word_p1[47:32] : estimate_word_p1[15:0];
      est_p1_q    <= estimate_odd_pipe[2] ? estimate_word_p1[63:48] : estimate_word_p1[31:16];
      est_p2_i    <= estimate_odd_pipe[2] ? estimate_word_p2[47:32] : estimate_word_p2[15:0];
      est_p2_q    <= estimate_odd_pipe[2] ? estimate_word_p2[63:48] : estimate_word_p2[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canc_p1_i <= '0;
      canc_p1_q <= '0;
      canc_p2_i <= '0;
      canc_p2_q <= '0;
    end else begin
      canc_p1_i <= cancel_odd ? cancel_word_p1[47:32] : cancel_word_p1[15:0];
      canc_p1_q <= cancel_odd ? cancel_word_p1[63:48] : cancel_word_p1[31:16];
      canc_p2_i <= cancel_odd ? cancel_word_p2[47:32] : cancel_word_p2[15:0];
      canc_p2_q <= cancel_odd ? cancel_word_p2[63:48] : cancel_word_p2[31:16];
    end
  end

endmodule
