# ============================================================================
# handoff.mk : views for chip integration, frozen and after the ECO
# ============================================================================

HANDOFF_OUT     ?= build/handoff
HANDOFF_THREADS ?= 2

# Frozen levels, as routed from this checkout. A level named on the command
# line is taken as it is, so that the flow does not run again.
HANDOFF_BANK_DIR ?= $(BANK_DIR)
HANDOFF_TOP_DIR  ?= $(TOP_DIR)
HANDOFF_RULES    ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_NEEDS    ?= $(if $(filter $(BANK_DIR),$(HANDOFF_BANK_DIR)),bank-views) $(if $(filter $(TOP_DIR),$(HANDOFF_TOP_DIR)),top-views)

# Levels after the kit-update ECO, on the updated extraction rules
ECO_BANK_DIR ?= build/eco/hag_bank
ECO_TOP_DIR  ?= build/eco/huqin_hag
ECO_RULES    ?= build/kit_update/rcx_patterns.rules
ECO_NEEDS    ?= eco-bank eco-bank-views eco-top

.PHONY: handoff handoff-frozen handoff-eco handoff-kit handoff-order-case \
        handoff-frozen-bank handoff-frozen-top handoff-eco-bank handoff-eco-top

handoff: handoff-frozen handoff-eco

# Every handoff session runs on its own thread count, which the flow's
# targets that it depends on do not inherit
handoff-%: private FLOW_THREADS = $(HANDOFF_THREADS)

# ---------------------------------------------------------------------------
# Runners
# ---------------------------------------------------------------------------

# The sessions need only the kit's Liberty, which is unpacked once for both
# sides under HANDOFF_OUT
handoff_env = DESIGN=$(1) BUILD_DIR=$(HANDOFF_OUT) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(HANDOFF_THREADS) TMPDIR=/tmp RTL_FILES=

# $(call handoff_run,DESIGN,ENV,SCRIPT,LOG)
handoff_run = $(call openroad_run,$(call handoff_env,$(1)) $(2),scripts/handoff_$(3).tcl,$(HANDOFF_OUT)/logs/$(4).log)

# $(call handoff_copy,SOURCE,VIEW)
handoff_copy = $(call stage,$(2),$(1),cp $(1) $(2))

