# ============================================================================
# flow.mk  Layout stages from floorplan to detailed placement
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= build/syn/milos_ece.v
FLOW_SDC     ?= constraints/milos_ece_func.sdc
export FLOW_HOME FLOW_RESULTS FLOW_NETLIST FLOW_SDC

# Pictures come from OpenROAD itself, which reads the layout as DEF
VIEWER       ?= openroad -no_splash -exit

# KLayout's Python for the GDS merge
PYTHON_EXE   ?= python3

LAYOUT       := $(PNR) $(PNR_FLAGS)
FLOW_LOGS    := $(FLOW_RESULTS)/logs
FLOW_COMMON  := flow/settings.tcl flow/common.tcl

# $(call run_stage,SCRIPT,LOG)
run_stage = mkdir -p $(FLOW_LOGS) && $(LAYOUT) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
            || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }

.PHONY: floorplan scan_swap place spares scan_stitch repair detail_place \
        layout_timing layout_picture check_floorplan check_floorplan_bad \
        trial_route placed

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan:    $(FLOW_RESULTS)/1_floorplan.odb
scan_swap:    $(FLOW_RESULTS)/2_scan_swap.odb
place:        $(FLOW_RESULTS)/3_place.odb
spares:       $(FLOW_RESULTS)/3_spares.odb
scan_stitch:  $(FLOW_RESULTS)/4_scan_stitch.odb
repair:       $(FLOW_RESULTS)/5_repair.odb
detail_place: $(FLOW_RESULTS)/6_detail_place.odb

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_RESULTS)/2_scan_swap.odb: $(FLOW_RESULTS)/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,flow/scan_swap.tcl,2_scan_swap)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_scan_swap.odb flow/place.tcl $(FLOW_PLACE_HOOK)
	$(call run_stage,flow/place.tcl,3_place)

$(FLOW_RESULTS)/3_spares.odb: $(FLOW_RESULTS)/3_place.odb flow/spares.tcl
	$(call run_stage,flow/spares.tcl,3_spares)

$(FLOW_RESULTS)/4_scan_stitch.odb: $(FLOW_RESULTS)/3_spares.odb flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl,4_scan_stitch)

$(FLOW_RESULTS)/5_repair.odb: $(FLOW_RESULTS)/4_scan_stitch.odb flow/repair.tcl
	$(call run_stage,flow/repair.tcl,5_repair)

$(FLOW_RESULTS)/6_detail_place.odb: $(FLOW_RESULTS)/5_repair.odb flow/detail_place.tcl
	$(call run_stage,flow/detail_place.tcl,6_detail_place)

# ----------------------------------------------------------------------------
# Reports and checks on the placed design
# ----------------------------------------------------------------------------

layout_timing: $(FLOW_RESULTS)/6_detail_place.odb flow/report_timing.tcl
	$(call run_stage,flow/report_timing.tcl,report_timing)

trial_route: $(FLOW_RESULTS)/6_detail_place.odb flow/trial_route.tcl
	$(call run_stage,flow/trial_route.tcl,trial_route)

layout_picture: $(FLOW_RESULTS)/6_detail_place.odb flow/picture.tcl
	mkdir -p $(FLOW_LOGS)
	for layout in 1_floorplan milos_ece_placed; do \
	  FLOW_LAYOUT=$$layout QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl \
	    > $(FLOW_LOGS)/picture_$$layout.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/picture_$$layout.log; exit 1; }; \
	done

check_floorplan: $(FLOW_RESULTS)/6_detail_place.odb flow/check_floorplan.tcl
	export FLOW_CHECKED=$(FLOW_RESULTS)/milos_ece_placed.def; \
	  $(call run_stage,flow/check_floorplan.tcl,check_floorplan)
	grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_LOGS)/check_floorplan.log

# The check must fail on a copy of the placed design with known faults
check_floorplan_bad: $(FLOW_RESULTS)/6_detail_place.odb flow/tests/bad_floorplan.tcl flow/check_floorplan.tcl
	$(call run_stage,flow/tests/bad_floorplan.tcl,bad_floorplan)
	export FLOW_CHECKED=$(FLOW_RESULTS)/tests/bad_floorplan.def; \
	  if $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a faulty floorplan"; exit 1; \
	  fi
	grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_LOGS)/check_floorplan_bad.log

placed: detail_place layout_timing layout_picture check_floorplan

# A clock tree on a placed database with other options of the tree builder,
# for the records of the tree's size; the database is not changed
TRIAL_RESULTS ?= $(FLOW_RESULTS)
TRIAL_STAGE   ?= 6_detail_place
TRIAL_OPTIONS ?=

.PHONY: cts_trial
cts_trial: flow/cts_trial.tcl
	mkdir -p $(TRIAL_RESULTS)/logs
	FLOW_RESULTS=$(TRIAL_RESULTS) FLOW_TRIAL_STAGE=$(TRIAL_STAGE) FLOW_TRIAL_OPTIONS="$(TRIAL_OPTIONS)" \
	  $(LAYOUT) flow/cts_trial.tcl > $(TRIAL_RESULTS)/logs/cts_trial.log 2>&1 \
	  || { tail -n 30 $(TRIAL_RESULTS)/logs/cts_trial.log; exit 1; }
	grep -A 12 "^trial" $(TRIAL_RESULTS)/logs/cts_trial.log

