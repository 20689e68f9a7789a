# Hand-off to the chip of the routed top and partition, with the flow's variables from flow/flow.mk
# and the layout command from tools/tools.mk

# HANDOFF_SOURCE holds the routed levels as the flow leaves them (LEVEL/final.*, the partition's
# abstract and views). Pointed elsewhere, it is only read, and nothing there is rebuilt.
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF_OUT ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(FLOW_BUILD)/handoff_work

HANDOFF_LEVELS := upstream_deframer lane_rx
HANDOFF_MODES := hi lo shift
# Corner in the file names, corner of the kit, and the flow's name for the partition's view there
HANDOFF_CORNERS := ss:SS:slow tt:TT:typical ff:FF:fast
corner_name = $(word 1,$(subst :, ,$(1)))
corner_kit = $(word 2,$(subst :, ,$(1)))
corner_view = $(word 3,$(subst :, ,$(1)))
HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_name,$(corner)))

# The chip's constraints are written from a session at the first corner, SS
HANDOFF_SDC_CORNER := $(firstword $(HANDOFF_CORNERS))

HANDOFF_LEF_READER ?= openroad -no_splash -exit
HANDOFF_TIMER ?= sta -no_splash -exit

# Inputs
handoff_file = $(HANDOFF_SOURCE)/$(1)/final.$(2)
upstream_deframer_HANDOFF_LEFS := $(MACRO_LEFS) $(HANDOFF_SOURCE)/lane_rx/lane_rx.lef
lane_rx_HANDOFF_LEFS :=
upstream_deframer_handoff_libs = $(MACRO_LIBS) $(HANDOFF_SOURCE)/lane_rx/lane_rx_$(1).lib
lane_rx_handoff_libs =

# Layers of each abstract: signal pins, supply pins, obstructed over the die, left free
upstream_deframer_PIN_LAYERS := M3 M4 M5 M7
upstream_deframer_SUPPLY_LAYERS := M8 M9
upstream_deframer_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
upstream_deframer_FREE_LAYERS := M8 M9
lane_rx_PIN_LAYERS := M3 M5
lane_rx_SUPPLY_LAYERS := M5
lane_rx_BLOCKED_LAYERS := M1 M2 M3 M4 M5
lane_rx_FREE_LAYERS := M6 M7 M8 M9

# Die size in um and signal pin count of a routed DEF
def_outline = awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
    /^DIEAREA/ {printf "%g %g ", ($$7 - $$3) / unit, ($$8 - $$4) / unit} \
    /^PINS/ {pins = 1; next} /^END PINS/ {print count; exit} pins && /^ *- / && !/SPECIAL/ {count++}' $(1)

handoff_env = DESIGN_NAME=$(1) NUM_CORES=$(THREADS) TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' \
    ADDITIONAL_LEFS='$($(1)_HANDOFF_LEFS)' VIEW_DATABASE=$(call handoff_file,$(1),odb)

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_OUT)/MANIFEST

