# The project's own layout checks, check-NAME, and their tests on bad inputs, check-NAME-bad
# It takes the flow's variables from flow/flow.mk and the layout command from tools/tools.mk.

CHECKS_BUILD ?= $(FLOW_BUILD)/checks

# Inputs
# CHECK_STAGE names the databases. At "final" the netlists and parasitics come from the sign-off
# runs; at an earlier stage (place, for bring-up) they are written from that stage's database,
# with estimated parasitics.
CHECK_STAGE ?= final
CHECK_LANE_DB ?= $(FLOW_BUILD)/lane_rx/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(FLOW_BUILD)/upstream_deframer/$(CHECK_STAGE).odb
CHECK_LANE_DEF ?= $(FLOW_BUILD)/lane_rx/$(CHECK_STAGE).def
CHECK_TOP_DEF ?= $(FLOW_BUILD)/upstream_deframer/$(CHECK_STAGE).def
ifeq ($(CHECK_STAGE),final)
CHECK_LANE_RUN ?= $(FLOW_BUILD)/signoff/lane_rx
CHECK_TOP_RUN ?= $(FLOW_BUILD)/signoff/upstream_deframer
else
CHECK_LANE_RUN ?= $(CHECKS_BUILD)/views_$(CHECK_STAGE)/lane_rx
CHECK_TOP_RUN ?= $(CHECKS_BUILD)/views_$(CHECK_STAGE)/upstream_deframer
endif
# The partition's timing views, by corner, for the top timed alone
CHECK_LANE_VIEW_SS ?= $(FLOW_BUILD)/lane_rx/lane_rx_slow.lib
CHECK_LANE_VIEW_FF ?= $(FLOW_BUILD)/lane_rx/lane_rx_fast.lib

CHECK_MODES := hi lo shift
CHECK_CORNERS := SS FF
CHECK_PARTITIONS := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_LANE_MUX_OUTPUT := u_clock_mux.u_scan_mux.u_cell/Y

# Limits
# Insertion and skew at SS with the 5% derate and the ports' driving cell, in ps
CHECK_CORE_INSERTION_MAX := 560
CHECK_CORE_SKEW_MAX := 100
CHECK_LANE_INSERTION_MAX := 400
CHECK_LANE_SKEW_MAX := 80
CHECK_SLVT_MAX_PCT := 28
CHECK_UTILIZATION_MIN_PCT := 55
CHECK_UTILIZATION_MAX_PCT := 58
CHECK_CHANNEL_MAX_UM := 10
# Static drop of the partition and the top added, per rail, of the supply that sign-off uses
CHECK_IR_SUM_MAX_PCT := 2

.PHONY: checks check-flat-timing check-insertion check-slvt check-utilization check-channels check-ir-sum \
        check-clock-slew checks-bad check-flat-timing-bad check-insertion-bad check-slvt-bad \
        check-utilization-bad check-channels-bad check-ir-sum-bad check-clock-slew-bad

checks: check-flat-timing check-insertion check-slvt check-utilization check-channels check-ir-sum check-clock-slew
checks-bad: check-flat-timing-bad check-insertion-bad check-slvt-bad check-utilization-bad check-channels-bad \
            check-ir-sum-bad check-clock-slew-bad

# One library for each group and flavour of the kit at a corner, and the SRAMs' only views.
# The kit holds some libraries at FF twice, under two dates, and the flow reads the first.
check_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))) $(MACRO_LIBS)
check_lefs = $(TECH_LEF) $(SC_LEF)

# One session of the layout tool, as a shell step: its short report is printed, its log kept,
# and a failure noted in $failed so that the other sessions still run
# (1) script, (2) name under CHECKS_BUILD, (3) environment
check_session = rm -f $(CHECKS_BUILD)/$(2).txt; \
    if env $(3) CHECK_SUMMARY=$(CHECKS_BUILD)/$(2).txt $(LAYOUT) $(1) > $(CHECKS_BUILD)/$(2).log 2>&1; then \
        cat $(CHECKS_BUILD)/$(2).txt; \
    else \
        failed=1; cat $(CHECKS_BUILD)/$(2).txt 2>/dev/null || tail -n 3 $(CHECKS_BUILD)/$(2).log; \
        grep -h '^Error' $(CHECKS_BUILD)/$(2).log; \
        echo "FAIL $(2), log in $(CHECKS_BUILD)/$(2).log"; \
    fi;

