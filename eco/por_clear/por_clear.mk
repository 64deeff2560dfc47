# Release 1.1 power-on clear: patched copy, synthesis, ECO and sign-off

POR_DIR := build/kse_por_clear
POR_CONFIG := signoff/kse_por_clear.toml
POR_PATCHES := eco/por_clear/rtl.patch eco/por_clear/tb.patch
POR_BASE_SOURCES := $(SYNTH_SOURCES) $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv))

.PHONY: por-clear-sources test-por-clear test-bench-por-clear

# Patched copy of the RTL and testbench
por-clear-sources: $(POR_DIR)/sources.done

$(STAMP_DIR)/por_clear_sources: kse_inputs_changed
	@$(STAMP) $@ $(POR_BASE_SOURCES) $(POR_PATCHES)

$(POR_DIR)/sources.done: $(STAMP_DIR)/por_clear_sources
	rm -rf $(POR_DIR)/rtl $(POR_DIR)/tb $@
	mkdir -p $(POR_DIR)
	cp -r rtl tb $(POR_DIR)/
	patch -p1 -d $(POR_DIR) --no-backup-if-mismatch --forward < eco/por_clear/rtl.patch
	patch -p1 -d $(POR_DIR) --no-backup-if-mismatch --forward < eco/por_clear/tb.patch
	touch $@

