# ============================================================================
# flow.mk : synthesis to GDS and views for the bank and the top
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
OPENROAD     ?= openroad
YOSYS        ?= yosys

BANK_DIR := build/hag_bank
TOP_DIR  := build/huqin_hag

# ---------------------------------------------------------------------------
# Sources and scripts
# ---------------------------------------------------------------------------

COMMON_RTL := rtl/hag_pkg.sv rtl/hag_sram_2p.sv rtl/hag_clock_gate.sv rtl/hag_sync.sv rtl/hag_reset_sync.sv
BANK_RTL   ?= $(COMMON_RTL) $(sort $(wildcard rtl/hag_bank*.sv rtl/hag_adder.sv))
TOP_RTL    ?= $(COMMON_RTL) $(sort $(filter-out $(COMMON_RTL),$(wildcard rtl/*.sv)))

SETTINGS    := flow/settings.tcl
TOP_SETTINGS := $(SETTINGS) flow/settings_top.tcl
OPEN_SCRIPT := flow/open.tcl
OPEN_CORNERS := flow/open_corners.tcl
KLAYOUT     ?= klayout
KIT_GROUPS  := AO INVBUF OA SIMPLE
KIT_VTS     := LVT RVT SLVT
KIT_CORNERS := SS TT FF

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------

# $(call stage,OUTPUT,INPUTS,COMMAND) runs COMMAND when the sha256 of the
# INPUTS' contents differs from OUTPUT.sha256, and records it on success.
# A stage's inputs name the previous stage's stamp, so an unchanged result
# stops the chain even though databases are not bit-identical between runs.
define stage
	@mkdir -p $(dir $(1)) $(BANK_DIR)/logs $(BANK_DIR)/reports $(TOP_DIR)/logs $(TOP_DIR)/reports
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1) is current"; \
	else \
	  rm -f $(1).sha256; \
	  echo "make $(1)"; \
	  ( $(3) ) || exit 1; \
	  [ -f $(1) ] || { echo "$(1) was not written"; exit 1; }; \
	  echo $$sum > $(1).sha256; \
	fi
endef

bank_env = DESIGN=hag_bank BUILD_DIR=$(BANK_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp RTL_FILES="$(BANK_RTL)"
top_env  = DESIGN=huqin_hag BUILD_DIR=$(TOP_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp RTL_FILES="$(TOP_RTL)"

# $(call openroad_run,ENV,SCRIPT,LOG)
openroad_run = env $(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# GDS merge inputs. The SRAM has an abstract only, so its cell stays empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS  := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
BANK_LEFS := $(CELL_LEFS)
TOP_LEFS  := $(CELL_LEFS) $(abspath build/hag_bank/views/hag_bank.lef)

# $(call gds_run,DESIGN,DIR,LEFS,GDS)
gds_run = $(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(2)/final.def -rd lefs="$(3)" -rd gds_in="$(4)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(2)/final.gds -rd allow_empty='fakeregfile_128x64' \
	  -r flow/gds.py > $(2)/logs/gds.log 2>&1 || { tail -30 $(2)/logs/gds.log; exit 1; }

.PHONY: bank-kit top-kit bank-synth bank-floorplan bank-pdn bank-place-global bank-place bank-scan bank-cts \
        bank-route-global bank-route-detail bank-eco bank-route bank-gds bank-abstract bank-views bank-check \
        top-synth top-floorplan top-pdn top-place-global top-place top-scan top-cts top-route-global top-route-detail top-eco top-eco-last top-eco-fix top-eco-polish top-eco-boundary top-eco-polish2 top-eco-size top-eco-trim top-eco-polish3 top-eco-gates top-route \
        top-gds top-views top-check ci-flow ci-floorplan

# ---------------------------------------------------------------------------
# Kit copies
# ---------------------------------------------------------------------------

# $(call unpack_kit,DIR)
unpack_kit = mkdir -p $(1)/kit && for group in $(KIT_GROUPS); do for vt in $(KIT_VTS); do for corner in $(KIT_CORNERS); do \
	  for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_*.lib.gz; do \
	    gunzip -c $$lib > $(1)/kit/$$(basename $$lib .gz); \
	  done; done; done; done && touch $(1)/kit/unpacked

bank-kit:
	$(call stage,$(BANK_DIR)/kit/unpacked,$(FLOW_HOME)/platforms/asap7/config.mk,$(call unpack_kit,$(BANK_DIR)))

top-kit:
	$(call stage,$(TOP_DIR)/kit/unpacked,$(FLOW_HOME)/platforms/asap7/config.mk,$(call unpack_kit,$(TOP_DIR)))

# ---------------------------------------------------------------------------
# Bank partition
# ---------------------------------------------------------------------------

bank-synth: bank-kit
	$(call stage,$(BANK_DIR)/synth.v,$(BANK_RTL) $(SETTINGS) flow/synth.tcl,\
	  env $(bank_env) $(YOSYS) -c flow/synth.tcl > $(BANK_DIR)/logs/synth.log 2>&1 || { tail -30 $(BANK_DIR)/logs/synth.log; exit 1; })

bank-floorplan: bank-synth
	$(call stage,$(BANK_DIR)/floorplan.odb,$(BANK_DIR)/synth.v.sha256 $(SETTINGS) $(OPEN_SCRIPT) constraints/hag_bank_func.sdc flow/scan_swap.tcl flow/bank_floorplan.tcl,\
	  $(call openroad_run,$(bank_env),flow/bank_floorplan.tcl,$(BANK_DIR)/logs/floorplan.log))

bank-pdn: bank-floorplan
	$(call stage,$(BANK_DIR)/pdn.odb,$(BANK_DIR)/floorplan.odb.sha256 $(SETTINGS) $(OPEN_SCRIPT) flow/bank_pdn.tcl,\
	  $(call openroad_run,$(bank_env),flow/bank_pdn.tcl,$(BANK_DIR)/logs/pdn.log))

bank-place-global: bank-pdn
	$(call stage,$(BANK_DIR)/place_global.odb,$(BANK_DIR)/pdn.odb.sha256 $(SETTINGS) $(OPEN_SCRIPT) constraints/hag_bank_func.sdc flow/place_global.tcl,\
	  $(call openroad_run,$(bank_env),flow/place_global.tcl,$(BANK_DIR)/logs/place_global.log))

bank-place: bank-place-global
	$(call stage,$(BANK_DIR)/place.odb,$(BANK_DIR)/place_global.odb.sha256 $(SETTINGS) $(OPEN_SCRIPT) constraints/hag_bank_func.sdc flow/place.tcl,\
	  $(call openroad_run,$(bank_env),flow/place.tcl,$(BANK_DIR)/logs/place.log))

bank-scan: bank-place
	$(call stage,$(BANK_DIR)/scan.odb,$(BANK_DIR)/place.odb.sha256 $(SETTINGS) $(OPEN_SCRIPT) constraints/hag_bank_func.sdc flow/scan_stitch.tcl,\
	  $(call openroad_run,$(bank_env),flow/scan_stitch.tcl,$(BANK_DIR)/logs/scan.log))

bank-cts: bank-scan
	$(call stage,$(BANK_DIR)/cts.odb,$(BANK_DIR)/scan.odb.sha256 $(SETTINGS) $(OPEN_CORNERS) constraints/hag_bank_func.sdc flow/cts.tcl,\
	  $(call openroad_run,$(bank_env),flow/cts.tcl,$(BANK_DIR)/logs/cts.log))

bank-route-global: bank-cts
	$(call stage,$(BANK_DIR)/route_global.odb,$(BANK_DIR)/cts.odb.sha256 $(SETTINGS) $(OPEN_CORNERS) constraints/hag_bank_func.sdc flow/route_global.tcl,\
	  $(call openroad_run,$(bank_env),flow/route_global.tcl,$(BANK_DIR)/logs/route_global.log))

bank-route-detail: bank-route-global
	$(call stage,$(BANK_DIR)/route.odb,$(BANK_DIR)/route_global.odb.sha256 $(SETTINGS) $(OPEN_CORNERS) constraints/hag_bank_func.sdc flow/route_detail.tcl,\
	  $(call openroad_run,$(bank_env),flow/route_detail.tcl,$(BANK_DIR)/logs/route.log))

# Timing repair on the routed database, then only the touched nets are routed
# again; two rounds, each on parasitics extracted from the previous result
bank-eco: bank-route-detail
	$(call stage,$(BANK_DIR)/eco.odb,$(BANK_DIR)/route.odb.sha256 $(SETTINGS) $(OPEN_CORNERS) constraints/hag_bank_func.sdc flow/extract.tcl flow/eco.tcl,\
	  $(call openroad_run,$(bank_env) ECO_ROUND=1,flow/extract.tcl,$(BANK_DIR)/logs/extract1.log) && \
	  $(call openroad_run,$(bank_env) ECO_ROUND=1,flow/eco.tcl,$(BANK_DIR)/logs/eco1.log) && \
	  $(call openroad_run,$(bank_env) ECO_ROUND=2,flow/extract.tcl,$(BANK_DIR)/logs/extract2.log) && \
	  $(call openroad_run,$(bank_env) ECO_ROUND=2,flow/eco.tcl,$(BANK_DIR)/logs/eco2.log))

bank-route: bank-eco
	$(call stage,$(BANK_DIR)/final.odb,$(BANK_DIR)/eco.odb.sha256 $(SETTINGS) $(OPEN_CORNERS) constraints/hag_bank_func.sdc flow/finish.tcl,\
	  $(call openroad_run,$(bank_env),flow/finish.tcl,$(BANK_DIR)/logs/finish.log))

bank-gds: bank-route
	$(call stage,$(BANK_DIR)/final.gds,$(BANK_DIR)/final.odb.sha256 flow/gds.py,\
	  $(call gds_run,hag_bank,$(BANK_DIR),$(BANK_LEFS),$(CELL_GDS)))

# Views for the top: LEF abstract and one Liberty session for each corner,
# so that no view takes another corner's delays
bank-abstract: bank-route bank-model-SS bank-model-TT bank-model-FF
	$(call stage,$(BANK_DIR)/views/hag_bank.lef,$(BANK_DIR)/final.odb.sha256 $(SETTINGS) $(OPEN_SCRIPT) flow/abstract.tcl,\
	  $(call openroad_run,$(bank_env),flow/abstract.tcl,$(BANK_DIR)/logs/abstract.log))

bank-model-%: bank-route
	$(call stage,$(BANK_DIR)/views/hag_bank_$*.lib,$(BANK_DIR)/final.odb.sha256 $(SETTINGS) constraints/hag_bank_func.sdc flow/timing_model.tcl,\
	  $(call openroad_run,$(bank_env) MODEL_CORNER=$*,flow/timing_model.tcl,$(BANK_DIR)/logs/model_$*.log))

bank-views: bank-abstract bank-gds

bank-check: bank-place
	$(call openroad_run,$(bank_env) CHECK_STAGE=place,scripts/check_floorplan.tcl,$(BANK_DIR)/logs/check_floorplan.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(BANK_DIR)/logs/check_floorplan.log

# CI: the bank through global placement, held to its constraints and legality
ci-flow: bank-place-global
	$(call openroad_run,$(bank_env) CHECK_STAGE=place_global,flow/ci_checks.tcl,$(BANK_DIR)/logs/ci_checks.log)
	@grep -E '^(CHECK|FAIL)' $(BANK_DIR)/logs/ci_checks.log

# CI: the globally placed bank held to the floorplan and scan targets
ci-floorplan: bank-place-global
	$(call openroad_run,$(bank_env) CHECK_STAGE=place_global,scripts/check_floorplan.tcl,$(BANK_DIR)/logs/check_floorplan_global.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(BANK_DIR)/logs/check_floorplan_global.log

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

top-synth: top-kit
	$(call stage,$(TOP_DIR)/synth.v,$(TOP_RTL) $(TOP_SETTINGS) flow/synth.tcl,\
	  env $(top_env) $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 || { tail -30 $(TOP_DIR)/logs/synth.log; exit 1; })

top-floorplan: top-synth bank-abstract
	$(call stage,$(TOP_DIR)/floorplan.odb,$(TOP_DIR)/synth.v.sha256 $(BANK_DIR)/views/hag_bank.lef.sha256 $(BANK_DIR)/views/hag_bank_SS.lib.sha256 $(TOP_SETTINGS) $(OPEN_SCRIPT) constraints/huqin_hag_func.sdc flow/pins/stream_order.txt flow/scan_swap.tcl flow/top_floorplan.tcl,\
	  $(call openroad_run,$(top_env),flow/top_floorplan.tcl,$(TOP_DIR)/logs/floorplan.log))

top-pdn: top-floorplan
	$(call stage,$(TOP_DIR)/pdn.odb,$(TOP_DIR)/floorplan.odb.sha256 $(TOP_SETTINGS) $(OPEN_SCRIPT) flow/top_pdn.tcl,\
	  $(call openroad_run,$(top_env),flow/top_pdn.tcl,$(TOP_DIR)/logs/pdn.log))

top-place-global: top-pdn
	$(call stage,$(TOP_DIR)/place_global.odb,$(TOP_DIR)/pdn.odb.sha256 $(TOP_SETTINGS) $(OPEN_SCRIPT) constraints/huqin_hag_func.sdc flow/place_global.tcl,\
	  $(call openroad_run,$(top_env),flow/place_global.tcl,$(TOP_DIR)/logs/place_global.log))

top-place: top-place-global
	$(call stage,$(TOP_DIR)/place.odb,$(TOP_DIR)/place_global.odb.sha256 $(TOP_SETTINGS) $(OPEN_SCRIPT) constraints/huqin_hag_func.sdc flow/place.tcl,\
	  $(call openroad_run,$(top_env),flow/place.tcl,$(TOP_DIR)/logs/place.log))

top-scan: top-place
	$(call stage,$(TOP_DIR)/scan.odb,$(TOP_DIR)/place.odb.sha256 $(TOP_SETTINGS) $(OPEN_SCRIPT) constraints/huqin_hag_func.sdc flow/scan_stitch.tcl,\
	  $(call openroad_run,$(top_env),flow/scan_stitch.tcl,$(TOP_DIR)/logs/scan.log))

top-cts: top-scan
	$(call stage,$(TOP_DIR)/cts.odb,$(TOP_DIR)/scan.odb.sha256 $(BANK_DIR)/views/hag_bank_FF.lib.sha256 $(BANK_DIR)/reports/clock_latency.txt $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/cts.tcl flow/cts_top.tcl,\
	  $(call openroad_run,$(top_env),flow/cts.tcl,$(TOP_DIR)/logs/cts.log))

top-route-global: top-cts
	$(call stage,$(TOP_DIR)/route_global.odb,$(TOP_DIR)/cts.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/route_global.tcl,\
	  $(call openroad_run,$(top_env),flow/route_global.tcl,$(TOP_DIR)/logs/route_global.log))

top-route-detail: top-route-global
	$(call stage,$(TOP_DIR)/route.odb,$(TOP_DIR)/route_global.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/route_detail.tcl,\
	  $(call openroad_run,$(top_env),flow/route_detail.tcl,$(TOP_DIR)/logs/route.log))

# Timing repair on the routed database, then every signal net is routed
# again from a full global route (flow/full_global_route.tcl); two rounds, each
# on parasitics extracted from the previous result. Round 2's eco.odb is
# kept as eco2.odb for the last round.
top-eco: top-route-detail
	$(call stage,$(TOP_DIR)/eco2.odb,$(TOP_DIR)/route.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/extract.tcl flow/eco.tcl flow/eco_top.tcl flow/eco_top_round.tcl flow/full_global_route.tcl,\
	  $(call openroad_run,$(top_env) ECO_ROUND=1,flow/extract.tcl,$(TOP_DIR)/logs/extract1.log) && \
	  $(call openroad_run,$(top_env) ECO_ROUND=1,flow/eco_top_round.tcl,$(TOP_DIR)/logs/eco1.log) && \
	  $(call openroad_run,$(top_env) ECO_ROUND=2,flow/extract.tcl,$(TOP_DIR)/logs/extract2.log) && \
	  $(call openroad_run,$(top_env) ECO_ROUND=2,flow/eco_top_round.tcl,$(TOP_DIR)/logs/eco2.log) && \
	  mv $(TOP_DIR)/eco.odb $(TOP_DIR)/eco2.odb)

# The last round repairs round 2's result and routes again only the nets
# that it touches (flow/eco_top_last.tcl); its eco.odb is kept as eco3.odb
top-eco-last: top-eco
	$(call stage,$(TOP_DIR)/eco3.odb,$(TOP_DIR)/eco2.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top.tcl flow/eco_top_last.tcl flow/incremental_route.tcl,\
	  $(call openroad_run,$(top_env) LAST_STEP=extract,flow/eco_top_last.tcl,$(TOP_DIR)/logs/extract3.log) && \
	  $(call openroad_run,$(top_env) LAST_STEP=repair,flow/eco_top_last.tcl,$(TOP_DIR)/logs/eco3.log) && \
	  mv $(TOP_DIR)/eco.odb $(TOP_DIR)/eco3.odb)

# The misses left by the last round, fixed on its routed result with its
# own extraction (flow/eco_top_fix.tcl); its eco.odb is kept as eco4.odb
top-eco-fix: top-eco-last
	$(call stage,$(TOP_DIR)/eco4.odb,$(TOP_DIR)/eco3.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_fix.tcl flow/incremental_route.tcl,\
	  $(call openroad_run,$(top_env) FIX_STEP=extract,flow/eco_top_fix.tcl,$(TOP_DIR)/logs/extract4.log) && \
	  $(call openroad_run,$(top_env) FIX_STEP=repair,flow/eco_top_fix.tcl,$(TOP_DIR)/logs/eco4.log) && \
	  mv $(TOP_DIR)/eco.odb $(TOP_DIR)/eco4.odb)

# Threshold swaps alone on the fix stage's routed result, read on its own
# fresh extraction (flow/eco_top_polish.tcl); no wire moves. Its result is
# kept as polish.odb for the boundary stage.
top-eco-polish: top-eco-fix
	$(call stage,$(TOP_DIR)/polish.odb,$(TOP_DIR)/eco4.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_polish.tcl flow/polish_swaps.tcl,\
	  $(call openroad_run,$(top_env) POLISH_STEP=extract,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/extract5.log) && \
	  $(call openroad_run,$(top_env) POLISH_STEP=swap POLISH_OUT=$(TOP_DIR)/polish.odb,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/polish.log))

# Repeater chains to the banks' pins and the output ports, whose slew
# nothing else judges, and to any pin left over its cell's limit, on the
# polish result's own extraction (flow/eco_top_boundary.tcl); the nets of
# added and moved cells are routed again. Its eco.odb is kept as
# boundary.odb.
top-eco-boundary: top-eco-polish
	$(call stage,$(TOP_DIR)/boundary.odb,$(TOP_DIR)/polish.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_boundary.tcl flow/boundary_repeaters.tcl flow/incremental_route.tcl,\
	  $(call openroad_run,$(top_env) BOUNDARY_STEP=extract,flow/eco_top_boundary.tcl,$(TOP_DIR)/logs/extract6.log) && \
	  $(call openroad_run,$(top_env) BOUNDARY_STEP=repair,flow/eco_top_boundary.tcl,$(TOP_DIR)/logs/boundary.log) && \
	  mv $(TOP_DIR)/eco.odb $(TOP_DIR)/boundary.odb)

# The boundary stage's route moves wires beside the nets that it touches:
# on its result 12 pins of 6 stream-input nets read 321 to 341 ps at SS,
# which had read under the limit before. The polish stage's swaps run once
# more on the routed result's own extraction (flow/eco_top_polish.tcl with
# the boundary result as its input); no wire moves. Its result is kept as
# polish2.odb.
top-eco-polish2: top-eco-boundary
	$(call stage,$(TOP_DIR)/polish2.odb,$(TOP_DIR)/boundary.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_polish.tcl flow/polish_swaps.tcl,\
	  $(call openroad_run,$(top_env) POLISH_STEP=extract POLISH_ODB=$(TOP_DIR)/boundary.odb POLISH_SPEF=$(TOP_DIR)/boundary.spef,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/extract7.log) && \
	  $(call openroad_run,$(top_env) POLISH_STEP=swap POLISH_ODB=$(TOP_DIR)/boundary.odb POLISH_SPEF=$(TOP_DIR)/boundary.spef POLISH_OUT=$(TOP_DIR)/polish2.odb POLISH_REPORT=polish2.txt,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/polish2.log))

# What the second polish leaves (SLVT drivers over the slew limit, a setup
# path of SLVT buffers) takes stronger buffers, on its own extraction; pins
# within 40 ps of the slew limit take a stronger buffer or, on nets of
# 60 um or more, a chain of repeaters (flow/boundary_repeaters.tcl), so
# that the route's movement of wires keeps them under it; the nets of the
# added, resized and moved cells are routed again (flow/eco_top_size.tcl)
top-eco-size: top-eco-polish2
	$(call stage,$(TOP_DIR)/size.odb,$(TOP_DIR)/polish2.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_size.tcl flow/incremental_route.tcl flow/boundary_repeaters.tcl,\
	  $(call openroad_run,$(top_env) SIZE_STEP=extract,flow/eco_top_size.tcl,$(TOP_DIR)/logs/extract8.log) && \
	  $(call openroad_run,$(top_env) SIZE_STEP=repair SIZE_OUT=$(TOP_DIR)/size.odb,flow/eco_top_size.tcl,$(TOP_DIR)/logs/size.log))

# Trim stage: on the size stage's own extraction, the clock buffers above
# early port registers take a slower flavor, the drivers of pins over the
# slew target a faster flavor or a stronger size, and hold buffers that
# hold no longer needs leave the paths that miss setup; only the nets of
# resized, moved and merged cells are routed again (flow/eco_top_trim.tcl)
top-eco-trim: top-eco-size
	$(call stage,$(TOP_DIR)/trim.odb,$(TOP_DIR)/size.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_trim.tcl flow/hold_bypass.tcl flow/incremental_route.tcl,\
	  $(call openroad_run,$(top_env) TRIM_STEP=extract,flow/eco_top_trim.tcl,$(TOP_DIR)/logs/extract9.log) && \
	  $(call openroad_run,$(top_env) TRIM_STEP=repair TRIM_OUT=$(TOP_DIR)/trim.odb,flow/eco_top_trim.tcl,$(TOP_DIR)/logs/trim.log))

# The trim stage's route moves wires beside the nets that it routes, as
# the boundary stage's does, so a third polish reads its result on a new
# extraction and swaps flavors only (flow/eco_top_polish.tcl)
top-eco-polish3: top-eco-trim
	$(call stage,$(TOP_DIR)/polish3.odb,$(TOP_DIR)/trim.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_polish.tcl flow/polish_swaps.tcl,\
	  $(call openroad_run,$(top_env) POLISH_STEP=extract POLISH_ODB=$(TOP_DIR)/trim.odb POLISH_SPEF=$(TOP_DIR)/trim.spef,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/extract10.log) && \
	  $(call openroad_run,$(top_env) POLISH_STEP=swap POLISH_ODB=$(TOP_DIR)/trim.odb POLISH_SPEF=$(TOP_DIR)/trim.spef POLISH_OUT=$(TOP_DIR)/polish3.odb POLISH_REPORT=polish3.txt,flow/eco_top_polish.tcl,$(TOP_DIR)/logs/polish3.log))

# Clock gates whose enable misses setup take LVT, on the third polish's
# extraction, which holds for its result since swaps move no wire
# (flow/eco_top_gates.tcl)
top-eco-gates: top-eco-polish3
	$(call stage,$(TOP_DIR)/eco.odb,$(TOP_DIR)/polish3.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/eco_top_gates.tcl,\
	  $(call openroad_run,$(top_env) GATES_ODB=$(TOP_DIR)/polish3.odb GATES_SPEF=$(TOP_DIR)/trim.spef GATES_OUT=$(TOP_DIR)/eco.odb,flow/eco_top_gates.tcl,$(TOP_DIR)/logs/gates.log))

top-route: top-eco-gates
	$(call stage,$(TOP_DIR)/final.odb,$(TOP_DIR)/eco.odb.sha256 $(TOP_SETTINGS) $(OPEN_CORNERS) constraints/huqin_hag_func.sdc flow/finish.tcl,\
	  $(call openroad_run,$(top_env),flow/finish.tcl,$(TOP_DIR)/logs/finish.log))

top-gds: top-route bank-gds
	$(call stage,$(TOP_DIR)/final.gds,$(TOP_DIR)/final.odb.sha256 $(BANK_DIR)/final.gds.sha256 flow/gds.py,\
	  $(call gds_run,huqin_hag,$(TOP_DIR),$(TOP_LEFS),$(CELL_GDS) $(abspath $(BANK_DIR)/final.gds)))

top-views: top-gds

top-check: top-place
	$(call openroad_run,$(top_env) CHECK_STAGE=place,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log)
	@grep -E '^(FIGURE|MISS|OPEN|PASS|FAIL)' $(TOP_DIR)/logs/check_floorplan.log
