# Hold margins by class, for the checks that flat timing counts from other references than the
# partitions' views do

# Top outputs in shift
# Flat timing counts the output budgets in shift from a register clocked about 35 ps later than
# the one found here, because the partitions' flops join the scan clock's mean arrival once
# they are flat (276.0 against 240.8 ps on the layout of 78bb234). Hold repair aims 40 ps
# further at every output that shift times against scan_clk, and the budgets go back to the
# constraints' own values before the stage reports.
set shift_outputs [get_ports -filter "direction == output" {dba_* egr_* ring_out_* scan_out*}]
set output_hold_margin 40

proc set_output_hold_margin {margin} {
    global shift_outputs
    set_mode shift
    set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$margin}] $shift_outputs
    set_mode $::main_mode
}
