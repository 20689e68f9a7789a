# The project's own simulations of the reset, the latency and the lane rate switch; the
# simulator's options come from the tool settings in tools/

SIMS_BUILD ?= $(FLOW_BUILD)/sims
SIMS_TIMEOUT ?= 1800

.PHONY: sim-reset sim-reset-bad sim-latency sim-latency-bad sim-rate-switch sim-rate-switch-bad

# Sources
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
KIT_MODELS := $(foreach group,$(CELL_GROUPS),$(KIT_CELLS)/asap7sc7p5t_$(group).v)
FLAVOUR_MODELS := $(foreach group,$(CELL_GROUPS),$(foreach vt,L SL,$(SIMS_BUILD)/cells/asap7sc7p5t_$(group)_$(vt).v))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH_PACKAGES := tb/deframer_bench_if.sv tb/bench_code_pkg.sv tb/bench_traffic_pkg.sv tb/bench_run_pkg.sv
LANE_RTL := $(filter rtl/common/deframer_pkg.sv rtl/common/clock_% rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
    rtl/lane/%,$(RTL_FILES))

# Netlists: the top's synthesis with the partition's, and the laid-out partition. The routed
# partition is taken, with its delays, once it exists.
RESET_TOP_NETLIST ?= $(FLOW_BUILD)/upstream_deframer/synth.v
RESET_LANE_NETLIST ?= $(FLOW_BUILD)/lane_rx/synth.v
RATE_SWITCH_DATABASE ?= $(firstword $(wildcard $(FLOW_BUILD)/lane_rx/final.odb) $(FLOW_BUILD)/lane_rx/place.odb)
RATE_SWITCH_DELAYS ?= $(if $(filter %/final.odb,$(RATE_SWITCH_DATABASE)),1,0)
RATE_SWITCH_SPEF ?= $(wildcard $(patsubst %.odb,%.spef,$(RATE_SWITCH_DATABASE)))

# The kit ships models of its regular cells only. The low and super-low threshold cells have
# the same functions, so the simulation takes renamed copies, made in the build folder.
$(FLAVOUR_MODELS): $(KIT_MODELS)
	@mkdir -p $(SIMS_BUILD)/cells
	@for group in $(CELL_GROUPS); do for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELLS)/asap7sc7p5t_$$group.v \
	        > $(SIMS_BUILD)/cells/asap7sc7p5t_$${group}_$$vt.v || exit 1; done; done

define newline


endef

# One file list for each simulation, written fresh for every run
file_list = mkdir -p $(SIMS_BUILD) && printf '%s\n' $(2) > $(SIMS_BUILD)/$(1).f

# One run: name, file list, top, arguments, word of the report, and optionally a file that
# collects failed runs, so that a target can finish its other runs first. A run passes with
# exit 0, a PASS line and no FAIL line.
define simulate
@test -n "$(SIM_RUN)" || { echo "$(1): no simulator settings (SIM_RUN) from tools/"; exit 1; }
@start=$$(date +%s); status=0; verdict=passed; \
timeout $(SIMS_TIMEOUT) $(SIM_RUN) $(SIM_FILELIST) $(SIMS_BUILD)/$(2).f $(SIM_TOP) $(3) $(4) \
    > $(SIMS_BUILD)/$(1).log 2>&1 || status=$$?; \
grep -E '^($(5) |note: )' $(SIMS_BUILD)/$(1).log | head -40; \
if [ $$status -ne 0 ]; then verdict="FAILED, the simulation ended with $$status"; \
elif grep -q '^$(5) FAIL' $(SIMS_BUILD)/$(1).log || ! grep -q '^$(5) PASS' $(SIMS_BUILD)/$(1).log; then verdict=FAILED; fi; \
echo "$(1): $$verdict, exit $$status in $$(( $$(date +%s) - start )) s, log $(SIMS_BUILD)/$(1).log"; \
if [ "$$verdict" != passed ]; then $(if $(6),echo $(1) >> $(6),exit 1); fi
endef

# A twin run on bad input passes only when its simulation ends normally and reports a miss
define simulate_bad
@test -n "$(SIM_RUN)" || { echo "$(1): no simulator settings (SIM_RUN) from tools/"; exit 1; }
@start=$$(date +%s); status=0; \
timeout $(SIMS_TIMEOUT) $(SIM_RUN) $(SIM_FILELIST) $(SIMS_BUILD)/$(2).f $(SIM_TOP) $(3) $(4) \
    > $(SIMS_BUILD)/$(1).log 2>&1 || status=$$?; \
