# Trough-CPC: build, test and sign-off
#
#   make ci          what CI runs on every landing
#   make model       protocol models (outside CI)
#   make signoff     every stage from a clean checkout, then the whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include model/model.mk

CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/trough_cpc.toml
PENDING := signoff/pending

.PHONY: ci test function equivalence-ci signoff

test:
	$(PYTHON) -m pytest -q tests

# lock, design and bench: the sign-off command's own checks
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function

# A failed proof passes only while signoff/pending lists it, and a listed
# item that proves must leave the list.
equivalence-ci:
	@if $(MAKE) --no-print-directory equivalence; then \
	  if grep -q '^equivalence ' $(PENDING); then echo "FAIL equivalence proves: remove its pending row"; exit 1; fi; \
	else \
	  if grep -q '^equivalence ' $(PENDING); then echo "PENDING equivalence: $$(grep '^equivalence ' $(PENDING))"; \
	  else echo "FAIL equivalence"; exit 1; fi; \
	fi

ci: test function flow equivalence-ci early

signoff: flow views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4
