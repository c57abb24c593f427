# ============================================================================
# rodeo_rfc.toml : sign-off configuration of the block
# ============================================================================
include = ["signoff/rodeo_rfc.limits.toml", "signoff/power_sources.toml", "signoff/rodeo_rfc.common.toml"]
design = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/rodeo_rfc/synth/rodeo_rfc.v"
def   = "build/rodeo_rfc/handoff/rodeo_rfc.def"
gds   = "build/rodeo_rfc/handoff/rodeo_rfc.gds"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/faults/counter_old_rule.patch"
fails = "bench"
