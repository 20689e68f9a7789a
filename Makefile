# Upstream deframer: checks, flow and hand-off, run from the project's root

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include checks/checks.mk
include tests/sims.mk
include tests/scan/scan.mk
include flow/handoff.mk

SIGNOFF ?= signoff
PYTHON ?= python3
CI_OUT ?= $(FLOW_BUILD)/ci

.PHONY: all test ci ci-parts model-tests unit-tests bench-lane bench-top bench-directed bench-reset-sweep bench-reset-sweep-bad \
        coverage-lane coverage-top mutants-lane mutants-top flow-ci equivalence-ci early-ci early-lane-ci early-top-ci \
        floorplan-ci own-checks-ci cases signoff signoff-lane signoff-top sims

all: lane_rx-place upstream_deframer-place

# The landing checks, in order of cost. .ci/run runs the same parts side by side and refuses to
# start when one of them is missing from its schedule.
CI_PARTS := model-tests unit-tests bench-lane bench-top bench-directed coverage-lane coverage-top mutants-lane mutants-top flow-ci \
    floorplan-ci equivalence-ci early-lane-ci early-top-ci own-checks-ci
test ci: $(CI_PARTS)

ci-parts:
	@echo $(CI_PARTS)

# Reference model and its known-answer cases
model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/make_cases.py

# Unit benches of the RTL groups
UNIT_BENCHES := lane_rx decoder reassembly control crossings
unit-tests:
	@for unit in $(UNIT_BENCHES); do echo "unit bench $$unit"; bash tests/unit/$$unit/run.sh || exit 1; done

# Sign-off groups that need only the sources
bench-lane:
	$(SIGNOFF) run signoff/lane_rx.toml --only lock,design,bench --out $(CI_OUT)/lane_rx -j $(THREADS)

bench-top:
	$(SIGNOFF) run signoff/upstream_deframer.toml --only lock,design,bench --out $(CI_OUT)/upstream_deframer -j $(THREADS)

# The top bench's reset sweep, a run beyond the twelve that the sign-off command takes, built as
# that command builds the bench; and the same run on a lane partition whose core half does not
# take the lane reset, which must fail
bench-reset-sweep:
	bash tests/unit/crossings/top_run.sh good

bench-reset-sweep-bad:
	bash tests/unit/crossings/top_run.sh bad

# Directed runs of the top bench beyond the twelve: dropped grants, a burst past its frame, a
# silent ONU, PLI 0 with a high Port-ID, switches at the shortest lead, a reset of everything in
# traffic, a loss among another ONU's eight, losses of other ONUs between two fragments of an
# SDU, and an XGEM header storm on lane 0 with and without traffic on the other lanes
bench-directed:
	THREADS=$(THREADS) bash tests/directed/run.sh

coverage-lane:
	$(SIGNOFF) run signoff/lane_rx.toml --only coverage --out $(CI_OUT)/lane_rx_coverage -j $(THREADS)

coverage-top:
	$(SIGNOFF) run signoff/upstream_deframer.toml --only coverage --out $(CI_OUT)/upstream_deframer_coverage -j $(THREADS)

mutants-lane:
	$(SIGNOFF) run signoff/lane_rx.toml --only mutants --out $(CI_OUT)/lane_rx_mutants -j $(THREADS)

mutants-top:
	$(SIGNOFF) run signoff/upstream_deframer.toml --only mutants --out $(CI_OUT)/upstream_deframer_mutants -j $(THREADS)

# The partition through global placement, and the top's synthesis
flow-ci: lane_rx-stitch upstream_deframer-synth

floorplan-ci: lane_rx-check-floorplan

equivalence-ci: lane_rx-equivalence

early-ci: early-lane-ci early-top-ci

early-lane-ci: lane_rx-place
	$(SIGNOFF) run signoff/lane_rx.toml --early $(FLOW_BUILD)/lane_rx/place.def --out $(CI_OUT)/lane_rx_early -j $(THREADS)

early-top-ci: upstream_deframer-synth
	$(SIGNOFF) run signoff/upstream_deframer.toml --early $(FLOW_BUILD)/upstream_deframer/synth.v \
	    --out $(CI_OUT)/upstream_deframer_early -j $(THREADS)

# The project's own checks, each seen to fail on a bad input, and the simulations that pass on
# what CI builds
own-checks-ci: lane_rx-stitch upstream_deframer-synth
	$(MAKE) --no-print-directory checks-bad sim-reset sim-reset-bad sim-latency-bad sim-rate-switch-bad
	$(MAKE) --no-print-directory SCAN_STAGE=stitch lane_rx-scan-shift scan-shift-faults

