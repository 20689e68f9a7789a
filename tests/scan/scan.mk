# Scan shift simulation of each level's netlist through every chain, and its bad-input test.
# The netlists come from the final databases; CI, which builds the partition only up to its
# stitched database, sets SCAN_STAGE=stitch.
SCAN_STAGE ?= final

# The simulator's own options come from the tool settings in tools/
SCAN_SHIFT = $(PYTHON) tests/scan/scan_shift.py --kit-models $(PLATFORM_DIR)/verilog/stdcell \
    --command '$(SIM_RUN) $(SIM_FILELIST) {files} $(SIM_TOP) {top} $(SIM_NO_DELAYS)'
SCAN_MACRO_MODELS = $(foreach name,$(MACRO_NAMES),--source rtl/macros/$(name).sv)

# The top's root mux drives the partition's core_clk from scan_clk in test mode
SCAN_LANE = --top lane_rx --netlist $(FLOW_BUILD)/lane_rx/scan_netlist_$(SCAN_STAGE).v --chains $(FLOW_BUILD)/lane_rx/scan_chains.txt --clock-port core_clk

scan_settings = @test -n "$(SIM_RUN)" || { echo "$(1): no simulator settings (SIM_RUN) from tools/"; exit 1; }

# The shift runs on one simulator thread. The top's takes about 5 s.
SCAN_THREADS ?= 1
scan-shift lane_rx-scan-shift upstream_deframer-scan-shift scan-shift-faults: SIM_THREADS = $(SCAN_THREADS)

# Netlist of each level at that stage
$(FLOW_BUILD)/%/scan_netlist_$(SCAN_STAGE).v: $(FLOW_BUILD)/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	env SCAN_DATABASE=$< SCAN_NETLIST=$@ $(LAYOUT) tests/scan/write_netlist.tcl > $(FLOW_BUILD)/$*/scan_netlist_$(SCAN_STAGE).log 2>&1

.PHONY: scan-shift lane_rx-scan-shift upstream_deframer-scan-shift scan-shift-faults

scan-shift: lane_rx-scan-shift upstream_deframer-scan-shift

lane_rx-scan-shift: $(FLOW_BUILD)/lane_rx/scan_netlist_$(SCAN_STAGE).v
	$(call scan_settings,$@)
	$(SCAN_SHIFT) $(SCAN_LANE) --build $(FLOW_BUILD)/lane_rx/scan_shift

# The top's chains 0 to 7, then the partition's eight in each of u_lane0 to u_lane3
upstream_deframer-scan-shift: $(FLOW_BUILD)/upstream_deframer/scan_netlist_$(SCAN_STAGE).v $(FLOW_BUILD)/lane_rx/scan_netlist_$(SCAN_STAGE).v
	$(call scan_settings,$@)
	$(SCAN_SHIFT) --top upstream_deframer --netlist $< --chains $(FLOW_BUILD)/upstream_deframer/scan_chains.txt \
	    --partition-netlist $(FLOW_BUILD)/lane_rx/scan_netlist_$(SCAN_STAGE).v --partition-chains $(FLOW_BUILD)/lane_rx/scan_chains.txt \
	    --partition-count 4 $(SCAN_MACRO_MODELS) --build $(FLOW_BUILD)/upstream_deframer/scan_shift

# Each bad input must fail the chain that it was planted on, and no other
scan-shift-faults: $(FLOW_BUILD)/lane_rx/scan_netlist_$(SCAN_STAGE).v
	$(call scan_settings,$@)
	$(SCAN_SHIFT) $(SCAN_LANE) --fault tied-si --build $(FLOW_BUILD)/lane_rx/scan_shift_tied_si
	$(SCAN_SHIFT) $(SCAN_LANE) --fault length --build $(FLOW_BUILD)/lane_rx/scan_shift_length
