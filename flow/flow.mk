# Flow stages of both levels up to global placement, with the commands of tools/tools.mk

FLOW_LEVELS := lane_rx upstream_deframer
FLOW_BUILD ?= build

RTL_FILES := $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f 2>/dev/null)
MACRO_NAMES := fakeram7_128x64 fakeram_256x64 fakeram_256x128

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
LIB_FILES := $(call corner_libs,SS)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Levels
lane_rx_SOURCES := $(filter-out rtl/common/sram_%,$(filter rtl/common/% rtl/lane/%,$(RTL_FILES)))
lane_rx_BLACKBOXES :=
lane_rx_LEFS :=
lane_rx_LIBS :=
lane_rx_PARAMETERS :=

upstream_deframer_SOURCES := $(filter-out rtl/macros/%,$(RTL_FILES))
upstream_deframer_BLACKBOXES := lane_rx
upstream_deframer_LEFS := $(MACRO_LEFS) $(FLOW_BUILD)/lane_rx/lane_rx.lef
upstream_deframer_LIBS := $(MACRO_LIBS) $(FLOW_BUILD)/lane_rx/lane_rx_slow.lib
upstream_deframer_PARAMETERS :=

# The main mode times every stage; the other modes are judged by sign-off
main_sdc = constraints/$(1)/hi.sdc
all_sdc = $(wildcard constraints/$(1)/*.sdc)

layout_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_BUILD)/$(1) NUM_CORES=$(THREADS) \
    TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' LIB_FILES='$(LIB_FILES)' \
    ADDITIONAL_LEFS='$($(1)_LEFS)' ADDITIONAL_LIBS='$($(1)_LIBS)' \
    SDC_FILE=$(call main_sdc,$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'

stage_script = $(if $(filter scan,$(2)),flow/scan_swap.tcl,$(if $(filter stitch,$(2)),flow/scan_stitch.tcl,flow/$(1)/$(2).tcl))

.PHONY: FORCE

# Digests of a stage's inputs, rewritten only when one of them has changed, so that a stage
# runs again only when the content of an input differs (a rewritten but equal netlist or a
# touched script starts nothing)
define inputs_rule
$(FLOW_BUILD)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $(FLOW_BUILD)/$(1)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
define synth_rule
$(eval $(call inputs_rule,$(1),synth,$($(1)_SOURCES) $($(1)_LIBS) $(call all_sdc,$(1)) tools/synth.tcl))
$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.inputs
	env SYNTH_TOP=$(1) SYNTH_OUT=$(FLOW_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    SYNTH_SOURCES='$($(1)_SOURCES)' SYNTH_SDC=$(call main_sdc,$(1)) \
	    SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' SYNTH_MACRO_LIBS='$($(1)_LIBS)' \
	    SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
	    $(SYNTHESIZE) > $(FLOW_BUILD)/$(1)/synth.log 2>&1

$(FLOW_BUILD)/$(1)/counts/unit_table.txt: $(FLOW_BUILD)/$(1)/synth.inputs
	env SYNTH_TOP=$(1) SYNTH_OUT=$(FLOW_BUILD)/$(1)/counts SYNTH_COUNT=1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    SYNTH_SOURCES='$($(1)_SOURCES)' SYNTH_SDC=$(call main_sdc,$(1)) \
	    SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' SYNTH_MACRO_LIBS='$($(1)_LIBS)' \
	    SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
	    $(SYNTHESIZE) > $(FLOW_BUILD)/$(1)/counts.log 2>&1

.PHONY: $(1)-synth $(1)-counts
$(1)-synth: $(FLOW_BUILD)/$(1)/synth.v
$(1)-counts: $(FLOW_BUILD)/$(1)/counts/unit_table.txt
endef

# Layout stages
define stage_rule
$(eval $(call inputs_rule,$(1),$(2),$(3) $(call stage_script,$(1),$(2)) flow/load.tcl flow/save.tcl $(call all_sdc,$(1)) $($(1)_LEFS) $($(1)_LIBS)))
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).inputs
	env $(call layout_env,$(1)) STAGE=$(2) STAGE_INPUT=$(3) \
	    $(LAYOUT) $(call stage_script,$(1),$(2)) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rule,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rule,$(level),floorplan,$(FLOW_BUILD)/$(level)/synth.v)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rule,$(level),scan,$(FLOW_BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rule,$(level),pdn,$(FLOW_BUILD)/$(level)/scan.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rule,$(level),place,$(FLOW_BUILD)/$(level)/pdn.odb)))

# Stages after placement load the slow and the fast corner together (flow/load_corners.tcl).
# Each group and flavour of the kit takes one library, because the kit's folder holds the RVT
# SIMPLE library at FF under two names, which the wildcard would read twice.
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
slow_libs = $(call kit_libs,SS) $($(1)_LIBS)
fast_libs = $(call kit_libs,FF) $(subst _slow.lib,_fast.lib,$($(1)_LIBS))
# The shift mode also takes part in hold repair, with scenes of its own
hold_sdc = $(wildcard constraints/$(1)/shift.sdc)
corner_env = $(call layout_env,$(1)) SLOW_LIB_FILES='$(call slow_libs,$(1))' FAST_LIB_FILES='$(call fast_libs,$(1))' \
    HOLD_SDC_FILES='$(call hold_sdc,$(1))'
corner_scripts = flow/load_corners.tcl flow/clock_reports.tcl flow/save.tcl flow/save_corners.tcl \
    flow/report_corners.tcl $(wildcard flow/$(1)/clocks.tcl flow/$(1)/hold_margins.tcl)

# A stage with both corners: level, stage, input database, script
define corner_stage_rule
$(eval $(call inputs_rule,$(1),$(2),$(3) $(4) $(call corner_scripts,$(1)) $(call all_sdc,$(1)) $($(1)_LEFS) \
    $(call slow_libs,$(1)) $(call fast_libs,$(1))))
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).inputs
	env $(call corner_env,$(1)) STAGE=$(2) STAGE_INPUT=$(strip $(3)) \
	    $(LAYOUT) $(4) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_BUILD)/$(1)/$(2).odb
endef

# Scan chains are stitched on the placed database once the stitching script is in the tree;
# until then the clock tree starts from placement
routed_start = $(if $(wildcard flow/scan_stitch.tcl),stitch,place)
$(if $(wildcard flow/scan_stitch.tcl),\
    $(foreach level,$(FLOW_LEVELS),$(eval $(call stage_rule,$(level),stitch,$(FLOW_BUILD)/$(level)/place.odb))))

$(foreach level,$(FLOW_LEVELS),$(eval $(call corner_stage_rule,$(level),cts,\
    $(FLOW_BUILD)/$(level)/$(routed_start).odb,flow/$(level)/cts.tcl)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call corner_stage_rule,$(level),groute,\
    $(FLOW_BUILD)/$(level)/cts.odb,flow/$(level)/groute.tcl)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call corner_stage_rule,$(level),droute,\
    $(FLOW_BUILD)/$(level)/groute.odb,flow/$(level)/droute.tcl)))
# A level with an ECO script repairs its routed database on the extracted wires before the final
# stage
eco_levels = $(foreach level,$(FLOW_LEVELS),$(if $(wildcard flow/$(level)/eco.tcl),$(level)))
final_start = $(if $(filter $(1),$(eco_levels)),eco,droute)
$(foreach level,$(eco_levels),$(eval $(call corner_stage_rule,$(level),eco,\
    $(FLOW_BUILD)/$(level)/droute.odb,flow/$(level)/eco.tcl)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call corner_stage_rule,$(level),final,\
    $(FLOW_BUILD)/$(level)/$(call final_start,$(level)).odb,flow/final.tcl)))

# GDS: the routed DEF with the kit's cell layouts, merged by KLayout. The SRAMs have no layout
# in the kit and stay empty.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lane_rx_GDS :=
upstream_deframer_GDS := $(FLOW_BUILD)/lane_rx/final.gds
GDS_ALLOW_EMPTY := fakeram.*

define gds_rule
$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.odb ;
$(eval $(call inputs_rule,$(1),gds,$(FLOW_BUILD)/$(1)/final.def flow/stream_gds.py $($(1)_LEFS) $($(1)_GDS)))
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/gds.inputs
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_BUILD)/$(1)/final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $($(1)_LEFS) --gds $(SC_GDS) $($(1)_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(FLOW_BUILD)/$(1)/gds.log 2>&1

.PHONY: $(1)-gds
$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_rule,$(level))))

# The partition's abstract and its timing views for the top, from its routed database and
# extracted wires, each corner in a session of its own so that no view takes another corner's
# delays. The view constraints leave out the port drivers, which a view would count into every
# arc. ABSTRACT_STAGE=place gives estimated views before the partition is routed.
ABSTRACT_STAGE ?= final
VIEW_CORNERS := slow:SS typical:TT fast:FF
view_name = $(word 1,$(subst :, ,$(1)))
view_corner = $(word 2,$(subst :, ,$(1)))
$(eval $(call inputs_rule,lane_rx,abstract,$(FLOW_BUILD)/lane_rx/$(ABSTRACT_STAGE).odb flow/lane_rx/abstract.tcl \
    flow/load.tcl $(call all_sdc,lane_rx) $(if $(filter final,$(ABSTRACT_STAGE)),$(FLOW_BUILD)/lane_rx/final.spef)))
$(FLOW_BUILD)/lane_rx/lane_rx.lef $(foreach view,$(VIEW_CORNERS),$(FLOW_BUILD)/lane_rx/lane_rx_$(call view_name,$(view)).lib) &: \
        $(FLOW_BUILD)/lane_rx/abstract.inputs
	$(foreach view,$(VIEW_CORNERS),env $(call layout_env,lane_rx) STAGE=abstract \
	    STAGE_INPUT=$(FLOW_BUILD)/lane_rx/$(ABSTRACT_STAGE).odb SDC_FILE=constraints/lane_rx/view.sdc \
	    VIEW_CORNER=$(call view_name,$(view)) LIB_FILES='$(call kit_libs,$(call view_corner,$(view)))' \
	    $(LAYOUT) flow/lane_rx/abstract.tcl > $(FLOW_BUILD)/lane_rx/abstract_$(call view_name,$(view)).log 2>&1 &&) true

.PHONY: lane_rx-abstract
lane_rx-abstract: $(FLOW_BUILD)/lane_rx/lane_rx.lef
