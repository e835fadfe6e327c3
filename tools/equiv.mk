# ============================================================================
# equiv.mk  Equivalence of the layout netlist and the RTL
# ============================================================================

ifndef EQUIV
include tools/tools.mk
endif

FLOW_HOME     ?= /opt/orfs/flow

EQUIV_TOP     ?= milos_ece
EQUIV_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_NETLIST ?= build/flow/milos_ece_final.v
EQUIV_HINTS   ?= build/syn/hints
EQUIV_DIR     ?= build/equiv

EQUIV_THREADS := 4
EQUIV_WALL_S  := 1800
EQUIV_RSS_GB  := 24

EQUIV_JOB        := tools/equiv.yaml
EQUIV_COPY       := python3 tools/equiv_netlist.py
EQUIV_COPY_FLAGS ?=
EQUIV_REF        := $(SYNTH) ref

# The scan outputs come from the chain ends after stitching but from tie
# cells in the RTL, so they are taken off both designs
EQUIV_REMOVED := scan_out

# The fault moves the first cell input on reg_req to reg_we, so reg_ack
# follows reg_we in place of the request
EQUIV_FAULT        ?= reg_req reg_we
EQUIV_FAULT_OPTION ?= --move-input

.PHONY: equiv equiv_bad equiv_rtl equiv_rtl_bad equiv_survivors equiv_survivors_bad

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The same SS libraries as synthesis, LVT first and the macros last
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,L R SL,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
                   SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
                 $(EQUIV_LIB_DIR)/fakeram7_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

equiv_empty    :=
equiv_space    := $(equiv_empty) $(equiv_empty)
equiv_comma    := ,

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) tools/equiv.mk
	mkdir -p $(@D)
	$(EQUIV_REF) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(@D)/ref.found -o $@ $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# $(call equiv_job,NAME) writes NAME.yaml for the candidate in/NAME.v.
# The checker refuses a path through a link, and build/ can be one, so the
# hints are given by their real path.
equiv_job = { cat $(EQUIV_JOB); \
  echo; \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "hints: ['$$(readlink -f $(EQUIV_HINTS))']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
  echo "report_json: $(1)_report.json"; \
  echo "log_file: $(1)_detail.log"; \
  } > $(EQUIV_DIR)/$(1).yaml

# $(call equiv_run,NAME) leaves the checker's exit code in the shell variable
# status. The checker runs in the real folder, with its inputs one below.
equiv_run = cd "$$(readlink -f $(EQUIV_DIR))" || exit 1; \
  status=0; \
  $(EQUIV) --config $(1).yaml > $(1).log 2>&1 || status=$$?; \
  grep -h "Verdict" $(1).log || echo "no verdict in $(EQUIV_DIR)/$(1).log"; \
  grep -ho '"resources":{[^}]*}' $(1)_report.json || true

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Only exit 0 with an EQUIVALENT verdict passes. Exit 2 (no answer) fails.
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST)
	test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	$(EQUIV_COPY) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(EQUIV_TOP) \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED)) $(EQUIV_COPY_FLAGS)
	@$(call equiv_job,netlist)
	@$(call equiv_run,netlist); \
	if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" netlist.log; then \
	  echo "equiv: $(EQUIV_NETLIST) not proved equal to the RTL (exit $$status)"; exit 1; \
	fi; \
	echo "equiv: $(EQUIV_NETLIST) equals the RTL"

# The copy with one fault must end as NOT-EQUIVALENT (exit 1). A proof, no
# answer or a refused job fails the target.
equiv_bad: $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST)
	test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	$(EQUIV_COPY) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/fault.v --top $(EQUIV_TOP) \
	  $(addprefix --remove-output ,$(EQUIV_REMOVED)) $(EQUIV_COPY_FLAGS) $(EQUIV_FAULT_OPTION) $(EQUIV_FAULT)
	@$(call equiv_job,fault)
	@$(call equiv_run,fault); \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" fault.log; then \
	  echo "equiv_bad: the fault in $(EQUIV_DIR)/in/fault.v was not found (exit $$status)"; exit 1; \
	fi; \
	echo "equiv_bad: the fault in $(EQUIV_DIR)/in/fault.v was found"

# ----------------------------------------------------------------------------
# Stepping A1
# ----------------------------------------------------------------------------

# The A1 netlist of the ECO against the patched copy of the RTL, with the
# same job and libraries as A0 and the hints of the patched RTL's synthesis.
# The spare flops of the ECO are renamed in the copy to the synthesis names
# of the registers that they hold (a1_registers.rpt). With the A0 hints the
# search ended with no answer, and with the spares under their own names it
# had not decided read data bit 2 after 480 s.
A1_EQUIV_LAYOUT ?= build/a1_layout
A1_EQUIV_COPY   ?= build/a1
A1_EQUIV_HINTS  ?= build/a1_syn/hints
A1_EQUIV_DIR    ?= build/equiv_a1
A1_EQUIV_SPARES  = --spare-registers $(A1_EQUIV_LAYOUT)/reports/a1_registers.rpt \
                   --ladder $(A1_EQUIV_HINTS)/ladder.txt
