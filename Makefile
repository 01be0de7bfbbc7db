# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci model-test bench-bank bench-top fourstate early-bank early-top pictures \
        signoff signoff-bank signoff-top own-checks final-check-bank final-check-top

# Both levels to GDS with the bank's views
all: bank-views top-views

# Continuous integration: every step, with a summary line
test: ci
ci:
	bash scripts/ci.sh

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# RTL benches, coverage and mutants, each level
bench-bank:
	$(SIGNOFF) run signoff/hag_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_hag_bank
bench-top:
	$(SIGNOFF) run signoff/huqin_hag.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_huqin_hag

# Four-state simulation after reset
fourstate:
	$(PYTHON) tests/fourstate/run.py

# Constraints and taps before routing
early-bank: bank-place-global
	$(SIGNOFF) run signoff/hag_bank.toml --early build/hag_bank/place_global.odb --out build/signoff/early_hag_bank
early-top: top-synth
	$(SIGNOFF) run signoff/huqin_hag.toml --early build/huqin_hag/synth.v --out build/signoff/early_huqin_hag

# Layout pictures for runs/, reduced from the flow's reports
pictures: bank-route top-route
	convert build/hag_bank/reports/final.png -resize 800x -colors 64 runs/hag_bank_final.png
	convert build/huqin_hag/reports/final.png -resize 800x -colors 64 runs/huqin_hag_final.png

# ---------------------------------------------------------------------------
# Sign-off: every level from the checkout to GDS, the command, own checks
# ---------------------------------------------------------------------------

signoff: signoff-bank signoff-top own-checks

signoff-bank: bank-views
	$(SIGNOFF) run signoff/hag_bank.toml

signoff-top: top-views signoff-bank
	$(SIGNOFF) run signoff/huqin_hag.toml

final-check-bank: bank-route
	$(call openroad_run,$(bank_env) CHECK_STAGE=final,scripts/check_floorplan.tcl,$(BANK_DIR)/logs/check_floorplan_final.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(BANK_DIR)/logs/check_floorplan_final.log

final-check-top: top-route
	$(call openroad_run,$(top_env) CHECK_STAGE=final,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan_final.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(TOP_DIR)/logs/check_floorplan_final.log

own-checks: fourstate final-check-bank final-check-top

include flow/flow.mk
