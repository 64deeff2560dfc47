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

$(POR_DIR)/synth.v: $(POR_DIR)/sources.done $(STAMP_DIR)/synth | $(PLATFORM_DONE)
	rm -rf $(POR_DIR)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(POR_DIR)/orfs NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(POR_SOURCES))" do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	SYNTH_DB=$(POR_SYNTH_RESULTS)/1_synth.odb SYNTH_SUMMARY=$(POR_DIR)/synth_summary.txt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/synth_report.tcl
	grep "worst slack" $(POR_SYNTH_REPORTS)/1_Post_synthesis.rpt | sed 's/^/por_clear synth: ORFS /'
	cp $(POR_SYNTH_RESULTS)/1_2_yosys.v $@
