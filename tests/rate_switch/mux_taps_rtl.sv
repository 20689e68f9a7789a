// Lane mux outputs in the partitions' RTL
module mux_taps (
  output logic [3:0] clock
);

  assign clock[0] = dut.u_lane0.u_clock_mux.lane_clock;
  assign clock[1] = dut.u_lane1.u_clock_mux.lane_clock;
  assign clock[2] = dut.u_lane2.u_clock_mux.lane_clock;
  assign clock[3] = dut.u_lane3.u_clock_mux.lane_clock;

endmodule
