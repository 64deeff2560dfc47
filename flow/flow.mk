# Teramo-KSE flow rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
STAMP := flow/stamp.sh
STAMP_DIR := build/stamps

.PHONY: platform synth kse_inputs_changed

# Run every stamp recipe. A stamp file changes only with its inputs' content.
kse_inputs_changed:

#
# Platform and synthesis
#

PLATFORM_DIR := build/platform/asap7_m7
PLATFORM_DONE := build/platform/asap7_m7.done
PLATFORM_SOURCES := $(addprefix $(FLOW_HOME)/platforms/asap7/, \
  lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl fastroute.tcl rcx_patterns.rules config.mk)

platform: $(PLATFORM_DONE)

$(STAMP_DIR)/platform: kse_inputs_changed
	@$(STAMP) $@ flow/make_platform.py $(PLATFORM_SOURCES)

$(PLATFORM_DONE): $(STAMP_DIR)/platform
	python3 flow/make_platform.py --out $(PLATFORM_DIR)
	touch $@

# Keep DFFHQx4 out, because it has no scan twin. This must be given on the
# command line, since the platform's config.mk overwrites DONT_USE_CELLS.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_SOURCES := rtl/kse_pkg.sv $(filter-out rtl/kse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_RESULTS := build/kse/orfs/results/asap7/kse/base
SYNTH_REPORTS := build/kse/orfs/reports/asap7/kse/base
ORFS_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/kse/orfs NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

synth: build/kse/synth.v

$(STAMP_DIR)/synth: kse_inputs_changed $(STAMP_DIR)/platform
	@$(STAMP) $@ $(SYNTH_SOURCES) flow/config.mk flow/kse_func.sdc flow/synth_report.tcl $(STAMP_DIR)/platform -- "DONT_USE_CELLS=$(SYNTH_DONT_USE)"

# Call the ORFS steps by name so that they rerun whenever the stamp moves,
# also for a change of settings that ORFS does not track by date
build/kse/synth.v: $(STAMP_DIR)/synth $(PLATFORM_DONE)
	rm -rf build/kse/orfs
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	SYNTH_DB=$(SYNTH_RESULTS)/1_synth.odb SYNTH_SUMMARY=build/kse/synth_summary.txt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/synth_report.tcl
	@grep "worst slack" $(SYNTH_REPORTS)/1_Post_synthesis.rpt | sed 's/^/synth: ORFS /'
	cp $(SYNTH_RESULTS)/1_2_yosys.sdc build/kse/synth.sdc
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

# Scan swap, called by the placement rules on their own databases after the
# floorplan and before global placement, as $(call scan_swap,IN_DB,OUT_DB).
# Placement sources flow/scan_stitch.tcl after global placement, and that
# writes build/kse/scan_chains.txt.
scan_swap = IN_DB=$(1) OUT_DB=$(2) openroad -no_splash -exit -threads $(FLOW_CORES) flow/scan_swap.tcl

#
# Floorplan, power grid and placement: floorplan, pdn, place
#
