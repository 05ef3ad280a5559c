# ------------------------------------------------------------------------------
# whewellite_rtc.toml  Sign-off configuration of the block
# ------------------------------------------------------------------------------

include = "signoff/whewellite_rtc.limits.toml"
design  = "design.json"

[files]
synth = "build/whewellite_rtc/synth.v"
def   = "build/whewellite_rtc/final.def"
gds   = "build/whewellite_rtc/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func120"
sdc  = ["constraints/func120.sdc"]

[[mode]]
name = "func90"
sdc  = ["constraints/func90.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------
# The scan ports carry half a scan_clk period in shift mode, as the interface
# specification gives them; in the functional modes scan_out is driven by the
# last register of a chain and is held to half a pixel or core period too.
[[timing.port]]
name       = "scan_*"
modes      = ["func120", "func90"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