# One session as a command of its own, whose exit status is the session's
session = failed=0; $(call check_session,$(1),$(2),$(3)) exit $$failed

# A check that must fail on a bad input, as a shell step; it fails the target if it passes
# (1) name, (2) the check's command
expect_failure = if ( $(2) ) > $(CHECKS_BUILD)/tests/$(1).out 2>&1; then \
        cat $(CHECKS_BUILD)/tests/$(1).out; echo "FAIL $(1): the check passed a bad input"; failed=1; \
    else \
        cat $(CHECKS_BUILD)/tests/$(1).out; echo "pass $(1): the check failed, as it must"; \
    fi;
expect_pass = if ( $(2) ) > $(CHECKS_BUILD)/tests/$(1).out 2>&1; then \
        cat $(CHECKS_BUILD)/tests/$(1).out; echo "pass $(1): the check passed a good input"; \
    else \
        cat $(CHECKS_BUILD)/tests/$(1).out; echo "FAIL $(1): the check failed a good input"; failed=1; \
    fi;

# Netlists and estimated parasitics of an earlier stage, in the folders of a sign-off run. They
# are written afresh for every check from the databases as they stand, which the checks never
# rebuild, so that a check cannot start the flow.
check_views := $(filter $(CHECKS_BUILD)/views_%,$(CHECK_LANE_RUN) $(CHECK_TOP_RUN))

.PHONY: check-views
check-views:
	@$(foreach run,$(check_views),mkdir -p $(run) && \
	    env $(call layout_env,$(notdir $(run))) STAGE_INPUT=$(FLOW_BUILD)/$(notdir $(run))/$(CHECK_STAGE).odb \
	    CHECK_VIEWS_OUT=$(run) $(LAYOUT) checks/placed_views.tcl > $(run).log 2>&1 || \
	    { tail -n 3 $(run).log; echo "FAIL views of $(notdir $(run)), log in $(run).log"; exit 1; };) true

# Flat timing
# (1) mode, (2) corner, (3) the design: top netlist, partition netlist, top SPEF, partition SPEF,
# constraints and the partition instances
flat_env = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS='$(call check_libs,$(2))' \
    CHECK_TOP_NETLIST=$(word 1,$(3)) CHECK_LANE_NETLIST=$(word 2,$(3)) \
    CHECK_TOP_SPEF=$(word 3,$(3)) CHECK_LANE_SPEF=$(word 4,$(3)) CHECK_SDC=$(word 5,$(3)) \
    CHECK_PARTITIONS='$(wordlist 6,$(words $(3)),$(3))' CHECK_LANE_MUX_OUTPUT=$(CHECK_LANE_MUX_OUTPUT) \
    CHECK_CORE_INSERTION_MAX=$(CHECK_CORE_INSERTION_MAX) CHECK_CORE_SKEW_MAX=$(CHECK_CORE_SKEW_MAX) \
    CHECK_LANE_INSERTION_MAX=$(CHECK_LANE_INSERTION_MAX) CHECK_LANE_SKEW_MAX=$(CHECK_LANE_SKEW_MAX)
flat_design = $(CHECK_TOP_RUN)/layout/final.v $(CHECK_LANE_RUN)/layout/final.v \
    $(CHECK_TOP_RUN)/parasitics/$(2).spef $(CHECK_LANE_RUN)/parasitics/$(2).spef \
    constraints/upstream_deframer/$(1).sdc $(CHECK_PARTITIONS)
flat_case = checks/tests/flat_top.v checks/tests/flat_lane.v checks/tests/flat_top.spef checks/tests/flat_lane.spef

check-flat-timing: $(if $(check_views),check-views)
	@mkdir -p $(CHECKS_BUILD)/flat_timing; failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_session,checks/flat_timing.tcl,flat_timing/$(mode)_$(corner),$(call flat_env,$(mode),$(corner),$(call flat_design,$(mode),$(corner))) CHECK_PATHS=$(CHECKS_BUILD)/flat_timing/$(mode)_$(corner).paths))) \
	exit $$failed