# Function checks of the patched copy
test-por-clear: por-clear-sources platform
	signoff run $(POR_CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/por_clear_test

test-bench-por-clear: por-clear-sources platform
	signoff run $(POR_CONFIG) -j $(CORES) --only design,bench --out build/signoff/por_clear_bench

# Synthesis of the patched copy, the ECO's equivalence reference
POR_SOURCES = $(POR_DIR)/rtl/kse_pkg.sv $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(POR_DIR)/rtl/*.sv)))
POR_SYNTH_RESULTS := $(POR_DIR)/orfs/results/asap7/kse/base
POR_SYNTH_REPORTS := $(POR_DIR)/orfs/reports/asap7/kse/base

.PHONY: por-clear-synth

por-clear-synth: $(POR_DIR)/synth.v

$(POR_DIR)/synth.v: $(POR_DIR)/sources.done $(STAMP_DIR)/synth eco/por_clear/match_names.py build/kse/synth.v | $(PLATFORM_DONE)
	rm -rf $(POR_DIR)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(POR_DIR)/orfs NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(POR_SOURCES))" do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	SYNTH_DB=$(POR_SYNTH_RESULTS)/1_synth.odb SYNTH_SUMMARY=$(POR_DIR)/synth_summary.txt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/synth_report.tcl
	grep "worst slack" $(POR_SYNTH_REPORTS)/1_Post_synthesis.rpt | sed 's/^/por_clear synth: ORFS /'
	python3 eco/por_clear/match_names.py --base build/kse/synth.v --netlist $(POR_SYNTH_RESULTS)/1_2_yosys.v --out $@

#
# ECO stage on release 1.0's final database
#

# The stages run the release 1.0 flow's scripts with this folder's names.
# The names are private, so that release 1.0's own stages, which the ECO
# needs first, keep theirs.
POR_REPORTS := $(POR_DIR)/reports
POR_LOGS := $(POR_DIR)/logs
POR_START := build/kse/6_final.odb
POR_START_SPEF := build/kse/6_final.spef
POR_REGISTERS := eco/por_clear/cleared_registers.tsv
POR_STAGE_SOURCES := eco/por_clear/registers.tcl $(POR_REGISTERS) $(PNR_SDC)
POR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(PNR_SDC) REGISTERS=$(POR_REGISTERS) THREADS=$(ECO_THREADS)

$(POR_DIR)/%: private PNR_DIR = $(POR_DIR)

.PHONY: por-clear-eco por-clear-final

por-clear-eco: $(POR_DIR)/3_eco.odb
por-clear-final: $(POR_DIR)/6_final.gds $(POR_REPORTS)/final.png $(POR_REPORTS)/slack_after.rpt

# Slack at the cleared registers' D pins and clock gates, before the edits
$(POR_REPORTS)/slack_before.rpt: $(POR_START) $(POR_START_SPEF) eco/por_clear/slack_report.tcl $(POR_STAGE_SOURCES)
	@$(call route_stage,0_slack,env $(POR_ENV) IN_DB=$(POR_START) SPEF=$(POR_START_SPEF) SLACK_REPORT=$@ \
	  openroad -no_splash -exit -threads $(ECO_THREADS) eco/por_clear/slack_report.tcl)

# Edits, legalization of the new cells and global route
$(POR_DIR)/1_edit_unrouted.odb: $(POR_START) $(POR_START_SPEF) $(POR_REPORTS)/slack_before.rpt eco/por_clear/edit.tcl \
    $(POR_STAGE_SOURCES)
	@$(call route_stage,1_edit,env $(POR_ENV) IN_DB=$(POR_START) SPEF=$(POR_START_SPEF) OUT_DB=$@ \
	  REPORT_DIR=$(POR_REPORTS) openroad -no_splash -exit -threads $(ECO_THREADS) eco/por_clear/edit.tcl)

# Detailed route of the changed nets, with release 1.0's last markers as the
# count not to exceed. The route retries on a copy, which it rewrites.
$(POR_DIR)/1_edit.odb: $(POR_DIR)/1_edit_unrouted.odb build/kse/reports/9_eco_drc.rpt flow/eco_route.tcl eco/por_clear/route.sh
	rm -f $@ $(POR_REPORTS)/eco_route_stops.txt $(POR_REPORTS)/eco_route_markers.txt
	cp $< $(POR_DIR)/1_edit_routing.odb
	@$(call route_stage,1_edit_route,env IN_DB=$(POR_DIR)/1_edit_routing.odb OUT_DB=$@ REPORT_DIR=$(POR_REPORTS) \
	  ECO_MARKERS=build/kse/reports/9_eco_drc.rpt THREADS=$(ECO_THREADS) eco/por_clear/route.sh)
	cp $(POR_REPORTS)/eco_drc.rpt $(POR_REPORTS)/1_edit_drc.rpt
	rm -f $(POR_DIR)/1_edit_routing.odb

$(POR_DIR)/%.spef: $(POR_DIR)/%.odb flow/extract.tcl
	@$(call route_stage,$*_extract,env PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$< OUT_SPEF=$@ THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/extract.tcl)

# Two rounds of release 1.0's timing ECO: repair, port register clocks and
# markers, each on the extracted database of the step before
$(POR_DIR)/2_eco.odb: $(POR_DIR)/1_edit.odb $(POR_DIR)/1_edit.spef $(PNR_SDC) flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh
	@$(call eco_round,$<,$(POR_DIR)/1_edit.spef,$@,2_eco,$(POR_REPORTS)/1_edit_drc.rpt)

$(POR_DIR)/3_eco.odb: $(POR_DIR)/2_eco.odb $(POR_DIR)/2_eco.spef $(PNR_SDC) flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh
	@$(call eco_round,$<,$(POR_DIR)/2_eco.spef,$@,3_eco,$(POR_REPORTS)/2_eco_drc.rpt)

# Fill, final database, DEF, netlist and SPEF
$(POR_DIR)/6_final.odb: $(POR_DIR)/3_eco.odb $(PNR_SDC) flow/finish.tcl
	@$(call route_stage,6_final,env PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(PNR_SDC) IN_DB=$< \
	  OUT_PREFIX=$(POR_DIR)/6_final REPORT_DIR=$(POR_REPORTS) THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/finish.tcl)

$(POR_DIR)/6_final.def $(POR_DIR)/6_final.v $(POR_DIR)/6_final.spef: $(POR_DIR)/6_final.odb

# Slack at the same pins after the ECO
$(POR_REPORTS)/slack_after.rpt: $(POR_DIR)/6_final.odb $(POR_DIR)/6_final.spef eco/por_clear/slack_report.tcl $(POR_STAGE_SOURCES)
	@$(call route_stage,6_slack,env $(POR_ENV) IN_DB=$(POR_DIR)/6_final.odb SPEF=$(POR_DIR)/6_final.spef SLACK_REPORT=$@ \
	  openroad -no_splash -exit -threads $(ECO_THREADS) eco/por_clear/slack_report.tcl)

# Stream the GDS as release 1.0's finishing does (see flow/flow.mk)
POR_LYT := $(POR_DIR)/objects/klayout.lyt

$(POR_DIR)/6_final.gds: $(POR_DIR)/6_final.def $(POR_DIR)/6_final.odb flow/gds_layers.py
	mkdir -p $(dir $(POR_LYT)) $(POR_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(POR_LYT) --reference-dir $(POR_DIR) --lef-files $(FINAL_LEFS)
	sed -i 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' $(POR_LYT)
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $(POR_LYT)
	set -o pipefail && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kse -rd in_def=$(POR_DIR)/6_final.def \
	  -rd in_files="$(FINAL_CELL_GDS)" -rd seal_file= -rd out_file=$(POR_DIR)/6_final.part.gds -rd tech_file=$(POR_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(POR_LOGS)/6_gds.log | \
	  { grep -E 'ERROR|WARNING' || true; }
	set -o pipefail && $(PYTHON_EXE) flow/gds_layers.py --gds $(POR_DIR)/6_final.part.gds --top kse --lyt $(POR_LYT) | tee $(POR_REPORTS)/final_gds_layers.rpt
	mv $(POR_DIR)/6_final.part.gds $@

$(POR_REPORTS)/final.png: $(POR_DIR)/6_final.def $(POR_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py --def $< --platform $(PLATFORM_DIR) --out $@

# Own checks on release 1.1's layout: those of release 1.0, and the
# power-on clear's own. The chains are release 1.0's, which the ECO keeps.
.PHONY: check-own-por-clear
check-own-por-clear:
	$(MAKE) --no-print-directory -k check-own check-scan-por-clear check-key-registers check-por-clear-rtl \
	  CHECK_DB=$(POR_DIR)/6_final.odb CHECK_GDS=$(POR_DIR)/6_final.gds CHECK_NETLIST=$(POR_DIR)/synth.v \
	  CHECK_LEF=$(POR_DIR)/views/kse.lef CHECKS_DIR=build/checks_por_clear

#
# Power-on clear checkers on the patched RTL
#

# The checkers are bound into the RTL in the extra bench, which no sign-off
# item counts. The check builds that bench and runs it on the patched copy as
# it stands, without remaking the copy, so that a fault planted there is
# seen: run por-clear-sources first.
POR_RTL_JOBS ?= 1

.PHONY: check-por-clear-rtl check-por-clear-rtl-selftest

check-por-clear-rtl:
	scripts/check_por_clear_rtl --copy $(POR_DIR) --config $(POR_CONFIG) --work build/checks_por_clear/rtl \
	  --jobs $(POR_RTL_JOBS)

# A dropped clear of the spill buffer in a scratch copy must fail the check
check-por-clear-rtl-selftest:
	scripts/check_por_clear_rtl --selftest --copy $(POR_DIR) --config $(POR_CONFIG) \
	  --work build/checks_por_clear/rtl_selftest --jobs $(POR_RTL_JOBS)
