# Formal proofs of the surviving sweeper mutant and of the conditions it rests on

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_DIR := $(FORMAL_ROOT)/formal
FORMAL_OUT ?= $(FORMAL_ROOT)/build/formal
FORMAL_BUILD = $(abspath $(FORMAL_OUT))
FORMAL_GEN = $(FORMAL_BUILD)/gen
SBY ?= sby
YOSYS ?= yosys
# processes per proof: smtbmc runs its base case and induction side by side
FORMAL_JOBS ?= 2
FORMAL_TIMEOUT ?= 900

# file:task:expected status:property that must fail or be covered. A flipped
# store breaks both the sweep and the entry that the sweeper hands on, and
# abc pdr names either one, so those tasks take either (joined by +). The
# same holds where a condition is removed: the mutant then differs from the
# reference in both outputs, and pdr named entry_equal once in 15 runs of
# no_empty_after_reset (a CI run of commit acd8218 missed on it).
FORMAL_TASKS ?= \
  sweeper_mutant:proof_pdr:PASS \
  sweeper_mutant:proof_induction:PASS \
  sweeper_mutant:forced_sweep:PASS:forced_sweep \
  sweeper_mutant:netlist:PASS \
  sweeper_mutant:store_flip:FAIL:sweep_equal+entry_equal \
  sweeper_mutant:rtl_assertions_only:FAIL:sweep_equal+entry_equal \
  sweeper_mutant:no_alternation:FAIL:sweep_equal+entry_equal \
  sweeper_mutant:no_empty_after_reset:FAIL:sweep_equal+entry_equal \
  sweeper_mutant:netlist_store_flip:FAIL:sweep_equal+entry_equal \
  queue_reset:proof:PASS \
  queue_reset:count_kept:FAIL:empty_after_reset \
  bank_conditions:proof:PASS \
  bank_conditions:free_phase:FAIL:slot_alternates \
  bank_conditions:slot_in_reset:FAIL:slot_idle_in_reset \
  bank_conditions:count_kept:FAIL:empty_after_reset \
  top_phase:proof:PASS \
  top_phase:phase_from_bit_1:FAIL:phase_alternates \
  top_phase:bank_rst_cleared:FAIL:phase_alternates

# RTL copies with one change each
FORMAL_COPIES = \
  $(FORMAL_GEN)/cpc_sweeper_q_inverted.sv \
  $(FORMAL_GEN)/cpc_sweeper_store_flip.sv \
  $(FORMAL_GEN)/cpc_bank_queue_count_kept.sv \
  $(FORMAL_GEN)/cpc_bank_slot_in_reset.sv \
  $(FORMAL_GEN)/trough_cpc_phase_from_bit_1.sv \
  $(FORMAL_GEN)/trough_cpc_bank_rst_cleared.sv

.PHONY: proof formal-tools formal-copies

formal-tools:
	@for tool in $(SBY) $(YOSYS) yosys-abc yosys-smtbmc yices-smt2 timeout; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "FAIL formal: $$tool not found"; exit 1; }; \
	done
	@$(YOSYS) -q -p 'help read_slang' >/dev/null 2>&1 || { echo "FAIL formal: $(YOSYS) has no read_slang"; exit 1; }

formal-copies: $(FORMAL_COPIES)

# A copy whose diff has another line count than expected means that the RTL
# moved under the edit, and it stops the run.
# $(call formal_copy,SOURCE,CHANGED_LINES)
define formal_copy
	@mkdir -p $(@D)
	sed -f $< $(1) > $@.new
	@changed=$$(diff $(1) $@.new | grep -c '^[<>]'); \
	if [ "$$changed" != "$(2)" ]; then \
	  echo "FAIL formal: $(notdir $@) changes $$changed lines of $(notdir $(1)), $(2) expected"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
endef

$(FORMAL_GEN)/cpc_sweeper_q_inverted.sv: $(FORMAL_DIR)/cpc_sweeper_q_inverted.sed $(FORMAL_ROOT)/rtl/cpc_sweeper.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/cpc_sweeper.sv,11)

