# ---------------------------------------------------------------------------
# tools.mk    Tool commands and options for the make flow
# ---------------------------------------------------------------------------

# Synthesis: $(call synth_run,STEM) writes STEM.log and STEM.record.json,
# and fails unless the run came to its end without error
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run     = $(SYNTH) --run-record $(1).record.json $(SYNTH_SCRIPT) > $(1).log 2>&1

# Place and route: $(call pnr_run,LOG,SCRIPT), one script a session
PNR          := laypnr
pnr_run       = $(PNR) -exit -no_splash -no_init -threads $(THREADS) -log $(1) $(2) > /dev/null 2>&1

# Simulation and equivalence
SIM          := poppy
EQUIV        := eqcheck

# Tool versions, part of every stage stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) --version 2>/dev/null | head -1)

# Scan shift simulation of a netlist, filled in by scripts/scan_shift.py
SCAN_SIMULATOR := $(SIM) sim -nospecify --threads $(THREADS) -f {files} --top {top}
export SCAN_SIMULATOR

# Four-state run of a bench: $(call RESET_SIMULATOR,FILES,TOP), which exits
# non-zero on $fatal, $error or a failed assertion
RESET_SIMULATOR = $(SIM) sim --threads $(THREADS) --top $(2) $(1)
