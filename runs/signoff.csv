name,figure,value
lane_rx,bench_sustained_gbps,39.813
lane_rx,cell_area_um2,3414.48
lane_rx,core_area_um2,6027.93
lane_rx,die_area_um2,6368.4
lane_rx,excepted_endpoints,15082
lane_rx,exceptions,17
lane_rx,hold_slack_ns,0.008277
lane_rx,max_delays_ns,19.665
lane_rx,period_ns,1
lane_rx,power_mw,3.51347
lane_rx,setup_slack_ns,0.127745
lane_rx,synth_cells,19797
lane_rx,timed_endpoints,27851
lane_rx,wire_length_um,114684
upstream_deframer,bench_sustained_gbps,39.813
upstream_deframer,cell_area_um2,21426.8
upstream_deframer,core_area_um2,91032.2
upstream_deframer,die_area_um2,92980.9
upstream_deframer,excepted_endpoints,33260
upstream_deframer,exceptions,18
upstream_deframer,hold_slack_ns,0.014638
upstream_deframer,max_delays_ns,42.505
upstream_deframer,period_ns,1
upstream_deframer,power_mw,141.392
upstream_deframer,setup_slack_ns,0.038651
upstream_deframer,synth_cells,105764
upstream_deframer,timed_endpoints,153676
upstream_deframer,wire_length_um,1.47186e+06
