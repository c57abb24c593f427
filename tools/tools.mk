# ============================================================================
# tools.mk : tool command lines of the build
# ============================================================================
THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTHESIS := gatesyn tools/synth.tcl

# The log's lines that give the clock it reached and the proof of its netlist
SYNTHESIS_SUMMARY := grep -E 'FLOW-040|PROOF-001'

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
# tools/eqcheck.sh LAYOUT SYNTH_DIR WORK_DIR SOURCES.., where LAYOUT is a
# routed database or a netlist written from one
EQUIVALENCE := tools/eqcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff

# ----------------------------------------------------------------------------
# Commands that the build needs on the path
# ----------------------------------------------------------------------------
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