grep -E '^$(5) ' $(SIMS_BUILD)/$(1).log | head -6; \
echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, log $(SIMS_BUILD)/$(1).log"; \
if [ $$status -ne 0 ] && [ $$status -ne 1 ]; then echo "$(1): FAILED, the simulation ended with $$status"; exit 1; fi; \
if grep -q '^$(5) PASS' $(SIMS_BUILD)/$(1).log || ! grep -q '^$(5) FAIL' $(SIMS_BUILD)/$(1).log; then \
    echo "$(1): FAILED, the bad input was not caught"; exit 1; fi; \
echo "$(1): the bad input was caught"
endef

need_file = @test -f $(1) || { echo "$(2): $(1) is missing"; exit 1; }

# Four-state reset of the top, RTL and netlist
RESET_RTL_FILES = $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) tests/reset/reset_tb.sv
RESET_NETLIST_FILES = $(KIT_MODELS) $(FLAVOUR_MODELS) $(MACRO_MODELS) $(RESET_LANE_NETLIST) $(RESET_TOP_NETLIST) \
    tests/reset/reset_tb.sv

sim-reset: $(FLAVOUR_MODELS)
	$(call need_file,$(RESET_TOP_NETLIST),sim-reset)
	$(call need_file,$(RESET_LANE_NETLIST),sim-reset)
	@$(call file_list,reset_rtl,$(RESET_RTL_FILES))
	@$(call file_list,reset_netlist,$(RESET_NETLIST_FILES))
	$(call simulate,reset-rtl,reset_rtl,reset_tb,,RESET)
	$(call simulate,reset-netlist,reset_netlist,reset_tb,$(SIM_NO_DELAYS),RESET)

# Resets of 5 ns, shorter than a ring or LO cycle, leave registers unknown
sim-reset-bad: $(FLAVOUR_MODELS)
	$(call need_file,$(RESET_TOP_NETLIST),sim-reset-bad)
	$(call need_file,$(RESET_LANE_NETLIST),sim-reset-bad)
	@$(call file_list,reset_rtl,$(RESET_RTL_FILES))
	@$(call file_list,reset_netlist,$(RESET_NETLIST_FILES))
	$(call simulate_bad,reset-rtl-short,reset_rtl,reset_tb,+reset_ns=5,RESET)
	$(call simulate_bad,reset-netlist-short,reset_netlist,reset_tb,$(SIM_NO_DELAYS) +reset_ns=5,RESET)

# Latency on the RTL, one lane at a time, long and short SDUs at each rate, and at HI codewords
# full of 1- to 4-byte SDUs on eight Port-IDs, of one bank (bank = seed modulo 4) or spread
LATENCY_FILES = $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_PACKAGES) tests/latency/latency_tb.sv
LATENCY_RUNS := hi:mixed:1 hi:mixed:2 hi:short:3 hi:short:4 lo:mixed:5 lo:mixed:6 lo:short:7 lo:short:8 \
    hi:bank:9 hi:bank:10 hi:spread:9 hi:spread:10
latency_name = latency-$(subst :,-,$(1))
latency_plusargs = +rate=$(word 1,$(subst :, ,$(1))) +profile=$(word 2,$(subst :, ,$(1))) +seed=$(word 3,$(subst :, ,$(1)))

sim-latency:
	@$(call file_list,latency,$(LATENCY_FILES))
	@rm -f $(SIMS_BUILD)/latency.failed
	$(foreach run,$(LATENCY_RUNS),$(call simulate,$(call latency_name,$(run)),latency,latency_tb,$(call latency_plusargs,$(run)),LATENCY,$(SIMS_BUILD)/latency.failed)$(newline))
	@for rate in hi lo; do \
	    cat $(foreach run,$(LATENCY_RUNS),$(SIMS_BUILD)/$(call latency_name,$(run)).log) | \
	    awk -v rate=$$rate '$$1 == "LATENCY" && $$2 == rate && $$3 == "worst" { if ($$4 > worst) worst = $$4; runs++ } \
	        END { if (runs == 0) { print "latency " rate ": no figure"; exit 1 } \
	              printf "latency %s: worst %d core cycles over %d runs, limit 120\n", rate, worst, runs }' || exit 1; \
	done
	@test ! -s $(SIMS_BUILD)/latency.failed || { echo "sim-latency: FAILED in" $$(cat $(SIMS_BUILD)/latency.failed); exit 1; }