# Hold cells of a stage sorted by cause, by default those of the routed ECO
HOLD_DB ?= $(FLOW_RESULTS)/10_eco.odb

.PHONY: hold_causes
hold_causes: flow/hold_causes.tcl
	export FLOW_HOLD_DB=$(HOLD_DB) FLOW_HOLD_REPORT=$(FLOW_RESULTS)/reports/hold_causes.rpt; \
	  $(call run_stage,flow/hold_causes.tcl,hold_causes)
	cat $(FLOW_RESULTS)/reports/hold_causes.rpt

# Clock and output activity of the flops in the full-load power run, by
# register, to find registers that are clocked while their data rests
ACTIVITY_DEF ?= $(FLOW_RESULTS)/milos_ece_final.def
ACTIVITY_VCD ?= build/power/power_load.vcd

.PHONY: clock_activity
clock_activity: flow/clock_activity.py
	mkdir -p $(FLOW_RESULTS)/reports
	python3 flow/clock_activity.py --def $(ACTIVITY_DEF) --vcd $(ACTIVITY_VCD) --scope milos_ece_tb/dut \
	  > $(FLOW_RESULTS)/reports/clock_activity.rpt
	cat $(FLOW_RESULTS)/reports/clock_activity.rpt

# The abstract against that of another build, such as a release's: outline,
# pin names, directions, layers and shapes must be equal. The compare must
# refuse a copy with one pin renamed.
LEF_REFERENCE ?= $(HANDOFF)/milos_ece.lef

.PHONY: lef_compare lef_compare_bad
lef_compare: flow/compare_lef.py
	python3 flow/compare_lef.py $(LEF_REFERENCE) $(HANDOFF)/milos_ece.lef | tee $(FLOW_RESULTS)/reports/lef_compare.rpt

lef_compare_bad: flow/compare_lef.py
	mkdir -p $(FLOW_RESULTS)/tests
	sed 's/^  PIN clk$$/  PIN clock/; s/^  END clk$$/  END clock/' $(HANDOFF)/milos_ece.lef > $(FLOW_RESULTS)/tests/renamed_pin.lef
	if python3 flow/compare_lef.py $(HANDOFF)/milos_ece.lef $(FLOW_RESULTS)/tests/renamed_pin.lef \
	    > $(FLOW_LOGS)/lef_compare_bad.log; then \
	  echo "lef_compare_bad: the compare passed a renamed pin"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_LOGS)/lef_compare_bad.log

# Extracted slacks of the ECO in each mode, the shift mode's hold among them
SLACK_DB   ?= $(FLOW_RESULTS)/10_eco.odb
SLACK_SPEF ?= $(FLOW_RESULTS)/10_eco.spef

.PHONY: mode_slacks
mode_slacks: flow/mode_slacks.tcl flow/corners.tcl
	for mode in func shift; do \
	  export FLOW_SLACK_DB=$(SLACK_DB) FLOW_SLACK_SPEF=$(SLACK_SPEF) \
	    FLOW_SLACK_SDC=constraints/milos_ece_$$mode.sdc \
	    FLOW_SLACK_REPORT=$(FLOW_RESULTS)/reports/slacks_$$mode.rpt; \
	  $(call run_stage,flow/mode_slacks.tcl,slacks_$$mode) || exit 1; \
	  sed -n '2,7p' $(FLOW_RESULTS)/reports/slacks_$$mode.rpt; \
	done

# The README's picture of the routed design, written by this target
.PHONY: routed_picture
routed_picture: $(FLOW_RESULTS)/milos_ece_final.def flow/picture.tcl
	mkdir -p $(FLOW_LOGS)
	FLOW_LAYOUT=milos_ece_final QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl \
	  > $(FLOW_LOGS)/picture_milos_ece_final.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/picture_milos_ece_final.log; exit 1; }
	convert $(FLOW_RESULTS)/reports/milos_ece_final.png -resize 380x560 -strip -colors 48 \
	  doc/images/milos_ece_routed.png

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

.PHONY: cts global_route detail_route eco recover finish routed gds

FLOW_CORNERS := $(FLOW_COMMON) flow/corners.tcl

cts:          $(FLOW_RESULTS)/7_cts.odb
global_route: $(FLOW_RESULTS)/8_grt.odb
detail_route: $(FLOW_RESULTS)/9_route.odb
eco:          $(FLOW_RESULTS)/10_eco.odb
recover:      $(FLOW_RESULTS)/10_recover.odb
finish:       $(FLOW_RESULTS)/11_finish.odb
gds:          $(FLOW_RESULTS)/milos_ece.gds

$(FLOW_RESULTS)/7_cts.odb: $(FLOW_RESULTS)/6_detail_place.odb flow/cts.tcl flow/corners.tcl
	$(call run_stage,flow/cts.tcl,7_cts)

