module cell_order_proof #(
  parameter int CORDIC_STAGES = 10
) (
  input logic        clk,
  input logic        reset_request,
  input logic        echo_valid,
  input logic        echo_sweep,
  input logic [15:0] echo_i,
  input logic [15:0] echo_q,
  input logic        set_arrive,
  input logic [11:0] set_ncells,
  input logic [16:0] set_threshold,
  input logic [4:0]  set_validate_n,
  input logic [4:0]  set_fallback_e,
  input logic [7:0]  set_smooth_k,
  input logic [1:0]  set_avg_shift,
  input logic        set_restart,
  input logic        decision,
  input logic [4:0]  decision_e,
  input logic        decision_missed,
  input logic [5:0]  burst_mu,
  input logic        burst_phasor_done,
  input logic [11:0] burst_phasor_i,
  input logic [11:0] burst_phasor_q,
  input logic        cell_valid,
  input logic        cell_first,
  input logic [15:0] cell_i,
  input logic [15:0] cell_q
);

  logic        rst_n = 1'b0;
  logic        clk_back;
  logic        x_valid;
  logic        x_sweep;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        sweep_start;
  logic [11:0] sample_index;
  logic [11:0] cfg_ncells;
  logic        history_ok;
  logic [1:0]  bank_write;
  logic [1:0]  bank_prior1;
  logic [1:0]  bank_prior2;
  logic        be_clk_en;
  logic        decision_pending;
  logic        burst_done;
  logic        burst_missed;
  logic [4:0]  burst_e;
  logic        est_valid;
  logic        est_odd;
  logic        even_before_core;
  logic        even_before_back;

  // The core clock is a free input, so any number of solver steps can pass between its edges.

  // core reset
  // The synchronizer is cut. The reset can come in any cycle and ends at a rising edge, as the
  // synchronizer releases it.
  always_ff @(posedge clk) begin
    rst_n <= !reset_request;
  end

  // back-end clock gate, functional mode
  // Scan enable is held low because the chains are stitched in the layout and the RTL has no shift.
  mti_clock_gate u_gate_back (
    .clk         (clk),
    .enable      (be_clk_en),
    .test_enable (1'b0),
    .gated_clk   (clk_back)
  );

  mti_echo_in u_echo_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .echo_valid (echo_valid),
    .echo_sweep (echo_sweep),
    .echo_i     (echo_i),
    .echo_q     (echo_q),
    .x_valid    (x_valid),
    .x_sweep    (x_sweep),
    .x_i        (x_i),
    .x_q        (x_q)
  );

  // burst decision in place of the analyzer
  // The analyzer and the front-end gate are cut. The decision comes at most once per accepted
  // sweep, by cycle 37, which covers the analyzer's latest in cycle 36. e (any 5-bit value) and the
  // outcome are free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      burst_done       <= 1'b0;
      burst_missed     <= 1'b0;
      burst_e          <= '0;
    end else if (sweep_start) begin
      decision_pending <= 1'b1;
      burst_done       <= 1'b0;
    end else if (decision_pending && decision && sample_index <= 12'd35) begin
      decision_pending <= 1'b0;
      burst_done       <= 1'b1;
      burst_missed     <= decision_missed;
      burst_e          <= decision_e;
    end else begin
      burst_done <= 1'b0;
    end
  end

  // settings from the crossing
  // The register file and the crossing are cut, so a set arrives in any cycle with free values.
  // The register file refuses an ncells of 0 or above 2,048 and keeps the old value. Its refusal of
  // odd values is not needed here.
  always_comb begin
    if (set_arrive) begin
      assume (set_ncells >= 12'd1 && set_ncells <= 12'd2048);
    end
  end

  mti_sweep_ctrl u_sweep_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .x_valid              (x_valid),
    .x_sweep              (x_sweep),
    .set_arrive           (set_arrive),
    .set_ncells           (set_ncells),
    .set_threshold        (set_threshold),
    .set_validate_n       (set_validate_n),
    .set_fallback_e       (set_fallback_e),
    .set_smooth_k         (set_smooth_k),
    .set_avg_shift        (set_avg_shift),
    .set_restart          (set_restart),
    .burst_done           (burst_done),
    .burst_missed         (burst_missed),
    .burst_e              (burst_e),
    .burst_mu             (burst_mu),
    .burst_phasor_done    (burst_phasor_done),
    .burst_phasor_i       (burst_phasor_i),
    .burst_phasor_q       (burst_phasor_q),
    .sweep_start          (sweep_start),
    .sample_index         (sample_index),
    .cfg_ncells           (cfg_ncells),
    .cfg_threshold        (),
    .cfg_validate_n       (),
    .cfg_fallback_e       (),
    .cfg_smooth_k         (),
    .cfg_avg_shift        (),
    .history_ok           (history_ok),
    .take_unaveraged      (),
    .bank_write           (bank_write),
    .bank_prior1          (bank_prior1),
    .bank_prior2          (bank_prior2),
    .fe_clk_en            (),
    .be_clk_en            (be_clk_en),
    .ready                (),
    .status_sweeps        (),
    .status_missed        (),
    .status_early         (),
    .status_unready       (),
    .status_gap           (),
    .status_e             (),
    .status_mu            (),
    .status_fallback_used (),
    .status_phasor_i      (),
    .status_phasor_q      ()
  );

  // sweep store
  // The aligner is cut and its cells are free, because they reach only the write path. The SRAM
  // wrappers are empty, because their read data reaches only the estimator and canceller words.
  mti_sweep_store #(
    .CORDIC_STAGES (CORDIC_STAGES)
  ) u_sweep_store (
    .clk          (clk_back),
    .rst_n        (rst_n),
    .sample_index (sample_index),
    .burst_e      (burst_e),
    .burst_missed (burst_missed),
    .history_ok   (history_ok),
    .cfg_ncells   (cfg_ncells),
    .bank_write   (bank_write),
    .bank_prior1  (bank_prior1),
    .bank_prior2  (bank_prior2),
    .cell_valid   (cell_valid),
    .cell_first   (cell_first),
    .cell_i       (cell_i),
    .cell_q       (cell_q),
    .est_valid    (est_valid),
    .est_restart  (),
    .est_unaveraged (),
    .est_odd      (est_odd),
    .est_p1_i     (),
    .est_p1_q     (),
    .est_p2_i     (),
    .est_p2_q     (),
    .canc_p1_i    (),
    .canc_p1_q    (),
    .canc_p2_i    (),
    .canc_p2_q    (),
    .direct_valid (),
    .direct_first (),
    .direct_i     (),
    .direct_q     ()
  );

  // cell order at every edge of the estimator's clock, as the write address proof assumes it
  // The estimator and canceller are cut, because nothing that they drive returns to the store.
  always_ff @(posedge clk_back or negedge rst_n) begin
    if (!rst_n) begin
      even_before_back <= 1'b0;
    end else begin
      even_before_back <= est_valid & ~est_odd;
    end
  end

  // and in every core cycle, so the gate never closes on a valid cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_before_core <= 1'b0;
    end else begin
      even_before_core <= est_valid & ~est_odd;
    end
  end

  always_comb begin
    if (rst_n && est_valid) begin
      assert (est_odd == even_before_back);
      assert (est_odd == even_before_core);
    end
  end

endmodule
