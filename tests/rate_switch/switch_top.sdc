# Delays of the routed top for the rate-switch simulation. Every lane source and scan_clk keep
# running in the simulation, so all are clocks here. Times in ps, capacitance in fF.

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_hi$lane -period 3215 [get_ports lane_hi$lane]
    create_clock -name lane_lo$lane -period 12860 [get_ports lane_lo$lane]
}
set_clock_groups -asynchronous -group core_clk -group ring_clk -group scan_clk \
    -group lane_hi0 -group lane_lo0 -group lane_hi1 -group lane_lo1 -group lane_hi2 -group lane_lo2 \
    -group lane_hi3 -group lane_lo3

# Functional operation only
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the ports, as in the top's own constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
