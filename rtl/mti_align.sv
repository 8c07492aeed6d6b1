module mti_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        sweep_start,
  input  logic [11:0] sample_index,
  input  logic [11:0] cfg_ncells,
  input  logic [4:0]  burst_e,
  input  logic [5:0]  burst_mu,
  input  logic [11:0] burst_phasor_i,
  input  logic [11:0] burst_phasor_q,
  output logic        cell_valid,
  output logic        cell_first,
  output logic [15:0] cell_i,
  output logic [15:0] cell_q
);

  // the Farrow and derotation stages between window and output
  localparam int STAGES = 7;

  logic [31:0]       held_sample;
  logic              writing;
  logic              running;
  logic              ring_write;
  logic              ring_read;
  logic [7:0]        read_word;
  logic [7:0]        ring_address;
  logic [63:0]       ring_data;
  logic              read_pending;
  logic              read_landed;
  logic [31:0]       ring_low;
  logic [31:0]       high_sample;
  logic [31:0]       stream;
  logic [31:0]       tap_1;
  logic [31:0]       tap_0;
  logic [31:0]       tap_m1;

  logic              window_start;
  logic              window_valid;
  logic              window_first;
  logic [11:0]       remaining;
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] first_pipe;

  logic signed [20:0] f_i;
  logic signed [20:0] f_q;

  // ring write, a pair when the odd sample arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else begin
      held_sample <= {x_q, x_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (sweep_start) begin
      writing <= 1'b1;
    end else if (sample_index == cfg_ncells + 12'd17) begin
      writing <= 1'b0;
    end
  end

  assign ring_write = writing && sample_index[0];

  // ring read on even sample indices, 62 samples behind the write
  assign ring_read    = running && !sample_index[0] && sample_index >= 12'd62 && sample_index <= cfg_ncells + 12'd78;
  assign read_word    = sample_index[8:1] - 8'd31;
  assign ring_address = ring_write ? sample_index[8:1] : read_word;

  mti_sram_256x64 u_ring (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (ring_write || ring_read),
    .write   (ring_write),
    .addr    (ring_address),
    .wdata   ({x_q, x_i, held_sample}),
    .rdata_q (ring_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_landed  <= 1'b0;
    end else begin
      read_pending <= ring_read;
      read_landed  <= read_pending;
    end
  end

  // sample stream, zero where no word was read (samples before sample 0)
  assign ring_low = read_landed ? ring_data[31:0] : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sample <= '0;
    end else if (!sample_index[0]) begin
      high_sample <= read_landed ? ring_data[63:32] : 32'd0;
    end
  end

  assign stream = sample_index[0] ? high_sample : ring_low;

  // four-tap window, the newest tap straight from the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_1  <= '0;
      tap_0  <= '0;
      tap_m1 <= '0;
    end else begin
      tap_1  <= stream;
      tap_0  <= tap_1;
      tap_m1 <= tap_0;
    end
  end

  // cell 0 has its window when sample e+2 leaves the ring
  assign window_start = running && sample_index == {7'd0, burst_e} + 12'd65;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      remaining    <= '0;
    end else if (sweep_start) begin
      running      <= 1'b1;
      window_valid <= 1'b0;
      window_first <= 1'b0;
    end else if (window_start) begin
      window_valid <= 1'b1;
      window_first <= 1'b1;
      remaining    <= cfg_ncells - 12'd1;
    end else if (window_valid) begin
      window_first <= 1'b0;
      remaining    <= remaining - 12'd1;
      if (remaining == 12'd0) begin
        running      <= 1'b0;
        window_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], window_valid};
      first_pipe <= {first_pipe[STAGES-2:0], window_first};
    end
  end

  assign cell_valid = valid_pipe[STAGES-1];
  assign cell_first = first_pipe[STAGES-1];

  // interpolation, four stages
  mti_farrow u_farrow_i (
    .clk    (clk),
    .rst_n  (rst_n),
    .tap_m1 (tap_m1[15:0]),
    .tap_0  (tap_0[15:0]),
    .tap_1  (tap_1[15:0]),
    .tap_2  (stream[15:0]),
    .mu     (burst_mu),
    .value  (f_i)
  );

  mti_farrow u_farrow_q (
    .clk    (clk),
    .rst_n  (rst_n),
    .tap_m1 (tap_m1[31:16]),
    .tap_0  (tap_0[31:16]),
    .tap_1  (tap_1[31:16]),
    .tap_2  (stream[31:16]),
    .mu     (burst_mu),
    .value  (f_q)
  );

  // derotation, three stages
  mti_derotate u_derotate (
    .clk      (clk),
    .rst_n    (rst_n),
    .f_i      (f_i),
    .f_q      (f_q),
    .phasor_i (burst_phasor_i),
    .phasor_q (burst_phasor_q),
    .a_i      (cell_i),
    .a_q      (cell_q)
  );

endmodule