# The same traffic held to 100 cycles, which the decoder alone already takes
sim-latency-bad:
	@$(call file_list,latency,$(LATENCY_FILES))
	$(call simulate_bad,latency-hi-limit,latency,latency_tb,+rate=hi +profile=mixed +seed=1 +limit=100,LATENCY)

# Rate switches on the laid-out partition, with its delays once it is routed
RATE_SWITCH_NETLIST := $(SIMS_BUILD)/rate_switch/lane_rx.v
RATE_SWITCH_SCOPES := $(foreach lane,0 1 2 3,rate_switch_tb.lanes[$(lane)].dut)
RATE_SWITCH_RTL_FILES = $(LANE_RTL) $(KIT_MODELS) tb/bench_code_pkg.sv tb/bench_traffic_pkg.sv \
    tests/rate_switch/mux_tap_rtl.sv tests/rate_switch/rate_switch_tb.sv
RATE_SWITCH_NETLIST_FILES = rtl/common/deframer_pkg.sv $(KIT_MODELS) $(FLAVOUR_MODELS) $(RATE_SWITCH_NETLIST) \
    tb/bench_code_pkg.sv tb/bench_traffic_pkg.sv tests/rate_switch/mux_tap_netlist.sv tests/rate_switch/rate_switch_tb.sv
rate_switch_delays = $(if $(filter 1,$(RATE_SWITCH_DELAYS)),\
    $(foreach scope,$(RATE_SWITCH_SCOPES),$(call sim_delays,$(scope),$(SIMS_BUILD)/rate_switch/lane_rx_$(1).sdf)) \
    $(call sim_timing_report,$(SIMS_BUILD)/$(2).timing),\
    $(SIM_NO_DELAYS))

# With delays, setup and hold may fail only at the first stage of a synchronizer, where the
# crossings between the lane and core clocks are sampled
SYNCHRONIZER_FIRST_STAGES := \.(u_sync[a-z_]*|u_reset_[a-z_]*)\.stage\[0\]|\.enable_(hi|lo)_sync
define timing_checks
@if [ "$(RATE_SWITCH_DELAYS)" = 1 ]; then report=$(SIMS_BUILD)/$(1).timing; \
    test -f $$report || { echo "$(1): FAILED, no timing-check report"; exit 1; }; \
    count=$$(( $$(wc -l < $$report) - 1 )); \
    others=$$($(call sim_timing_instances,$$report) | grep -v -E '$(SYNCHRONIZER_FIRST_STAGES)'); \
    if [ -n "$$others" ]; then echo "$(1): $$count setup or hold violations, some away from synchronizers:"; \
        echo "$$others" | head -20; echo "$(1): FAILED"; exit 1; fi; \
    echo "$(1): $$count setup or hold violations, all at synchronizer first stages"; fi
endef

# The netlist, and a delay file for each corner, from the partition's database
export_switch_netlist = env TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' PLATFORM_DIR=$(PLATFORM_DIR) \
    SWITCH_LIBS='$(call kit_libs,$(2))' SWITCH_DATABASE=$(RATE_SWITCH_DATABASE) SWITCH_NETLIST=$(RATE_SWITCH_NETLIST) \
    SWITCH_SDF=$(if $(filter 1,$(RATE_SWITCH_DELAYS)),$(SIMS_BUILD)/rate_switch/lane_rx_$(1).sdf) \
    SWITCH_SDC=tests/rate_switch/switch.sdc SWITCH_SPEF='$(RATE_SWITCH_SPEF)' \
    $(LAYOUT) tests/rate_switch/export_netlist.tcl > $(SIMS_BUILD)/rate_switch/export_$(1).log 2>&1 \
    || { echo "rate switch: the netlist export failed, see $(SIMS_BUILD)/rate_switch/export_$(1).log"; exit 1; }

