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

.PHONY: all synth early early_placed bench lint clean-syn model_check signoff_ci ci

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

bench:
	for test in $(BENCH_TESTS); do \
	  $(SIM) $(SIM_FLAGS) --top $(BENCH_TOP) --seed 1 -v $(CELL_MODELS) $(RTL) $(BENCH_FILES) +test=$$test || exit 1; \
	done

lint:
	$(SIM) $(LINT_FLAGS) --top $(TOP) -v $(CELL_MODELS) $(wildcard tb/macros/*.sv) $(RTL)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/checks.mk
-include tb/fourstate.mk
-include tb/scan/scan.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

model_check:
	python3 model/test_format.py

signoff_ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_function

ci: model_check signoff_ci fourstate synth placed check_floorplan_bad early_placed cts
