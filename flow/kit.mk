# ============================================================================
# kit.mk : kit-update copies, banned masters and the ECO's checks
# ============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEF      := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_RULES    := $(KIT_PLATFORM)/rcx_patterns.rules
KIT_SETRC    := $(KIT_PLATFORM)/setRC.tcl
KIT_DIR      ?= build/kit_update
KIT_CASES    := $(KIT_DIR)/cases
BANNED_LIST  := $(KIT_DIR)/banned_cells.txt

# Databases for the SRAM and cell-change checks, given on the command line
# for an ECO result
FROZEN_ODB     ?= build/hag_bank/final.odb
ECO_ODB        ?=
CHANGES_REPORT ?= $(KIT_DIR)/cell_changes.txt
NETLIST        ?=

kit_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 1 -exit

.PHONY: kit-update kit-check kit-check-case kit-sample banned-list banned-check banned-check-case \
        sram-check sram-check-case cell-changes kit-cases

# ---------------------------------------------------------------------------
# Copies of the technology LEF, extraction rules and estimate RC
# ---------------------------------------------------------------------------

kit-update:
	@mkdir -p $(KIT_DIR)
	@$(PYTHON) scripts/kit_update.py --out $(KIT_DIR) > $(KIT_DIR)/kit_update.log 2>&1; rc=$$?; \
	grep -E '^(wrote|SCALED|note|FAIL)' $(KIT_DIR)/kit_update.log; \
	echo "changed values in $(KIT_DIR)/kit_update.log"; exit $$rc

kit-check:
	@status=0; \
	for pair in $(KIT_LEF):asap7_tech_1x_201209.lef $(KIT_RULES):rcx_patterns.rules $(KIT_SETRC):setRC.tcl; do \
	  out=$$($(PYTHON) scripts/check_kit_update.py $${pair%%:*} $(KIT_DIR)/$${pair##*:} 2>&1) || status=1; \
	  echo "$$out" | grep -E '^(FAIL|  |PASS check_kit_update|PASS \S+ M[2-5] )'; \
	done; exit $$status

# Each check seen failing on its case: the target passes only when the
# check stops with the expected reason
kit-check-case:
	@mkdir -p $(KIT_CASES)/m2_low $(KIT_CASES)/m6_changed
	@$(PYTHON) scripts/kit_update.py --out $(KIT_CASES)/m2_low --factors tests/cases/kit_factors_m2_low.txt > $(KIT_CASES)/m2_low/kit_update.log
	@out=$$($(PYTHON) scripts/check_kit_update.py $(KIT_RULES) $(KIT_CASES)/m2_low/rcx_patterns.rules 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL rules M2 .*stated x1.1000, figures at x1.05000'
	@sed -f tests/cases/kit_lef_m6_changed.sed $(KIT_LEF) > $(KIT_CASES)/m6_changed/asap7_tech_1x_201209.lef
	@out=$$($(PYTHON) scripts/check_kit_update.py $(KIT_LEF) $(KIT_CASES)/m6_changed/asap7_tech_1x_201209.lef 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL lef M6 1 differences, stated unchanged'

# The LEF path on layers that carry capacitance, which the kit's LEF does not
kit-sample:
	@mkdir -p $(KIT_CASES)/sample
	@$(PYTHON) scripts/kit_update.py --out $(KIT_CASES)/sample --only lef --lef tests/cases/kit_lef_with_capacitance.lef \
	  | grep -E '^(lef|SCALED|FAIL)'; exit $${PIPESTATUS[0]}
	@$(PYTHON) scripts/check_kit_update.py tests/cases/kit_lef_with_capacitance.lef \
	  $(KIT_CASES)/sample/kit_lef_with_capacitance.lef | grep -E '^(FAIL|  |PASS check_kit_update|PASS lef M[2-6] )'; \
	exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# Banned masters
# ---------------------------------------------------------------------------

banned-list:
	@$(PYTHON) scripts/banned_cells.py --out $(BANNED_LIST)

banned-check:
	@[ -n "$(NETLIST)" ] || { echo "FAIL banned-check: give NETLIST=file.v"; exit 1; }
	@$(PYTHON) scripts/check_banned.py --netlist $(NETLIST) --banned $(BANNED_LIST)

banned-check-case: banned-list
	@out=$$($(PYTHON) scripts/check_banned.py --netlist tests/cases/banned_slvt_flop_and_fa.v --banned $(BANNED_LIST) 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL check_banned .*: 2 banned of 4 instances (flop 1, full_adder 1)'

# ---------------------------------------------------------------------------
# SRAM places and pins, cell changes
# ---------------------------------------------------------------------------

sram-check:
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) $(kit_openroad) scripts/check_sram_match.tcl 2>&1 \
	  | grep -E '^(note|PASS|FAIL)'; exit $${PIPESTATUS[0]}

sram-check-case:
	@mkdir -p $(KIT_CASES)
	@FROZEN_ODB=$(FROZEN_ODB) MOVED_ODB=$(KIT_CASES)/sram_moved.odb $(kit_openroad) tests/cases/sram_moved.tcl \
	  > $(KIT_CASES)/sram_moved.log 2>&1 || { tail -20 $(KIT_CASES)/sram_moved.log; exit 1; }
	@out=$$(FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(KIT_CASES)/sram_moved.odb $(kit_openroad) scripts/check_sram_match.tcl 2>&1); rc=$$?; \
	rm -f $(KIT_CASES)/sram_moved.odb; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q '^FAIL sram .* moved from ([0-9., ]*) to'

cell-changes:
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) CHANGES_REPORT=$(CHANGES_REPORT) $(kit_openroad) scripts/cell_changes.tcl 2>&1 \
	  | grep -E '^(PASS|FAIL)'; exit $${PIPESTATUS[0]}

kit-cases: kit-check-case banned-check-case sram-check-case
