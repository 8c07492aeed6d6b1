module trial_chip (
  apb_penable,
  apb_psel,
  apb_pwrite,
  clk_core,
  echo_sweep,
  echo_valid,
  pclk,
  presetn,
  rst_core_n,
  scan_en,
  test_mode,
  apb_pready,
  apb_pslverr,
  video_sweep,
  video_valid,
  apb_paddr,
  apb_pwdata,
  echo_i,
  echo_q,
  scan_in,
  apb_prdata,
  scan_out,
  video_i,
  video_q,
  monitor_enable,
  monitor_reset_n,
  monitor_select,
  monitor_count,
  cross_w,
  cross_e,
  cross_n,
  cross_s
);

  // neighbours of the block, at its pins
  input apb_penable;
  input apb_psel;
  input apb_pwrite;
  input clk_core;
  input echo_sweep;
  input echo_valid;
  input pclk;
  input presetn;
  input rst_core_n;
  input scan_en;
  input test_mode;
  output apb_pready;
  output apb_pslverr;
  output video_sweep;
  output video_valid;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [15:0] echo_i;
  input [15:0] echo_q;
  input [7:0] scan_in;
  output [31:0] apb_prdata;
  output [7:0] scan_out;
  output [15:0] video_i;
  output [15:0] video_q;

  // process monitor
  input monitor_enable;
  input monitor_reset_n;
  input [2:0] monitor_select;
  output monitor_count;

  // chip buses across the block
  input [7:0] cross_w;
  output [7:0] cross_e;
  input [7:0] cross_n;
  output [7:0] cross_s;

  mti u_block (
    .apb_penable(apb_penable),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .clk_core(clk_core),
    .echo_sweep(echo_sweep),
    .echo_valid(echo_valid),
    .pclk(pclk),
    .presetn(presetn),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .video_sweep(video_sweep),
    .video_valid(video_valid),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .echo_i(echo_i),
    .echo_q(echo_q),
    .scan_in(scan_in),
    .apb_prdata(apb_prdata),
    .scan_out(scan_out),
    .video_i(video_i),
    .video_q(video_q)
  );

  trial_monitor u_monitor (
    .enable(monitor_enable),
    .reset_n(monitor_reset_n),
    .select(monitor_select),
    .count(monitor_count)
  );

  sg13g2_buf_4 u_cross_east_0 (.A(cross_w[0]), .X(cross_e[0]));
  sg13g2_buf_4 u_cross_east_1 (.A(cross_w[1]), .X(cross_e[1]));
  sg13g2_buf_4 u_cross_east_2 (.A(cross_w[2]), .X(cross_e[2]));
  sg13g2_buf_4 u_cross_east_3 (.A(cross_w[3]), .X(cross_e[3]));
  sg13g2_buf_4 u_cross_east_4 (.A(cross_w[4]), .X(cross_e[4]));
  sg13g2_buf_4 u_cross_east_5 (.A(cross_w[5]), .X(cross_e[5]));
  sg13g2_buf_4 u_cross_east_6 (.A(cross_w[6]), .X(cross_e[6]));
  sg13g2_buf_4 u_cross_east_7 (.A(cross_w[7]), .X(cross_e[7]));
  sg13g2_buf_4 u_cross_south_0 (.A(cross_n[0]), .X(cross_s[0]));
  sg13g2_buf_4 u_cross_south_1 (.A(cross_n[1]), .X(cross_s[1]));
  sg13g2_buf_4 u_cross_south_2 (.A(cross_n[2]), .X(cross_s[2]));
  sg13g2_buf_4 u_cross_south_3 (.A(cross_n[3]), .X(cross_s[3]));
  sg13g2_buf_4 u_cross_south_4 (.A(cross_n[4]), .X(cross_s[4]));
  sg13g2_buf_4 u_cross_south_5 (.A(cross_n[5]), .X(cross_s[5]));
  sg13g2_buf_4 u_cross_south_6 (.A(cross_n[6]), .X(cross_s[6]));
  sg13g2_buf_4 u_cross_south_7 (.A(cross_n[7]), .X(cross_s[7]));

endmodule