rate-switch-netlist: $(FLAVOUR_MODELS)
	$(call need_file,$(RATE_SWITCH_DATABASE),sim-rate-switch)
	@mkdir -p $(SIMS_BUILD)/rate_switch
	@echo "rate switch: partition $(RATE_SWITCH_DATABASE), delays $(if $(filter 1,$(RATE_SWITCH_DELAYS)),at SS and FF,left out)"
	@$(call export_switch_netlist,ss,SS)
	@$(if $(filter 1,$(RATE_SWITCH_DELAYS)),$(call export_switch_netlist,ff,FF))
	@$(call file_list,rate_switch_netlist,$(RATE_SWITCH_NETLIST_FILES))

.PHONY: rate-switch-netlist sim-rate-switch-rtl

# The RTL run needs no layout
sim-rate-switch-rtl:
	@$(call file_list,rate_switch_rtl,$(RATE_SWITCH_RTL_FILES))
	$(call simulate,rate-switch-rtl,rate_switch_rtl,rate_switch_tb,+seed=1,SWITCH)

sim-rate-switch: sim-rate-switch-rtl rate-switch-netlist
	$(call simulate,rate-switch-ss,rate_switch_netlist,rate_switch_tb,$(call rate_switch_delays,ss,rate-switch-ss) +seed=1,SWITCH)
	$(call timing_checks,rate-switch-ss)
	$(if $(filter 1,$(RATE_SWITCH_DELAYS)),$(call simulate,rate-switch-ff,rate_switch_netlist,rate_switch_tb,$(call rate_switch_delays,ff,rate-switch-ff) +seed=2,SWITCH))
	$(call timing_checks,rate-switch-ff)

# A HI source with 1.55 ns phases, and one bit turned over in the first burst after a switch
sim-rate-switch-bad: rate-switch-netlist
	$(call simulate_bad,rate-switch-short-phase,rate_switch_netlist,rate_switch_tb,$(call rate_switch_delays,ss,rate-switch-short-phase) +bad=phase,SWITCH)
	$(call simulate_bad,rate-switch-bad-data,rate_switch_netlist,rate_switch_tb,$(call rate_switch_delays,ss,rate-switch-bad-data) +bad=data,SWITCH)

# Rate switches on the routed top with the four partitions' netlists inside, at SS and FF. Each
# level gets a delay file of its own from its extracted parasitics, and the partition's file goes
# into every copy. The layouts are copied from RATE_SWITCH_TOP_BUILD, which may name another
# build folder, once for both corners.
RATE_SWITCH_TOP_BUILD ?= $(FLOW_BUILD)
RATE_SWITCH_TOP_TIMEOUT ?= 21600
SWITCH_TOP := $(SIMS_BUILD)/rate_switch_top
SWITCH_TOP_INPUTS := $(SWITCH_TOP)/inputs
SWITCH_PARTITIONS := u_lane0 u_lane1 u_lane2 u_lane3

# Each level's database, and its parasitics at each corner: the sign-off extraction where it
# is newer than the database, since an older one belongs to an earlier layout, else the
# flow's own. The partition's timing views serve the top's delays.
.PHONY: rate-switch-top-inputs
rate-switch-top-inputs:
	@mkdir -p $(SWITCH_TOP_INPUTS)
	@from=$(RATE_SWITCH_TOP_BUILD); to=$(SWITCH_TOP_INPUTS); rm -f $$to/sources.txt; \
	for level in upstream_deframer lane_rx; do \
	    database=$$from/$$level/final.odb; \
	    test -f $$database || { echo "rate switch top: $$database is missing"; exit 1; }; \
	    cp -p $$database $$to/$$level.odb && echo "$$level.odb $$database" >> $$to/sources.txt || exit 1; \
	    for corner in SS FF; do \
	        spef=$$from/signoff/$$level/parasitics/$$corner.spef; \
	        if [ ! -f $$spef ] || [ $$spef -ot $$database ]; then spef=$$from/$$level/final.spef; fi; \
	        test -f $$spef || { echo "rate switch top: no parasitics of $$level at $$corner"; exit 1; }; \
	        cp -p $$spef $$to/$${level}_$$corner.spef && echo "$${level}_$$corner.spef $$spef" >> $$to/sources.txt || exit 1; \
	    done; \
	done; \
	for view in SS:slow FF:fast; do \
	    lib=$$from/lane_rx/lane_rx_$${view#*:}.lib; \
	    test -f $$lib || { echo "rate switch top: $$lib is missing"; exit 1; }; \
	    cp -p $$lib $$to/lane_rx_$${view%:*}.lib && echo "lane_rx_$${view%:*}.lib $$lib" >> $$to/sources.txt || exit 1; \
	done; \
	while read copy source; do echo "rate switch top: $$copy from $$source, $$(date -r $$source '+%F %T')"; done < $$to/sources.txt

RATE_SWITCH_TOP_RTL_FILES = $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_PACKAGES) \
    tests/rate_switch/mux_taps_rtl.sv tests/rate_switch/rate_switch_top_tb.sv