# Constraints for the timing views: each level's SDC files without set_driving_cell, which a view
# would count into every arc. The partition's own view switch (TIMING_VIEW) keeps both lane
# sources open in its views, as in the flow's.
define handoff_view_sdc_rule
$(HANDOFF_WORK)/view_sdc/$(1)/copied: $(call all_sdc,$(1))
	rm -rf $(HANDOFF_WORK)/view_sdc/$(1) && mkdir -p $(HANDOFF_WORK)/view_sdc/$(1)
	cp $(call all_sdc,$(1)) $(HANDOFF_WORK)/view_sdc/$(1)
	sed -i '/^ *set_driving_cell /d' $(HANDOFF_WORK)/view_sdc/$(1)/*.sdc
	! grep -n set_driving_cell $(HANDOFF_WORK)/view_sdc/$(1)/*.sdc
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_view_sdc_rule,$(level))))

# Timing views: level, mode, corner
define handoff_view_rule
$(HANDOFF_WORK)/views/$(1)_$(2)_$(call corner_name,$(3)).lib: $(call handoff_file,$(1),odb) \
        $(call handoff_file,$(1),spef) $(HANDOFF_WORK)/view_sdc/$(1)/copied flow/handoff/timing_view.tcl \
        $($(1)_HANDOFF_LEFS) $(call $(1)_handoff_libs,$(call corner_view,$(3)))
	@mkdir -p $(HANDOFF_WORK)/views
	@echo "handoff: timing view of $(1) in $(2) at $(call corner_name,$(3))"
	@env $(call handoff_env,$(1)) TIMING_VIEW=1 LIB_FILES='$(call kit_libs,$(call corner_kit,$(3)))' \
	    ADDITIONAL_LIBS='$(call $(1)_handoff_libs,$(call corner_view,$(3)))' \
	    VIEW_SPEF=$(call handoff_file,$(1),spef) VIEW_SDC=$(HANDOFF_WORK)/view_sdc/$(1)/$(2).sdc \
	    VIEW_NAME=$(1)_$(2)_$(call corner_name,$(3)) VIEW_LIB=$$@.new \
	    $(LAYOUT) flow/handoff/timing_view.tcl > $$(basename $$@).log 2>&1
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view_rule,$(level),$(mode),$(corner))))))

# One view for each group of modes whose views agree, at every corner
define handoff_merge_rule
$(HANDOFF_WORK)/$(1)_views_merged: flow/handoff/merge_views.py \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_WORK)/views/$(1)_$(mode)_$(corner).lib))
	$$(PYTHON) flow/handoff/merge_views.py --level $(1) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNER_NAMES) \
	    --views $(HANDOFF_WORK)/views --out $(HANDOFF_OUT)/lib
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_merge_rule,$(level))))

# Netlists with supplies, and the top's abstract with its supply straps
$(HANDOFF_OUT)/verilog/upstream_deframer.pg.v $(HANDOFF_WORK)/upstream_deframer_raw.lef \
        $(HANDOFF_WORK)/upstream_deframer_straps.txt &: $(call handoff_file,upstream_deframer,odb) \
        flow/handoff/abstract.tcl $(upstream_deframer_HANDOFF_LEFS)
	@mkdir -p $(HANDOFF_OUT)/verilog $(HANDOFF_WORK)
	@echo "handoff: abstract and netlist with supplies of upstream_deframer"
	@env $(call handoff_env,upstream_deframer) HANDOFF_POWER_NETLIST=$(HANDOFF_OUT)/verilog/upstream_deframer.pg.v \
	    HANDOFF_ABSTRACT=$(HANDOFF_WORK)/upstream_deframer_raw.lef HANDOFF_STRAPS=$(HANDOFF_WORK)/upstream_deframer_straps.txt \
	    $(LAYOUT) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/upstream_deframer_abstract.log 2>&1

$(HANDOFF_OUT)/verilog/lane_rx.pg.v: $(call handoff_file,lane_rx,odb) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_OUT)/verilog $(HANDOFF_WORK)
	@echo "handoff: netlist with supplies of lane_rx"
	@env $(call handoff_env,lane_rx) HANDOFF_POWER_NETLIST=$@ \
	    $(LAYOUT) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/lane_rx_abstract.log 2>&1

$(HANDOFF_OUT)/lef/upstream_deframer.lef: $(HANDOFF_WORK)/upstream_deframer_raw.lef \
        $(HANDOFF_WORK)/upstream_deframer_straps.txt flow/handoff/abstract_lef.py
	mkdir -p $(HANDOFF_OUT)/lef
	$(PYTHON) flow/handoff/abstract_lef.py --lef $(HANDOFF_WORK)/upstream_deframer_raw.lef \
	    --straps $(HANDOFF_WORK)/upstream_deframer_straps.txt --strap-layer M8 \
	    --free-layers $(upstream_deframer_FREE_LAYERS) --out $@

$(HANDOFF_OUT)/lef/lane_rx.lef: $(HANDOFF_SOURCE)/lane_rx/lane_rx.lef
	mkdir -p $(HANDOFF_OUT)/lef
	cp $< $@

# Layouts, netlists, scan chains and parasitics as the flow wrote them. The kit's extraction
# rules hold one process corner, so one extraction serves every corner, under each corner's name.
define handoff_copy_rule
$(HANDOFF_OUT)/gds/$(1).gds: $(call handoff_file,$(1),gds)
	mkdir -p $(HANDOFF_OUT)/gds
	cp $$< $$@

$(HANDOFF_OUT)/verilog/$(1).v: $(call handoff_file,$(1),odb)
	mkdir -p $(HANDOFF_OUT)/verilog
	cp $(call handoff_file,$(1),v) $$@

$(HANDOFF_OUT)/scan/$(1)_chains.txt: $(call handoff_file,$(1),odb)
	mkdir -p $(HANDOFF_OUT)/scan
	cp $(HANDOFF_SOURCE)/$(1)/scan_chains.txt $$@

$(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_OUT)/spef/$(1)_$(corner).spef) &: $(call handoff_file,$(1),spef)
	mkdir -p $(HANDOFF_OUT)/spef
	cp $$< $(HANDOFF_OUT)/spef/$(1)_$(firstword $(HANDOFF_CORNER_NAMES)).spef
	$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNER_NAMES)),ln -f $(HANDOFF_OUT)/spef/$(1)_$(firstword $(HANDOFF_CORNER_NAMES)).spef \
	    $(HANDOFF_OUT)/spef/$(1)_$(corner).spef &&) true
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rule,$(level))))

# Constraints of each level and mode as plain SDC: the mode's own files read into the routed
# level, loaded as for its SS view but with the port drivers and, in the partition, the rate
# switch of the mode, then written out whole
define handoff_sdc_rule
$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc: $(call handoff_file,$(1),odb) $(call handoff_file,$(1),spef) $(call all_sdc,$(1)) \
        flow/handoff/load_view.tcl flow/handoff/constraints.tcl \
        $($(1)_HANDOFF_LEFS) $(call $(1)_handoff_libs,$(call corner_view,$(HANDOFF_SDC_CORNER)))
	@mkdir -p $(HANDOFF_WORK)/sdc
	@echo "handoff: constraints of $(1) in $(2)"
	@env -u TIMING_VIEW $(call handoff_env,$(1)) LIB_FILES='$(call kit_libs,$(call corner_kit,$(HANDOFF_SDC_CORNER)))' \
	    ADDITIONAL_LIBS='$(call $(1)_handoff_libs,$(call corner_view,$(HANDOFF_SDC_CORNER)))' \
	    VIEW_SPEF=$(call handoff_file,$(1),spef) VIEW_SDC=constraints/$(1)/$(2).sdc VIEW_CONSTRAINTS=$$@.new \
	    VIEW_REFERENCE=$$(basename $$@).reference.new $(LAYOUT) flow/handoff/constraints.tcl > $$(basename $$@).log 2>&1
	@mv $$(basename $$@).reference.new $$(basename $$@).reference
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# The written files alone, none of the files they were written from
handoff_sdc = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc))
$(HANDOFF_WORK)/sdc_delivered: $(handoff_sdc)
	rm -rf $(HANDOFF_OUT)/sdc
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF_OUT)/sdc/$(level) && \
	    $(foreach mode,$(HANDOFF_MODES),cp $(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc $(HANDOFF_OUT)/sdc/$(level)/$(mode).sdc &&)) true
	touch $@

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/gds/$(level).gds $(HANDOFF_OUT)/lef/$(level).lef \
    $(HANDOFF_OUT)/verilog/$(level).v $(HANDOFF_OUT)/verilog/$(level).pg.v $(HANDOFF_WORK)/$(level)_views_merged \
    $(HANDOFF_OUT)/scan/$(level)_chains.txt \
    $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_OUT)/spef/$(level)_$(corner).spef)) $(HANDOFF_WORK)/sdc_delivered

# Checks
# One check as a shell step: its summary is printed, and a failure noted in $failed so that the
# other checks still run. (1) name, (2) command, which writes $(HANDOFF_WORK)/check/NAME.txt
handoff_check = rm -f $(HANDOFF_WORK)/check/$(1).txt; \
    if $(2) > $(HANDOFF_WORK)/check/$(1).log 2>&1; then cat $(HANDOFF_WORK)/check/$(1).txt; else \
        failed=1; cat $(HANDOFF_WORK)/check/$(1).txt 2>/dev/null || tail -n 3 $(HANDOFF_WORK)/check/$(1).log; \
        echo "FAIL $(1), log in $(HANDOFF_WORK)/check/$(1).log"; fi;

# (1) level, (2) abstract, (3) name of the check
lef_check = env TECH_LEF=$(TECH_LEF) CHECK_LEF=$(2) CHECK_CELL=$(1) \
    CHECK_SIZE="`$(call def_outline,$(call handoff_file,$(1),def)) | cut -d' ' -f1,2`" \
    CHECK_SIGNAL_PINS="`$(call def_outline,$(call handoff_file,$(1),def)) | cut -d' ' -f3`" \
    CHECK_PIN_LAYERS='$($(1)_PIN_LAYERS)' CHECK_SUPPLY_LAYERS='$($(1)_SUPPLY_LAYERS)' \
    CHECK_BLOCKED_LAYERS='$($(1)_BLOCKED_LAYERS)' CHECK_FREE_LAYERS='$($(1)_FREE_LAYERS)' \
    CHECK_PINS=$(HANDOFF_WORK)/check/$(1).pins CHECK_SUMMARY=$(HANDOFF_WORK)/check/$(3).txt \
    $(HANDOFF_LEF_READER) flow/handoff/check_lef.tcl

# (1) level, (2) views, (3) pins, (4) name of the check
liberty_check = env CHECK_CELL=$(1) CHECK_LIBS='$(2)' CHECK_PINS=$(3) CHECK_SUMMARY=$(HANDOFF_WORK)/check/$(4).txt \
    $(HANDOFF_TIMER) flow/handoff/check_liberty.tcl

# (1) folder of views, (2) name of the check
order_check = $(PYTHON) flow/handoff/clock_paths.py --views $(1) --levels $(HANDOFF_LEVELS) \
    --corners $(HANDOFF_CORNER_NAMES) --summary $(HANDOFF_WORK)/check/$(2).txt

# (1) level, (2) GDS, (3) name of the check, (4) cells allowed without layout
gds_check = $(PYTHON_EXE) flow/handoff/check_gds.py --gds $(2) --top $(1) \
    --die `$(call def_outline,$(call handoff_file,$(1),def)) | cut -d' ' -f1,2` \
    $(if $(filter upstream_deframer,$(1)),--blocks lane_rx:4) --allow-empty '$(4)' --summary $(HANDOFF_WORK)/check/$(3).txt

# The partition's views of hi and lo against those the top was built and signed with, at a
# corner: (1) corner, (2) name of the check
lane_view_match = sed '/^library (/d' $(HANDOFF_SOURCE)/lane_rx/lane_rx_$(call corner_view,$(1)).lib \
        > $(HANDOFF_WORK)/check/flow_view.lib && \
    sed '/^library (/d' $(HANDOFF_OUT)/lib/lane_rx_hi_lo_$(call corner_name,$(1)).lib | cmp -s - $(HANDOFF_WORK)/check/flow_view.lib && \
    echo "lane_rx views: hi_lo at $(call corner_name,$(1)) equals the flow's lane_rx_$(call corner_view,$(1)).lib" \
        >> $(HANDOFF_WORK)/check/$(2).txt

# The constraints in the timer with the hand-off's netlist, SPEF and views at SS: (1) level,
# (2) constraint files, one for each mode, (3) name of the check. Worst setup and hold of each
# mode must be within HANDOFF_SDC_TOLERANCE ps of those of the flow's own constraints of that
# mode, timed at SS alone on the routed database in the session that wrote the hand-off's file.
# The flow's final report is no reference: it times both corners in one session, where the port
# budgets may count from other registers than at one corner, as the chip's timer and sign-off do.
HANDOFF_SDC_TOLERANCE := 5
upstream_deframer_sdc_check_libs = $(MACRO_LIBS) $(HANDOFF_OUT)/lib/lane_rx_hi_lo_$(call corner_name,$(HANDOFF_SDC_CORNER)).lib
lane_rx_sdc_check_libs =
sdc_check = env CHECK_CELL=$(1) CHECK_SDCS='$(2)' CHECK_SUMMARY=$(HANDOFF_WORK)/check/$(3).txt \
    CHECK_LIBS='$(call kit_libs,$(call corner_kit,$(HANDOFF_SDC_CORNER))) $($(1)_sdc_check_libs)' \
    CHECK_NETLIST=$(HANDOFF_OUT)/verilog/$(1).v CHECK_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(call corner_name,$(HANDOFF_SDC_CORNER)).spef \
    CHECK_REFERENCE_DIR=$(HANDOFF_WORK)/sdc \
    CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) $(HANDOFF_TIMER) -threads $(THREADS) flow/handoff/check_sdc.tcl

handoff-check: $(handoff_files)
	@mkdir -p $(HANDOFF_WORK)/check; failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	    $(call handoff_check,$(level)_lef,$(call lef_check,$(level),$(HANDOFF_OUT)/lef/$(level).lef,$(level)_lef)) \
	    $(call handoff_check,$(level)_liberty,$(call liberty_check,$(level),$(wildcard $(HANDOFF_OUT)/lib/$(level)_*.lib),$(HANDOFF_WORK)/check/$(level).pins,$(level)_liberty)) \
	    $(call handoff_check,$(level)_gds,$(call gds_check,$(level),$(HANDOFF_OUT)/gds/$(level).gds,$(level)_gds,$(GDS_ALLOW_EMPTY))) \
	    $(call handoff_check,$(level)_sdc,$(call sdc_check,$(level),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/$(level)/$(mode).sdc),$(level)_sdc))) \
	$(call handoff_check,clock_tree_delays,$(call order_check,$(HANDOFF_OUT)/lib,clock_tree_delays)) \
	$(call handoff_check,lane_rx_views,( $(foreach corner,$(HANDOFF_CORNERS),$(call lane_view_match,$(corner),lane_rx_views) &&) true )) \
	exit $$failed

# The checks on bad inputs, each of which must fail: the router's own abstract of the top, with
# the supply layers obstructed; the top's views against its pins with one taken away and one
# added; views whose slow and fast corners are swapped; the top's GDS with no cell allowed to
# lack a layout; the partition's view at SS against the flow's at FF; and the partition's
# constraints of hi three times: as the flow reads them, sourcing the sign-off command's SDC procedures;
# written with one reference pin renamed, as if from another layout; and written without
# reference pins, so that every budget counts from the clock edge at the port
handoff_expect_failure = rm -f $(HANDOFF_WORK)/check/$(1).txt; \
    if ( $(2) ) > $(HANDOFF_WORK)/check/$(1).out 2>&1; then \
        cat $(HANDOFF_WORK)/check/$(1).txt 2>/dev/null; echo "FAIL $(1): the check passed a bad input"; failed=1; \
    else \
        cat $(HANDOFF_WORK)/check/$(1).txt 2>/dev/null; echo "pass $(1): the check failed, as it must"; fi;

handoff-check-bad: handoff-check
	@mkdir -p $(HANDOFF_WORK)/check/swapped; failed=0; \
	rm -f $(HANDOFF_WORK)/check/swapped/*.lib; \
	for lib in $(HANDOFF_OUT)/lib/*.lib; do \
	    name=`basename $$lib`; \
	    case $$name in \
	        *_ss.lib) cp $$lib $(HANDOFF_WORK)/check/swapped/$${name%_ss.lib}_ff.lib ;; \
	        *_ff.lib) cp $$lib $(HANDOFF_WORK)/check/swapped/$${name%_ff.lib}_ss.lib ;; \
	        *) cp $$lib $(HANDOFF_WORK)/check/swapped/ ;; \
	    esac; \
	done; \
	{ sed 1d $(HANDOFF_WORK)/check/upstream_deframer.pins; echo "spare north M5"; } > $(HANDOFF_WORK)/check/bad.pins; \
	mkdir -p $(HANDOFF_WORK)/check/renamed $(HANDOFF_WORK)/check/unreferenced; \
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {renamed_/' $(HANDOFF_OUT)/sdc/lane_rx/hi.sdc \
	    > $(HANDOFF_WORK)/check/renamed/hi.sdc; \
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_OUT)/sdc/lane_rx/hi.sdc > $(HANDOFF_WORK)/check/unreferenced/hi.sdc; \
	$(call handoff_expect_failure,bad_top_lef,$(call lef_check,upstream_deframer,$(HANDOFF_WORK)/upstream_deframer_raw.lef,bad_top_lef)) \
	$(call handoff_expect_failure,bad_liberty_pins,$(call liberty_check,upstream_deframer,$(wildcard $(HANDOFF_OUT)/lib/upstream_deframer_*.lib),$(HANDOFF_WORK)/check/bad.pins,bad_liberty_pins)) \
	$(call handoff_expect_failure,bad_corner_order,$(call order_check,$(HANDOFF_WORK)/check/swapped,bad_corner_order)) \
	$(call handoff_expect_failure,bad_top_gds,$(call gds_check,upstream_deframer,$(HANDOFF_OUT)/gds/upstream_deframer.gds,bad_top_gds,)) \
	$(call handoff_expect_failure,bad_lane_views,$(call lane_view_match,ss:SS:fast,bad_lane_views)) \
	$(call handoff_expect_failure,bad_sdc_sources,$(call sdc_check,lane_rx,constraints/lane_rx/hi.sdc,bad_sdc_sources)) \
	$(call handoff_expect_failure,bad_sdc_renamed,$(call sdc_check,lane_rx,$(HANDOFF_WORK)/check/renamed/hi.sdc,bad_sdc_renamed)) \
	$(call handoff_expect_failure,bad_sdc_unreferenced,$(call sdc_check,lane_rx,$(HANDOFF_WORK)/check/unreferenced/hi.sdc,bad_sdc_unreferenced)) \
	exit $$failed

# Manifest: every file with its size and checksum, and the routed layouts it was taken from.
# It is written only when every check has passed.
$(HANDOFF_OUT)/MANIFEST: $(handoff_files)
	$(MAKE) --no-print-directory handoff-check
	cp $(HANDOFF_WORK)/check/clock_tree_delays.txt $(HANDOFF_OUT)/clock_tree_delays.txt
	{ echo "# Hand-off of upstream_deframer, made by make handoff from commit `git rev-parse --short HEAD`$$(git diff --quiet HEAD || echo ' with changes')"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "# $(level) layout: final.def sha256 `sha256sum < $(call handoff_file,$(level),def) | cut -c1-64`";) \
	  echo "# sha256, bytes, file"; \
	  cd $(HANDOFF_OUT) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | \
	      while read file; do echo "`sha256sum < $$file | cut -c1-64` `stat -c %s $$file` $$file"; done; \
	} > $(HANDOFF_WORK)/MANIFEST.new
	mv $(HANDOFF_WORK)/MANIFEST.new $@
	@echo "make handoff: `grep -vc '^#' $@` files in $(HANDOFF_OUT)"
