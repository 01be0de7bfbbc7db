# ============================================================================
# bench.mk : own bench builds, the long COUNT run and bench cases
# ============================================================================

VERILATOR  ?= verilator
BENCH_WORK ?= build/bench
BENCH_JOBS ?= 3

BENCH_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/huqin_hag.json"))["files"]))')
BENCH_MODELS := rtl/macro/fakeregfile_128x64.sv tb/hag_tb_cells.sv
BENCH_TB     := tb/hag_tb_pkg.sv tb/huqin_hag_tb.sv
BENCH_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -Irtl -Itb -j $(BENCH_JOBS)

.PHONY: bench-count-carry bench-cases bench-count-carry-case bench-reset-gate-case bench-partial-case \
        bench-zero-bloom-case

# $(call bench_build,NAME,FILES) builds the bench of FILES in $(BENCH_WORK)/NAME
bench_build = mkdir -p $(BENCH_WORK)/$(1); \
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_WORK)/$(1)/obj --top-module huqin_hag_tb -o bench $(2) \
	  > $(BENCH_WORK)/$(1)/build.log 2>&1 || { echo "FAIL $(1): bench build, see $(BENCH_WORK)/$(1)/build.log"; exit 1; }

# $(call bench_run,NAME,TEST) runs one test of that bench into run.log and prints its verdict lines
bench_run = start=$$(date +%s); \
	$(BENCH_WORK)/$(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=1 > $(BENCH_WORK)/$(1)/run.log 2>&1; \
	echo "$(1): test=$(2) ran $$(( $$(date +%s) - start )) s"; \
	grep -E '^(BENCH|reset to ready|count carry)' $(BENCH_WORK)/$(1)/run.log | head -n 8

# $(call bench_expect,NAME,PATTERN) passes only when the run failed with a line matching PATTERN
bench_expect = log=$(BENCH_WORK)/$(1)/run.log; \
	if grep -q '^BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log && grep -Eq '^BENCH FAIL .*$(2)' $$log; then \
	  echo "PASS $(1): failed with '$(2)'"; \
	else \
	  echo "FAIL $(1): no bench failure with '$(2)', see $$log"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# COUNT past 2^20 rows of one key in each bank, outside the sign-off runs
# ---------------------------------------------------------------------------

bench-count-carry:
	@$(call bench_build,count_carry,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB))
	@$(call bench_run,count_carry,count_carry)
	@grep -qx 'BENCH PASS' $(BENCH_WORK)/count_carry/run.log && ! grep -q '^BENCH FAIL' $(BENCH_WORK)/count_carry/run.log \
	  || { echo "FAIL count_carry, see $(BENCH_WORK)/count_carry/run.log"; exit 1; }

# ---------------------------------------------------------------------------
# Bench checks seen failing, each on its case in tests/cases
# ---------------------------------------------------------------------------

bench-cases: bench-count-carry-case bench-reset-gate-case bench-partial-case bench-zero-bloom-case

# COUNT adder with bit 21 of its first prefix level inverted
bench-count-carry-case:
	@$(call bench_build,count_carry_case,$(BENCH_MODELS) tests/cases/hag_adder_count_bit21_inverted.sv \
	  $(filter-out rtl/hag_adder.sv,$(BENCH_RTL)) $(BENCH_TB))
	@$(call bench_run,count_carry_case,count_carry)
	@$(call bench_expect,count_carry_case,has SUM [0-9a-f]+ COUNT [0-9]+. expected SUM)

# Stream outputs that follow rst_n only 1.25 ns late
bench-reset-gate-case:
	@$(call bench_build,reset_gate_case,tests/cases/huqin_hag_late_reset_gate.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB))
	@$(call bench_run,reset_gate_case,core_reset)
	@$(call bench_expect,reset_gate_case,reset to ready: s_axis_tready still high)
	@$(call bench_expect,reset_gate_case,reset to ready: m_axis_tvalid still high)
	@$(call bench_expect,reset_gate_case,reset to ready: s_axis transfer at a clk edge while rst_n is low)
	@$(call bench_expect,reset_gate_case,reset to ready: m_axis transfer at a clk edge while rst_n is low)

# Re-streamed keys of which some spill onto the bloom bits of resident ones
bench-partial-case:
	@$(call bench_build,partial_case,tests/cases/bench_shared_bloom_keys.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB))
	@$(call bench_run,partial_case,core_reset)
	@$(call bench_expect,partial_case,bench: a group of .* is expected partial)

# Bench hash with h2 on the CRC-32C polynomial
bench-zero-bloom-case:
	@$(call bench_build,zero_bloom_case,tests/cases/bench_h2_on_crc32c.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB))
	@$(call bench_run,zero_bloom_case,both_resets)
	@$(call bench_expect,zero_bloom_case,bench: no key of bank [0-9]+ and bucket [0-9]+ has zero bloom indexes)
