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
