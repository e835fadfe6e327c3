# ============================================================================
# eco.mk  Stepping A1 sources and bench from the frozen RTL
# ============================================================================

A1_DIR      := build/a1
A1_PATCHES  := eco/a1_threshold.patch eco/a1_word_status.patch
A1_COPIED   := rtl tb model doc constraints flow design.json

.PHONY: a1_sources a1_bench a1_unit

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The copy is rebuilt whole, so that a patch never meets its own output. The
# vectors are written again for A1, whose raw-or-coded decision differs.
a1_sources:
	rm -rf $(A1_DIR)
	mkdir -p $(A1_DIR)/tests
	cp -r $(A1_COPIED) $(A1_DIR)/
	cp tests/cases/README.rst $(A1_DIR)/tests/
	for patch in $(A1_PATCHES); do patch -d $(A1_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 model/make_cases.py --stepping A1 $(A1_DIR)/tests/cases > $(A1_DIR)/tests/make_cases.log

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

A1_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DIR)/design.json"))["files"]))')
A1_TESTS     = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("$(A1_DIR)/design.json"))["bench"]["plusargs"]))')
A1_BENCH     = tb/milos_ece_tb.sv tb/ece_tb_pkg.sv tb/macros/*.sv tb/cells/*.sv

# Every run of the copy's design.json, from the copy, because the bench reads
# its vectors from tests/cases. The simulator exits with 0 on a failed run, so
# each verdict is read from its log.
a1_bench: a1_sources a1_unit
	mkdir -p $(A1_DIR)/bench
	cd $(A1_DIR) && for run in $(A1_TESTS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  $(SIM) $(SIM_FLAGS) --top $(BENCH_TOP) --seed 1 -v $(CELL_MODELS) $(A1_RTL) $(A1_BENCH) \
	    $$(echo $$run | tr ':' ' ') > bench/$$name.log 2>&1 || exit 1; \
	  grep -qx 'BENCH PASS' bench/$$name.log || { tail -n 5 bench/$$name.log; exit 1; }; \
	  echo "$$run passed"; \
	done

# The unit bench of the register port sees the take edge, so the collision of
# a clear with a set is tested there
a1_unit: a1_sources
	mkdir -p $(A1_DIR)/bench
	cd $(A1_DIR) && $(SIM) $(SIM_FLAGS) --top ece_control_tb --seed 1 -v $(CELL_MODELS) $(A1_RTL) \
	  tb/unit/ece_control_tb.sv > bench/unit_control.log 2>&1
	grep -qx 'BENCH PASS' $(A1_DIR)/bench/unit_control.log || { tail -n 5 $(A1_DIR)/bench/unit_control.log; exit 1; }
