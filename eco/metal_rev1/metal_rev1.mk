# Metal revision 1: patched copy, synthesis, metal-only ECO and sign-off

METAL_DIR := build/kse_metal_rev1
METAL_CONFIG := signoff/kse_metal_rev1.toml
METAL_PATCHES := eco/metal_rev1/rtl.patch eco/metal_rev1/tb.patch
METAL_BASE_SOURCES := $(SYNTH_SOURCES) $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv)) design.json

.PHONY: metal-rev1-sources test-metal-rev1 test-bench-metal-rev1

# Patch a copy of the RTL and testbench, and write its design file
metal-rev1-sources: $(METAL_DIR)/sources.done

$(STAMP_DIR)/metal_rev1_sources: kse_inputs_changed
	@$(STAMP) $@ $(METAL_BASE_SOURCES) $(METAL_PATCHES)

$(METAL_DIR)/sources.done: $(STAMP_DIR)/metal_rev1_sources
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb $@
	mkdir -p $(METAL_DIR)
	cp -r rtl tb $(METAL_DIR)/
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch --forward < eco/metal_rev1/rtl.patch
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch --forward < eco/metal_rev1/tb.patch
	sed -E 's#"(rtl|tb)(/|")#"$(METAL_DIR)/\1\2#' design.json > $(METAL_DIR)/design.json
	touch $@