rate_switch_top_netlist_files = $(KIT_MODELS) $(FLAVOUR_MODELS) $(MACRO_MODELS) $(SWITCH_TOP)/$(1)/lane_rx.v \
    $(SWITCH_TOP)/$(1)/upstream_deframer.v $(BENCH_PACKAGES) tests/rate_switch/mux_taps_netlist.sv \
    tests/rate_switch/rate_switch_top_tb.sv

# One session of the layout tool for one level at one corner: corner, level, database, SPEF,
# constraints, extra environment
export_switch_level = env SWITCH_LIBS='$(call kit_libs,$(1)) $(if $(filter upstream_deframer,$(2)),$(MACRO_LIBS) \
    $(SWITCH_TOP_INPUTS)/lane_rx_$(1).lib)' SWITCH_DATABASE=$(strip $(3)) SWITCH_SPEF=$(strip $(4)) SWITCH_SDC=$(strip $(5)) \
    SWITCH_NETLIST=$(SWITCH_TOP)/$(1)/$(2).v SWITCH_SDF=$(SWITCH_TOP)/$(1)/$(2).sdf $(6) \
    $(LAYOUT) tests/rate_switch/export_level.tcl > $(SWITCH_TOP)/$(1)/export_$(2).log 2>&1 \
    || { tail -n 5 $(SWITCH_TOP)/$(1)/export_$(2).log; echo "rate switch top: the $(2) export at $(1) failed, see $(SWITCH_TOP)/$(1)/export_$(2).log"; exit 1; }; \
    grep -E '^(upstream_deframer|lane_rx|core|ring|lane):' $(SWITCH_TOP)/$(1)/export_$(2).log

# Netlists, delay files, the top's conditions at the partition's pins and the bench's interface
# windows at one corner. The top's session goes first, since the partition's takes its pin
# conditions and its wires into each copy.
define switch_top_rule
.PHONY: rate-switch-top-$(1)
rate-switch-top-$(1): rate-switch-top-inputs $(FLAVOUR_MODELS)
	@mkdir -p $(SWITCH_TOP)/$(1)
	@$(call export_switch_level,$(1),upstream_deframer,$(SWITCH_TOP_INPUTS)/upstream_deframer.odb,\
	    $(SWITCH_TOP_INPUTS)/upstream_deframer_$(1).spef,tests/rate_switch/switch_top.sdc,\
	    SWITCH_DROP_CELLS=lane_rx SWITCH_PARTITIONS='$(SWITCH_PARTITIONS)' \
	    SWITCH_PORT_WIRES_OUT=$(SWITCH_TOP)/$(1)/lane_rx_wires.txt SWITCH_BOUNDARY_OUT=$(SWITCH_TOP)/$(1)/lane_rx_pins.sdc \
	    SWITCH_WINDOWS=$(SWITCH_TOP)/$(1)/windows.args)
	@$(call export_switch_level,$(1),lane_rx,$(SWITCH_TOP_INPUTS)/lane_rx.odb,$(SWITCH_TOP_INPUTS)/lane_rx_$(1).spef,\
	    tests/rate_switch/switch.sdc,SWITCH_DROP_CELLS= SWITCH_BOUNDARY_IN=$(SWITCH_TOP)/$(1)/lane_rx_pins.sdc \
	    SWITCH_PORT_WIRES_IN=$(SWITCH_TOP)/$(1)/lane_rx_wires.txt)
	@$$(call file_list,rate_switch_top/$(1)/files,$$(call rate_switch_top_netlist_files,$(1)))
endef
$(eval $(call switch_top_rule,SS))
$(eval $(call switch_top_rule,FF))