# $(call handoff_top_model,SIDE,TOP_DIR,CORNER)
handoff_top_model = $(call stage,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_$(3).lib,\
	  $(2)/final.odb $(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_$(3).spef $(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_$(3).lib \
	  $(TOP_SETTINGS) constraints/huqin_hag_func.sdc scripts/handoff_model.tcl,\
	  $(call handoff_run,huqin_hag,MODEL_CORNER=$(3) HANDOFF_DB=$(2)/final.odb \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_$(3).spef \
	    HANDOFF_BANK_LIB=$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_$(3).lib \
	    HANDOFF_LIB=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_$(3).lib,model,$(1)_huqin_hag_model_$(3)))

handoff-kit:
	$(call stage,$(HANDOFF_OUT)/kit/unpacked,$(FLOW_HOME)/platforms/asap7/config.mk,$(call unpack_kit,$(HANDOFF_OUT)))

# ---------------------------------------------------------------------------
# Views of one side
# ---------------------------------------------------------------------------

# $(call handoff_side,SIDE,BANK_DIR,TOP_DIR,RULES,NEEDS)
define handoff_side
handoff-$(1): handoff-$(1)-bank handoff-$(1)-top

handoff-$(1)-bank: handoff-kit $(5)
	@mkdir -p $(HANDOFF_OUT)/logs
	$$(call handoff_copy,$(2)/final.gds,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank.gds)
	$$(call handoff_copy,$(2)/views/hag_bank.lef,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank.lef)
	$$(call handoff_copy,$(2)/views/hag_bank_SS.lib,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_SS.lib)
	$$(call handoff_copy,$(2)/views/hag_bank_TT.lib,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_TT.lib)
	$$(call handoff_copy,$(2)/views/hag_bank_FF.lib,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_FF.lib)
	$$(call handoff_copy,constraints/hag_bank_func.sdc,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_func.sdc)
	$$(call handoff_copy,constraints/hag_bank_shift.sdc,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_shift.sdc)
	$$(call stage,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank.v,$(2)/final.odb scripts/handoff_netlist.tcl,\
	  $$(call handoff_run,hag_bank,HANDOFF_DB=$(2)/final.odb HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank.v,netlist,$(1)_hag_bank_netlist))
	$$(call stage,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_FF.spef,$(2)/final.odb $(4) $(PLATFORM_DIR)/setRC.tcl scripts/handoff_spef.tcl,\
	  $$(call handoff_run,hag_bank,HANDOFF_DB=$(2)/final.odb HANDOFF_RULES=$(4) HANDOFF_CORNERS="SS TT FF" \
	    HANDOFF_SPEF_BASE=$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank,spef,$(1)_hag_bank_spef) && \
	  ls $(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_SS.spef $(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_TT.spef > /dev/null)
	$$(call stage,$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_pins.txt,$(2)/final.odb scripts/handoff_pins.tcl,\
	  $$(call handoff_run,hag_bank,HANDOFF_DB=$(2)/final.odb HANDOFF_PINS=$(HANDOFF_OUT)/$(1)/hag_bank/hag_bank_pins.txt,pins,$(1)_hag_bank_pins))

handoff-$(1)-top: handoff-$(1)-bank
	$$(call handoff_copy,$(3)/final.gds,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag.gds)
	$$(call handoff_copy,constraints/huqin_hag_func.sdc,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_func.sdc)
	$$(call handoff_copy,constraints/huqin_hag_shift.sdc,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_shift.sdc)
	$$(call stage,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag.lef,$(3)/final.odb scripts/handoff_abstract.tcl,\
	  $$(call handoff_run,huqin_hag,HANDOFF_DB=$(3)/final.odb HANDOFF_LEF=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag.lef,abstract,$(1)_huqin_hag_abstract))
	$$(call stage,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag.v,$(3)/final.odb scripts/handoff_netlist.tcl,\
	  $$(call handoff_run,huqin_hag,HANDOFF_DB=$(3)/final.odb HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag.v,netlist,$(1)_huqin_hag_netlist))
	$$(call stage,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_FF.spef,$(3)/final.odb $(4) $(PLATFORM_DIR)/setRC.tcl scripts/handoff_spef.tcl,\
	  $$(call handoff_run,huqin_hag,HANDOFF_DB=$(3)/final.odb HANDOFF_RULES=$(4) HANDOFF_CORNERS="SS TT FF" \
	    HANDOFF_SPEF_BASE=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag,spef,$(1)_huqin_hag_spef) && \
	  ls $(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_SS.spef $(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_TT.spef > /dev/null)
	$$(call stage,$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_pins.txt,$(3)/final.odb flow/pins/stream_order.txt scripts/handoff_pins.tcl,\
	  $$(call handoff_run,huqin_hag,HANDOFF_DB=$(3)/final.odb PIN_ORDER=flow/pins/stream_order.txt \
	    HANDOFF_PINS=$(HANDOFF_OUT)/$(1)/huqin_hag/huqin_hag_pins.txt,pins,$(1)_huqin_hag_pins))
	@grep '^PASS' $(HANDOFF_OUT)/logs/$(1)_huqin_hag_pins.log
	$$(call handoff_top_model,$(1),$(3),SS)
	$$(call handoff_top_model,$(1),$(3),TT)
	$$(call handoff_top_model,$(1),$(3),FF)
endef

$(eval $(call handoff_side,frozen,$(HANDOFF_BANK_DIR),$(HANDOFF_TOP_DIR),$(HANDOFF_RULES),$(HANDOFF_NEEDS)))
$(eval $(call handoff_side,eco,$(ECO_BANK_DIR),$(ECO_TOP_DIR),$(ECO_RULES),$(ECO_NEEDS)))

# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

# The stream order check seen failing on an order file whose first input
# data field stands after the first output keep field
handoff-order-case:
	@mkdir -p $(HANDOFF_OUT)/cases
	@out=$$(env $(call handoff_env,huqin_hag) HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb PIN_ORDER=tests/cases/stream_order_swapped.txt \
	  HANDOFF_PINS=$(HANDOFF_OUT)/cases/huqin_hag_pins.txt $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  scripts/handoff_pins.tcl 2>&1); rc=$$?; \
	echo "$$out" | grep '^FAIL'; \
	[ $$rc -ne 0 ] && [ ! -f $(HANDOFF_OUT)/cases/huqin_hag_pins.txt ] && \
	  echo "$$out" | grep -q "^FAIL handoff_pins huqin_hag: south pin 16 is 's_axis_tdata\[0\]'"
