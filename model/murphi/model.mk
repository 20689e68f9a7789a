# Murphi models of the reassembly ordering, run by make model outside CI

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
RUMUR ?= rumur
RUMUR_FLAGS ?= --deadlock-detection stuttering --threads 4
MURPHI_CC ?= cc -O2 -mcx16
MURPHI_TIMEOUT ?= 300

# Each check names its model, the constants it changes and either pass or the
# message of the failure that it must reach. A failing check either reverts one
# rule of the design, shows one of its stated limits, or shows the cost of a
# rule that was not adopted.
MURPHI_CHECKS := fragments fragments_no_core_reset fragments_lane_order \
  bank bank_two_banks bank_per_beat bank_two_banks_per_beat bank_per_beat_no_follow \
  fragments_head_lost fragments_loss_wrap fragments_strict_end \
  fragments_hec_not_loss fragments_current_loss fragments_cut_abandoned fragments_lane_move \
  fragments_pool_no_join fragments_closed_checks_loss fragments_closed_checks_loss_head \
  bank_no_bypass bank_no_read_stall bank_no_egress_queue bank_two_banks_no_egress_queue \
  bank_per_beat_no_bypass bank_per_beat_no_read_stall bank_per_beat_no_redo bank_empty_fragment

# The hold pool lets other Port-IDs pass, which quadruples the message model, so the design's
# form runs once with two losses and once with three and no core reset
murphi_fragments := fragments MAX_LOSSES=2
murphi_fragments_expect := pass

murphi_fragments_no_core_reset := fragments MAX_CORE_RESETS=0
murphi_fragments_no_core_reset_expect := pass

murphi_fragments_lane_order := fragments HOLD_POOL=0
murphi_fragments_lane_order_expect := pass

murphi_bank := bank_pipeline
murphi_bank_expect := pass

murphi_bank_two_banks := bank_pipeline NBANK=2 MAXOFFSET=4
murphi_bank_two_banks_expect := pass

murphi_bank_per_beat := bank_pipeline PER_BEAT=1
murphi_bank_per_beat_expect := pass

murphi_bank_two_banks_per_beat := bank_pipeline NBANK=2 MAXOFFSET=4 PER_BEAT=1
murphi_bank_two_banks_per_beat_expect := pass

murphi_bank_per_beat_no_follow := bank_pipeline PER_BEAT=1 FOLLOW=0
murphi_bank_per_beat_no_follow_expect := pass

murphi_fragments_head_lost := fragments HEAD_REQUIRED=1
murphi_fragments_head_lost_expect := an SDU left good without its first fragment

murphi_fragments_hec_not_loss := fragments HEC_IS_LOSS=0
murphi_fragments_hec_not_loss_expect := an SDU left good that is not an unbroken clean run

murphi_fragments_current_loss := fragments SNAPSHOT_WRITEBACK=0
murphi_fragments_current_loss_expect := an SDU left good that is not an unbroken clean run

murphi_fragments_cut_abandoned := fragments CUT_ENDS_SDU=0
murphi_fragments_cut_abandoned_expect := egress open only with an open context

murphi_fragments_lane_move := fragments NLANE=2 MOVE_LANES=1
murphi_fragments_lane_move_expect := two fragments of one Port-ID own its context

murphi_fragments_pool_no_join := fragments JOIN_POOL=0
murphi_fragments_pool_no_join_expect := two fragments of one Port-ID own its context

# Every lane-order run is also a run with the hold pool, so the wrap is shown in lane order,
# which reaches it at about a third of the states
murphi_fragments_loss_wrap := fragments MAX_LOSSES=8 MAX_CORE_RESETS=0 HOLD_POOL=0
murphi_fragments_loss_wrap_expect := an SDU left good that is not an unbroken clean run

murphi_fragments_strict_end := fragments STRICT_END=1
murphi_fragments_strict_end_expect := an SDU started at egress is never ended

# M2 and M3 together close the head-lost limit below the wrap, at the cost of
# whole clean SDUs after every loss
murphi_fragments_closed_checks_loss := fragments CLOSED_CHECKS_LOSS=1 CORE_RESET_IS_LOSS=1
murphi_fragments_closed_checks_loss_expect := an SDU that reached the bank whole and clean did not leave good

murphi_fragments_closed_checks_loss_head := fragments CLOSED_CHECKS_LOSS=1 CORE_RESET_IS_LOSS=1 HEAD_REQUIRED=1 CLEAN_SDU_KEPT=0
murphi_fragments_closed_checks_loss_head_expect := pass

murphi_bank_no_bypass := bank_pipeline BYPASS=0
murphi_bank_no_bypass_expect := a fragment reads a context other than the one its predecessor left

murphi_bank_no_read_stall := bank_pipeline READ_STALL=0
murphi_bank_no_read_stall_expect := single-port SRAM asked to read and write in one cycle

murphi_bank_no_egress_queue := bank_pipeline EGRESS_QUEUE=0
murphi_bank_no_egress_queue_expect := two egress beats in one cycle

murphi_bank_two_banks_no_egress_queue := bank_pipeline NBANK=2 MAXOFFSET=4 EGRESS_QUEUE=0
murphi_bank_two_banks_no_egress_queue_expect := two egress beats in one cycle

murphi_bank_per_beat_no_bypass := bank_pipeline PER_BEAT=1 BYPASS=0
murphi_bank_per_beat_no_bypass_expect := a fragment reads a context other than the one its predecessor left

murphi_bank_per_beat_no_read_stall := bank_pipeline PER_BEAT=1 READ_STALL=0
murphi_bank_per_beat_no_read_stall_expect := single-port SRAM asked to read and write in one cycle

murphi_bank_per_beat_no_redo := bank_pipeline PER_BEAT=1 REDO=0
murphi_bank_per_beat_no_redo_expect := a fragment reads a context other than the one its predecessor left

murphi_bank_empty_fragment := bank_pipeline MIN_BYTES=0
murphi_bank_empty_fragment_expect := an open context carries the closed code

murphi_edit = $(foreach s,$(wordlist 2,99,$(murphi_$(1))),-e 's/^  $(firstword $(subst =, ,$(s))) : [0-9]*;/  $(subst =, : ,$(s));/')

.PHONY: model
model: $(addprefix murphi-,$(MURPHI_CHECKS))
	@echo "model: all $(words $(MURPHI_CHECKS)) checks gave their expected result"

murphi-%:
	@mkdir -p $(MURPHI_BUILD)
	@test -f $(MURPHI_DIR)/$(firstword $(murphi_$*)).m || { echo "$*: no model named"; exit 1; }
	@sed -e '' $(call murphi_edit,$*) $(MURPHI_DIR)/$(firstword $(murphi_$*)).m > $(MURPHI_BUILD)/$*.m
	@for s in $(wordlist 2,99,$(murphi_$*)); do \
	  grep -q "^  $${s%%=*} : $${s#*=};" $(MURPHI_BUILD)/$*.m || { echo "$*: constant $$s not set"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --quiet -o $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	@$(MURPHI_CC) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ "$(murphi_$*_expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: pass, $$states, $$seconds s"; \
	  else \
	    echo "$*: FAIL, see $(MURPHI_BUILD)/$*.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qF "$(murphi_$*_expect)" $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: counterexample as expected ($(murphi_$*_expect)), $$states, $$seconds s"; \
	  else \
	    echo "$*: FAIL, expected the counterexample \"$(murphi_$*_expect)\", see $(MURPHI_BUILD)/$*.log"; exit 1; \
	  fi; \
	fi
