module settings_cdc_proof #(
  parameter int PART = 0
) (
  input logic        pclk,
  input logic        clk_core,
  input logic        presetn,
  input logic        rst_core_n,
  input logic        apb_psel,
  input logic        apb_pwrite,
  input logic        apb_penable,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata
);

  // a clock holds its level for at most HOLD steps, so its rising edges are 2 to 2 * HOLD steps apart
  localparam int HOLD   = 3;
  localparam int PERIOD = 2 * HOLD;

  // The specification's bound for a commit, one round trip of 8 core and 8 pclk cycles and then
  // 4 core cycles to the arrival, all at the longest period. The crossing delay D is zero here.
  localparam int QUIET = (8 + 8 + 4) * PERIOD;

  localparam int SETS     = 0;
  localparam int DELIVERY = 1;
  localparam int REACH    = 2;

  localparam logic [48:0] RESET_SET = {12'd2048, 17'd4096, 5'd8, 5'd0, 8'd224, 2'd2};

  logic        pclk_rst_n;
  logic        core_rst_n;
  logic        commit;
  logic [48:0] master;
  logic        snap_pending;
  logic [49:0] snap_settings;
  logic        settings_take;
  logic        settings_busy;
  logic        set_arrive;
  logic [49:0] set_settings;
  logic [48:0] arrived;

  settings_cdc_dut u_dut (
    .pclk          (pclk),
    .presetn       (presetn),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_penable   (apb_penable),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .pclk_rst_n    (pclk_rst_n),
    .core_rst_n    (core_rst_n),
    .commit        (commit),
    .master        (master),
    .snap_pending  (snap_pending),
    .snap_settings (snap_settings),
    .settings_take (settings_take),
    .settings_busy (settings_busy),
    .set_arrive    (set_arrive),
    .set_settings  (set_settings),
    .arrived       (arrived)
  );

  // values of the step before
  logic        pclk_before;
  logic        core_before;
  logic        presetn_before;
  logic        rst_core_before;
  logic        pclk_rst_before;
  logic        core_rst_before;
  logic        commit_before;
  logic        restart_before;
  logic [48:0] master_before;
  logic        take_before;
  logic        arrive_before;
  logic [49:0] settings_before;

  // the step before the first is taken as in reset and idle
  initial begin
    presetn_before  = 0;
    rst_core_before = 0;
    pclk_rst_before = 0;
    core_rst_before = 0;
    commit_before   = 0;
    take_before     = 0;
    arrive_before   = 0;
  end

  always @($global_clock) begin
    pclk_before     <= pclk;
    core_before     <= clk_core;
    presetn_before  <= presetn;
    rst_core_before <= rst_core_n;
    pclk_rst_before <= pclk_rst_n;
    core_rst_before <= core_rst_n;
    commit_before   <= commit;
    restart_before  <= apb_pwdata[1];
    master_before   <= master;
    take_before     <= settings_take;
    arrive_before   <= set_arrive;
    settings_before <= set_settings;
  end

  logic pclk_edge;
  logic core_edge;

  assign pclk_edge = pclk & ~pclk_before;
  assign core_edge = clk_core & ~core_before;

  // clock levels
  logic [2:0] pclk_steady;
  logic [2:0] core_steady;
  logic [2:0] pclk_steady_now;
  logic [2:0] core_steady_now;

  assign pclk_steady_now = (pclk == pclk_before) ? pclk_steady + 3'd1 : 3'd1;
  assign core_steady_now = (clk_core == core_before) ? core_steady + 3'd1 : 3'd1;

  initial begin
    pclk_steady = 0;
    core_steady = 0;
  end

  always @($global_clock) begin
    pclk_steady <= pclk_steady_now;
    core_steady <= core_steady_now;
  end

  // both clocks are free-running, and a ratio of up to 3 either way holds 100 MHz against 40 MHz
  always_comb begin
    assume (pclk_steady_now <= HOLD);
    assume (core_steady_now <= HOLD);
  end

  // clock edges while a reset pin is low
  logic [3:0] core_pin_core_edges;
  logic [2:0] core_pin_pclk_edges;
  logic [2:0] apb_pin_core_edges;
  logic [1:0] apb_pin_pclk_edges;

  initial begin
    core_pin_core_edges = 0;
    core_pin_pclk_edges = 0;
    apb_pin_core_edges  = 0;
    apb_pin_pclk_edges  = 0;
  end

  always @($global_clock) begin
    if (rst_core_n) begin
      core_pin_core_edges <= 0;
      core_pin_pclk_edges <= 0;
    end else begin
      core_pin_core_edges <= core_pin_core_edges + (core_edge && core_pin_core_edges != 4'd15);
      core_pin_pclk_edges <= core_pin_pclk_edges + (pclk_edge && core_pin_pclk_edges != 3'd7);
    end
    if (presetn) begin
      apb_pin_core_edges <= 0;
      apb_pin_pclk_edges <= 0;
    end else begin
      apb_pin_core_edges <= apb_pin_core_edges + (core_edge && apb_pin_core_edges != 3'd7);
      apb_pin_pclk_edges <= apb_pin_pclk_edges + (pclk_edge && apb_pin_pclk_edges != 2'd3);
    end
  end

  // the chip asserts both resets at power-up
  initial assume (!presetn && !rst_core_n);

  // the interface requires the specification's minimum lengths, 120 ns (12 core and 4.8 pclk cycles)
  // for rst_core_n and 50 ns (5 core and 2 pclk cycles) for presetn
  always_comb begin
    if (rst_core_n && !rst_core_before) begin
      assume (core_pin_core_edges >= 12 && core_pin_pclk_edges >= 4);
    end
    if (presetn && !presetn_before) begin
      assume (apb_pin_core_edges >= 5 && apb_pin_pclk_edges >= 2);
    end
  end

  // expected commit snapshot, the set last taken and the set last received
  logic [48:0] committed;
  logic        owed;
  logic [49:0] taken;
  logic [49:0] received;
  logic [49:0] sampled;

  logic [48:0] committed_now;
  logic        owed_now;
  logic [49:0] taken_now;
  logic [49:0] received_now;
  logic [49:0] sampled_now;

  // an edge in the step in which a reset ends leaves the flops in reset, as in the design
  always_comb begin
    committed_now = committed;
    owed_now      = owed;
    if (!pclk_rst_n) begin
      committed_now = RESET_SET;
      owed_now      = 1'b0;
    end else if (pclk_edge && pclk_rst_before) begin
      if (commit_before) begin
        committed_now = master_before;
        owed_now      = restart_before | (owed & ~take_before);
      end else if (take_before) begin
        owed_now      = 1'b0;
      end
    end
  end

  assign taken_now = (pclk_edge && take_before) ? {committed, owed} : taken;

  logic arrival;

  assign arrival = core_edge && core_rst_before && core_rst_n && arrive_before;

  always_comb begin
    received_now = received;
    if (!core_rst_n) begin
      received_now = {RESET_SET, 1'b0};
    end else if (arrival) begin
      received_now = settings_before;
    end
  end

  assign sampled_now = core_edge ? settings_before : sampled;

  always @($global_clock) begin
    committed <= committed_now;
    owed      <= owed_now;
    taken     <= taken_now;
    received  <= received_now;
    sampled   <= sampled_now;
  end

  // a take since the last commit, and an arrival since that take and since the last core reset
  logic take_fresh;
  logic arrival_fresh;
  logic take_fresh_now;
  logic arrival_fresh_now;

  always_comb begin
    take_fresh_now = take_fresh;
    if (!pclk_rst_n) begin
      take_fresh_now = 1'b0;
    end else if (pclk_edge && pclk_rst_before) begin
      if (commit_before) begin
        take_fresh_now = 1'b0;
      end else if (take_before) begin
        take_fresh_now = 1'b1;
      end
    end
  end

  // an arrival in the step of a take carries the set of the take before
  always_comb begin
    arrival_fresh_now = arrival_fresh;
    if (!core_rst_n || (pclk_edge && take_before)) begin
      arrival_fresh_now = 1'b0;
    end else if (arrival) begin
      arrival_fresh_now = 1'b1;
    end
  end

  always @($global_clock) begin
    take_fresh    <= take_fresh_now;
    arrival_fresh <= arrival_fresh_now;
  end

  // steps since the last commit or reset
  logic [7:0] quiet;
  logic [7:0] quiet_now;
  logic       disturbed;

  assign disturbed = !presetn || !rst_core_n || !pclk_rst_n || !core_rst_n
                   || (pclk_edge && pclk_rst_before && commit_before);
  assign quiet_now = disturbed ? 8'd0 : (quiet == QUIET) ? quiet : quiet + 8'd1;

  initial quiet = 0;

  always @($global_clock) begin
    quiet <= quiet_now;
  end

  // cases to be reached, for the cover task
  logic busy_before;
  logic raced;
  logic core_cut;
  logic apb_cut;

  initial begin
    busy_before = 0;
    raced       = 0;
    core_cut    = 0;
    apb_cut     = 0;
  end

  always @($global_clock) begin
    busy_before <= settings_busy;
    raced       <= raced | (pclk_edge && pclk_rst_before && commit_before && take_before);
    core_cut    <= core_cut | (!rst_core_n && rst_core_before && settings_busy);
    apb_cut     <= apb_cut | (!presetn && presetn_before && busy_before);
  end

  always_comb begin
    if (PART == REACH) begin
      restart_arrives: cover (arrival && settings_before[0]);
      raced_commit_follows: cover (arrival && raced && take_fresh);
      resent_after_core_reset: cover (arrival && core_cut);
      arrives_in_pclk_reset: cover (arrival && !pclk_rst_n);
      reset_set_after_pclk_reset: cover (arrival && apb_cut && pclk_rst_n && take_fresh);
    end
  end

  always_comb begin
    if (PART == SETS) begin
      // the commit snapshot is the master copy of the last commit, with every restart not yet taken
      snapshot_committed: assert (snap_settings == {committed_now, owed_now});

      // the core takes the whole set of the last take, held since its previous edge, once, and keeps it
      if (arrival) begin
        arrival_whole: assert (settings_before == taken);
        arrival_steady: assert (settings_before == sampled);
        arrival_once: assert (!arrival_fresh);
      end
      arrived_kept: assert (arrived == received_now[49:1]);
    end else if (PART == DELIVERY && quiet_now == QUIET) begin
      // the set of the last commit has been taken and has reached the core, and nothing is left to send
      last_taken: assert (take_fresh_now);
      last_arrived: assert (arrival_fresh_now);
      none_pending: assert (!snap_pending);
    end
  end

endmodule
