# ============================================================================
# rodeo_rfc.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/rodeo_rfc.limits.toml"
design = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/rodeo_rfc/synth/rodeo_rfc.v"
def   = "build/rodeo_rfc/flow/results/final.def"
gds   = "build/rodeo_rfc/flow/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
