# ============================================================================
# eco.mk  Stepping A1 sources and bench from the frozen RTL
# ============================================================================

A1_DIR      := build/a1
A1_PATCHES  := eco/a1_threshold.patch eco/a1_word_status.patch
A1_COPIED   := rtl tb model doc constraints flow design.json

.PHONY: a1_sources a1_bench a1_unit a1_synth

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

A1_DESIGN    := $(A1_DIR)/milos_ece_a1.json
A1_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')
A1_TESTS      = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("$(A1_DESIGN)"))["bench"]["plusargs"]))')
A1_BENCH      = $(addprefix $(A1_DIR)/,tb/milos_ece_tb.sv tb/ece_tb_pkg.sv tb/macros/*.sv tb/cells/*.sv)

# Every run of the copy's design description, from the project's root as in
# sign-off, where the patched bench reads the A1 vectors. The simulator exits
# with 0 on a failed run, so each verdict is read from its log.
a1_bench: a1_design a1_unit
	mkdir -p $(A1_DIR)/bench
	for run in $(A1_TESTS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  $(SIM) $(SIM_FLAGS) --top $(BENCH_TOP) --seed 1 -v $(CELL_MODELS) $(A1_RTL) $(A1_BENCH) \
	    $$(echo $$run | tr ':' ' ') > $(A1_DIR)/bench/$$name.log 2>&1 || exit 1; \
	  grep -qx 'BENCH PASS' $(A1_DIR)/bench/$$name.log || { tail -n 5 $(A1_DIR)/bench/$$name.log; exit 1; }; \
	  echo "$$run passed"; \
	done

# The unit bench of the register port sees the take edge, so the collision of
# a clear with a set is tested there
a1_unit: a1_design
	mkdir -p $(A1_DIR)/bench
	$(SIM) $(SIM_FLAGS) --top ece_control_tb --seed 1 -v $(CELL_MODELS) $(A1_RTL) \
	  $(A1_DIR)/tb/unit/ece_control_tb.sv > $(A1_DIR)/bench/unit_control.log 2>&1
	grep -qx 'BENCH PASS' $(A1_DIR)/bench/unit_control.log || { tail -n 5 $(A1_DIR)/bench/unit_control.log; exit 1; }
	$(SIM) $(SIM_FLAGS) --top ece_wr_path_tb --seed 1 -v $(CELL_MODELS) $(A1_RTL) $(A1_DIR)/tb/unit/ece_wr_path_tb.sv \
	  $(A1_DIR)/tb/macros/*.sv $(A1_DIR)/tb/cells/*.sv +case=escape_total +dir=$(A1_DIR)/tests/cases \
	  > $(A1_DIR)/bench/unit_escape_total.log 2>&1
	$(SIM) $(SIM_FLAGS) --top ece_rd_rate_tb --seed 1 -v $(CELL_MODELS) $(A1_RTL) $(A1_DIR)/tb/unit/ece_rd_rate_tb.sv \
	  $(A1_DIR)/tb/macros/*.sv $(A1_DIR)/tb/cells/*.sv +case=queued_rate +group=5 +dir=$(A1_DIR)/tests/cases \
	  > $(A1_DIR)/bench/unit_queued_rate.log 2>&1
	status=0; \
	for run in unit_escape_total unit_queued_rate; do \
	  grep -qx 'BENCH PASS' $(A1_DIR)/bench/$$run.log || { tail -n 5 $(A1_DIR)/bench/$$run.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The sign-off equivalence check compares the A1 layout with this netlist,
# and the proof of the A1 netlist can take its hints
A1_SYN_DIR := build/a1_syn

a1_synth: a1_design
	rm -rf $(A1_SYN_DIR)
	mkdir -p $(A1_SYN_DIR)
	$(call synthesize,$(TOP),$(A1_DIR)/$(FUNC_SDC),$(A1_SYN_DIR),$(A1_RTL)) 2> $(A1_SYN_DIR)/synth.log
	cp $(A1_DIR)/$(FUNC_SDC) $(A1_SYN_DIR)/$(TOP).sdc

# ============================================================================
# ECO on the routed A0 database
# ============================================================================

# The routed A0 database, by default the one that the flow builds here
A0_DIR       ?= build/flow
A1_LAYOUT    ?= build/a1_layout
A1_CHANGES   ?= eco/a1_threshold.tcl eco/a1_word_status.tcl

A1_ENV        = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(A1_LAYOUT) FLOW_NETLIST=$(A0_DIR)/milos_ece_final.v \
                FLOW_SDC=$(FLOW_SDC) ECO_START=$(A0_DIR)/milos_ece_final.odb ECO_CHANGES="$(A1_CHANGES)"
A1_LOGS      := $(A1_LAYOUT)/logs

# $(call a1_stage,SCRIPT,LOG)
a1_stage = mkdir -p $(A1_LOGS) && $(A1_ENV) $(PNR) $(PNR_FLAGS) $(1) > $(A1_LOGS)/$(2).log 2>&1 \
           || { tail -n 30 $(A1_LOGS)/$(2).log; exit 1; }

ifndef A1_PASS

.PHONY: a1_design a1_eco a1_layout a1_gds a1_compare a1_compare_bad a1_spare_map a1_handoff

# ----------------------------------------------------------------------------
# Edit and routing
# ----------------------------------------------------------------------------

$(A1_LAYOUT)/a1_edit.def: $(A0_DIR)/milos_ece_final.odb eco/a1_eco.tcl eco/spare_edit.tcl $(A1_CHANGES)
	$(call a1_stage,eco/a1_eco.tcl,a1_eco)

$(A1_LAYOUT)/a1_route.def: $(A1_LAYOUT)/a1_edit.def eco/a1_route.tcl
	$(call a1_stage,eco/a1_route.tcl,a1_route)

$(A1_LAYOUT)/milos_ece_final.def: $(A1_LAYOUT)/a1_route.def eco/splice_nets.py
	python3 eco/splice_nets.py $(A1_LAYOUT)/a1_edit.def $< $(A1_LAYOUT)/reports/a1_nets.rpt $@

# The A1 database also stands as 11_finish.odb, the name that the GDS and
# view rules of the flow start from
$(A1_LAYOUT)/milos_ece_final.odb: $(A1_LAYOUT)/milos_ece_final.def eco/a1_views.tcl
	$(call a1_stage,eco/a1_views.tcl,a1_views)
	ln -f $@ $(A1_LAYOUT)/11_finish.odb

a1_layout: $(A1_LAYOUT)/milos_ece_final.odb

# ----------------------------------------------------------------------------
# GDS and views by the flow's own rules
# ----------------------------------------------------------------------------

A1_SUBMAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(A1_LAYOUT) A1_PASS=1 -o $(A1_LAYOUT)/11_finish.odb

$(A1_LAYOUT)/milos_ece.gds: $(A1_LAYOUT)/milos_ece_final.odb
	$(A1_SUBMAKE) $@

a1_gds: $(A1_LAYOUT)/milos_ece.gds

a1_handoff: $(A1_LAYOUT)/milos_ece.gds
	$(A1_SUBMAKE) -o $(A1_LAYOUT)/milos_ece.gds handoff_views handoff_sdc

handoff: a1_handoff

# The copy's design description, with its paths from the project's root
a1_design: a1_sources
	python3 eco/a1_design.py $(A1_DIR) $(A1_DIR)/milos_ece_a1.json

a1_eco: a1_design a1_gds

# ----------------------------------------------------------------------------
# Checks of the A1 layout
# ----------------------------------------------------------------------------

# No layer below V1 may differ from A0
a1_compare: $(A1_LAYOUT)/milos_ece.gds
	$(PYTHON_EXE) eco/compare_layers.py $(A0_DIR)/milos_ece.gds $< --threads $(THREADS) \
	  --report $(A1_LAYOUT)/reports/a1_compare.rpt

# The compare must fail on a copy of A1 with one cell moved by a site
a1_compare_bad: $(A1_LAYOUT)/milos_ece.gds
	mkdir -p $(A1_LAYOUT)/tests
	$(PYTHON_EXE) eco/move_cell.py $< $(A1_LAYOUT)/tests/moved_cell.gds
	if $(PYTHON_EXE) eco/compare_layers.py $(A0_DIR)/milos_ece.gds $(A1_LAYOUT)/tests/moved_cell.gds \
	    --threads $(THREADS) > $(A1_LAYOUT)/logs/a1_compare_bad.log 2>&1; then \
	  echo "a1_compare_bad: the compare passed a moved cell"; exit 1; \
	fi
	tail -n 1 $(A1_LAYOUT)/logs/a1_compare_bad.log
	grep -q "different" $(A1_LAYOUT)/logs/a1_compare_bad.log

a1_spare_map: $(A1_LAYOUT)/milos_ece_final.odb
	python3 eco/spare_map.py $(A1_LAYOUT)/milos_ece_final.def $(A1_LAYOUT)/reports/a1_spares.rpt \
	  $(A1_LAYOUT)/spare_map.txt

# ----------------------------------------------------------------------------
# Sign-off of stepping A1
# ----------------------------------------------------------------------------

# After A0's flow: the patched bench, synthesis of the patched RTL, the ECO
# to GDS and views, the layer compare and spare map, the proof of the A1
# netlist and the whole sign-off run
.PHONY: signoff_a1

# The sign-off run goes ahead when the proof fails, so that both verdicts are
# seen; the target fails if either does
signoff_a1: a1_bench a1_synth a1_handoff a1_compare a1_compare_bad a1_spare_map
	status=0; \
	$(MAKE) --no-print-directory equiv_a1 A1_EQUIV_LAYOUT=$(A1_LAYOUT) A1_EQUIV_COPY=$(A1_DIR) \
	  A1_EQUIV_HINTS=$(A1_SYN_DIR)/hints || status=1; \
	signoff run signoff/milos_ece_a1.toml -j 8 $(SIGNOFF_FLAGS) -D a0_dir=$(A0_DIR) -D a1_layout=$(A1_LAYOUT) \
	  --out build/signoff/milos_ece_a1 || status=1; \
	exit $$status

endif