$(FORMAL_GEN)/cpc_sweeper_store_flip.sv: $(FORMAL_DIR)/cpc_sweeper_store_flip.sed $(FORMAL_ROOT)/rtl/cpc_sweeper.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/cpc_sweeper.sv,4)

$(FORMAL_GEN)/cpc_bank_queue_count_kept.sv: $(FORMAL_DIR)/cpc_bank_queue_count_kept.sed $(FORMAL_ROOT)/rtl/cpc_bank_queue.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/cpc_bank_queue.sv,1)

$(FORMAL_GEN)/cpc_bank_slot_in_reset.sv: $(FORMAL_DIR)/cpc_bank_slot_in_reset.sed $(FORMAL_ROOT)/rtl/cpc_bank.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/cpc_bank.sv,2)

$(FORMAL_GEN)/trough_cpc_phase_from_bit_1.sv: $(FORMAL_DIR)/trough_cpc_phase_from_bit_1.sed $(FORMAL_ROOT)/rtl/trough_cpc.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/trough_cpc.sv,2)

$(FORMAL_GEN)/trough_cpc_bank_rst_cleared.sv: $(FORMAL_DIR)/trough_cpc_bank_rst_cleared.sed $(FORMAL_ROOT)/rtl/trough_cpc.sv
	$(call formal_copy,$(FORMAL_ROOT)/rtl/trough_cpc.sv,2)

# Every task runs even after one misses, and the table comes last. A task
# meets its expectation only with the expected status and, for a failure or a
# cover, the expected property named in the log.
proof: formal-tools formal-copies
	@mkdir -p $(FORMAL_BUILD); \
	results=$(FORMAL_BUILD)/results.txt; \
	printf '%-16s %-21s %-8s %-8s %-19s %-17s %8s\n' file task expected status property reached seconds > $$results; \
	good=0; bad=0; begin=$$(date +%s.%N); \
	for entry in $(FORMAL_TASKS); do \
	  set -- $$(echo "$$entry" | tr ':' ' '); \
	  file=$$1; task=$$2; expect=$$3; property=$${4:-}; \
	  dir=$(FORMAL_BUILD)/$$file-$$task; \
	  echo "== $$file $$task (expect $$expect$${property:+ on $$property})"; \
	  start=$$(date +%s.%N); \
	  ( cd $(FORMAL_DIR) && FORMAL_GEN=$(FORMAL_GEN) timeout $(FORMAL_TIMEOUT) \
	    $(SBY) -f -j $(FORMAL_JOBS) -d $$dir $$file.sby $$task ) > $$dir.log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  status=$$(cut -d' ' -f1 $$dir/status 2>/dev/null); status=$${status:-NONE}; \
	  traces=$$(grep 'failed assertion\|reached cover statement' $$dir.log); \
	  if [ -n "$$traces" ]; then step=$$(echo "$$traces" | head -1 | sed -n 's/.* step \([0-9]*\)$$/\1/p'); reached="step $${step:-0}"; \
	  elif grep -q 'successful proof by k-induction' $$dir.log; then reached="k-induction $$(awk '$$1 == "depth" { print $$2 }' $$dir/config.sby)"; \
	  else reached=$$(grep -o 'frame [0-9]*' $$dir/engine_0/logfile.txt 2>/dev/null | tail -1); fi; \
	  named=yes; \
	  if [ -n "$$property" ]; then echo "$$traces" | grep -qE "[.]($$(echo "$$property" | tr '+' '|')) at" || named=no; fi; \
	  if [ "$$status" = "$$expect" ] && [ $$named = yes ]; then good=$$((good + 1)); verdict=ok; \
	  else bad=$$((bad + 1)); verdict=MISSED; echo "MISSED $$file $$task: status $$status, property named: $$named (log $$dir.log)"; fi; \
	  printf '%-16s %-21s %-8s %-8s %-19s %-17s %8s %s\n' $$file $$task $$expect $$status "$${property:--}" "$${reached:--}" $$seconds $$verdict >> $$results; \
	done; \
	total=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$begin }"); \
	cat $$results; \
	echo "formal: $$total s in all"; \
	echo "formal: $$good passed, $$bad failed"; \
	[ $$bad -eq 0 ]
