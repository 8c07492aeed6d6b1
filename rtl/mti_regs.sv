module mti_regs (
  input  logic        pclk,
  input  logic        rst_n,

  // apb slave
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  // the phase of a transfer follows from PREADY, and bits 1:0 of the address and the unlisted
  // data bits are ignored by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // commit snapshot
  output logic        snap_pending,
  output logic [11:0] snap_ncells,
  output logic [16:0] snap_threshold,
  output logic [4:0]  snap_validate_n,
  output logic [4:0]  snap_fallback_e,
  output logic [7:0]  snap_smooth_k,
  output logic [1:0]  snap_avg_shift,
  output logic        snap_restart,
  input  logic        settings_take,
  input  logic        settings_busy,
  input  logic        core_in_reset,

  // status from the core
  input  logic        status_load,
  input  logic [15:0] status_sweeps,
  input  logic [15:0] status_missed,
  input  logic [15:0] status_early,
  input  logic [15:0] status_unready,
  input  logic [15:0] status_gap,
  input  logic [4:0]  status_e,
  input  logic [5:0]  status_mu,
  input  logic        status_fallback_used,
  input  logic [11:0] status_phasor_i,
  input  logic [11:0] status_phasor_q,
  input  logic        status_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4902;

  // word addresses
  localparam logic [9:0] ADDR_ID        = 10'd0;
  localparam logic [9:0] ADDR_CONTROL   = 10'd1;
  localparam logic [9:0] ADDR_NCELLS    = 10'd2;
  localparam logic [9:0] ADDR_THRESHOLD = 10'd3;
  localparam logic [9:0] ADDR_BURST     = 10'd4;
  localparam logic [9:0] ADDR_ESTIMATE  = 10'd5;
  localparam logic [9:0] ADDR_STATUS    = 10'd6;
  localparam logic [9:0] ADDR_SWEEPS    = 10'd7;
  localparam logic [9:0] ADDR_MISSED    = 10'd8;
  localparam logic [9:0] ADDR_EARLY     = 10'd9;
  localparam logic [9:0] ADDR_UNREADY   = 10'd10;
  localparam logic [9:0] ADDR_GAP       = 10'd11;
  localparam logic [9:0] ADDR_RANGE     = 10'd12;
  localparam logic [9:0] ADDR_PHASOR    = 10'd13;

  // reset values
  localparam logic [11:0] RESET_NCELLS     = 12'd2048;
  localparam logic [16:0] RESET_THRESHOLD  = 17'd4096;
  localparam logic [4:0]  RESET_VALIDATE_N = 5'd8;
  localparam logic [4:0]  RESET_FALLBACK_E = 5'd0;
  localparam logic [7:0]  RESET_SMOOTH_K   = 8'd224;
  localparam logic [1:0]  RESET_AVG_SHIFT  = 2'd2;

  logic [9:0]  word;
  logic        decode;
  logic        write;
  logic        unmapped;
  logic        read_only;
  logic        ncells_bad;
  logic        burst_bad;
  logic        error;
  logic        write_ok;
  logic        commit;
  logic [31:0] read_value;

  logic [11:0] master_ncells;
  logic [16:0] master_threshold;
  logic [4:0]  master_validate_n;
  logic [4:0]  master_fallback_e;
  logic [7:0]  master_smooth_k;
  logic [1:0]  master_avg_shift;
  logic        master_restart;

  logic [15:0] sweeps;
  logic [15:0] missed;
  logic [15:0] early;
  logic [15:0] unready;
  logic [15:0] gap;
  logic [4:0]  range_e;
  logic [5:0]  range_mu;
  logic        fallback_used;
  logic [11:0] phasor_i;
  logic [11:0] phasor_q;
  logic        core_ready;
  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;

  // decode
  // a transfer is decoded in its setup phase, or in its access phase when the setup phase fell in reset.
  assign word   = apb_paddr[11:2];
  assign decode = apb_psel & ~apb_pready;
  assign write  = decode & apb_pwrite;

  assign unmapped   = word > ADDR_PHASOR;
  assign read_only  = (word == ADDR_ID) | ((word >= ADDR_SWEEPS) & ~unmapped);
  assign ncells_bad = (apb_pwdata[11:0] == 12'd0) | apb_pwdata[0] | (apb_pwdata[11:0] > 12'd2048);
  assign burst_bad  = (apb_pwdata[4:0] == 5'd0) | (apb_pwdata[4:0] > 5'd16) | (apb_pwdata[12:8] > 5'd16);

  assign error = unmapped
               | (apb_pwrite & read_only)
               | (apb_pwrite & (word == ADDR_NCELLS) & ncells_bad)
               | (apb_pwrite & (word == ADDR_BURST) & burst_bad);

  assign write_ok = write & ~error;
  assign commit   = write_ok & (word == ADDR_CONTROL) & apb_pwdata[0];

  // read data
  // the status words read zero from the first cycle in which CORE_RESET reads 1, since the registers
  // behind them are cleared only at the edge after it.
  always_comb begin
    case (word)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONTROL:   read_value = {30'd0, master_restart, 1'b0};
      ADDR_NCELLS:    read_value = {20'd0, master_ncells};
      ADDR_THRESHOLD: read_value = {15'd0, master_threshold};
      ADDR_BURST:     read_value = {19'd0, master_fallback_e, 3'd0, master_validate_n};
      ADDR_ESTIMATE:  read_value = {22'd0, master_avg_shift, master_smooth_k};
      ADDR_STATUS:    read_value = {20'd0, sticky, 5'd0, core_ready & ~core_in_reset, snap_pending | settings_busy | core_in_reset, core_in_reset};
      ADDR_SWEEPS:    read_value = {16'd0, sweeps};
      ADDR_MISSED:    read_value = {16'd0, missed};
      ADDR_EARLY:     read_value = {16'd0, early};
      ADDR_UNREADY:   read_value = {16'd0, unready};
      ADDR_GAP:       read_value = {16'd0, gap};
      ADDR_RANGE:     read_value = {15'd0, fallback_used, 2'd0, range_mu, 3'd0, range_e};
      ADDR_PHASOR:    read_value = {4'd0, phasor_q, 4'd0, phasor_i};
      default:        read_value = 32'd0;
    endcase
    if (core_in_reset && word >= ADDR_SWEEPS) begin
      read_value = 32'd0;
    end
  end

  // apb response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= decode;
      if (decode) begin
        apb_pslverr <= error;
        apb_prdata  <= (apb_pwrite | error) ? 32'd0 : read_value;
      end
    end
  end

  // master copy
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      master_ncells     <= RESET_NCELLS;
      master_threshold  <= RESET_THRESHOLD;
      master_validate_n <= RESET_VALIDATE_N;
      master_fallback_e <= RESET_FALLBACK_E;
      master_smooth_k   <= RESET_SMOOTH_K;
      master_avg_shift  <= RESET_AVG_SHIFT;
      master_restart    <= 1'b0;
    end else if (write_ok) begin
      case (word)
        ADDR_CONTROL: begin
          master_restart <= apb_pwdata[1];
        end
        ADDR_NCELLS: begin
          master_ncells <= apb_pwdata[11:0];
        end
        ADDR_THRESHOLD: begin
          master_threshold <= apb_pwdata[16:0];
        end
        ADDR_BURST: begin
          master_validate_n <= apb_pwdata[4:0];
          master_fallback_e <= apb_pwdata[12:8];
        end
        ADDR_ESTIMATE: begin
          master_smooth_k  <= apb_pwdata[7:0];
          master_avg_shift <= apb_pwdata[9:8];
        end
        default: begin
        end
      endcase
    end
  end

  // commit snapshot
  // a restart that is still pending is ORed into the commit that replaces it, so it is never lost.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ncells     <= RESET_NCELLS;
      snap_threshold  <= RESET_THRESHOLD;
      snap_validate_n <= RESET_VALIDATE_N;
      snap_fallback_e <= RESET_FALLBACK_E;
      snap_smooth_k   <= RESET_SMOOTH_K;
      snap_avg_shift  <= RESET_AVG_SHIFT;
      snap_restart    <= 1'b0;
    end else if (commit) begin
      snap_ncells     <= master_ncells;
      snap_threshold  <= master_threshold;
      snap_validate_n <= master_validate_n;
      snap_fallback_e <= master_fallback_e;
      snap_smooth_k   <= master_smooth_k;
      snap_avg_shift  <= master_avg_shift;
      snap_restart    <= apb_pwdata[1] | (snap_restart & ~settings_take);
    end else if (settings_take) begin
      snap_restart <= 1'b0;
    end
  end

  // pending from reset, from each commit and again while the core is in reset
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pending <= 1'b1;
    end else begin
      snap_pending <= commit | core_in_reset | (snap_pending & ~settings_take);
    end
  end

  // status registers
  // they are cleared while the core is in reset, so that its cleared counters set no sticky bit.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps        <= 16'd0;
      missed        <= 16'd0;
      early         <= 16'd0;
      unready       <= 16'd0;
      gap           <= 16'd0;
      range_e       <= 5'd0;
      range_mu      <= 6'd0;
      fallback_used <= 1'b0;
      phasor_i      <= 12'd0;
      phasor_q      <= 12'd0;
      core_ready    <= 1'b0;
    end else if (core_in_reset) begin
      sweeps        <= 16'd0;
      missed        <= 16'd0;
      early         <= 16'd0;
      unready       <= 16'd0;
      gap           <= 16'd0;
      range_e       <= 5'd0;
      range_mu      <= 6'd0;
      fallback_used <= 1'b0;
      phasor_i      <= 12'd0;
      phasor_q      <= 12'd0;
      core_ready    <= 1'b0;
    end else if (status_load) begin
      sweeps        <= status_sweeps;
      missed        <= status_missed;
      early         <= status_early;
      unready       <= status_unready;
      gap           <= status_gap;
      range_e       <= status_e;
      range_mu      <= status_mu;
      fallback_used <= status_fallback_used;
      phasor_i      <= status_phasor_i;
      phasor_q      <= status_phasor_q;
      core_ready    <= status_ready;
    end
  end

  // sticky bits, a new event wins over a clear in the same cycle
  assign sticky_set[0] = status_load & ~core_in_reset & (status_missed != missed);
  assign sticky_set[1] = status_load & ~core_in_reset & (status_gap != gap);
  assign sticky_set[2] = status_load & ~core_in_reset & (status_early != early);
  assign sticky_set[3] = status_load & ~core_in_reset & (status_unready != unready);

  assign sticky_clear = (write_ok && word == ADDR_STATUS) ? apb_pwdata[11:8] : 4'd0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

endmodule
