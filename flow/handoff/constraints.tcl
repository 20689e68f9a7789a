# One mode's constraints of a routed level as plain SDC, for the chip
# Written once they are applied, each port budget names the register whose clock arrival it
# counts from, so the file needs none of the procedures that the constraints call.

source flow/handoff/load_view.tcl

write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS)

# Worst setup and hold of the flow's own constraints in this session, at this one corner: the
# reference that the hand-off's constraint check holds the written file to. The port budgets
# count from the register nearest the mean clock arrival at the corners loaded, so a session
# with both corners, such as the flow's final report, may choose other registers.
set reference [open $::env(VIEW_REFERENCE) w]
foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        lappend worst [get_property $path slack]
    }
    if {![llength $worst]} {
        error "constraints: no $check path timed"
    }
    puts $reference [format "%s %.3f" $check [tcl::mathfunc::min {*}$worst]]
}
close $reference
