# ============================================================================
# power.mk  Idle and full-load power of the layout netlist
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
POWER_NETLIST ?= build/flow/milos_ece_final.v
POWER_DEF     ?= build/flow/milos_ece_final.def
POWER_SPEF    ?= build/flow/handoff/milos_ece_slow.spef
POWER_SDC     ?= constraints/milos_ece_func.sdc
POWER_DIR     ?= build/power

# Activity window, in steady state for both runs
POWER_FROM_NS ?= 1000
POWER_CYCLES  ?= 3000

POWER_CELLS   := $(POWER_DIR)/cells/asap7_cells.v
POWER_MODELS  := $(POWER_CELLS) tb/cells/ICGx2_ASAP7_75t_L.sv $(wildcard tb/macros/*.sv)
POWER_BENCH   := tb/ece_tb_pkg.sv tb/milos_ece_tb.sv tb/power/power_window.sv
POWER_INPUTS  := $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) tb/power/power.mk
POWER_SCRIPT  := flow/check_power.tcl flow/common.tcl flow/settings.tcl $(POWER_DEF) $(POWER_SPEF)

.PHONY: check_power check_power_bad

# Parasitics extracted from the final layout, written with the hand-off views
build/flow/handoff/milos_ece_slow.spef: build/flow/11_finish.odb flow/handoff.tcl
	$(MAKE) handoff_views

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only RVT cells, so a copy is renamed for LVT and SLVT. The
# clock gate that the RTL instantiates keeps the model in tb/cells.
$(POWER_CELLS): tb/power/cell_models.py
	python3 tb/power/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --skip ICGx2_ASAP7_75t_L --out $@

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# $(call power_run,TEST,NAME,MORE_TOPS,MORE_FILES) passes when the bench does
power_run = mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/$(2).vcd && \
  { $(call simulate_netlist,milos_ece_tb power_window $(3),$(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) $(4),\
      +test=$(1) +seed=1 +window_from_ns=$(POWER_FROM_NS) +window_cycles=$(POWER_CYCLES) \
      +activity_file=$(POWER_DIR)/$(2).vcd) > $(POWER_DIR)/$(2).log 2>&1 \
    && grep -q '^BENCH PASS$$' $(POWER_DIR)/$(2).log && test -s $(POWER_DIR)/$(2).vcd; } \
  || { tail -n 20 $(POWER_DIR)/$(2).log; rm -f $(POWER_DIR)/$(2).vcd; exit 1; }

$(POWER_DIR)/power_load.vcd: $(POWER_INPUTS)
	$(call power_run,power_load,power_load)

$(POWER_DIR)/power_idle.vcd: $(POWER_INPUTS)
	$(call power_run,power_idle,power_idle)

# Idle with both root clock gates forced open, which the check must refuse
$(POWER_DIR)/power_idle_open.vcd: $(POWER_INPUTS) tb/power/gate_open.sv
	$(call power_run,power_idle,power_idle_open,gate_open,tb/power/gate_open.sv)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# $(call power_check,IDLE_VCD,RESULTS,LOG)
power_check = mkdir -p $(2) && \
  FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(2) FLOW_NETLIST=$(POWER_NETLIST) FLOW_SDC=$(POWER_SDC) \
  POWER_THREADS=$(POWER_THREADS) POWER_LAYOUT=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
  POWER_SCOPE=milos_ece_tb/dut POWER_LOAD_ACTIVITY=$(POWER_DIR)/power_load.vcd POWER_IDLE_ACTIVITY=$(1) \
  $(PNR) $(POWER_PNR_FLAGS) flow/check_power.tcl > $(3) 2>&1

check_power: $(POWER_DIR)/power_load.vcd $(POWER_DIR)/power_idle.vcd $(POWER_SCRIPT)
	$(call power_check,$(POWER_DIR)/power_idle.vcd,$(POWER_DIR),$(POWER_DIR)/check_power.log) \
	  || { tail -n 40 $(POWER_DIR)/check_power.log; exit 1; }
	sed -n '/^run /,$$p' $(POWER_DIR)/check_power.log

# Passes only when the check fails on the idle ratio itself
check_power_bad: $(POWER_DIR)/power_load.vcd $(POWER_DIR)/power_idle_open.vcd $(POWER_SCRIPT)
	if $(call power_check,$(POWER_DIR)/power_idle_open.vcd,$(POWER_DIR)/bad,$(POWER_DIR)/check_power_bad.log); then \
	  tail -n 20 $(POWER_DIR)/check_power_bad.log; echo "check_power_bad: the check passed open root gates"; exit 1; \
	fi
	test "$$(grep -c '^FAIL' $(POWER_DIR)/check_power_bad.log)" = 1 \
	  && grep -q '^FAIL  idle_ratio' $(POWER_DIR)/check_power_bad.log \
	  || { tail -n 40 $(POWER_DIR)/check_power_bad.log; echo "check_power_bad: the check failed for another reason"; exit 1; }
	sed -n '/^run /,$$p' $(POWER_DIR)/check_power_bad.log
	@echo "check_power_bad: the check refused open root gates"
