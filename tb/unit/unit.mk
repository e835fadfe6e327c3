# ============================================================================
# unit.mk  Unit bench runs of the escape total and read spacing
# ============================================================================

UNIT_DIR    ?= build/unit
UNIT_MODELS := $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: unit

# The write path sends escape_total bit for bit, and the read path sends the
# blocks of queued_rate 128 cycles apart in groups of five. The simulator
# exits with 0 on a failed run, so each verdict is read from its log.
unit:
	mkdir -p $(UNIT_DIR)
	$(SIM) $(SIM_FLAGS) --top ece_wr_path_tb --seed 1 -v $(CELL_MODELS) $(RTL) tb/unit/ece_wr_path_tb.sv \
	  $(UNIT_MODELS) +case=escape_total > $(UNIT_DIR)/escape_total.log 2>&1
	$(SIM) $(SIM_FLAGS) --top ece_rd_rate_tb --seed 1 -v $(CELL_MODELS) $(RTL) tb/unit/ece_rd_rate_tb.sv \
	  $(UNIT_MODELS) +case=queued_rate +group=5 > $(UNIT_DIR)/queued_rate.log 2>&1
	status=0; \
	for run in escape_total queued_rate; do \
	  grep -qx 'BENCH PASS' $(UNIT_DIR)/$$run.log || { tail -n 5 $(UNIT_DIR)/$$run.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Cycle model against the RTL
# ----------------------------------------------------------------------------

.PHONY: model_compare model_compare_bad

# The workload run with a probe bound into the top, whose first fab_rd beats
# must fall in the cycle model's cycles
model_compare:
	mkdir -p $(UNIT_DIR)
	$(SIM) $(SIM_FLAGS) --top $(BENCH_TOP) --seed 1 -v $(CELL_MODELS) $(RTL) $(BENCH_FILES) \
	  $(wildcard tb/cells/*.sv) tb/unit/first_beat_probe.sv +test=workload > $(UNIT_DIR)/first_beats.log 2>&1
	grep -qx 'BENCH PASS' $(UNIT_DIR)/first_beats.log || { tail -n 5 $(UNIT_DIR)/first_beats.log; exit 1; }
	python3 model/compare_first_beats.py $(UNIT_DIR)/first_beats.log > $(UNIT_DIR)/first_beats.rpt
	tail -n 1 $(UNIT_DIR)/first_beats.rpt

# One first beat a cycle late must fail the comparison
model_compare_bad: model_compare
	awk '/^PROBE fab_rd_first/ && !moved { $$3 = $$3 + 1; moved = 1 } { print }' \
	  $(UNIT_DIR)/first_beats.log > $(UNIT_DIR)/first_beats_bad.log
	! python3 model/compare_first_beats.py $(UNIT_DIR)/first_beats_bad.log > $(UNIT_DIR)/first_beats_bad.rpt
	grep -q 'COMPARE FAIL: 1 of' $(UNIT_DIR)/first_beats_bad.rpt
	echo "model_compare_bad: the comparison failed as intended"
