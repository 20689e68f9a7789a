// Small top for the checks' own tests: a core clock buffer, two top registers and one partition
module upstream_deframer (core_clk, lane_hi0, lane_lo0, scan_clk, scan_mode, enable_hi, enable_lo, phy0_data, egr_data);
  input core_clk;
  input lane_hi0;
  input lane_lo0;
  input scan_clk;
  input scan_mode;
  input enable_hi;
  input enable_lo;
  input phy0_data;
  output egr_data;

  wire core_buffered;
  wire lane_data;
  wire top_q;

  BUFx4_ASAP7_75t_R \core_root  (.A(core_clk), .Y(core_buffered));
  lane_rx u_lane0 (.core_clk(core_buffered), .lane_hi(lane_hi0), .lane_lo(lane_lo0), .scan_clk(scan_clk),
    .scan_mode(scan_mode), .enable_hi(enable_hi), .enable_lo(enable_lo), .phy_data(phy0_data),
    .cfg_delimiter(enable_lo), .core_data(lane_data));
  DFFHQNx1_ASAP7_75t_R \top_stage  (.CLK(core_buffered), .D(lane_data), .QN(top_q));
  DFFHQNx1_ASAP7_75t_R \top_egress  (.CLK(core_buffered), .D(top_q), .QN(egr_data));
endmodule
