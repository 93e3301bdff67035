# Metope-BRC build: model checks, bench and sign-off runs, lane and top flows

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all ci model-check cases-check bench bench-lane bench-top

all: ci

# MODEL
model-check:
	python3 model/test_model.py
	python3 model/check_farrow.py

# The committed cases must equal a fresh run of their generator.
cases-check:
	rm -rf $(BUILD)/cases_check
	python3 tests/cases/gen_cases.py --taps 5 --out $(BUILD)/cases_check
	for file in sets.hex samples.hex expected_set1.hex expected_set62.hex; do \
	  cmp tests/cases/$$file $(BUILD)/cases_check/$$file; \
	done

# BENCH
# The bench, its coverage and its mutants at both levels. SIGNOFF_THREADS pins the core count,
# since a run repeats exactly only at a fixed count.
SIGNOFF_THREADS ?= 4

bench-top:
	signoff run signoff/metope_brc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/signoff_bench_top

bench-lane:
	signoff run signoff/brc_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/signoff_bench_lane

bench: bench-top bench-lane

include mk/lane.mk
include mk/top.mk
include mk/checks.mk
include mk/signoff.mk
include mk/handoff.mk

ci: model-check cases-check check-layout-rules-test bench-top bench-lane lane-ci top-early
	@echo "ci: $(words $^) passed, 0 failed"
