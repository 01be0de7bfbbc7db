# ============================================================================
# hag_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/hag_bank.limits.toml"
design  = "designs/hag_bank.json"

[files]
synth = "build/hag_bank/synth.v"
odb   = "build/hag_bank/final.odb"
gds   = "build/hag_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hag_bank_func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/hag_bank_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ============================================================================
# Port budgets of the project's own, derived in the specification
# ============================================================================

# Bank buses: the top drives row_* and ctl_* from flops and takes out_* and
# sts_* into flops across the strip, so each side keeps a fifth of the cycle
[[timing.port]]
name      = "row_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "out_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "ctl_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "sts_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Synchronized reset through the top's reset tree
[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan from the top's scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clock from the top's tree
[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
