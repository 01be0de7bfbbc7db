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
