# ============================================================================
# scan.mk  Scan shift simulation of the layout netlist
# ============================================================================

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME      ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SCAN_NETLIST   ?= build/flow/milos_ece_final.v
SCAN_CHAINS    ?= build/flow/reports/scan_chains.txt
SCAN_DIR       ?= build/scan
SCAN_RUN       ?= $(SCAN_DIR)/run
SCAN_BAD_CHAIN ?= 3
SCAN_TIMEOUT   ?= 600

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

SCAN_KIT       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_OWN_CELLS := $(wildcard tb/cells/*.sv)
SCAN_MACROS    := $(wildcard tb/macros/*.sv)

# The kit models RVT cells only. Every LVT and SLVT cell is renamed to its
# RVT twin, which has the same function, unless tb/cells models it.
scan_empty     :=
scan_space     := $(scan_empty) $(scan_empty)
SCAN_KEEP      := $(subst $(scan_space),|,$(strip $(basename $(notdir $(SCAN_OWN_CELLS)))))
SCAN_RENAME    := sed -E $(if $(SCAN_KEEP),-e '/^ ($(SCAN_KEEP)) /b') \
                  -e 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /'

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

.PHONY: scan_shift scan_shift_bad

# A failed trace still writes the plan from the listing, so the shift runs
# and reports every chain
scan_shift:
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_KIT_FILES) $(SCAN_OWN_CELLS) $(SCAN_MACROS); do \
	  test -s $$file || { echo "SCAN SHIFT FAIL missing $$file"; exit 1; }; \
	done
	python3 tb/scan/scan_trace.py $(SCAN_NETLIST) $(SCAN_CHAINS) --plan $(SCAN_RUN)/plan.f \
	  > $(SCAN_RUN)/trace.log 2>&1 || true
	$(SCAN_RENAME) $(SCAN_NETLIST) > $(SCAN_RUN)/netlist.v
	timeout $(SCAN_TIMEOUT) $(SIM) $(SIM_FLAGS) --top scan_shift_tb $(addprefix -v ,$(SCAN_KIT_FILES)) \
	  $(SCAN_MACROS) $(SCAN_OWN_CELLS) $(SCAN_RUN)/netlist.v tb/scan/scan_shift_tb.sv \
	  -f $(SCAN_RUN)/plan.f > $(SCAN_RUN)/shift.log 2>&1; echo $$? > $(SCAN_RUN)/shift.exit
	tb/scan/scan_check.sh $(SCAN_RUN)

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

# Passes only when the check fails on the broken chain in both the trace
# and the shift, and on no other chain
scan_shift_bad:
	rm -rf $(SCAN_DIR)/bad
	mkdir -p $(SCAN_DIR)/bad
	python3 tb/scan/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/milos_ece_broken.v \
	  --chain $(SCAN_BAD_CHAIN)
	@if $(MAKE) --no-print-directory -f tb/scan/scan.mk scan_shift \
	    SCAN_NETLIST=$(SCAN_DIR)/bad/milos_ece_broken.v SCAN_RUN=$(SCAN_DIR)/bad/run; then \
	  echo "SCAN SHIFT BAD FAIL: the check passed a broken chain"; exit 1; \
	fi
	@grep -q '^SCAN TRACE FAULT chain $(SCAN_BAD_CHAIN) ' $(SCAN_DIR)/bad/run/trace.log \
	  || { echo "SCAN SHIFT BAD FAIL: the trace missed chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@failed=$$(grep -E '^ *[0-9]+ +(clk|reg_clk) .* FAIL$$' $(SCAN_DIR)/bad/run/shift.log | awk '{print $$1}' | xargs); \
	if [ "$$failed" != "$(SCAN_BAD_CHAIN)" ]; then \
	  echo "SCAN SHIFT BAD FAIL: the shift failed chains '$$failed', not $(SCAN_BAD_CHAIN) alone"; exit 1; \
	fi
	@echo "SCAN SHIFT BAD PASS: chain $(SCAN_BAD_CHAIN) failed in the trace and in the shift"
