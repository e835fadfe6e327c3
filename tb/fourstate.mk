# ============================================================================
# fourstate.mk  Four-state reset run of the top-level testbench
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

FOURSTATE_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_CELLS ?= tb/cells/ICGx2_ASAP7_75t_L.sv
FOURSTATE_FILES := $(FOURSTATE_RTL) $(wildcard tb/macros/*.sv) $(FOURSTATE_CELLS) tb/ece_tb_pkg.sv tb/milos_ece_tb.sv

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

FOURSTATE_DIR   ?= build/fourstate
FOURSTATE_TEST  ?= reset_both
FOURSTATE_SEEDS ?= 1 2 3

.PHONY: fourstate fourstate_bad

# Every seed starts reg_clk at another phase against clk
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	status=0; \
	for seed in $(FOURSTATE_SEEDS); do \
	  log=$(FOURSTATE_DIR)/$(FOURSTATE_TEST)_$$seed.log; \
	  $(SIM) $(SIM_FLAGS) $(SIM_FOURSTATE_FLAGS) --top milos_ece_tb --seed $$seed $(FOURSTATE_FILES) \
	    +test=$(FOURSTATE_TEST) +seed=$$seed > $$log 2>&1; \
	  tb/fourstate_check.sh $$log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

FOURSTATE_BAD_DIR   ?= build/fourstate_bad
FOURSTATE_BAD_PATCH ?= tb/tests/fourstate_ready_reset.patch

# The patch goes into a copy of the RTL. The target passes only when every
# seed fails on an unknown output.
fourstate_bad:
	rm -rf $(FOURSTATE_BAD_DIR)
	mkdir -p $(FOURSTATE_BAD_DIR)
	cp --parents $(FOURSTATE_RTL) $(FOURSTATE_BAD_DIR)
	patch --batch --forward -p1 -d $(FOURSTATE_BAD_DIR) < $(FOURSTATE_BAD_PATCH)
	@if $(MAKE) --no-print-directory -f tb/fourstate.mk fourstate FOURSTATE_DIR=$(FOURSTATE_BAD_DIR)/logs \
	    FOURSTATE_RTL="$(addprefix $(FOURSTATE_BAD_DIR)/,$(FOURSTATE_RTL))"; then \
	  echo "FOURSTATE BAD FAIL: the check passed the patched RTL"; exit 1; \
	fi
	@for seed in $(FOURSTATE_SEEDS); do \
	  log=$(FOURSTATE_BAD_DIR)/logs/$(FOURSTATE_TEST)_$$seed.log; \
	  grep -qE '^BENCH ERROR .* unknown' $$log \
	    || { echo "FOURSTATE BAD FAIL: $$log fails on no unknown output"; exit 1; }; \
	done
	@echo "FOURSTATE BAD PASS: every seed fails on an unknown output with $(FOURSTATE_BAD_PATCH)"

# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------

# The same reset run on the final netlist, with the kit's cell models and
# every register starting unknown
FOURSTATE_NETLIST     ?= build/flow/milos_ece_final.v
FOURSTATE_NETLIST_DIR ?= build/fourstate_netlist
FOURSTATE_CELL_MODELS := build/power/cells/asap7_cells.v
FOURSTATE_GATE_FILES   = $(FOURSTATE_CELL_MODELS) $(FOURSTATE_CELLS) $(wildcard tb/macros/*.sv) \
                         $(FOURSTATE_NETLIST) tb/ece_tb_pkg.sv tb/milos_ece_tb.sv

.PHONY: fourstate_netlist fourstate_netlist_bad

# The seeds run side by side
fourstate_netlist: $(FOURSTATE_NETLIST) $(FOURSTATE_CELL_MODELS)
	mkdir -p $(FOURSTATE_NETLIST_DIR)
	for seed in $(FOURSTATE_SEEDS); do \
	  $(SIM) $(SIM_NETLIST_FLAGS) --top milos_ece_tb --seed $$seed $(FOURSTATE_GATE_FILES) \
	    +test=$(FOURSTATE_TEST) +seed=$$seed > $(FOURSTATE_NETLIST_DIR)/$(FOURSTATE_TEST)_$$seed.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for seed in $(FOURSTATE_SEEDS); do \
	  tb/fourstate_check.sh $(FOURSTATE_NETLIST_DIR)/$(FOURSTATE_TEST)_$$seed.log || status=1; \
	done; \
	exit $$status

# A copy of the netlist whose fab_wr_tready register feeds itself, so that it
# stays unknown through reset. The target passes only when every seed fails
# on an unknown output.
FOURSTATE_BREAK_FLOP ?= u_wr.u_wake.fab_wr_tready$$_DFF_P_

fourstate_netlist_bad: $(FOURSTATE_NETLIST) $(FOURSTATE_CELL_MODELS) tb/fourstate_break.py
	rm -rf $(FOURSTATE_NETLIST_DIR)_bad
	mkdir -p $(FOURSTATE_NETLIST_DIR)_bad
	python3 tb/fourstate_break.py $(FOURSTATE_NETLIST) '$(FOURSTATE_BREAK_FLOP)' $(FOURSTATE_NETLIST_DIR)_bad/milos_ece_broken.v
	@if $(MAKE) --no-print-directory fourstate_netlist FOURSTATE_NETLIST_DIR=$(FOURSTATE_NETLIST_DIR)_bad/logs \
	    FOURSTATE_NETLIST=$(FOURSTATE_NETLIST_DIR)_bad/milos_ece_broken.v; then \
	  echo "FOURSTATE BAD FAIL: the check passed the broken netlist"; exit 1; \
	fi
	@for seed in $(FOURSTATE_SEEDS); do \
	  log=$(FOURSTATE_NETLIST_DIR)_bad/logs/$(FOURSTATE_TEST)_$$seed.log; \
	  grep -qE '^BENCH ERROR .* unknown' $$log \
	    || { echo "FOURSTATE BAD FAIL: $$log fails on no unknown output"; exit 1; }; \
	done
	@echo 'FOURSTATE BAD PASS: every seed fails on an unknown output with $(FOURSTATE_BREAK_FLOP) fed from itself'
