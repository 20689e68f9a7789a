# One mode and corner of a routed level as a Liberty cell, for the chip
# Each view has a session of its own with only its corner's libraries loaded, because with
# several corners loaded the fast view takes the slow clock-to-output delays.

set_thread_count $::env(NUM_CORES)

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(LIB_FILES) {*}$::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# The extracted wires come first, so that the port budgets count from the register nearest the
# mean clock arrival on them
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
