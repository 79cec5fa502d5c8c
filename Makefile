# Trough-CPC: build, test and sign-off
#
#   make ci          what CI runs on every landing
#   make model       protocol models (outside CI)
#   make proof       formal proofs of the sweeper's slot count
#   make signoff     the design from a clean checkout: the flow, the views,
#                    the own checks of the layout, then its whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include tools/checks.mk
include model/model.mk
include formal/formal.mk

CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/trough_cpc.toml
PENDING := signoff/pending

.PHONY: ci test function equivalence-ci signoff

test:
	$(PYTHON) -m pytest -q tests

# lock, design, bench, coverage and mutants: the sign-off command's own checks
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/function

# A failed proof passes only while signoff/pending lists it, and a listed
# item that proves must leave the list.
equivalence-ci: $(FLOW_OUT)/final.odb
	@if $(MAKE) --no-print-directory equivalence; then \
	  if grep -q '^equivalence ' $(PENDING); then echo "FAIL equivalence proves: remove its pending row"; exit 1; fi; \
	else \
	  if grep -q '^equivalence ' $(PENDING); then echo "PENDING equivalence: $$(grep '^equivalence ' $(PENDING))"; \
	  else echo "FAIL equivalence"; exit 1; fi; \
	fi

# Under make -j 2 the flow starts beside the first function checks.
ci: test proof sim_stamp_wrap flow function equivalence-ci early

# Every step runs even after one fails, so that a miss in the flow's or
# the own checks still leaves a sign-off report; the target fails at the end.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory flow || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
