# ============================================================================
# eco.mk : kit-update ECO of the frozen routed databases
# ============================================================================

ECO_ROOT        ?= build/eco
KIT_UPDATE_DIR  ?= build/kit_update
ECO_FROZEN_BANK ?= $(BANK_DIR)
ECO_FROZEN_TOP  ?= $(TOP_DIR)
ECO_BANK        := $(ECO_ROOT)/hag_bank
ECO_TOP         := $(ECO_ROOT)/huqin_hag

CHECK_BANNED ?= $(PYTHON) scripts/check_banned.py
CHECK_SRAM   ?= scripts/check_sram_match.tcl

# The kit copies and the banned list, and the frozen databases, are made by
# their own targets. A frozen copy named on the command line is taken as it
# is, so that the frozen flow does not run again.
ECO_KIT_TARGETS ?= kit-update banned-list
ECO_BANK_START  := $(if $(filter $(BANK_DIR),$(ECO_FROZEN_BANK)),bank-route)
ECO_TOP_START   := $(if $(filter $(TOP_DIR),$(ECO_FROZEN_TOP)),top-route)

KIT_UPDATE_FILES := $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef $(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/banned_cells.txt
ECO_SCRIPTS      := $(SETTINGS) eco/eco_common.tcl

eco_bank_env = DESIGN=hag_bank BUILD_DIR=$(ECO_FROZEN_BANK) ECO_DIR=$(ECO_BANK) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp RTL_FILES="$(BANK_RTL)"
eco_top_env  = DESIGN=huqin_hag BUILD_DIR=$(ECO_FROZEN_TOP) ECO_DIR=$(ECO_TOP) ECO_BANK_DIR=$(ECO_BANK) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp RTL_FILES="$(TOP_RTL)"

# GDS merge on the updated technology LEF
ECO_CELL_LEFS := $(abspath $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef) $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS))

.PHONY: eco eco-bank eco-bank-extract eco-bank-round1 eco-bank-round2 eco-bank-finish eco-bank-gds eco-bank-check \
        eco-bank-views eco-bank-abstract eco-top eco-top-extract eco-top-round1 eco-top-round2 eco-top-polish1 eco-top-round3 eco-top-polish eco-top-round4 eco-top-round5 eco-top-skew eco-top-finish \
        eco-top-gds eco-top-check eco-signoff eco-signoff-bank eco-signoff-top eco-check-case

eco: eco-bank eco-bank-views eco-top

# ---------------------------------------------------------------------------
# Bank partition
# ---------------------------------------------------------------------------

eco-bank-extract: $(ECO_KIT_TARGETS) $(ECO_BANK_START)
	$(call stage,$(ECO_BANK)/frozen.spef,$(ECO_FROZEN_BANK)/final.odb.sha256 $(KIT_UPDATE_FILES) $(ECO_SCRIPTS) eco/hag_bank_eco.tcl,\
	  mkdir -p $(ECO_BANK)/logs && $(call openroad_run,$(eco_bank_env) ECO_STEP=extract,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/extract.log))

# Each round writes its database, then extracts it for the next
eco-bank-round1: eco-bank-extract
	$(call stage,$(ECO_BANK)/eco1.odb,$(ECO_BANK)/frozen.spef.sha256 constraints/hag_bank_func.sdc,\
	  $(call openroad_run,$(eco_bank_env) ECO_STEP=round1,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/round1.log))

eco-bank-round2: eco-bank-round1
	$(call stage,$(ECO_BANK)/eco2.odb,$(ECO_BANK)/eco1.odb.sha256,\
	  $(call openroad_run,$(eco_bank_env) ECO_STEP=round2,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/round2.log))

eco-bank-finish: eco-bank-round2
	$(call stage,$(ECO_BANK)/final.odb,$(ECO_BANK)/eco2.odb.sha256,\
	  $(call openroad_run,$(eco_bank_env) ECO_STEP=finish,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/finish.log))

eco-bank-gds: eco-bank-finish
	$(call stage,$(ECO_BANK)/final.gds,$(ECO_BANK)/final.odb.sha256 $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef flow/gds.py,\
	  $(call gds_run,hag_bank,$(ECO_BANK),$(ECO_CELL_LEFS),$(CELL_GDS)))

# The kit update's own checks on the result
eco-bank-check: eco-bank-finish
	$(CHECK_BANNED) --netlist $(ECO_BANK)/final.v --banned $(KIT_UPDATE_DIR)/banned_cells.txt
	FROZEN_ODB=$(ECO_FROZEN_BANK)/final.odb ECO_ODB=$(ECO_BANK)/final.odb $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(CHECK_SRAM)

