# ============================================================================
# huqin_hag.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/huqin_hag.limits.toml"
design  = "designs/huqin_hag.json"

[files]
synth = "build/huqin_hag/synth.v"
odb   = "build/huqin_hag/final.odb"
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
