# Own sign-off checks

CHECKS_DIR := build/checks
CHECK_DB ?= build/kse/6_final.odb
CHECK_GDS ?= build/kse/6_final.gds
CHECK_PLATFORM ?= build/platform/asap7_m7
CHECK_CHAINS ?= build/kse/scan_chains_final.txt
CHECK_ORDER ?= build/kse/scan_order_final.txt
CHECK_NETLIST ?= build/kse/synth.v
CHECK_LEF ?= build/kse/views/kse.lef
CHECK_FEEDS ?= signoff/kse_power.toml

.PHONY: check-own check-scan-shift check-scan-shift-selftest check-xcheck-reset check-xcheck-reset-selftest check-vt-share check-vt-share-selftest \
  check-grid-share check-grid-share-selftest check-gds-layers check-gds-layers-selftest check-abstract check-abstract-selftest

check-own: check-scan-shift check-xcheck-reset check-vt-share check-grid-share check-gds-layers check-abstract \
  check-scan-clear check-key-registers check-clear-rtl check-spares

# Scan shift through every chain of the layout
check-scan-shift:
	scripts/scan_shift_sim --db $(CHECK_DB) --chains $(CHECK_CHAINS) --order $(CHECK_ORDER) --work $(CHECKS_DIR)/scan

check-scan-shift-selftest:
	scripts/scan_shift_sim --selftest --db $(CHECK_DB) --chains $(CHECK_CHAINS) --order $(CHECK_ORDER) --work $(CHECKS_DIR)/scan_selftest

# No unknown control output after reset, on the synthesised netlist,
# because Icarus cannot elaborate the RTL
check-xcheck-reset:
	scripts/xcheck_reset --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

check-xcheck-reset-selftest:
	scripts/xcheck_reset --selftest --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_selftest

# SLVT share of instances
check-vt-share:
	scripts/check_vt_share $(CHECK_DB)

check-vt-share-selftest:
	scripts/check_vt_share $(CHECK_DB) --selftest $(CHECKS_DIR)/selftest

# Grid share of the M6 and M7 tracks
check-grid-share:
	scripts/check_grid_share $(CHECK_DB)

check-grid-share-selftest:
	scripts/check_grid_share $(CHECK_DB) --selftest $(CHECKS_DIR)/selftest

# No shape above M7, nothing in the keep-out
check-gds-layers:
	scripts/check_gds_layers $(CHECK_GDS) --layer-map $(CHECK_PLATFORM)/KLayout/asap7.lyt \
	  --die-from $(CHECK_DB) --work $(CHECKS_DIR)

check-gds-layers-selftest:
	scripts/check_gds_layers --selftest --layer-map $(CHECK_PLATFORM)/KLayout/asap7.lyt --work $(CHECKS_DIR)/selftest

# Nothing of the abstract inside the keep-out, supply pins at the feed points
check-abstract: $(CHECK_LEF)
	scripts/check_abstract $(CHECK_LEF) --feeds $(CHECK_FEEDS)

# The stock abstract, bloated over the whole outline, must fail
check-abstract-selftest:
	scripts/check_abstract --selftest --db $(CHECK_DB) --work $(CHECKS_DIR)/abstract_selftest

# Every flop that key material reaches is cleared by the power-on reset, secret,
# or past the point where only ciphertext, tags or control remain
CHECK_KEY_NETLIST ?= build/kse/synth.v
CHECK_KEY_LIST ?= tests/cases/cleared_registers.tsv

.PHONY: check-key-registers check-key-registers-selftest

check-key-registers: $(CHECK_KEY_NETLIST) | $(PLATFORM_DONE)
	scripts/trace_key_registers --netlist $(CHECK_KEY_NETLIST) --list $(CHECK_KEY_LIST) --liberty $(CHECK_PLATFORM)/lib/NLDM

# Each row of the list, dropped alone, must make the trace fail
check-key-registers-selftest: $(CHECK_KEY_NETLIST) | $(PLATFORM_DONE)
	scripts/trace_key_registers --selftest --netlist $(CHECK_KEY_NETLIST) --list $(CHECK_KEY_LIST) \
	  --liberty $(CHECK_PLATFORM)/lib/NLDM

# Power-on clear of the listed registers and of the key SRAM outputs, in a
# scan shift after the power-on reset and the walk
CHECK_REGISTERS ?= tests/cases/cleared_registers.tsv

.PHONY: check-scan-clear check-scan-clear-selftest

check-scan-clear:
	scripts/scan_shift_sim --por-clear --registers $(CHECK_REGISTERS) --db $(CHECK_DB) --chains $(CHECK_CHAINS) \
	  --order $(CHECK_ORDER) --work $(CHECKS_DIR)/scan_clear

check-scan-clear-selftest:
	scripts/scan_shift_sim --por-clear --selftest --registers $(CHECK_REGISTERS) --db $(CHECK_DB) \
	  --chains $(CHECK_CHAINS) --order $(CHECK_ORDER) --work $(CHECKS_DIR)/scan_clear_selftest

# Power-on clear checkers bound into the RTL, in the extra bench of the
# sign-off configuration. The check runs that bench on rtl/ and tb/ as they
# stand, so that a fault planted there is seen.
CLEAR_RTL_JOBS ?= 1

.PHONY: check-clear-rtl check-clear-rtl-selftest

check-clear-rtl:
	scripts/check_clear_rtl --config $(SIGNOFF_CONFIG) --work $(CHECKS_DIR)/clear_rtl --jobs $(CLEAR_RTL_JOBS)

# A dropped clear of the spill buffer in a scratch copy must fail the check
check-clear-rtl-selftest:
	scripts/check_clear_rtl --selftest --config $(SIGNOFF_CONFIG) --work $(CHECKS_DIR)/clear_rtl_selftest \
	  --jobs $(CLEAR_RTL_JOBS)

# Spare clusters and metal revision tie pairs. A metal change sets
# CHECK_METAL_REVISION to its value and names the spares it used in
# CHECK_SPARES_USED.
CHECK_METAL_REVISION ?= 0
CHECK_SPARES_USED ?=

.PHONY: check-spares check-spares-selftest

check-spares:
	scripts/check_spares --db $(CHECK_DB) --metal-revision $(CHECK_METAL_REVISION) $(addprefix --used ,$(CHECK_SPARES_USED))

# Break copies of the database, where the check must fail
check-spares-selftest:
	scripts/check_spares --db $(CHECK_DB) --metal-revision $(CHECK_METAL_REVISION) --selftest $(CHECKS_DIR)/spares_selftest

# Abstract against release 1.1's, less the changes listed with their reasons.
# The reference is written from release 1.1's abstract by the command in its
# header.
CHECK_ABSTRACT_REFERENCE ?= tests/cases/abstract_release_1.1.txt
CHECK_ABSTRACT_CHANGES ?= tests/cases/abstract_changes.tsv

.PHONY: check-abstract-compare check-abstract-compare-selftest

check-abstract-compare: $(CHECK_LEF)
	scripts/compare_abstract $(CHECK_LEF) --reference $(CHECK_ABSTRACT_REFERENCE) --changes $(CHECK_ABSTRACT_CHANGES)

# Damaged copies of the abstract must fail, a listed change must pass
check-abstract-compare-selftest: $(CHECK_LEF)
	scripts/compare_abstract --selftest $(CHECK_LEF) --work $(CHECKS_DIR)/abstract_compare_selftest
