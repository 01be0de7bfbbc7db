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