eco-bank: eco-bank-gds eco-bank-check

# Views for the top's ECO: LEF abstract and one Liberty session per corner
eco-bank-abstract: eco-bank-finish
	$(call stage,$(ECO_BANK)/views/hag_bank.lef,$(ECO_BANK)/final.odb.sha256,\
	  $(call openroad_run,$(eco_bank_env) ECO_STEP=abstract,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/abstract.log))

eco-bank-model-%: eco-bank-finish
	$(call stage,$(ECO_BANK)/views/hag_bank_$*.lib,$(ECO_BANK)/final.odb.sha256 constraints/hag_bank_func.sdc,\
	  $(call openroad_run,$(eco_bank_env) ECO_STEP=model MODEL_CORNER=$*,eco/hag_bank_eco.tcl,$(ECO_BANK)/logs/model_$*.log))

eco-bank-views: eco-bank-abstract eco-bank-model-SS eco-bank-model-TT eco-bank-model-FF eco-bank-gds

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

eco-top-extract: $(ECO_KIT_TARGETS) $(ECO_TOP_START)
	$(call stage,$(ECO_TOP)/frozen.spef,$(ECO_FROZEN_TOP)/final.odb.sha256 $(KIT_UPDATE_FILES) $(ECO_SCRIPTS) $(TOP_SETTINGS) flow/eco_top.tcl flow/full_global_route.tcl flow/incremental_route.tcl eco/huqin_hag_eco.tcl,\
	  mkdir -p $(ECO_TOP)/logs && $(call openroad_run,$(eco_top_env) ECO_STEP=extract,eco/huqin_hag_eco.tcl,$(ECO_TOP)/logs/extract.log))

eco-top-round1: eco-top-extract eco-bank-views
	$(call stage,$(ECO_TOP)/eco1.odb,$(ECO_TOP)/frozen.spef.sha256 $(ECO_BANK)/views/hag_bank.lef.sha256 $(ECO_BANK)/views/hag_bank_SS.lib.sha256 $(ECO_BANK)/views/hag_bank_FF.lib.sha256 constraints/huqin_hag_func.sdc,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round1,eco/huqin_hag_eco.tcl,$(ECO_TOP)/logs/round1.log))

# Round 2's routed result is kept as route2.odb. A first polish reads it
# on its own extraction (polish1.odb), round 3 buffers the setup paths that
# no flavor can mend and routes the new cells' nets (route3.odb), a second
# polish on route3's extraction writes polish2.odb, round 4 sizes cells
# in place and buffers the last slew misses on that extraction
# (route4.odb, named by ROUND4_OUT in place of the script's default),
# round 5 takes every net over a slew margin on round 4's own extraction
# (route5.odb), and a last step on route5's extraction takes the clock
# cells above late port registers to faster flavors and writes eco2.odb,
# which the finish reads (eco/huqin_hag_polish.tcl, eco/huqin_hag_round3.tcl,
# eco/huqin_hag_round4.tcl, eco/huqin_hag_round5.tcl, eco/huqin_hag_skew.tcl)
eco-top-round2: eco-top-round1
	$(call stage,$(ECO_TOP)/route2.odb,$(ECO_TOP)/eco1.odb.sha256,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round2,eco/huqin_hag_eco.tcl,$(ECO_TOP)/logs/round2.log) && \
	  mv $(ECO_TOP)/eco2.odb $(ECO_TOP)/route2.odb)

ECO_POLISH := $(KIT_UPDATE_FILES) eco/huqin_hag_polish.tcl flow/polish_swaps.tcl

eco-top-polish1: eco-top-round2
	$(call stage,$(ECO_TOP)/polish1.odb,$(ECO_TOP)/route2.odb.sha256 $(ECO_POLISH),\
	  $(call openroad_run,$(eco_top_env) POLISH_ROUND=2 ECO_STEP=polish_extract,eco/huqin_hag_polish.tcl,$(ECO_TOP)/logs/polish1_extract.log) && \
	  $(call openroad_run,$(eco_top_env) POLISH_ROUND=2 ECO_STEP=polish,eco/huqin_hag_polish.tcl,$(ECO_TOP)/logs/polish1.log))

eco-top-round3: eco-top-polish1
	$(call stage,$(ECO_TOP)/route3.odb,$(ECO_TOP)/polish1.odb.sha256 eco/huqin_hag_round3.tcl,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round3,eco/huqin_hag_round3.tcl,$(ECO_TOP)/logs/round3.log))

