# Routed level at one corner with its extracted wires and one mode's constraints, as every
# hand-off session loads it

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