# Sign-off of both levels from their routed layouts, then the project's own checks and
# simulations. Every part runs; the target fails at the end if one of them failed. Where the top's
# layout fails, the partition is still signed off and the target then fails. The parts run in
# steps, each one make with SIGNOFF_SIDE jobs side by side: the layouts of each level; the
# partition's sign-off run beside the scan shift; the top's, beside the simulations of the
# flow's own netlists; then the checks and the top's rate-switch runs, which read the sign-off
# runs' extraction. The scan shift of both levels runs beside the partition's run. The top's run
# copies the project when it starts, and its levels check needs the partition's finished run in
# that copy, so the partition's run has a step of its own. Each
# step is one make so that no two makes write the same stage's inputs file. SIGNOFF_FLAGS
# passes --record or --release to both sign-off runs.
SIGNOFF_OUT ?= $(FLOW_BUILD)/signoff
SIGNOFF_SIDE ?= 1
SIGNOFF_LANE_JOBS ?= $(THREADS)
SIGNOFF_TOP_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIMS_FROM_FLOW := sim-reset sim-latency sim-rate-switch bench-reset-sweep bench-reset-sweep-bad
SIMS_FROM_SIGNOFF := sim-rate-switch-top-ss sim-rate-switch-top-ff
sims: $(SIMS_FROM_FLOW) $(SIMS_FROM_SIGNOFF)

signoff-lane: lane_rx-gds
	$(SIGNOFF) run signoff/lane_rx.toml --out $(SIGNOFF_OUT)/lane_rx -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)

signoff-top: upstream_deframer-gds lane_rx-gds lane_rx-abstract
	$(SIGNOFF) run signoff/upstream_deframer.toml --out $(SIGNOFF_OUT)/upstream_deframer -j $(SIGNOFF_TOP_JOBS) \
	    $(SIGNOFF_FLAGS)

signoff:
	@failed=""; start=$$(date +%s); \
	step() { name=$$1; shift; echo "make signoff: $$name: $$*"; \
	    $(MAKE) --no-print-directory -k -j$(SIGNOFF_SIDE) "$$@" || failed="$$failed $$name"; \
	    echo "make signoff: $$name ended after $$(( $$(date +%s) - start )) s"; }; \
	step partition-layout lane_rx-gds lane_rx-abstract; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed"; exit 1; fi; \
	step top-layout upstream_deframer-gds; \
	if [ -n "$$failed" ]; then \
	    echo "make signoff: the top has no layout, so only the partition is signed off"; \
	    step partition-sign-off signoff-lane lane_rx-scan-shift; \
	    echo "make signoff: failed in$$failed (the make errors above name the parts)"; exit 1; \
	fi; \
	step partition-sign-off signoff-lane scan-shift; \
	step top-sign-off signoff-top $(SIMS_FROM_FLOW); \
	step checks checks $(SIMS_FROM_SIGNOFF); \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed (the make errors above name the parts)"; exit 1; fi; \
	echo "make signoff: every part passed"

# Layout pictures for the documents, drawn by OpenROAD from the routed DEF
PICTURE_TOOL ?= openroad -no_splash -exit
define picture_rule
.PHONY: $(1)-picture
$(1)-picture: $(FLOW_BUILD)/$(1)/final.odb
	mkdir -p doc/images
	env $(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$(1)/final.def \
	    PICTURE_RESOLUTION=$(2) PICTURE_PNG=doc/images/$(1)_final.png \
	    $(PICTURE_TOOL) flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1
endef
$(eval $(call picture_rule,lane_rx,0.08))
$(eval $(call picture_rule,upstream_deframer,0.45))

# Placed top with its units in colour, and where each unit lies against its SRAMs and pins
.PHONY: upstream_deframer-placed-picture
upstream_deframer-placed-picture: $(FLOW_BUILD)/upstream_deframer/place.odb
	mkdir -p doc/images
	$(PYTHON_EXE) flow/picture_units.py --def $(FLOW_BUILD)/upstream_deframer/place.def \
	    --lef $(SC_LEF) $(upstream_deframer_LEFS) --png doc/images/upstream_deframer_placed.png \
	    --report $(FLOW_BUILD)/upstream_deframer/units.rpt > $(FLOW_BUILD)/upstream_deframer/units.log 2>&1

# Floorplan and scan targets of the placed levels
define floorplan_check_rule
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: $(FLOW_BUILD)/$(1)/place.odb
	env $(call layout_env,$(1)) CHECK_INPUT=$$< $(LAYOUT) tests/flow/check_floorplan.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call floorplan_check_rule,$(level))))
