module mti #(
  parameter int CORDIC_STAGES = 10
) (
  // core clock and echo in, west
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        echo_valid,
  input  logic        echo_sweep,
  input  logic [15:0] echo_i,
  input  logic [15:0] echo_q,

  // video out, east
  output logic        video_valid,
  output logic        video_sweep,
  output logic [15:0] video_i,
  output logic [15:0] video_q,

  // control, north
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test, south
  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int SETTINGS_WIDTH = 50;
  localparam int STATUS_WIDTH   = 117;

  logic        rst_n;
  logic        pclk_rst_n;
  logic        clk_front;
  logic        clk_back;

  logic        x_valid;
  logic        x_sweep;
  logic [15:0] x_i;
  logic [15:0] x_q;

  logic        sweep_start;
  logic [11:0] sample_index;
  logic [11:0] cfg_ncells;
  logic [16:0] cfg_threshold;
  logic [4:0]  cfg_validate_n;
  logic [4:0]  cfg_fallback_e;
  logic [7:0]  cfg_smooth_k;
  logic [1:0]  cfg_avg_shift;
  logic        history_ok;
  logic        take_unaveraged;
  logic [1:0]  bank_write;
  logic [1:0]  bank_prior1;
  logic [1:0]  bank_prior2;
  logic        fe_clk_en;
  logic        be_clk_en;

  logic        burst_done;
  logic        burst_missed;
  logic [4:0]  burst_e;
  logic [5:0]  burst_mu;
  logic        burst_phasor_done;
  logic [11:0] burst_phasor_i;
  logic [11:0] burst_phasor_q;

  logic        cell_valid;
  logic        cell_first;
  logic [15:0] cell_i;
  logic [15:0] cell_q;

  logic        est_valid;
  logic        est_restart;
  logic        est_unaveraged;
  logic        est_odd;
  logic [15:0] est_p1_i;
  logic [15:0] est_p1_q;
  logic [15:0] est_p2_i;
  logic [15:0] est_p2_q;
  logic [15:0] canc_p1_i;
  logic [15:0] canc_p1_q;
  logic [15:0] canc_p2_i;
  logic [15:0] canc_p2_q;
  logic        direct_valid;
  logic        direct_first;
  logic [15:0] direct_i;
  logic [15:0] direct_q;
  logic [15:0] phase;

  logic        snap_pending;
  logic [11:0] snap_ncells;
  logic [16:0] snap_threshold;
  logic [4:0]  snap_validate_n;
  logic [4:0]  snap_fallback_e;
  logic [7:0]  snap_smooth_k;
  logic [1:0]  snap_avg_shift;
  logic        snap_restart;
  logic        settings_take;
  logic        settings_busy;
  logic        core_in_reset;

  logic        set_arrive;
  logic [11:0] set_ncells;
  logic [16:0] set_threshold;
  logic [4:0]  set_validate_n;
  logic [4:0]  set_fallback_e;
  logic [7:0]  set_smooth_k;
  logic [1:0]  set_avg_shift;
  logic        set_restart;

  logic        ready;
  logic [15:0] status_sweeps;
  logic [15:0] status_missed;
  logic [15:0] status_early;
  logic [15:0] status_unready;
  logic [15:0] status_gap;
  logic [4:0]  status_e;
  logic [5:0]  status_mu;
  logic        status_fallback_used;
  logic [11:0] status_phasor_i;
  logic [11:0] status_phasor_q;

  logic        status_load;
  logic        held_ready;
  logic [15:0] held_sweeps;
  logic [15:0] held_missed;
  logic [15:0] held_early;
  logic [15:0] held_unready;
  logic [15:0] held_gap;
  logic [4:0]  held_e;
  logic [5:0]  held_mu;
  logic        held_fallback_used;
  logic [11:0] held_phasor_i;
  logic [11:0] held_phasor_q;

  logic [SETTINGS_WIDTH-1:0] snap_settings;
  logic [SETTINGS_WIDTH-1:0] set_settings;
  logic [STATUS_WIDTH-1:0]   status_live;
  logic [STATUS_WIDTH-1:0]   status_held;

  assign scan_out = 8'd0;

  // resets
  mti_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  mti_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  // unit clock gates
  mti_clock_gate u_gate_front (
    .clk         (clk_core),
    .enable      (fe_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  mti_clock_gate u_gate_back (
    .clk         (clk_core),
    .enable      (be_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_back)
  );

  // front end
  mti_echo_in u_echo_in (
    .clk        (clk_core),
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

  mti_burst u_burst (
    .clk               (clk_front),
    .rst_n             (rst_n),
    .x_i               (x_i),
    .x_q               (x_q),
    .sweep_start       (sweep_start),
    .cfg_threshold     (cfg_threshold),
    .cfg_validate_n    (cfg_validate_n),
    .cfg_fallback_e    (cfg_fallback_e),
    .burst_done        (burst_done),
    .burst_missed      (burst_missed),
    .burst_e           (burst_e),
    .burst_mu          (burst_mu),
    .burst_phasor_done (burst_phasor_done),
    .burst_phasor_i    (burst_phasor_i),
    .burst_phasor_q    (burst_phasor_q)
  );

  mti_align u_align (
    .clk            (clk_front),
    .rst_n          (rst_n),
    .x_i            (x_i),
    .x_q            (x_q),
    .sweep_start    (sweep_start),
    .sample_index   (sample_index),
    .cfg_ncells     (cfg_ncells),
    .burst_e        (burst_e),
    .burst_mu       (burst_mu),
    .burst_phasor_i (burst_phasor_i),
    .burst_phasor_q (burst_phasor_q),
    .cell_valid     (cell_valid),
    .cell_first     (cell_first),
    .cell_i         (cell_i),
    .cell_q         (cell_q)
  );

  // back end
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
    .est_restart  (est_restart),
    .est_unaveraged (est_unaveraged),
    .est_odd      (est_odd),
    .est_p1_i     (est_p1_i),
    .est_p1_q     (est_p1_q),
    .est_p2_i     (est_p2_i),
    .est_p2_q     (est_p2_q),
    .canc_p1_i    (canc_p1_i),
    .canc_p1_q    (canc_p1_q),
    .canc_p2_i    (canc_p2_i),
    .canc_p2_q    (canc_p2_q),
    .direct_valid (direct_valid),
    .direct_first (direct_first),
    .direct_i     (direct_i),
    .direct_q     (direct_q)
  );

  mti_estimate #(
    .CORDIC_STAGES (CORDIC_STAGES)
  ) u_estimate (
    .clk             (clk_back),
    .rst_n           (rst_n),
    .est_valid       (est_valid),
    .est_restart     (est_restart),
    .est_unaveraged  (est_unaveraged),
    .est_odd         (est_odd),
    .est_p1_i        (est_p1_i),
    .est_p1_q        (est_p1_q),
    .est_p2_i        (est_p2_i),
    .est_p2_q        (est_p2_q),
    .cfg_smooth_k    (cfg_smooth_k),
    .cfg_avg_shift   (cfg_avg_shift),
    .take_unaveraged (take_unaveraged),
    .history_ok      (history_ok),
    .burst_missed    (burst_missed),
    .phase           (phase)
  );

  mti_cancel #(
    .CORDIC_STAGES (CORDIC_STAGES)
  ) u_cancel (
    .clk          (clk_back),
    .rst_n        (rst_n),
    .canc_p1_i    (canc_p1_i),
    .canc_p1_q    (canc_p1_q),
    .canc_p2_i    (canc_p2_i),
    .canc_p2_q    (canc_p2_q),
    .phase        (phase),
    .direct_valid (direct_valid),
    .direct_first (direct_first),
    .direct_i     (direct_i),
    .direct_q     (direct_q),
    .history_ok   (history_ok),
    .burst_missed (burst_missed),
    .video_valid  (video_valid),
    .video_sweep  (video_sweep),
    .video_i      (video_i),
    .video_q      (video_q)
  );

  // sweep control
  mti_sweep_ctrl u_sweep_ctrl (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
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
    .cfg_threshold        (cfg_threshold),
    .cfg_validate_n       (cfg_validate_n),
    .cfg_fallback_e       (cfg_fallback_e),
    .cfg_smooth_k         (cfg_smooth_k),
    .cfg_avg_shift        (cfg_avg_shift),
    .history_ok           (history_ok),
    .take_unaveraged      (take_unaveraged),
    .bank_write           (bank_write),
    .bank_prior1          (bank_prior1),
    .bank_prior2          (bank_prior2),
    .fe_clk_en            (fe_clk_en),
    .be_clk_en            (be_clk_en),
    .ready                (ready),
    .status_sweeps        (status_sweeps),
    .status_missed        (status_missed),
    .status_early         (status_early),
    .status_unready       (status_unready),
    .status_gap           (status_gap),
    .status_e             (status_e),
    .status_mu            (status_mu),
    .status_fallback_used (status_fallback_used),
    .status_phasor_i      (status_phasor_i),
    .status_phasor_q      (status_phasor_q)
  );

  // register file and crossings
  assign snap_settings = {snap_ncells, snap_threshold, snap_validate_n, snap_fallback_e,
                          snap_smooth_k, snap_avg_shift, snap_restart};

  assign {set_ncells, set_threshold, set_validate_n, set_fallback_e,
          set_smooth_k, set_avg_shift, set_restart} = set_settings;

  assign status_live = {status_sweeps, status_missed, status_early, status_unready, status_gap,
                        status_e, status_mu, status_fallback_used, status_phasor_i, status_phasor_q,
                        ready};

  assign {held_sweeps, held_missed, held_early, held_unready, held_gap,
          held_e, held_mu, held_fallback_used, held_phasor_i, held_phasor_q,
          held_ready} = status_held;

  mti_regs u_regs (
    .pclk                 (pclk),
    .rst_n                (pclk_rst_n),
    .apb_psel             (apb_psel),
    .apb_pwrite           (apb_pwrite),
    .apb_penable          (apb_penable),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .snap_pending         (snap_pending),
    .snap_ncells          (snap_ncells),
    .snap_threshold       (snap_threshold),
    .snap_validate_n      (snap_validate_n),
    .snap_fallback_e      (snap_fallback_e),
    .snap_smooth_k        (snap_smooth_k),
    .snap_avg_shift       (snap_avg_shift),
    .snap_restart         (snap_restart),
    .settings_take        (settings_take),
    .settings_busy        (settings_busy),
    .core_in_reset        (core_in_reset),
    .status_load          (status_load),
    .status_sweeps        (held_sweeps),
    .status_missed        (held_missed),
    .status_early         (held_early),
    .status_unready       (held_unready),
    .status_gap           (held_gap),
    .status_e             (held_e),
    .status_mu            (held_mu),
    .status_fallback_used (held_fallback_used),
    .status_phasor_i      (held_phasor_i),
    .status_phasor_q      (held_phasor_q),
    .status_ready         (held_ready)
  );

  mti_settings_cdc #(
    .SETTINGS_WIDTH (SETTINGS_WIDTH),
    .STATUS_WIDTH   (STATUS_WIDTH)
  ) u_settings_cdc (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .snap_pending  (snap_pending),
    .snap_settings (snap_settings),
    .settings_take (settings_take),
    .settings_busy (settings_busy),
    .core_in_reset (core_in_reset),
    .status_load   (status_load),
    .status_held   (status_held),
    .clk_core      (clk_core),
    .core_rst_n    (rst_n),
    .set_arrive    (set_arrive),
    .set_settings  (set_settings),
    .status_live   (status_live)
  );

endmodule
