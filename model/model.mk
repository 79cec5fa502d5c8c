# Protocol models, make model (included from the top Makefile)

MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
PYTHON ?= python3

MURPHI_MODELS := message pipeline

# Each variant turns design switches off (joined by +) and must fail with the
# given property, which shows that the property can fail. The message model's
# variants run on legal traffic only (INJECT off).
MODEL_VARIANTS := \
  pipeline:FORWARD_BY_ENTRY:op_missed_the_latest_update_of_its_entry \
  pipeline:SWEEP_FORWARDS:op_missed_the_latest_update_of_its_entry \
  pipeline:DROP_COVERS_OPEN:sweep_timed_out_a_finished_transaction \
  message:COPY_BACK_AFTER_SNOOP+INJECT:fault_on_legal_traffic \
  message:HELD_OVERFLOW_PROMOTES+INJECT:timeout_on_legal_traffic \
  message:MARK_COVERS_MISMATCH+INJECT:fault_on_legal_traffic

.PHONY: model model-tools model-variants model-sizing model-workload model-cases model-test
.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c) $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)

model: model-tools $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass) model-variants

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur: apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout (coreutils) not found" >&2; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL after $$seconds s, see $(MODEL_BUILD)/$*.log" >&2; \
	  grep -m1 -A2 "error trace for" $(MODEL_BUILD)/$*.log >&2; exit 1; fi; \
	states=$$(grep -o "[0-9]* states" $(MODEL_BUILD)/$*.log | tail -1); \
	echo "model $*: pass, $$states, $$seconds s" | tee $@

model-variants: model-tools | $(MODEL_BUILD)
	@for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; switches=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr _ ' '); \
	  switch=$${switches%%+*}; base=$(MODEL_BUILD)/$$name-no-$$switch; \
	  cp $(MODEL_DIR)/$$name.m $$base.m; \
	  for off in $$(echo $$switches | tr + ' '); do \
	    sed -i "s/^  $$off: true;/  $$off: false;/" $$base.m; \
	    grep -q "^  $$off: false;" $$base.m || { echo "model $$name: switch $$off not found" >&2; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) ./$$base.verifier > $$base.log 2>&1; \
	  if grep -q "Assertion failed: .*$$expected" $$base.log; then \
	    echo "model $$name without $$switch: fails as expected ($$expected)"; \
	  else \
	    echo "model $$name without $$switch: FAIL, expected a counterexample for '$$expected', see $$base.log" >&2; exit 1; \
	  fi; \
	done

model-sizing:
	$(PYTHON) $(MODEL_DIR)/cpc_model.py sizing --out $(MODEL_BUILD)/sizing.txt

model-workload:
	$(PYTHON) $(MODEL_DIR)/cpc_model.py workload --package

model-cases:
	$(PYTHON) $(MODEL_DIR)/cpc_model.py cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
