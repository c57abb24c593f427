# ============================================================================
# rodeo_rfc.toml : sign-off configuration of the block
# ============================================================================
include = ["signoff/rodeo_rfc.limits.toml", "signoff/power_sources.toml", "signoff/rodeo_rfc.common.toml"]
design = "design.json"

# The fixed layout's folder; -D layout=build/rodeo_rfc/handoff judges the
# unfixed base against the fixed RTL instead, which must fail equiv.
[vars]
layout = "build/rodeo_rfc/metal/handoff"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The layout is release 1.2's with the counter fix made in metal. The
# netlist is release 1.2's synthesis with the same fix spliced in, checked
# by simulation against a new synthesis of rtl/. That synthesis builds the
# residual's products otherwise, so equiv would leave them undecided.
# make equivalence-routed proves the fixed layout against rtl/.
[files]
synth = "build/rodeo_rfc/metal/patched/rodeo_rfc.v"
def   = "$layout/rodeo_rfc.def"
gds   = "$layout/rodeo_rfc.gds"

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# Every cell of release 1.2's layout stays with its master and place,
# spares, taps, tie, decap and fill cells included, and the pins and outline
# stay, so the fix changes metal and vias alone.
[frozen]
start  = "build/rodeo_rfc/handoff/rodeo_rfc.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the counter clear rule of release 1.3, fixed in metal on the spare cells of release 1.2"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/faults/counter_old_rule.patch"
fails = "bench"
