name,figure,value
lane_rx,bench_sustained_gbps,39.813
lane_rx,cell_area_um2,3429.04
lane_rx,core_area_um2,6027.93
lane_rx,die_area_um2,6368.4
lane_rx,excepted_endpoints,15338
lane_rx,exceptions,16
lane_rx,hold_slack_ns,0.008636
lane_rx,max_delays_ns,7.215
lane_rx,period_ns,1
lane_rx,power_mw,3.52449
lane_rx,setup_slack_ns,0.182586
lane_rx,synth_cells,20271
lane_rx,timed_endpoints,28047
lane_rx,wire_length_um,112249
upstream_deframer,bench_sustained_gbps,39.813
upstream_deframer,cell_area_um2,26097.2
upstream_deframer,core_area_um2,91032.2
upstream_deframer,die_area_um2,92980.9
upstream_deframer,excepted_endpoints,33206
upstream_deframer,exceptions,17
upstream_deframer,hold_slack_ns,0.014518
upstream_deframer,max_delays_ns,30.075
upstream_deframer,period_ns,1
upstream_deframer,power_mw,152.551
upstream_deframer,setup_slack_ns,0.019572
upstream_deframer,synth_cells,132195
upstream_deframer,timed_endpoints,190809
upstream_deframer,wire_length_um,1.85524e+06
