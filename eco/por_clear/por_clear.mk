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