check-flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,flat_timing_case,$(call session,checks/flat_timing.tcl,tests/flat_timing_case,$(call flat_env,hi,SS,$(flat_case) checks/tests/flat_hi.sdc u_lane0) CHECK_PATHS=/dev/null)) \
	$(call expect_failure,flat_timing_setup_miss,$(call session,checks/flat_timing.tcl,tests/flat_timing_setup_miss,$(call flat_env,hi,SS,$(flat_case) checks/tests/flat_setup_miss.sdc u_lane0) CHECK_PATHS=/dev/null)) \
	$(call expect_failure,flat_timing_no_parasitics,$(call session,checks/flat_timing.tcl,tests/flat_timing_no_parasitics,$(call flat_env,hi,SS,checks/tests/flat_top.v checks/tests/flat_lane.v checks/tests/flat_top.spef checks/tests/missing.spef checks/tests/flat_hi.sdc u_lane0) CHECK_PATHS=/dev/null)) \
	exit $$failed

# Insertion delay and skew, hi and lo at SS
check-insertion: $(if $(check_views),check-views)
	@mkdir -p $(CHECKS_BUILD)/insertion; failed=0; \
	$(foreach mode,hi lo,$(call check_session,checks/clock_insertion.tcl,insertion/$(mode)_SS,$(call flat_env,$(mode),SS,$(call flat_design,$(mode),SS)))) \
	exit $$failed

check-insertion-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,insertion_case,$(call session,checks/clock_insertion.tcl,tests/insertion_case,$(call flat_env,hi,SS,$(flat_case) checks/tests/flat_hi.sdc u_lane0))) \
	$(call expect_failure,insertion_late_clock,$(call session,checks/clock_insertion.tcl,tests/insertion_late_clock,$(call flat_env,hi,SS,$(flat_case) checks/tests/flat_late_clock.sdc u_lane0))) \
	$(call expect_failure,insertion_no_mux,$(call session,checks/clock_insertion.tcl,tests/insertion_no_mux,$(call flat_env,hi,SS,$(flat_case) checks/tests/flat_hi.sdc u_lane0) CHECK_LANE_MUX_OUTPUT=u_clock_mux.u_missing/Y)) \
	exit $$failed

# SLVT share
slvt_command = $(PYTHON) checks/slvt_share.py --partition $(1) --top $(2) --macros $(MACRO_NAMES) --max-percent $(CHECK_SLVT_MAX_PCT)

check-slvt:
	$(call slvt_command,$(CHECK_LANE_DEF),$(CHECK_TOP_DEF))

check-slvt-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,slvt_case,$(call slvt_command,checks/tests/slvt_lane.def,checks/tests/slvt_top.def)) \
	$(call expect_failure,slvt_top_over,$(call slvt_command,checks/tests/slvt_lane.def,checks/tests/slvt_top_over.def)) \
	$(call expect_failure,slvt_unknown_master,$(call slvt_command,checks/tests/slvt_unknown.def,checks/tests/slvt_top.def)) \
	exit $$failed

# Partition utilization and the channels between partitions
utilization_env = CHECK_LAYOUT=$(1) CHECK_LEFS='$(2)' CHECK_UTILIZATION_MIN_PCT=$(CHECK_UTILIZATION_MIN_PCT) \
    CHECK_UTILIZATION_MAX_PCT=$(CHECK_UTILIZATION_MAX_PCT)
channels_env = CHECK_LAYOUT=$(1) CHECK_LEFS='$(2)' CHECK_CHANNEL_MAX_UM=$(CHECK_CHANNEL_MAX_UM) \
    CHECK_PARTITION_MASTER=lane_rx CHECK_PARTITIONS='$(CHECK_PARTITIONS)'
case_lefs = $(check_lefs) checks/tests/lane_block.lef

check-utilization:
	@mkdir -p $(CHECKS_BUILD); $(call session,checks/utilization.tcl,utilization,$(call utilization_env,$(CHECK_LANE_DB)))

check-utilization-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,utilization_case,$(call session,checks/utilization.tcl,tests/utilization_case,$(call utilization_env,checks/tests/utilization_band.def,$(case_lefs)))) \
	$(call expect_failure,utilization_half,$(call session,checks/utilization.tcl,tests/utilization_half,$(call utilization_env,checks/tests/utilization_half.def,$(case_lefs)))) \
	$(call expect_failure,utilization_full,$(call session,checks/utilization.tcl,tests/utilization_full,$(call utilization_env,checks/tests/utilization_full.def,$(case_lefs)))) \
	exit $$failed

