# Simulator options for the project's own simulations (tests/sims.mk). Poppy runs them in four
# states, registers starting unknown.
SIM_THREADS ?= $(THREADS)
SIM_RUN = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_FILELIST = -f
SIM_TOP = --top

# Netlists without delays leave the kit's specify blocks out
SIM_NO_DELAYS = -nospecify

# Worst delays of one netlist instance from a delay file: scope, file
sim_delays = '-sdf' 'max:$(1)=$(2)'

# Timing checks of a delayed run: the option that writes every violation to a file, and the
# instances that the file names, one a line
sim_timing_report = -tchk_report $(1)
sim_timing_instances = awk -F'\t' 'NR > 1 { print $$2 }' $(1) | sort -u
# The same from a time on, given in the report's unit, the simulation's precision
sim_timing_instances_from = awk -F'\t' -v from=$(2) 'NR > 1 && $$1 >= from { print $$2 }' $(1) | sort -u
sim_timing_count_from = awk -F'\t' -v from=$(2) 'NR > 1 && $$1 >= from' $(1) | wc -l

# Delays of a netlist with partitions inside. A partition's wires to its own outputs act only
# with -sdf_port_wires; a wire from the top into a partition's input is not taken at all, since
# the simulator sets interconnect delay at the load. The SRAMs, simulated from behavioural
# models, take their delay file's arcs at their pins (module names).
SIM_PORT_WIRES = -sdf_port_wires
sim_comma := ,
sim_macro_delays = -sdf_macro $(subst $() $(),$(sim_comma),$(strip $(1)))
