// the settings crossing of the previous release, whose load enables are combinational ANDs of flops, kept as a test input
module mti_settings_cdc #(
  parameter int SETTINGS_WIDTH = 50,
  parameter int STATUS_WIDTH   = 117
) (
  // pclk side
  input  logic                      pclk,
  // each reset is also carried to the other clock as a level
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      pclk_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      snap_pending,
  input  logic [SETTINGS_WIDTH-1:0] snap_settings,
  output logic                      settings_take,
  output logic                      settings_busy,
  output logic                      core_in_reset,
  output logic                      status_load,
  output logic [STATUS_WIDTH-1:0]   status_held,

  // clk_core side
  input  logic                      clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic                      set_arrive,
  output logic [SETTINGS_WIDTH-1:0] set_settings,
  input  logic [STATUS_WIDTH-1:0]   status_live
);

  logic                      core_running;
  logic                      pclk_running;

  logic                      settings_req;
  logic                      settings_req_seen;
  logic                      settings_ack;
  logic                      settings_ack_seen;
  logic [SETTINGS_WIDTH-1:0] transfer;

  logic                      status_req;
  logic                      status_req_seen;
  logic                      status_ack;
  logic                      status_ack_seen;
  logic                      status_idle;
  logic [STATUS_WIDTH-1:0]   status_snapshot;

  // each reset level as seen from the other clock
  // both synchronizers read 0 while their own domain is in reset, so each side takes the other as
  // in reset until it has seen it running.
  mti_sync u_core_level (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  mti_sync u_pclk_level (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (pclk_rst_n),
    .q     (pclk_running)
  );

  assign core_in_reset = ~core_running;

  // settings request, pclk side
  assign settings_take = snap_pending & ~settings_req & ~settings_ack_seen & core_running;
  assign settings_busy = settings_req | settings_ack_seen;

  mti_sync u_settings_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (settings_ack),
    .q     (settings_ack_seen)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      settings_req <= 1'b0;
    end else if (!core_running) begin
      settings_req <= 1'b0;
    end else if (settings_take) begin
      settings_req <= 1'b1;
    end else if (settings_ack_seen) begin
      settings_req <= 1'b0;
    end
  end

  // the transfer register has no reset. It changes only while the handshake is idle, and a reset
  // of either side must not disturb it while the core may be sampling it.
  always_ff @(posedge pclk) begin
    if (settings_take) begin
      transfer <= snap_settings;
    end
  end

  // settings acknowledge, core side
  mti_sync u_settings_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (settings_req),
    .q     (settings_req_seen)
  );

  assign set_arrive   = settings_req_seen & ~settings_ack & pclk_running;
  assign set_settings = transfer;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_ack <= 1'b0;
    end else begin
      settings_ack <= settings_req_seen & pclk_running;
    end
  end

  // status request, core side
  assign status_idle = ~status_req & ~status_ack_seen & pclk_running;

  mti_sync u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (!pclk_running) begin
      status_req <= 1'b0;
    end else if (status_idle) begin
      status_req <= 1'b1;
    end else if (status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // no reset, held steady by the handshake like the transfer register
  always_ff @(posedge clk_core) begin
    if (status_idle) begin
      status_snapshot <= status_live;
    end
  end

  // status acknowledge, pclk side
  mti_sync u_status_req_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  assign status_load = status_req_seen & ~status_ack & core_running;
  assign status_held = status_snapshot;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen & core_running;
    end
  end

endmodule
