module cell_order_induction (
  input logic        rst_n,
  input logic [11:0] estimate_lead,
  input logic [11:0] index,
  input logic        spaced,
  input logic        decided,
  input logic        back_open,
  input logic [11:0] cfg_ncells,
  input logic [11:0] next_ncells,
  input logic        decision_pending,
  input logic        burst_done,
  input logic [4:0]  burst_e,
  input logic        estimate_active,
  input logic [10:0] estimate_step,
  input logic [2:0]  estimate_valid_pipe,
  input logic [2:0]  estimate_odd_pipe,
  input logic        est_valid,
  input logic        est_odd,
  input logic        even_before_core,
  input logic        even_before_back
);

  logic [11:0] run_first;
  logic [11:0] run_last;
  logic [5:0]  in_run;
  logic [5:0]  odd_at;

  // These invariants make the cell order provable by induction over a few cycles. A run with
  // decision e covers the indices from e + ESTIMATE_LEAD - 1 on, one index later at each register
  // behind the step counter, and each cell's parity follows from the index.
  assign run_first = {7'd0, burst_e} + estimate_lead - 12'd1;
  assign run_last  = run_first + cfg_ncells - 12'd1;

  // stage 0 is the step counter, 1 to 3 the pipe, 4 the output, 5 the order check
  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    logic [11:0] offset;

    assign offset        = index - run_first - 12'(stage);
    assign in_run[stage] = decided && index >= run_first + 12'(stage) && index <= run_last + 12'(stage);
    assign odd_at[stage] = offset[0];
  end

  always_comb begin
    if (rst_n) begin
      // settings and sweep schedule
      assert (cfg_ncells >= 12'd1 && cfg_ncells <= 12'd2048);
      assert (next_ncells >= 12'd1 && next_ncells <= 12'd2048);
      assert (spaced ? index >= cfg_ncells + 12'd128 : index >= 12'd1 && index <= cfg_ncells + 12'd127);

      // burst decision and back-end window
      assert (!burst_done || (index >= 12'd2 && index <= 12'd36 && !decided && !decision_pending));
      assert (!decision_pending || !decided);
      assert (!decided || index >= 12'd3);
      assert (back_open == (decided && index <= {7'd0, burst_e} + cfg_ncells + 12'd78));

      // estimator run
      assert (estimate_active == in_run[0]);
      assert (!in_run[0] || {1'b0, estimate_step} == index - run_first);
      for (int stage = 1; stage < 4; stage++) begin
        assert (estimate_valid_pipe[stage - 1] == in_run[stage]);
        assert (!in_run[stage] || estimate_odd_pipe[stage - 1] == odd_at[stage]);
      end
      assert (est_valid == in_run[4]);
      assert (!in_run[4] || est_odd == odd_at[4]);
      assert (even_before_core == (in_run[5] && !odd_at[5]));
      assert (even_before_back == even_before_core);
    end
  end

endmodule

bind cell_order_proof cell_order_induction u_induction (
  .rst_n               (rst_n),
  .estimate_lead       (12'(u_sweep_store.ESTIMATE_LEAD)),
  .index               (u_sweep_ctrl.index),
  .spaced              (u_sweep_ctrl.spaced),
  .decided             (u_sweep_ctrl.decided),
  .back_open           (u_sweep_ctrl.back_open),
  .cfg_ncells          (cfg_ncells),
  .next_ncells         (u_sweep_ctrl.next_ncells),
  .decision_pending    (decision_pending),
  .burst_done          (burst_done),
  .burst_e             (burst_e),
  .estimate_active     (u_sweep_store.estimate_active),
  .estimate_step       (u_sweep_store.estimate_step),
  .estimate_valid_pipe (u_sweep_store.estimate_valid_pipe),
  .estimate_odd_pipe   (u_sweep_store.estimate_odd_pipe),
  .est_valid           (est_valid),
  .est_odd             (est_odd),
  .even_before_core    (even_before_core),
  .even_before_back    (even_before_back)
);