A1_EQUIV_MAKE    = $(MAKE) --no-print-directory EQUIV_DIR=$(A1_EQUIV_DIR) EQUIV_HINTS=$(A1_EQUIV_HINTS) \
                   EQUIV_NETLIST=$(A1_EQUIV_LAYOUT)/milos_ece_final.v EQUIV_COPY_FLAGS="$(A1_EQUIV_SPARES)" \
                   EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(A1_EQUIV_COPY)/milos_ece_a1.json"))["files"]))')"

# The fault moves the other read sources of read data bit 2 at the edit's
# OAI21 to the edit's STATUS data select, so that reads of other registers
# return a wrong bit 2. A fault in the word count compare (pin B of the bit 2
# and 3 gate moved to bit 2) ended with no answer after 1,661 s, because its
# difference needs a whole coded block to reach a port.
A1_EQUIV_FAULT  := a1_words_others B a1_words_data_select

.PHONY: equiv_a1 equiv_a1_bad equiv_a1_inputs

equiv_a1_inputs:
	test -f $(A1_EQUIV_COPY)/milos_ece_a1.json || { echo "no patched copy in $(A1_EQUIV_COPY)"; exit 1; }
	test -f $(A1_EQUIV_LAYOUT)/reports/a1_registers.rpt || { echo "no spare register report in $(A1_EQUIV_LAYOUT)"; exit 1; }

equiv_a1: equiv_a1_inputs
	$(A1_EQUIV_MAKE) equiv

# The A1 job on a copy with a fault in the word count edit must end as
# NOT-EQUIVALENT, so the renamed spares are not taken on trust
equiv_a1_bad: equiv_a1_inputs
	$(A1_EQUIV_MAKE) EQUIV_FAULT="$(A1_EQUIV_FAULT)" EQUIV_FAULT_OPTION=--move-pin equiv_bad

# ----------------------------------------------------------------------------
# Rewritten modules against the frozen RTL
# ----------------------------------------------------------------------------

EQUIV_FROZEN  ?= aa5914c
EQUIV_MODULES ?= ece_wr_builder ece_rd_ingest ece_wr_histogram ece_enc_lane
EQUIV_RTL_DIR ?= build/equiv_rtl
EQUIV_MODULE_PROOF := SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(EQUIV_THREADS) bash tools/equiv_rtl.sh

# Submodules and macros of the modules that hold them, and the reset of a
# module whose reset now also clears its column counts
EQUIV_EXTRA_ece_enc_lane       := rtl/ece_wr_bin.sv rtl/ece_regfile_64x64.sv
EQUIV_LIBS_ece_enc_lane        := $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_RESET_ece_wr_histogram   := rst

# The fault turns the slot enable of the table beat capture around
EQUIV_FAULT_MODULE := ece_rd_ingest
EQUIV_RTL_FAULT    := s/if (slot == 1'(s)) begin/if (slot != 1'(s)) begin/

equiv_rtl:
	@$(foreach module,$(EQUIV_MODULES),EXTRA_SOURCES="$(EQUIV_EXTRA_$(module))" MACRO_LIBS="$(EQUIV_LIBS_$(module))" \
	  RESET_PORT="$(EQUIV_RESET_$(module))" \
	  $(EQUIV_MODULE_PROOF) $(module) $(EQUIV_FROZEN) $(EQUIV_RTL_DIR)/$(module) &&) true

equiv_rtl_bad:
	@$(EQUIV_MODULE_PROOF) $(EQUIV_FAULT_MODULE) $(EQUIV_FROZEN) \
	  $(EQUIV_RTL_DIR)/$(EQUIV_FAULT_MODULE) "$(EQUIV_RTL_FAULT)"

# A surviving mutant that changes only when the histogram's column counts are
# clocked (a bin compare of the group load inverted) is proved to leave the
# module equal to the frozen RTL, so no test at the ports can catch it. The
# same proof must fail on a mutant that drops the nonzero-column term.
EQUIV_SURVIVOR_MODULE := ece_wr_histogram
EQUIV_SURVIVOR_EDIT   := s/busy_group |= beat_bins\[6 \* i +: 6\] == 6'(b);/busy_group |= beat_bins[6 * i +: 6] != 6'(b);/
EQUIV_SURVIVOR_FAULT  := s/busy_group |= column\[b\] != 5'd0;/busy_group |= 1'b0;/

equiv_survivors:
	@EDIT=mutant RESET_PORT=$(EQUIV_RESET_$(EQUIV_SURVIVOR_MODULE)) $(EQUIV_MODULE_PROOF) $(EQUIV_SURVIVOR_MODULE) \
	  $(EQUIV_FROZEN) $(EQUIV_RTL_DIR)/survivor "$(EQUIV_SURVIVOR_EDIT)"

equiv_survivors_bad:
	@if EDIT=mutant RESET_PORT=$(EQUIV_RESET_$(EQUIV_SURVIVOR_MODULE)) $(EQUIV_MODULE_PROOF) $(EQUIV_SURVIVOR_MODULE) \
	    $(EQUIV_FROZEN) $(EQUIV_RTL_DIR)/survivor_bad "$(EQUIV_SURVIVOR_FAULT)"; then \
	  echo "equiv_survivors_bad: a mutant that changes the counts was proved equal"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_RTL_DIR)/survivor_bad/$(EQUIV_SURVIVOR_MODULE)_fault.log \
	  || { echo "equiv_survivors_bad: the proof gave no counterexample"; exit 1; }
	@echo "equiv_survivors_bad: a mutant that changes the counts was refused"
