# ============================================================================
# tools.mk : tool command lines of the build
# ============================================================================
THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTHESIS := gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow runs its stages in the router's tool, which takes OpenROAD's
# commands and scripts. The same tool runs the project's own layout scripts.
OPENROAD_EXE := /usr/local/bin/laypnr
LAYOUT       := $(OPENROAD_EXE) -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# tools/bench.sh WORK_DIR runs every run of design.json's bench.
BENCH := tools/bench.sh

# tools/simulate.sh FILE_LIST TOP [PLUSARGS..] runs one testbench in four
# states, for the project's own checks.
SIMULATE := tools/simulate.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# tools/eqcheck.sh PLACED_ODB SYNTH_DIR WORK_DIR SOURCES..
EQUIVALENCE := tools/eqcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff
