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
