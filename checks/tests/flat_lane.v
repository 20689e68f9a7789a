// Small lane partition for the checks' own tests: a lane clock mux in the partition's names,
// its enable flop ahead of it, three registers behind it, a delimiter setting register and two
// on core_clk
module lane_rx (core_clk, lane_hi, lane_lo, scan_clk, scan_mode, enable_hi, enable_lo, phy_data, cfg_delimiter, core_data);
  input core_clk;
  input lane_hi;
  input lane_lo;
  input scan_clk;
  input scan_mode;
  input enable_hi;
  input enable_lo;
  input phy_data;
  input cfg_delimiter;
  output core_data;

  wire enable_hi_q;
  wire gated_hi;
  wire gated_lo;
  wire lane_or;
  wire scan_mode_n;
  wire lane_clock;
  wire word_q;
  wire word_n;
  wire stage_q;
  wire stage_n;
  wire held_q;
  wire core_q;
  wire setting_q;

  DFFLQNx1_ASAP7_75t_R \u_clock_mux.enable_hi  (.CLK(lane_hi), .D(enable_hi), .QN(enable_hi_q));
  ICGx1_ASAP7_75t_R \u_clock_mux.u_gate_hi.u_cell  (.CLK(lane_hi), .ENA(enable_hi_q), .SE(scan_mode), .GCLK(gated_hi));
  ICGx1_ASAP7_75t_R \u_clock_mux.u_gate_lo.u_cell  (.CLK(lane_lo), .ENA(enable_lo), .SE(scan_mode), .GCLK(gated_lo));
  OR2x2_ASAP7_75t_R \u_clock_mux.u_or.u_cell  (.A(gated_hi), .B(gated_lo), .Y(lane_or));
  INVx2_ASAP7_75t_R \u_clock_mux.u_scan_mux.u_select_inv  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clock_mux.u_scan_mux.u_cell  (.A1(lane_or), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(lane_clock));

  DFFHQNx1_ASAP7_75t_R \word  (.CLK(lane_clock), .D(phy_data), .QN(word_q));
  INVx2_ASAP7_75t_R \word_inv  (.A(word_q), .Y(word_n));
  DFFHQNx1_ASAP7_75t_R \stage  (.CLK(lane_clock), .D(word_n), .QN(stage_q));
  INVx2_ASAP7_75t_R \stage_inv  (.A(stage_q), .Y(stage_n));
  DFFHQNx1_ASAP7_75t_R \setting  (.CLK(lane_clock), .D(cfg_delimiter), .QN(setting_q));
  DFFHQNx1_ASAP7_75t_R \held  (.CLK(lane_clock), .D(stage_n), .QN(held_q));
  DFFHQNx1_ASAP7_75t_R \core_sample  (.CLK(core_clk), .D(held_q), .QN(core_q));
  DFFHQNx1_ASAP7_75t_R \core_data_reg  (.CLK(core_clk), .D(core_q), .QN(core_data));
endmodule
