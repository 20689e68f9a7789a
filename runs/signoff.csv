name,figure,value
lane_rx,bench_sustained_gbps,39.813
lane_rx,cell_area_um2,3439.38
lane_rx,core_area_um2,6027.93
lane_rx,die_area_um2,6368.4
lane_rx,excepted_endpoints,15332
lane_rx,exceptions,16
lane_rx,hold_slack_ns,0.010228
lane_rx,max_delays_ns,7.215
lane_rx,period_ns,1
lane_rx,power_mw,3.4824
lane_rx,setup_slack_ns,0.158911
lane_rx,synth_cells,20193
lane_rx,timed_endpoints,28040
lane_rx,wire_length_um,116988
upstream_deframer,bench_sustained_gbps,39.813
upstream_deframer,cell_area_um2,22181.9
upstream_deframer,core_area_um2,91032.2
upstream_deframer,die_area_um2,92980.9
upstream_deframer,excepted_endpoints,33206
upstream_deframer,exceptions,17
upstream_deframer,hold_slack_ns,0.014203
upstream_deframer,max_delays_ns,30.075
upstream_deframer,period_ns,1
upstream_deframer,power_mw,143.244
upstream_deframer,setup_slack_ns,0.029721
upstream_deframer,synth_cells,112373
upstream_deframer,timed_endpoints,163516
upstream_deframer,wire_length_um,1.61974e+06
