# ----------------------------------------------------------------------------
# Makefile
# RDEC build, check and sign-off entry points
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build

.PHONY: all check model-check bench early vectors signoff clean

all: check

# ----------------------------------------------------------------------------
# Physical flow (stages in flow/flow.mk)
# ----------------------------------------------------------------------------

include flow/flow.mk
-include flow/base.mk
-include flow/backend.mk
-include scripts/checks.mk
-include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) tests/gen_cases.py

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/rdec_model.py --selftest
	$(PYTHON) model/gen_code_pkg.py --check
	$(PYTHON) tests/gen_cases.py --check

bench:
	signoff run signoff/rdec.toml --only lock,design,bench,coverage,mutants -j 4

early: ci-flow
	signoff run signoff/rdec.toml --early $(PLACED_ODB) -j 4

check: model-check bench ci-flow early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: synth release views release-digest
	signoff run signoff/rdec.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
