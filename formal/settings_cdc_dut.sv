module settings_cdc_dut (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,

  output logic        pclk_rst_n,
  output logic        core_rst_n,
  output logic        commit,
  output logic [48:0] master,
  output logic        snap_pending,
  output logic [49:0] snap_settings,
  output logic        settings_take,
  output logic        settings_busy,
  output logic        set_arrive,
  output logic [49:0] set_settings,
  output logic [48:0] arrived
);

  logic        core_in_reset;
  logic        status_load;
  logic [11:0] snap_ncells;
  logic [16:0] snap_threshold;
  logic [4:0]  snap_validate_n;
  logic [4:0]  snap_fallback_e;
  logic [7:0]  snap_smooth_k;
  logic [1:0]  snap_avg_shift;
  logic        snap_restart;

  // resets as in mti
  mti_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  mti_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (pclk_rst_n)
  );

  // register file, status inputs unused
  mti_regs u_regs (
    .pclk                 (pclk),
    .rst_n                (pclk_rst_n),
    .apb_psel             (apb_psel),
    .apb_pwrite           (apb_pwrite),
    .apb_penable          (apb_penable),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (),
    .apb_pready           (),
    .apb_pslverr          (),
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
    .status_sweeps        (16'd0),
    .status_missed        (16'd0),
    .status_early         (16'd0),
    .status_unready       (16'd0),
    .status_gap           (16'd0),
    .status_e             (5'd0),
    .status_mu            (6'd0),
    .status_fallback_used (1'b0),
    .status_phasor_i      (12'd0),
    .status_phasor_q      (12'd0),
    .status_ready         (1'b0)
  );

  assign snap_settings = {snap_ncells, snap_threshold, snap_validate_n, snap_fallback_e,
                          snap_smooth_k, snap_avg_shift, snap_restart};

  mti_settings_cdc #(
    .SETTINGS_WIDTH (50),
    .STATUS_WIDTH   (1)
  ) u_settings_cdc (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .snap_pending  (snap_pending),
    .snap_settings (snap_settings),
    .settings_take (settings_take),
    .settings_busy (settings_busy),
    .core_in_reset (core_in_reset),
    .status_load   (status_load),
    .status_held   (),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .set_arrive    (set_arrive),
    .set_settings  (set_settings),
    .status_live   (1'b0)
  );

  // sweep control for its arrived bank, no echo and no burst
  mti_sweep_ctrl u_sweep_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_enable          (1'b0),
    .x_valid              (1'b0),
    .x_sweep              (1'b0),
    .set_arrive           (set_arrive),
    .set_ncells           (set_settings[49:38]),
    .set_threshold        (set_settings[37:21]),
    .set_validate_n       (set_settings[20:16]),
    .set_fallback_e       (set_settings[15:11]),
    .set_smooth_k         (set_settings[10:3]),
    .set_avg_shift        (set_settings[2:1]),
    .set_restart          (set_settings[0]),
    .burst_done           (1'b0),
    .burst_missed         (1'b0),
    .burst_e              (5'd0),
    .burst_mu             (6'd0),
    .burst_phasor_done    (1'b0),
    .burst_phasor_i       (12'd0),
    .burst_phasor_q       (12'd0),
    .sweep_start          (),
    .sample_index         (),
    .cfg_ncells           (),
    .cfg_threshold        (),
    .cfg_validate_n       (),
    .cfg_fallback_e       (),
    .cfg_smooth_k         (),
    .cfg_avg_shift        (),
    .history_ok           (),
    .take_unaveraged      (),
    .bank_write           (),
    .bank_prior1          (),
    .bank_prior2          (),
    .fe_clk_en            (),
    .be_clk_en            (),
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

  // internal registers that the harness compares
  assign commit  = u_regs.commit;
  assign master  = {u_regs.master_ncells, u_regs.master_threshold, u_regs.master_validate_n,
                    u_regs.master_fallback_e, u_regs.master_smooth_k, u_regs.master_avg_shift};
  assign arrived = {u_sweep_ctrl.next_ncells, u_sweep_ctrl.next_threshold, u_sweep_ctrl.next_validate_n,
                    u_sweep_ctrl.next_fallback_e, u_sweep_ctrl.next_smooth_k, u_sweep_ctrl.next_avg_shift};

endmodule
