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

.PHONY: ci test function early-check

test:
	$(PYTHON) -m pytest -q tests

# bench, design and lock: the sign-off command's own checks
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function

ci: test function flow equivalence early
