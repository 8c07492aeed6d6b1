module mti_sweep_ctrl #(
  // last enabled cycle of each gate window, e + ncells + CLOSE. The front end ends when cell
  // ncells - 1 leaves the aligner, the back end when the canceller registers video_valid low.
  // both follow the unit schedules and must move with them.
  parameter int FRONT_CLOSE = 73,
  parameter int BACK_CLOSE  = 79
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // input registers
  input  logic        x_valid,
  input  logic        x_sweep,

  // settings from the crossing
  input  logic        set_arrive,
  input  logic [11:0] set_ncells,
  input  logic [16:0] set_threshold,
  input  logic [4:0]  set_validate_n,
  input  logic [4:0]  set_fallback_e,
  input  logic [7:0]  set_smooth_k,
  input  logic [1:0]  set_avg_shift,
  input  logic        set_restart,

  // burst results
  input  logic        burst_done,
  input  logic        burst_missed,
  input  logic [4:0]  burst_e,
  input  logic [5:0]  burst_mu,
  input  logic        burst_phasor_done,
  input  logic [11:0] burst_phasor_i,
  input  logic [11:0] burst_phasor_q,

  // sweep schedule
  output logic        sweep_start,
  output logic [11:0] sample_index,

  // applied settings
  output logic [11:0] cfg_ncells,
  output logic [16:0] cfg_threshold,
  output logic [4:0]  cfg_validate_n,
  output logic [4:0]  cfg_fallback_e,
  output logic [7:0]  cfg_smooth_k,
  output logic [1:0]  cfg_avg_shift,

  // history and buffer roles
  output logic        history_ok,
  output logic        take_unaveraged,
  output logic [1:0]  bank_write,
  output logic [1:0]  bank_prior1,
  output logic [1:0]  bank_prior2,

  // clock gate enables
  output logic        fe_clk_en,
  output logic        be_clk_en,

  // status
  output logic        ready,
  output logic [15:0] status_sweeps,
  output logic [15:0] status_missed,
  output logic [15:0] status_early,
  output logic [15:0] status_unready,
  output logic [15:0] status_gap,
  output logic [4:0]  status_e,
  output logic [5:0]  status_mu,
  output logic        status_fallback_used,
  output logic [11:0] status_phasor_i,
  output logic [11:0] status_phasor_q
);

  localparam logic [11:0] INDEX_MAX  = 12'd4095;
  localparam logic [11:0] GUARD      = 12'd127;
  localparam logic [11:0] TAIL       = 12'd17;
  localparam logic [11:0] BURST_LAST = 12'd31;
  localparam logic [11:0] FRONT_LAST = 12'(FRONT_CLOSE - 1);
  localparam logic [11:0] BACK_LAST  = 12'(BACK_CLOSE - 1);

  logic        candidate;
  logic        early_start;
  logic        unready_start;
  logic        spaced;
  logic        active;
  logic        active_sample;
  logic [11:0] active_last;
  logic [11:0] index;

  logic        fresh;
  logic        restart_held;
  logic        apply;
  logic        arrived_clk;
  logic        applied_clk;
  logic [11:0] next_ncells;
  logic [16:0] next_threshold;
  logic [4:0]  next_validate_n;
  logic [4:0]  next_fallback_e;
  logic [7:0]  next_smooth_k;
  logic [1:0]  next_avg_shift;

  logic        first_sweep;
  logic        stored;
  logic        restart_event;
  logic [1:0]  history;
  logic [1:0]  history_after;

  logic        decided;
  logic [11:0] sweep_end;
  logic        front_open;
  logic        back_open;

  // acceptance
  assign candidate     = x_valid & x_sweep;
  assign sweep_start   = candidate & ready & spaced;
  assign early_start   = candidate & ready & ~spaced;
  assign unready_start = candidate & ~ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (set_arrive) begin
      ready <= 1'b1;
    end
  end

  // sample index and active samples, up to the burst window or to sample ncells + 17
  assign sample_index  = sweep_start ? 12'd0 : index;
  assign active_sample = sweep_start | active;
  assign active_last   = (cfg_ncells + TAIL < BURST_LAST) ? BURST_LAST : cfg_ncells + TAIL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= INDEX_MAX;
    end else if (sweep_start) begin
      index <= 12'd1;
    end else if (index != INDEX_MAX) begin
      index <= index + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (sweep_start) begin
      active <= 1'b1;
    end else if (index == active_last) begin
      active <= 1'b0;
    end
  end

  // spacing from the last accepted start, with that sweep's ncells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spaced <= 1'b1;
    end else if (sweep_start) begin
      spaced <= 1'b0;
    end else if (index == cfg_ncells + GUARD) begin
      spaced <= 1'b1;
    end
  end

  // arrived set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh        <= 1'b0;
      restart_held <= 1'b0;
    end else begin
      fresh        <= set_arrive | (fresh & ~sweep_start);
      restart_held <= (set_arrive & set_restart) | (restart_held & ~sweep_start);
    end
  end

  mti_clock_gate u_gate_arrived (
    .clk         (clk),
    .enable      (set_arrive),
    .test_enable (test_enable),
    .gated_clk   (arrived_clk)
  );

  always_ff @(posedge arrived_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ncells     <= 12'd2048;
      next_threshold  <= 17'd4096;
      next_validate_n <= 5'd8;
      next_fallback_e <= 5'd0;
      next_smooth_k   <= 8'd224;
      next_avg_shift  <= 2'd2;
    end else begin
      next_ncells     <= set_ncells;
      next_threshold  <= set_threshold;
      next_validate_n <= set_validate_n;
      next_fallback_e <= set_fallback_e;
      next_smooth_k   <= set_smooth_k;
      next_avg_shift  <= set_avg_shift;
    end
  end

  // applied set
  // a set that arrives in the sweep start cycle is still in the arrived bank and waits for the next start.
  assign apply = sweep_start & fresh;

  mti_clock_gate u_gate_applied (
    .clk         (clk),
    .enable      (apply),
    .test_enable (test_enable),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ncells     <= 12'd2048;
      cfg_threshold  <= 17'd4096;
      cfg_validate_n <= 5'd8;
      cfg_fallback_e <= 5'd0;
      cfg_smooth_k   <= 8'd224;
      cfg_avg_shift  <= 2'd2;
    end else begin
      cfg_ncells     <= next_ncells;
      cfg_threshold  <= next_threshold;
      cfg_validate_n <= next_validate_n;
      cfg_fallback_e <= next_fallback_e;
      cfg_smooth_k   <= next_smooth_k;
      cfg_avg_shift  <= next_avg_shift;
    end
  end

  // history
  assign restart_event = first_sweep | restart_held | (fresh & (next_ncells != cfg_ncells));
  assign history_after = !stored ? 2'd0 : (history == 2'd2) ? 2'd2 : history + 2'd1;
  assign history_ok    = history == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sweep     <= 1'b1;
      history         <= 2'd0;
      take_unaveraged <= 1'b1;
    end else if (sweep_start) begin
      first_sweep     <= 1'b0;
      history         <= restart_event ? 2'd0 : history_after;
      take_unaveraged <= restart_event | (take_unaveraged & ~(history_ok & stored));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 1'b0;
    end else if (sweep_start) begin
      stored <= 1'b0;
    end else if (burst_done) begin
      stored <= ~burst_missed;
    end
  end

  // buffer roles rotate only after a stored sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write  <= 2'd0;
      bank_prior1 <= 2'd2;
      bank_prior2 <= 2'd1;
    end else if (sweep_start && stored) begin
      bank_write  <= bank_prior2;
      bank_prior1 <= bank_write;
      bank_prior2 <= bank_prior1;
    end
  end

  // gate windows
  // e is known from the burst decision, long before either window can end.
  assign sweep_end = {7'd0, burst_e} + cfg_ncells;
  assign fe_clk_en = sweep_start | front_open;
  assign be_clk_en = burst_done | back_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (sweep_start) begin
      decided <= 1'b0;
    end else if (burst_done) begin
      decided <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_open <= 1'b0;
    end else if (sweep_start) begin
      front_open <= 1'b1;
    end else if (decided && index == sweep_end + FRONT_LAST) begin
      front_open <= 1'b0;
    end
  end

  // the back end opens at the burst decision, ahead of the estimator's first read for any
  // CORDIC_STAGES.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_open <= 1'b0;
    end else if (burst_done) begin
      back_open <= 1'b1;
    end else if (decided && index == sweep_end + BACK_LAST) begin
      back_open <= 1'b0;
    end
  end

  // status counters, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sweeps  <= 16'd0;
      status_missed  <= 16'd0;
      status_early   <= 16'd0;
      status_unready <= 16'd0;
      status_gap     <= 16'd0;
    end else begin
      status_sweeps  <= status_sweeps + {15'd0, sweep_start};
      status_missed  <= status_missed + {15'd0, burst_done & burst_missed};
      status_early   <= status_early + {15'd0, early_start};
      status_unready <= status_unready + {15'd0, unready_start};
      status_gap     <= status_gap + {15'd0, active_sample & ~x_valid};
    end
  end

  // last range zero and phasor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_e             <= 5'd0;
      status_mu            <= 6'd0;
      status_fallback_used <= 1'b0;
    end else if (burst_done) begin
      status_e             <= burst_e;
      status_mu            <= burst_mu;
      status_fallback_used <= burst_missed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_phasor_i <= 12'd0;
      status_phasor_q <= 12'd0;
    end else if (burst_phasor_done) begin
      status_phasor_i <= burst_phasor_i;
      status_phasor_q <= burst_phasor_q;
    end
  end

endmodule