# Function checks of the patched copy
test-metal-rev1: metal-rev1-sources platform
	signoff run $(METAL_CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/metal_rev1_test

test-bench-metal-rev1: metal-rev1-sources platform
	signoff run $(METAL_CONFIG) -j $(CORES) --only design,bench --out build/signoff/metal_rev1_bench

# Synthesis of the patched copy, the equivalence reference
# The patch changes one constant that reaches only the tie pairs, which
# synthesis keeps, so every register keeps release 2.0's name.
METAL_SOURCES = $(METAL_DIR)/rtl/kse_pkg.sv $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(METAL_DIR)/rtl/*.sv)))
METAL_SYNTH_RESULTS := $(METAL_DIR)/orfs/results/asap7/kse/base
METAL_SYNTH_REPORTS := $(METAL_DIR)/orfs/reports/asap7/kse/base

.PHONY: metal-rev1-synth

metal-rev1-synth: $(METAL_DIR)/synth.v

$(METAL_DIR)/synth.v: $(METAL_DIR)/sources.done $(STAMP_DIR)/synth | $(PLATFORM_DONE)
	rm -rf $(METAL_DIR)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(METAL_DIR)/orfs NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(METAL_SOURCES))" do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	SYNTH_DB=$(METAL_SYNTH_RESULTS)/1_synth.odb SYNTH_SUMMARY=$(METAL_DIR)/synth_summary.txt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/synth_report.tcl
	grep "worst slack" $(METAL_SYNTH_REPORTS)/1_Post_synthesis.rpt | sed 's/^/metal_rev1 synth: ORFS /'
	cp $(METAL_SYNTH_RESULTS)/1_2_yosys.v $@

#
# Metal-only ECO on release 2.0's final database
#

METAL_REPORTS := $(METAL_DIR)/reports
METAL_LOGS := $(METAL_DIR)/logs
METAL_START := build/kse/6_final.odb
METAL_START_SPEF := build/kse/6_final.spef
METAL_START_DEF := build/kse/6_final.def
METAL_START_GDS := build/kse/6_final.gds
METAL_CHANGED := $(METAL_DIR)/changed_nets.txt
METAL_REROUTED := $(METAL_DIR)/rerouted_nets.txt

# Run one stage with its log, run time and peak memory: $(call metal_stage,NAME,COMMAND)
metal_stage = mkdir -p $(METAL_LOGS) $(METAL_REPORTS) && set -o pipefail && \
  /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(METAL_LOGS)/$(1).time $(2) 2>&1 | tee $(METAL_LOGS)/$(1).log | \
  { grep -E '^metal_|ERROR' || true; } && cat $(METAL_LOGS)/$(1).time

# The high-fanout net needs at least this many loads, and this much slack
# at its driver (setup at SS, hold at FF) for the spare buffer's delay and
# the new wire. On release 2.0's layout every net of 16 loads or more is on
# the scan enable tree, because repair buffered the rest, so 8 is the bound.
METAL_MIN_LOADS ?= 8
METAL_SETUP_MARGIN_PS ?= 150
METAL_HOLD_MARGIN_PS ?= 20

.PHONY: metal-rev1-final metal-rev1-check metal-rev1-selftest metal-rev1-drc-draws

metal-rev1-final: $(METAL_DIR)/6_final.gds $(METAL_REPORTS)/change.rpt $(METAL_REPORTS)/gds_diff.rpt

# Edit the connections of bit 0's tie pair and the spare buffer, and take
# the changed nets' wires off
$(METAL_DIR)/1_edit.odb: $(METAL_START) $(METAL_START_SPEF) $(call src,$(PNR_SDC)) $(call src,eco/metal_rev1/edit.tcl)
	@$(call metal_stage,1_edit,env PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(METAL_START) SPEF=$(METAL_START_SPEF) \
	  SDC_FUNC=$(PNR_SDC) LIB_FLAVOURS="LVT SLVT" MACROS="fakeram_256x128 fakeram7_64x21" \
	  MIN_LOADS=$(METAL_MIN_LOADS) SETUP_MARGIN_PS=$(METAL_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(METAL_HOLD_MARGIN_PS) \
	  OUT_DB=$@ OUT_DEF=$(METAL_DIR)/1_edit.def CHANGED_NETS=$(METAL_CHANGED) DONT_TOUCH=$(METAL_DIR)/dont_touch.txt \
	  SPARES_USED=$(METAL_DIR)/spares_used.txt \
	  REPORT_DIR=$(METAL_REPORTS) \
	  THREADS=$(ECO_THREADS) openroad -no_splash -exit -threads $(ECO_THREADS) eco/metal_rev1/edit.tcl)

$(METAL_DIR)/1_edit.def $(METAL_CHANGED) $(METAL_DIR)/dont_touch.txt $(METAL_DIR)/spares_used.txt: $(METAL_DIR)/1_edit.odb

# Route of the changed nets in a scratch session with every other net held,
# their wiring spliced into the patched DEF, and a rule check with every net
# regular, in rounds until that check is clean. A held net that the router's
# markers name is ripped up and rerouted in the next round; the rerouted
# nets, changed and ripped up, are listed in $(METAL_REROUTED).
$(METAL_DIR)/3_splice.def: $(METAL_DIR)/1_edit.def $(METAL_CHANGED) $(call src,eco/metal_rev1/route.sh) $(call src,eco/metal_rev1/route.tcl) \
    $(call src,eco/metal_rev1/splice_def.py) $(call src,eco/metal_rev1/rip_nets.py) $(call src,eco/metal_rev1/def_sections.py) $(call src,eco/metal_rev1/marker_check.tcl)
	@$(call metal_stage,2_route,env LEFS="$(FINAL_LEFS)" IN_DEF=$(METAL_DIR)/1_edit.def CHANGED_NETS=$(METAL_CHANGED) \
	  OUT_DEF=$@ REROUTED=$(METAL_REROUTED) REPORT_DIR=$(METAL_REPORTS) THREADS=$(ECO_THREADS) eco/metal_rev1/route.sh)

$(METAL_REROUTED): $(METAL_DIR)/3_splice.def

# Final database, DEF, netlist and SPEF
$(METAL_DIR)/6_final.odb: $(METAL_DIR)/3_splice.def $(METAL_DIR)/dont_touch.txt $(call src,eco/metal_rev1/final.tcl)
	@$(call metal_stage,6_final,env PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(FINAL_LEFS)" IN_DEF=$< \
	  DONT_TOUCH=$(METAL_DIR)/dont_touch.txt \
	  OUT_PREFIX=$(METAL_DIR)/6_final THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) eco/metal_rev1/final.tcl)

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final.spef: $(METAL_DIR)/6_final.odb

# Check that only the rerouted nets differ from release 2.0 and that no
# marker is left
metal-rev1-check: $(METAL_REPORTS)/change.rpt

$(METAL_REPORTS)/change.rpt: $(METAL_START_DEF) $(METAL_DIR)/6_final.def $(METAL_REROUTED) $(call src,eco/metal_rev1/check_change.py)
	set -o pipefail && python3 eco/metal_rev1/check_change.py --start $(METAL_START_DEF) --final $(METAL_DIR)/6_final.def \
	  --changed $(METAL_REROUTED) --markers $(METAL_REPORTS)/metal_route_drc.rpt $(METAL_REPORTS)/metal_check.rpt | tee $@.part
	mv $@.part $@

# Stream the GDS as release 2.0's finishing does (see flow/flow.mk)
METAL_LYT := $(METAL_DIR)/objects/klayout.lyt

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.odb $(call src,flow/gds_layers.py)
	mkdir -p $(dir $(METAL_LYT)) $(METAL_LOGS) $(METAL_REPORTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(METAL_LYT) --reference-dir $(METAL_DIR) --lef-files $(FINAL_LEFS)
	sed -i 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' $(METAL_LYT)
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $(METAL_LYT)
	set -o pipefail && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kse -rd in_def=$(METAL_DIR)/6_final.def \
	  -rd in_files="$(FINAL_CELL_GDS)" -rd seal_file= -rd out_file=$(METAL_DIR)/6_final.part.gds -rd tech_file=$(METAL_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(METAL_LOGS)/6_gds.log | \
	  { grep -E 'ERROR|WARNING' || true; }
	set -o pipefail && $(PYTHON_EXE) flow/gds_layers.py --gds $(METAL_DIR)/6_final.part.gds --top kse --lyt $(METAL_LYT) | \
	  tee $(METAL_REPORTS)/final_gds_layers.rpt
	mv $(METAL_DIR)/6_final.part.gds $@

# List the metal and via layers that differ from release 2.0's GDS, each of
# them a mask of the change
$(METAL_REPORTS)/gds_diff.rpt: $(METAL_START_GDS) $(METAL_DIR)/6_final.gds $(call src,eco/metal_rev1/gds_diff.py)
	set -o pipefail && $(PYTHON_EXE) eco/metal_rev1/gds_diff.py --before $(METAL_START_GDS) --after $(METAL_DIR)/6_final.gds \
	  --top kse --lyt $(METAL_LYT) | tee $@.part
	mv $@.part $@

# Each check must refuse a damaged copy
metal-rev1-selftest: $(METAL_DIR)/6_final.gds $(METAL_REPORTS)/change.rpt
	python3 eco/metal_rev1/check_change.py --selftest --start $(METAL_START_DEF) --final $(METAL_DIR)/6_final.def \
	  --changed $(METAL_REROUTED) --markers $(METAL_REPORTS)/metal_route_drc.rpt $(METAL_REPORTS)/metal_check.rpt
	$(PYTHON_EXE) eco/metal_rev1/gds_diff.py --selftest --before $(METAL_DIR)/6_final.gds --top kse --lyt $(METAL_LYT)
	$(PYTHON_EXE) eco/metal_rev1/changed_windows.py --selftest --before $(METAL_START_GDS) --after $(METAL_DIR)/6_final.gds \
	  --top kse --lyt $(METAL_LYT)

# DRC draws until every window that holds a changed shape has been read
# Sign-off's deck reads a draw of the die's windows. The first draw is
# sign-off's own run in build/signoff/metal_rev1. Each further draw runs the
# deck alone with the next seed, and the count covers all draws so far.
# The seeds of METAL_DRC_SEEDS come first, then 1 to METAL_DRC_DRAWS.
# Sign-off 1.6d draws a window by a keyed hash of the top cell, the seed and
# the square, weighted by the square's signal wires. On the release 2.0
# layout the change's square 15,1 (column, row from the south-west) was not
# in the default draw nor in seeds 1 to 12, and seed 49039 was found by
# evaluating that hash for square 15,1 over the seeds in turn: it ranks the
# square first whatever the weights. The draw with it is a full run of the
# deck like any other, and the count below still decides.
METAL_DRC_SEEDS ?= 49039
METAL_DRC_DRAWS ?= 40

metal-rev1-drc-draws: $(METAL_DIR)/6_final.gds
	@folders=build/signoff/metal_rev1; \
	for seed in none $(METAL_DRC_SEEDS) $$(seq 1 $(METAL_DRC_DRAWS)); do \
	  if [ $$seed != none ]; then \
	    signoff run $(METAL_CONFIG) -j $(CORES) --only drc --seed $$seed --out build/signoff/metal_rev1_drc_$$seed || exit 1; \
	    folders="$$folders build/signoff/metal_rev1_drc_$$seed"; \
	  fi; \
	  status=0; \
	  $(PYTHON_EXE) eco/metal_rev1/changed_windows.py --before $(METAL_START_GDS) --after $(METAL_DIR)/6_final.gds \
	    --top kse --lyt $(METAL_LYT) $$folders || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 1 ]; then echo "metal_rev1: ERROR: the window count could not run"; exit 1; fi; \
	done; \
	echo "metal_rev1: ERROR: changed windows still unread after the seeds $(METAL_DRC_SEEDS) and 1 to $(METAL_DRC_DRAWS)"; \
	exit 1

# Own checks on the change's layout: release 2.0's, with the metal revision
# at 1 and the spare that the change put to use
.PHONY: check-own-metal-rev1

check-own-metal-rev1: $(METAL_DIR)/spares_used.txt
	$(MAKE) --no-print-directory -k check-scan-shift check-xcheck-reset check-vt-share check-grid-share check-gds-layers \
	  check-abstract check-scan-clear check-key-registers check-spares \
	  CHECK_DB=$(METAL_DIR)/6_final.odb CHECK_GDS=$(METAL_DIR)/6_final.gds CHECK_NETLIST=$(METAL_DIR)/synth.v \
	  CHECK_KEY_NETLIST=$(METAL_DIR)/synth.v CHECK_LEF=$(METAL_DIR)/views/kse.lef CHECKS_DIR=build/checks_metal_rev1 \
	  CHECK_METAL_REVISION=1 CHECK_SPARES_USED="$$(cat $(METAL_DIR)/spares_used.txt)"
