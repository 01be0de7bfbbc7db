# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci model-test bench-bank bench-top fourstate early-bank early-top pictures

all: bank-place top-place

# Continuous integration: every step, with a summary line
test: ci
ci:
	bash scripts/ci.sh

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# RTL benches, coverage of the design file and mutants, each level
bench-bank:
	$(SIGNOFF) run signoff/hag_bank.toml --only lock,design,bench,mutants --out build/signoff/bench_hag_bank
bench-top:
	$(SIGNOFF) run signoff/huqin_hag.toml --only lock,design,bench,mutants --out build/signoff/bench_huqin_hag

# Four-state simulation after reset
fourstate:
	$(PYTHON) tests/fourstate/run.py

# Constraints and taps before routing
early-bank: bank-place-global
	$(SIGNOFF) run signoff/hag_bank.toml --early build/hag_bank/place_global.odb --out build/signoff/early_hag_bank
early-top: top-synth
	$(SIGNOFF) run signoff/huqin_hag.toml --early build/huqin_hag/synth.v --out build/signoff/early_huqin_hag

# Layout pictures for runs/, reduced from the placement reports
pictures: bank-place top-place
	convert build/hag_bank/reports/place.png -resize 800x -colors 64 runs/hag_bank_place.png
	convert build/huqin_hag/reports/place.png -resize 800x -colors 64 runs/huqin_hag_place.png

include flow/flow.mk
