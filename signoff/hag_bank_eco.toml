# ============================================================================
# hag_bank_eco.toml : sign-off of the bank after the kit-update ECO
# ============================================================================

include = "signoff/hag_bank.limits.toml"
design  = "designs/hag_bank.json"

# A trial on a copy of a frozen database names its folders with -D
[vars]
eco        = "build/eco/hag_bank"
frozen     = "build/hag_bank"
kit_update = "build/kit_update"

[files]
synth = "$frozen/synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# Updated technology LEF ahead of the kit's cell LEFs
[platform]
lef = ["$kit_update/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Updated extraction rules at every corner
[[corner]]
name = "SS"
rcx  = "$kit_update/rcx_patterns.rules"
[[corner]]
name = "TT"
rcx  = "$kit_update/rcx_patterns.rules"
[[corner]]
name = "FF"
rcx  = "$kit_update/rcx_patterns.rules"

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
# Frozen database
# ============================================================================

# The replaced full-adder and majority cells, as the ECO's edit report
# (reports/edits.txt) lists them for the frozen databases of bank runs 15 and 16
[frozen]
start  = "$frozen/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the kit update bans every full-adder and majority cell, and the ECO rebuilds each from allowed gates at its place"
except = [
    "_16952_", "_16957_", "_16964_", "_16975_", "_16991_", "_16993_", "_17009_", "_17010_",
    "_17031_", "_17034_", "_17043_", "_17068_", "_17078_", "_17095_", "_17144_", "_17172_",
    "_17174_", "_17178_", "_17180_", "_17252_", "_17254_", "_17257_", "_17259_", "_17263_",
    "_17265_", "_17267_", "_17268_", "_17270_", "_17274_", "_17275_", "_17276_", "_17280_",
    "_17281_", "_17282_", "_17290_", "_17299_", "_17304_", "_17311_", "_17313_", "_17320_",
    "_17326_", "_17327_", "_17341_", "_17342_", "_17346_", "_17347_", "_17348_", "_17353_",
    "_17355_", "_17360_", "_17361_", "_17384_", "_17387_", "_17390_", "_17392_", "_17396_",
    "_17409_", "_17410_", "_17412_", "_17414_", "_17416_", "_17417_", "_17419_", "_17429_",
    "_17430_", "_17431_", "_17437_", "_17442_", "_17443_", "_17452_", "_17453_", "_17459_",
    "_17460_", "_17461_", "_17462_", "_17466_", "_17467_", "_17468_", "_17469_", "_17475_",
    "_17476_", "_17477_", "_17478_", "_17480_", "_17481_", "_17492_", "_17493_", "_17500_",
    "_17511_", "_17512_", "_17513_", "_17520_", "_17526_", "_17537_", "_17538_", "_17542_",
    "_17543_", "_17544_", "_17547_", "_17548_", "_17553_", "_17554_", "_17615_", "_17616_",
    "_17630_", "_17662_", "_17678_", "_17915_"]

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
