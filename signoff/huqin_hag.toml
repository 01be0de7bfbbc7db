# ============================================================================
# huqin_hag.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/huqin_hag.limits.toml"
design  = "designs/huqin_hag.json"

# The layout can be named on the command line (-D layout=...) for a
# structural check on a database linked from the synthesized netlist
[vars]
layout = "build/huqin_hag/final.odb"

[files]
synth = "build/huqin_hag/synth.v"
odb   = "$layout"
gds   = "build/huqin_hag/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/huqin_hag_func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/huqin_hag_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]
[[macro]]
name = "hag_bank"
lef  = "build/hag_bank/views/hag_bank.lef"
gds  = "build/hag_bank/final.gds"
lib  = { slow = "build/hag_bank/views/hag_bank_SS.lib", typical = "build/hag_bank/views/hag_bank_TT.lib", fast = "build/hag_bank/views/hag_bank_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ============================================================================
# Port budgets of the project's own, derived in the specification
# ============================================================================

# Streams in shift mode keep their function-mode budgets at 10 ns
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan enable reaches every scan flop of the die
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan data at 1 GHz in function mode and at 100 MHz in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Interrupt on the APB clock, with the APB budget
[[timing.port]]
name      = "irq"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets and test mode are bounded by set_max_delay in the SDC
[[timing.port]]
name      = "*clk"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "*rst_n"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Crossings between clk and apb_clk
# ============================================================================

# Shift mode bypasses the reset synchronizers, so both raw resets reach
# their domains' flops directly while the tester holds them
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "apb_rst_n"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive"

# Handshake toggles, each through a hag_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.pass_toggle_q"]
reason = "request and acknowledge of the command handshake and the pass-boundary toggle"

# Asynchronous resets, released through hag_reset_sync
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "core reset port into its reset synchronizer"
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "APB reset port into its reset synchronizer"

# Each domain's synchronized reset, carried into the other domain by a hag_sync
[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.stage2_q", "u_cdc.core_reset_flag_q"]
reason = "a reset of one domain clears both sides of every handshake"

# Command and read-back words, held stable while the handshake is pending
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_write_q", "u_cdc.held_wdata_q", "u_cdc.held_strb_q", "u_cdc.held_addr_q"]
to     = ["u_cdc.capture_write_q", "u_cdc.capture_wdata_q", "u_cdc.capture_strb_q", "u_cdc.capture_addr_q"]
reason = "held in the APB domain from request to acknowledge, captured on the synchronized request"
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.answer_q"]
to     = ["u_apb_regs.prdata_q"]
reason = "held in the core domain until the request drops, captured on the synchronized acknowledge"