check-channels:
	@mkdir -p $(CHECKS_BUILD); $(call session,checks/channels.tcl,channels,$(call channels_env,$(CHECK_TOP_DB)))

check-channels-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,channels_case,$(call session,checks/channels.tcl,tests/channels_case,$(call channels_env,checks/tests/channels_narrow.def,$(case_lefs)))) \
	$(call expect_failure,channels_wide,$(call session,checks/channels.tcl,tests/channels_wide,$(call channels_env,checks/tests/channels_wide.def,$(case_lefs)))) \
	$(call expect_failure,channels_row,$(call session,checks/channels.tcl,tests/channels_row,$(call channels_env,checks/tests/channels_row.def,$(case_lefs)))) \
	exit $$failed

# Clock-path slew of each level, in every mode at both corners
# (1) level, (2) mode, (3) corner, (4) netlist, (5) SPEF, (6) constraints, (7) libraries
slew_env = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(4) CHECK_SPEF=$(5) CHECK_SDC=$(6) \
    CHECK_LIBS='$(7)' CHECK_WRITTEN_SDC=$(CHECKS_BUILD)/clock_slew/$(1)_$(2)_$(3).sdc
# (1) level, (2) mode, (3) corner, (4) run folder, (5) libraries beside the corner's
slew_level = $(call slew_env,$(1),$(2),$(3),$(4)/layout/final.v,$(4)/parasitics/$(3).spef,constraints/$(1)/$(2).sdc,$(call check_libs,$(3)) $(5))

check-clock-slew: $(if $(check_views),check-views)
	@mkdir -p $(CHECKS_BUILD)/clock_slew; failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_session,checks/clock_slew.tcl,clock_slew/lane_rx_$(mode)_$(corner),$(call slew_level,lane_rx,$(mode),$(corner),$(CHECK_LANE_RUN))))) \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_session,checks/clock_slew.tcl,clock_slew/upstream_deframer_$(mode)_$(corner),$(call slew_level,upstream_deframer,$(mode),$(corner),$(CHECK_TOP_RUN),$(CHECK_LANE_VIEW_$(corner)))))) \
	exit $$failed

check-clock-slew-bad:
	@mkdir -p $(CHECKS_BUILD)/tests $(CHECKS_BUILD)/clock_slew; failed=0; \
	$(call expect_pass,clock_slew_case,$(call session,checks/clock_slew.tcl,tests/clock_slew_case,$(call slew_env,lane_rx,hi,SS,checks/tests/flat_lane.v,checks/tests/flat_lane.spef,checks/tests/slew_case.sdc,$(call check_libs,SS)))) \
	$(call expect_failure,clock_slew_over,$(call session,checks/clock_slew.tcl,tests/clock_slew_over,$(call slew_env,lane_rx,hi,SS,checks/tests/flat_lane.v,checks/tests/flat_lane.spef,checks/tests/slew_over.sdc,$(call check_libs,SS)))) \
	exit $$failed

# Static drop of both levels added
ir_command = $(PYTHON) checks/ir_sum.py --partition $(1) --top $(2) --max-percent $(CHECK_IR_SUM_MAX_PCT)

check-ir-sum:
	$(call ir_command,$(CHECK_LANE_RUN),$(CHECK_TOP_RUN))

check-ir-sum-bad:
	@mkdir -p $(CHECKS_BUILD)/tests; failed=0; \
	$(call expect_pass,ir_sum_case,$(call ir_command,checks/tests/ir_lane,checks/tests/ir_top)) \
	$(call expect_failure,ir_sum_over,$(call ir_command,checks/tests/ir_lane,checks/tests/ir_top_over)) \
	$(call expect_failure,ir_sum_no_ground,$(call ir_command,checks/tests/ir_lane_no_ground,checks/tests/ir_top)) \
	$(call expect_pass,ir_sum_coarse,$(call ir_command,checks/tests/ir_lane,checks/tests/ir_top_coarse)) \
	$(call expect_failure,ir_sum_other_supply,$(call ir_command,checks/tests/ir_lane,checks/tests/ir_top_supply)) \
	exit $$failed
