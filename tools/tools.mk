# ============================================================================
# tools.mk  Commands of synthesis, layout, simulation and equivalence
# ============================================================================

# Every tool run is pinned to the same thread count, so runs repeat exactly
THREADS      := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS  := --run-record

# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES)
synthesize    = $(SYNTH) $(SYNTH_FLAGS) $(3)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          := laypnr
PNR_FLAGS    := -no_splash -exit -threads $(THREADS)
OPENROAD_EXE := /usr/local/bin/laypnr

# Settings of the layout tool's own that the placement stage sources
FLOW_PLACE_HOOK := tools/place_hook.tcl
export FLOW_PLACE_HOOK

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every simulation ends within SIM_TIME_LIMIT seconds of wall time, with its
# whole process group, so that a run that stops advancing fails in place of
# holding the build. Seed 3 of the four-state run of the broken netlist, on
# the first layout of the corrected reader, printed its errors at 8 ns and
# then ran on for 27 minutes without a line, where seeds 1 and 2 ended in 8.
SIM_TIME_LIMIT ?= 1800
SIM          := timeout --kill-after=30 $(SIM_TIME_LIMIT) poppy
SIM_FLAGS    := sim --threads $(THREADS)
LINT_FLAGS   := sim --lint-only -Wall

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV        := eqcheck
EQUIV_FLAGS  := --threads $(THREADS)

# ----------------------------------------------------------------------------
# Power check
# ----------------------------------------------------------------------------

# The power runs simulate the layout netlist with the kit's cell models and
# no timing checks. Registers start at zero, because the window needs known
# values only. The four-state run checks the reset from an unknown state.
POWER_THREADS   := 4
POWER_SIM_FLAGS := sim --threads $(POWER_THREADS) -nospecify --x-initial 0 -initreg 0 --seed 1
POWER_PNR_FLAGS := -no_splash -exit -threads $(POWER_THREADS)

# Four-state reset run of the layout netlist, registers starting unknown
SIM_NETLIST_FLAGS := sim --threads $(POWER_THREADS) -nospecify

# $(call simulate_netlist,TOPS,FILES,PLUSARGS)
simulate_netlist = $(SIM) $(POWER_SIM_FLAGS) $(foreach top,$(1),--top $(top)) $(2) $(3)
