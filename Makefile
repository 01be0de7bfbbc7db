# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL         := /bin/bash
PYTHON        ?= python3
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci model-test bench-bank bench-top fourstate early-bank early-top pictures \
        signoff signoff-bank signoff-top own-checks final-check-bank final-check-top \
        flat-sta flat-sta-eco clock-report flat-sta-case clock-report-case scan-sim scan-sim-eco scan-sim-case polish-case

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

# Scan shift through every chain of each level's routed netlist
scan-sim:
	$(PYTHON) tests/scan/run.py hag_bank
	$(PYTHON) tests/scan/run.py huqin_hag

# The same shift through the kit-update ECO's netlists, on the frozen chains
# (the ECO stitches no chain again, so each level's frozen chain list holds)
scan-sim-eco:
	$(PYTHON) tests/scan/run.py hag_bank --build build/eco --chains build/hag_bank/reports/scan_chains.txt --work build/scan_sim/eco_hag_bank
	$(PYTHON) tests/scan/run.py huqin_hag --build build/eco --chains build/huqin_hag/reports/scan_chains.txt \
	  --bank-chains build/hag_bank/reports/scan_chains.txt --work build/scan_sim/eco_huqin_hag

# The scan check seen failing on a chain list of wrong lengths
scan-sim-case:
	@! $(PYTHON) tests/scan/run.py hag_bank --work build/scan_sim/case --chains tests/cases/scan_chains_wrong_length.txt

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

signoff: signoff-bank signoff-top eco-signoff own-checks

signoff-bank: bank-views
	$(SIGNOFF) run signoff/hag_bank.toml -j $(SIGNOFF_CORES) --record

signoff-top: top-views signoff-bank
	$(SIGNOFF) run signoff/huqin_hag.toml -j $(SIGNOFF_CORES) --record

final-check-bank: bank-route
	$(call openroad_run,$(bank_env) CHECK_STAGE=final,scripts/check_floorplan.tcl,$(BANK_DIR)/logs/check_floorplan_final.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(BANK_DIR)/logs/check_floorplan_final.log

final-check-top: top-route
	$(call openroad_run,$(top_env) CHECK_STAGE=final,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan_final.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(TOP_DIR)/logs/check_floorplan_final.log

own-checks: fourstate final-check-bank final-check-top flat-sta flat-sta-eco clock-report scan-sim scan-sim-eco

# ---------------------------------------------------------------------------
# Flat timing and clock reports
# ---------------------------------------------------------------------------

STA         ?= sta
STA_LEVELS  ?= hag_bank huqin_hag
STA_MODES   ?= func shift
STA_CORNERS ?= SS TT FF

# $(call sta_sessions,SCRIPT,MODES[,FOLDER,ENV]) runs one OpenSTA session for
# each level, mode and corner with a log of its own under FOLDER (build/SCRIPT
# by default), with the settings ENV. It fails unless every session ends on
# its PASS line.
sta_sessions = mkdir -p $(or $(3),build/$(1)); status=0; \
	for level in $(STA_LEVELS); do for mode in $(2); do for corner in $(STA_CORNERS); do \
	  log=$(or $(3),build/$(1))/$${level}_$${mode}_$${corner}.log; \
	  echo "== $(1) $$level $$mode $$corner"; \
	  env $(4) STA_LEVEL=$$level STA_MODE=$$mode STA_CORNER=$$corner $(STA) -no_init -exit scripts/$(1).tcl > $$log 2>&1; \
	  grep -E '^(FIGURE|MISS|FAIL|PASS $(1) |note: read|note: worst|note: .* is newer|note: .* port budgets)' $$log; \
	  grep -qx "PASS $(1) $$level $$mode $$corner" $$log || { echo "FAIL $(1) $$level $$mode $$corner, see $$log"; status=1; }; \
	done; done; done; exit $$status

flat-sta:
	@$(call sta_sessions,flat_sta,$(STA_MODES))

# The same on the kit-update ECO's netlists and their extraction on the
# updated rules
FLAT_ECO_ENV := STA_OUT=build/flat_sta_eco BANK_NETLIST=build/eco/hag_bank/final.v BANK_SPEF=build/eco/hag_bank/final.spef \
	TOP_NETLIST=build/eco/huqin_hag/final.v TOP_SPEF=build/eco/huqin_hag/final.spef
flat-sta-eco:
	@$(call sta_sessions,flat_sta,$(STA_MODES),build/flat_sta_eco,$(FLAT_ECO_ENV))

clock-report:
	@$(call sta_sessions,clock_report,func)

# Each script seen failing on its case: the target passes only when the
# script stops with the expected reason
flat-sta-case:
	@out=$$(STA_OUT=build/flat_sta/cases STA_LEVEL=huqin_hag BANK_SPEF_LIST=tests/cases/flat_sta_spefs_without_u_bank3.txt \
	  $(STA) -no_init -exit scripts/flat_sta.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL flat_sta .*no SPEF for u_bank3'
	@out=$$(STA_OUT=build/flat_sta/cases STA_LEVEL=huqin_hag STA_SDC=tests/cases/huqin_hag_func_no_mean_arrival.sdc \
	  $(STA) -no_init -exit scripts/flat_sta.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL flat_sta .*has no at_mean_arrival'
	@out=$$(STA_OUT=build/flat_sta/cases STA_LEVEL=hag_bank STA_MODE=shift STA_SDC=tests/cases/hag_bank_shift_scan_en_held.sdc \
	  $(STA) -no_init -exit scripts/flat_sta.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL flat_sta .*no setup path from scan_en in shift mode'

# The polish stage's wire guard seen failing: with a global route loaded
# before its swaps, the stage must stop on the count of nets without wires.
# It runs on the fix stage's result and extraction in build/huqin_hag.
polish-case:
	@out=$$(env $(top_env) POLISH_STEP=swap POLISH_CASE=global_route POLISH_OUT=/tmp/polish_case.odb \
	  POLISH_REPORT=polish_case.txt $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/eco_top_polish.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep 'eco_top_polish.tcl:'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q 'nets had no wire before the swaps and [1-9][0-9]* after'

clock-report-case:
	@out=$$(STA_OUT=build/clock_report/cases STA_LEVEL=hag_bank STA_CORNER=TT STA_SDC=tests/cases/hag_bank_clock_on_reset.sdc \
	  $(STA) -no_init -exit scripts/clock_report.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL clock_report .*reaches no register clock pin'

include flow/flow.mk
include flow/kit.mk
include flow/handoff.mk
include tests/bench.mk
include flow/eco.mk