rate_switch_top_delays = $(call sim_delays,rate_switch_top_tb.dut,$(SWITCH_TOP)/$(1)/upstream_deframer.sdf) \
    $(foreach partition,$(SWITCH_PARTITIONS),$(call sim_delays,rate_switch_top_tb.dut.$(partition),$(SWITCH_TOP)/$(1)/lane_rx.sdf) \
        $(call sim_delays,rate_switch_top_tb.dut.$(partition),$(SWITCH_TOP)/$(1)/lane_rx_wires_$(partition).sdf)) \
    $(SIM_PORT_WIRES) $(call sim_macro_delays,$(MACRO_NAMES)) $(call sim_timing_report,$(SIMS_BUILD)/$(2).timing) \
    $(SIM_FILELIST) $(SWITCH_TOP)/$(1)/windows.args

# With delays, setup and hold may fail only at the first stage of a synchronizer, and at the
# decoder's registers that take each lane's syndrome fields in every cycle. Those fields are
# held while synd_valid is high, and the registers are read only then. Checks while every
# reset is still held, in the first 200 ns (2,000,000 steps of the testbench's 100 fs), see
# the nets settle from their first values and are not counted.
SWITCH_TOP_SETTLED := 2000000
SWITCH_TOP_CROSSING_CAPTURES := \.u_scheduler\.(synd_nonzero|examined_(words|slot|rate))\[
define top_timing_checks
@report=$(SIMS_BUILD)/$(1).timing; \
test -f $$report || { echo "$(1): FAILED, no timing-check report"; exit 1; }; \
total=$$(( $$(wc -l < $$report) - 1 )); \
count=$$($(call sim_timing_count_from,$$report,$(SWITCH_TOP_SETTLED))); \
others=$$($(call sim_timing_instances_from,$$report,$(SWITCH_TOP_SETTLED)) | \
    grep -v -E '$(SYNCHRONIZER_FIRST_STAGES)|$(SWITCH_TOP_CROSSING_CAPTURES)'); \
echo "$(1): $$total setup or hold violations, $$count of them after the resets"; \
if [ -n "$$others" ]; then echo "$(1): some away from synchronizers and the syndrome registers:"; \
    echo "$$others" | head -20; echo "$(1): FAILED"; exit 1; fi; \
echo "$(1): all at synchronizer first stages and the syndrome registers"
endef

.PHONY: sim-rate-switch-top sim-rate-switch-top-rtl sim-rate-switch-top-ss sim-rate-switch-top-ff sim-rate-switch-top-bad

sim-rate-switch-top: sim-rate-switch-top-rtl sim-rate-switch-top-ss sim-rate-switch-top-ff

sim-rate-switch-top-rtl:
	@$(call file_list,rate_switch_top_rtl,$(RATE_SWITCH_TOP_RTL_FILES))
	$(call simulate,rate-switch-top-rtl,rate_switch_top_rtl,rate_switch_top_tb,+seed=1,SWITCH)

sim-rate-switch-top-ss sim-rate-switch-top-ff sim-rate-switch-top-bad: SIMS_TIMEOUT = $(RATE_SWITCH_TOP_TIMEOUT)

sim-rate-switch-top-ss: rate-switch-top-SS
	$(call simulate,rate-switch-top-ss,rate_switch_top/SS/files,rate_switch_top_tb,$(call rate_switch_top_delays,SS,rate-switch-top-ss) +seed=1,SWITCH)
	$(call top_timing_checks,rate-switch-top-ss)

sim-rate-switch-top-ff: rate-switch-top-FF
	$(call simulate,rate-switch-top-ff,rate_switch_top/FF/files,rate_switch_top_tb,$(call rate_switch_top_delays,FF,rate-switch-top-ff) +seed=2,SWITCH)
	$(call top_timing_checks,rate-switch-top-ff)

# The mux phase floor raised to 1.62 ns, above the shortest phase that the layout gives, and one
# byte turned over in the expectation of the third switch's first burst on lane 0
sim-rate-switch-top-bad: rate-switch-top-SS
	$(call simulate_bad,rate-switch-top-high-floor,rate_switch_top/SS/files,rate_switch_top_tb,$(call rate_switch_top_delays,SS,rate-switch-top-high-floor) +seed=1 +phase_floor_ns=1.62,SWITCH)
	$(call simulate_bad,rate-switch-top-bad-data,rate_switch_top/SS/files,rate_switch_top_tb,$(call rate_switch_top_delays,SS,rate-switch-top-bad-data) +seed=1 +bad=data,SWITCH)
