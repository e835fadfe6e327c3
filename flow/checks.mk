# ============================================================================
# checks.mk  Own checks and clock reports on the final layout
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= build/syn/milos_ece.v
FLOW_SDC     ?= constraints/milos_ece_func.sdc
export FLOW_HOME FLOW_RESULTS FLOW_NETLIST FLOW_SDC

CHECKED_DEF    ?= $(FLOW_RESULTS)/milos_ece_final.def
CHECK_DIR      := $(FLOW_RESULTS)/checks
CHECK_TESTS    := $(CHECK_DIR)/tests
CHECK_REPORTS  := $(FLOW_RESULTS)/reports
CLOCK_SPEF_DIR ?=
CLOCK_MODES    := func shift
CLOCK_CORNERS  := slow fast

CHECK_LAYOUT   := $(PNR) $(PNR_FLAGS)
CHECK_COMMON   := flow/settings.tcl

# $(call run_check,SCRIPT,LOG) passes exactly when the script does
run_check = mkdir -p $(CHECK_DIR) && $(CHECK_LAYOUT) $(1) > $(CHECK_DIR)/$(2).log 2>&1 \
            || { tail -n 40 $(CHECK_DIR)/$(2).log; exit 1; }

# $(call expect_failure,SCRIPT,LOG) passes only when the script fails
expect_failure = mkdir -p $(CHECK_TESTS) && if $(CHECK_LAYOUT) $(1) > $(CHECK_TESTS)/$(2).log 2>&1; then \
                   tail -n 40 $(CHECK_TESTS)/$(2).log; echo "$(2): the check passed a faulty input"; exit 1; \
                 fi

.PHONY: check_slvt check_slvt_bad check_spares check_spares_bad clock_report clock_report_bad

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check_slvt: $(CHECKED_DEF) flow/check_slvt.tcl $(CHECK_COMMON)
	export FLOW_CHECKED=$(CHECKED_DEF); \
	  $(call run_check,flow/check_slvt.tcl,check_slvt)
	sed -n '/^SLVT share/,$$p' $(CHECK_DIR)/check_slvt.log

check_slvt_bad: $(CHECKED_DEF) flow/check_slvt.tcl flow/tests/bad_slvt.tcl $(CHECK_COMMON)
	export FLOW_CHECKED=$(CHECKED_DEF) FLOW_BAD_COPY=$(CHECK_TESTS)/bad_slvt.def; \
	  mkdir -p $(CHECK_TESTS) && $(CHECK_LAYOUT) flow/tests/bad_slvt.tcl > $(CHECK_TESTS)/bad_slvt.log 2>&1 \
	  || { tail -n 40 $(CHECK_TESTS)/bad_slvt.log; exit 1; }
	export FLOW_CHECKED=$(CHECK_TESTS)/bad_slvt.def; \
	  $(call expect_failure,flow/check_slvt.tcl,check_slvt_bad)
	grep -E "^(swapped|PASS|FAIL)" $(CHECK_TESTS)/bad_slvt.log $(CHECK_TESTS)/check_slvt_bad.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

check_spares: $(CHECKED_DEF) flow/check_spares.tcl $(CHECK_COMMON)
	export FLOW_CHECKED=$(CHECKED_DEF) FLOW_SPARE_MAP=$(CHECK_REPORTS)/spare_map.rpt; \
	  $(call run_check,flow/check_spares.tcl,check_spares)
	grep -E "^(PASS|FAIL|check_spares)" $(CHECK_DIR)/check_spares.log

check_spares_bad: $(CHECKED_DEF) flow/check_spares.tcl flow/tests/bad_spares.tcl $(CHECK_COMMON)
	export FLOW_CHECKED=$(CHECKED_DEF) FLOW_BAD_COPY=$(CHECK_TESTS)/bad_spares.def; \
	  mkdir -p $(CHECK_TESTS) && $(CHECK_LAYOUT) flow/tests/bad_spares.tcl > $(CHECK_TESTS)/bad_spares.log 2>&1 \
	  || { tail -n 40 $(CHECK_TESTS)/bad_spares.log; exit 1; }
	export FLOW_CHECKED=$(CHECK_TESTS)/bad_spares.def FLOW_SPARE_MAP=$(CHECK_TESTS)/spare_map_bad.rpt; \
	  $(call expect_failure,flow/check_spares.tcl,check_spares_bad)
	grep -E "^(removed|PASS|FAIL)" $(CHECK_TESTS)/bad_spares.log $(CHECK_TESTS)/check_spares_bad.log

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every corner and mode is timed in a session of its own, so no latency of
# one corner leaks into another.
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner)))

clock_report: $(CLOCK_RUNS:%=$(CHECK_DIR)/clock_tree_%.row)
	mkdir -p $(CHECK_REPORTS)
	{ printf '%-8s %-6s %-5s %7s %7s %7s %7s %7s %7s %7s %s\n' \
	    clock mode corner sinks min mean max skew slew limit verdict; \
	  cat $^; } > $(CHECK_REPORTS)/clock_tree_summary.rpt
	cat $(CHECK_REPORTS)/clock_tree_summary.rpt

$(CHECK_DIR)/clock_tree_%.row: $(CHECKED_DEF) flow/clock_report.tcl $(CHECK_COMMON) \
    constraints/milos_ece_func.sdc constraints/milos_ece_shift.sdc
	rm -f $@
	export FLOW_CHECKED=$(CHECKED_DEF) FLOW_CLOCK_RUN=$* FLOW_CLOCK_REPORTS=$(CHECK_REPORTS) \
	    FLOW_CLOCK_ROW=$@.new FLOW_CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR); \
	  $(call run_check,flow/clock_report.tcl,clock_tree_$*)
	mv $@.new $@

# The report must fail on a copy of the functional constraints that limits
# the clock slew below what the tree gives.
clock_report_bad: $(CHECKED_DEF) flow/clock_report.tcl flow/tests/bad_clock_slew.sdc $(CHECK_COMMON)
	mkdir -p $(CHECK_TESTS)
	cat constraints/milos_ece_func.sdc flow/tests/bad_clock_slew.sdc > $(CHECK_TESTS)/bad_clock_slew.sdc
	export FLOW_CHECKED=$(CHECKED_DEF) FLOW_CLOCK_RUN=func_slow FLOW_CLOCK_REPORTS=$(CHECK_TESTS) \
	    FLOW_CLOCK_ROW=$(CHECK_TESTS)/clock_tree_bad.row FLOW_CLOCK_SDC=$(CHECK_TESTS)/bad_clock_slew.sdc FLOW_CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR); \
	  $(call expect_failure,flow/clock_report.tcl,clock_report_bad)
	grep -E "^(PASS|FAIL)" $(CHECK_TESTS)/clock_report_bad.log
