# ============================================================================
# Makefile  Build and check targets of milos_ece
# ============================================================================

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow

TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/milos_ece_func.sdc
SHIFT_SDC := constraints/milos_ece_shift.sdc

SYN_DIR   := build/syn
NETLIST   := $(SYN_DIR)/$(TOP).v

.PHONY: all synth early early_placed bench lint clean-syn model_check signoff_ci layout_flow layout_ci own_checks ci signoff

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/hints
	mkdir -p $(SYN_DIR)
	$(call synthesize,$(TOP),$(FUNC_SDC),$(SYN_DIR),$(RTL)) 2> $(SYN_DIR)/synth.log
	cp $(FUNC_SDC) $(SYN_DIR)/$(TOP).sdc

clean-syn:
	rm -rf $(SYN_DIR)

# ----------------------------------------------------------------------------
# Early sign-off on the synthesized netlist
# ----------------------------------------------------------------------------

early: $(NETLIST)
	signoff run signoff/$(TOP).toml --early $(NETLIST) --out build/signoff/early_synth

early_placed: detail_place
	signoff run signoff/$(TOP).toml --early build/flow/$(TOP)_placed.def --out build/signoff/early_placed

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_TOP    := milos_ece_tb
BENCH_FILES  := tb/milos_ece_tb.sv $(wildcard tb/ece_tb_*.sv) $(wildcard tb/macros/*.sv)
BENCH_TESTS  := workload
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The simulator exits with 0 on a failed run, so each verdict is read from
# its log
bench:
	mkdir -p build/bench
	for test in $(BENCH_TESTS); do \
	  $(SIM) $(SIM_FLAGS) --top $(BENCH_TOP) --seed 1 -v $(CELL_MODELS) $(RTL) $(BENCH_FILES) \
	    $(wildcard tb/cells/*.sv) +test=$$test > build/bench/$$test.log 2>&1 || exit 1; \
	  grep -qx 'BENCH PASS' build/bench/$$test.log || { tail -n 5 build/bench/$$test.log; exit 1; }; \
	done

lint:
	$(SIM) $(LINT_FLAGS) --top $(TOP) -v $(CELL_MODELS) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) $(RTL)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/checks.mk
-include tb/fourstate.mk
-include tb/scan/scan.mk
-include tb/power/power.mk
-include tb/unit/unit.mk
include tools/equiv.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

model_check:
	python3 model/test_format.py

signoff_ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

# The routed layout against the sign-off command's layout and timing checks:
# unrouted nets, router rule violations, illegal macros, unconnected supplies
# and negative slack in every mode fail here unless signoff/pending lists
# them. Unconstrained endpoints and constraints that match nothing fail in
# the early run on the placed design, because the same checks on the routed
# layout took over 30 minutes on one core.
layout_ci: routed
	signoff run signoff/$(TOP).toml --only routing,macros,grid,slack -j 4 --out build/signoff/ci_layout

# Own checks of the targets that the sign-off command does not measure, each
# with its run on a faulty input
own_checks: check_floorplan check_floorplan_bad check_slvt check_slvt_bad check_spares check_spares_bad \
            scan_shift scan_shift_bad fourstate fourstate_bad check_power check_power_bad clock_report

# The function checks and the layout run side by side, the checks on the
# routed layout after both
layout_flow: model_check synth placed early_placed routed

# The function checks take six cores and the layout eight. Three jobs let the
# early run on the placed design go beside the clock tree and routing, which
# otherwise wait for the function checks. The checks on the routed layout then
# run four at a time.
ci:
	$(MAKE) -j 3 signoff_ci layout_flow
	$(MAKE) -j 4 layout_ci own_checks equiv unit model_compare_bad

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout: synthesis, layout to GDS, the views for integration,
# the own checks, the unit runs, the four-state reset run of the final
# netlist, the proof of the surviving mutant and the whole sign-off run of
# both steppings.
# SIGNOFF_FLAGS=--record renews their rows of runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: synth routed handoff
	$(MAKE) -j 4 own_checks equiv unit model_compare_bad fourstate_netlist fourstate_netlist_bad \
	  equiv_survivors equiv_survivors_bad
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)
	$(MAKE) signoff_a1
