// Lane mux outputs in the partitions' netlists: the scan mux cell after the OR
module mux_taps (
  output logic [3:0] clock
);

  assign clock[0] = dut.u_lane0.\u_clock_mux.u_scan_mux.u_cell .Y;
  assign clock[1] = dut.u_lane1.\u_clock_mux.u_scan_mux.u_cell .Y;
  assign clock[2] = dut.u_lane2.\u_clock_mux.u_scan_mux.u_cell .Y;
  assign clock[3] = dut.u_lane3.\u_clock_mux.u_scan_mux.u_cell .Y;

endmodule
