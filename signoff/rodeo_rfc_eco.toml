# ============================================================================
# rodeo_rfc_eco.toml : sign-off of a metal-only ECO on the spares
# ============================================================================
include = ["signoff/rodeo_rfc.limits.toml", "signoff/power_sources.toml", "signoff/rodeo_rfc.common.toml"]
name   = "rodeo_rfc_eco"
design = "build/rodeo_rfc/metal/design.json"

# The fixed layout's folder; -D layout=build/rodeo_rfc/handoff judges the
# base against the patched RTL instead, which must fail.
[vars]
layout = "build/rodeo_rfc/metal/handoff"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The netlist is that of the patched RTL, synthesized again.
[files]
synth = "build/rodeo_rfc/metal/synth/rodeo_rfc.v"
def   = "$layout/rodeo_rfc.def"
gds   = "$layout/rodeo_rfc.gds"

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# Every cell of the base stays with its master and place, spares, taps, tie,
# decap and fill cells included, and the pins and outline stay, so the fix
# changes metal and vias alone.
[frozen]
start  = "build/rodeo_rfc/handoff/rodeo_rfc.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only fix on the spare cells of the routed base"