$(FLOW_RESULTS)/8_grt.odb: $(FLOW_RESULTS)/7_cts.odb flow/global_route.tcl
	$(call run_stage,flow/global_route.tcl,8_grt)

$(FLOW_RESULTS)/9_route.odb: $(FLOW_RESULTS)/8_grt.odb flow/detail_route.tcl
	$(call run_stage,flow/detail_route.tcl,9_route)

$(FLOW_RESULTS)/10_eco.odb: $(FLOW_RESULTS)/9_route.odb flow/eco.tcl
	$(call run_stage,flow/eco.tcl,10_eco)

$(FLOW_RESULTS)/10_recover.odb: $(FLOW_RESULTS)/10_eco.odb flow/vt_recover.tcl
	$(call run_stage,flow/vt_recover.tcl,10_recover)

$(FLOW_RESULTS)/11_finish.odb: $(FLOW_RESULTS)/10_recover.odb flow/finish.tcl
	$(call run_stage,flow/finish.tcl,11_finish)

# The finish stage writes both before its database, so the recipe marks
# them newer once. The GDS then follows a new layout, and a finished one is
# not streamed again.
$(FLOW_RESULTS)/milos_ece_final.def $(FLOW_RESULTS)/milos_ece_final.v: $(FLOW_RESULTS)/11_finish.odb
	test -s $@
	touch $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the cells' GDS into the routed DEF. The SRAMs are abstract
# macros with no layout, so they stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_RESULTS)/milos_ece.gds: $(FLOW_RESULTS)/milos_ece_final.def
	mkdir -p $(FLOW_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_RESULTS)/milos_ece.lyt \
	  --lef-files $(GDS_LEFS) \
	  --reference-dir $(FLOW_RESULTS) \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=milos_ece \
	  -rd in_def=$(FLOW_RESULTS)/milos_ece_final.def \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FLOW_RESULTS)/milos_ece.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }
	grep -q "ERROR" $(FLOW_LOGS)/gds.log && { grep ERROR $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; } || true

routed: gds

# ----------------------------------------------------------------------------
# Views for integration
# ----------------------------------------------------------------------------

.PHONY: handoff handoff_views handoff_sdc handoff_sdc_bad

HANDOFF     := $(FLOW_RESULTS)/handoff
HANDOFF_SDC := $(FLOW_RESULTS)/handoff_model.sdc

# The views of the layout in FLOW_RESULTS. make handoff adds those of A1.
handoff: handoff_views handoff_sdc handoff_sdc_bad

handoff_views: $(FLOW_RESULTS)/11_finish.odb $(FLOW_RESULTS)/milos_ece.gds flow/handoff.tcl
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/milos_ece_model.sdc $(HANDOFF)/milos_ece_func.sdc $(HANDOFF)/milos_ece_shift.sdc
	grep -v "^set_driving_cell" $(FLOW_SDC) > $(HANDOFF_SDC)
	for corner in slow fast; do \
	  export FLOW_CORNER=$$corner FLOW_HANDOFF_SDC=$(HANDOFF_SDC); \
	  $(call run_stage,flow/handoff.tcl,handoff_$$corner) || exit 1; \
	done
	cp $(FLOW_RESULTS)/milos_ece.gds $(HANDOFF)/milos_ece.gds

# Each mode's constraints with the reference registers of the port budgets
# named, so that they need no helper. The second pass of each mode times the
# ports with the written file alone and must match the first.
handoff_sdc: handoff_views flow/handoff_sdc.tcl
	for mode in func shift; do \
	  export FLOW_MODE=$$mode FLOW_SDC_PASS=resolve; \
	  $(call run_stage,flow/handoff_sdc.tcl,handoff_sdc_$$mode) || exit 1; \
	  export FLOW_SDC_PASS=check FLOW_SDC_CHECKED=$(HANDOFF)/milos_ece_$$mode.sdc; \
	  $(call run_stage,flow/handoff_sdc.tcl,handoff_sdc_check_$$mode) || exit 1; \
	  grep "^PASS" $(FLOW_LOGS)/handoff_sdc_check_$$mode.log; \
	done

# The check must refuse a copy with 1 ps more setup uncertainty
handoff_sdc_bad: handoff_sdc
	mkdir -p $(FLOW_RESULTS)/tests
	sed 's/^set_clock_uncertainty -setup 20 /set_clock_uncertainty -setup 21 /' $(HANDOFF)/milos_ece_func.sdc \
	  > $(FLOW_RESULTS)/tests/bad_func.sdc
	! cmp -s $(HANDOFF)/milos_ece_func.sdc $(FLOW_RESULTS)/tests/bad_func.sdc
	export FLOW_MODE=func FLOW_SDC_PASS=check FLOW_SDC_CHECKED=$(FLOW_RESULTS)/tests/bad_func.sdc; \
	  if $(LAYOUT) flow/handoff_sdc.tcl > $(FLOW_LOGS)/handoff_sdc_bad.log 2>&1; then \
	    echo "handoff_sdc_bad: the check passed a changed budget"; exit 1; \
	  fi
	grep "^FAIL" $(FLOW_LOGS)/handoff_sdc_bad.log