eco-top-polish: eco-top-round3
	$(call stage,$(ECO_TOP)/polish2.odb,$(ECO_TOP)/route3.odb.sha256 $(ECO_POLISH),\
	  $(call openroad_run,$(eco_top_env) POLISH_ROUND=3 ECO_STEP=polish_extract,eco/huqin_hag_polish.tcl,$(ECO_TOP)/logs/polish2_extract.log) && \
	  $(call openroad_run,$(eco_top_env) POLISH_ROUND=3 POLISH_OUT=$(ECO_TOP)/polish2.odb ECO_STEP=polish,eco/huqin_hag_polish.tcl,$(ECO_TOP)/logs/polish2.log))

eco-top-round4: eco-top-polish
	$(call stage,$(ECO_TOP)/route4.odb,$(ECO_TOP)/polish2.odb.sha256 eco/huqin_hag_round4.tcl,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round4 ROUND4_OUT=$(ECO_TOP)/route4.odb,eco/huqin_hag_round4.tcl,$(ECO_TOP)/logs/round4.log))

eco-top-round5: eco-top-round4
	$(call stage,$(ECO_TOP)/route5.odb,$(ECO_TOP)/route4.odb.sha256 eco/huqin_hag_round5.tcl flow/boundary_repeaters.tcl,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round5_extract,eco/huqin_hag_round5.tcl,$(ECO_TOP)/logs/round5_extract.log) && \
	  $(call openroad_run,$(eco_top_env) ECO_STEP=round5 ROUND5_OUT=$(ECO_TOP)/route5.odb,eco/huqin_hag_round5.tcl,$(ECO_TOP)/logs/round5.log))

eco-top-skew: eco-top-round5
	$(call stage,$(ECO_TOP)/eco2.odb,$(ECO_TOP)/route5.odb.sha256 eco/huqin_hag_skew.tcl,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=skew_extract,eco/huqin_hag_skew.tcl,$(ECO_TOP)/logs/skew_extract.log) && \
	  $(call openroad_run,$(eco_top_env) ECO_STEP=skew,eco/huqin_hag_skew.tcl,$(ECO_TOP)/logs/skew.log))

eco-top-finish: eco-top-skew
	$(call stage,$(ECO_TOP)/final.odb,$(ECO_TOP)/eco2.odb.sha256,\
	  $(call openroad_run,$(eco_top_env) ECO_STEP=finish,eco/huqin_hag_eco.tcl,$(ECO_TOP)/logs/finish.log))

eco-top-gds: eco-top-finish eco-bank-gds
	$(call stage,$(ECO_TOP)/final.gds,$(ECO_TOP)/final.odb.sha256 $(ECO_BANK)/final.gds.sha256 $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef flow/gds.py,\
	  $(call gds_run,huqin_hag,$(ECO_TOP),$(ECO_CELL_LEFS) $(abspath $(ECO_BANK)/views/hag_bank.lef),$(CELL_GDS) $(abspath $(ECO_BANK)/final.gds)))

eco-top-check: eco-top-finish
	$(CHECK_BANNED) --netlist $(ECO_TOP)/final.v --banned $(KIT_UPDATE_DIR)/banned_cells.txt
	FROZEN_ODB=$(ECO_FROZEN_TOP)/final.odb ECO_ODB=$(ECO_TOP)/final.odb $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(CHECK_SRAM)

eco-top: eco-top-gds eco-top-check

# ---------------------------------------------------------------------------
# Sign-off of the ECO results
# ---------------------------------------------------------------------------

eco-signoff: eco-signoff-bank eco-signoff-top

eco-signoff-bank: eco-bank eco-bank-views
	$(SIGNOFF) run signoff/hag_bank_eco.toml -j $(SIGNOFF_CORES) --record

eco-signoff-top: eco-top eco-signoff-bank
	$(SIGNOFF) run signoff/huqin_hag_eco.toml -j $(SIGNOFF_CORES) --record

# The replacement check seen failing on a wrong recipe: the target passes
# only when the ECO stops on the truth table
eco-check-case:
	@out=$$(env $(eco_bank_env) ECO_STEP=check ECO_RECIPES=tests/cases/eco_wrong_full_adder.tcl \
	  $(OPENROAD) -no_init -exit -threads 1 eco/hag_bank_eco.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^eco:'; \
	[ $$rc -ne 0 ] && echo "$$out" | grep -q 'replacement of FAx1_ASAP7_75t_L is not exact'
