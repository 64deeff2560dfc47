# Teramo-KSE flow rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
STAMP := flow/stamp.sh
STAMP_DIR := build/stamps
SRC_STAMPS ?= build/stamps/src

.PHONY: platform synth kse_inputs_changed kse_synth_locked

# Run every stamp recipe. A stamp file changes only with its inputs' content.
kse_inputs_changed:

# One committed source's content stamp, named by $(call src,FILE)
$(SRC_STAMPS)/%: % kse_inputs_changed
	@set -o pipefail; $(STAMP) $@ $< | { grep -v ' unchanged$$' || true; }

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

# Rebuild under a lock, and only if no other make did so meanwhile
$(PLATFORM_DONE): $(STAMP_DIR)/platform
	@mkdir -p build/platform
	flock build/platform/build.lock sh -c '[ $@ -nt $< ] || { python3 flow/make_platform.py --out $(PLATFORM_DIR) && touch $@; }'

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
	@$(STAMP) $@ $(SYNTH_SOURCES) flow/config.mk flow/synth_registers.tcl flow/kse_func.sdc flow/synth_report.tcl $(STAMP_DIR)/platform -- "DONT_USE_CELLS=$(SYNTH_DONT_USE)"

# Call the ORFS steps by name so that they rerun whenever the stamp moves,
# also for a change of settings that ORFS does not track by date. Runs from
# two makes in one checkout share build/kse/orfs, so the second waits on a
# lock and then finds the netlist already newer than the stamp.
build/kse/synth.v: $(STAMP_DIR)/synth | $(PLATFORM_DONE)
	@mkdir -p build/kse
	flock build/kse/synth.lock $(MAKE) --no-print-directory -f flow/flow.mk kse_synth_locked

kse_synth_locked:
	@if [ build/kse/synth.v -nt $(STAMP_DIR)/synth ]; then \
	  echo "synth: build/kse/synth.v is already newer than its stamp"; \
	else \
	  rm -rf build/kse/orfs && \
	  $(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth do-synth-report && \
	  SYNTH_DB=$(SYNTH_RESULTS)/1_synth.odb SYNTH_SUMMARY=build/kse/synth_summary.txt \
	    openroad -no_splash -exit -threads $(FLOW_CORES) flow/synth_report.tcl && \
	  grep "worst slack" $(SYNTH_REPORTS)/1_Post_synthesis.rpt | sed 's/^/synth: ORFS /' && \
	  cp $(SYNTH_RESULTS)/1_2_yosys.sdc build/kse/synth.sdc && \
	  cp $(SYNTH_RESULTS)/1_2_yosys.v build/kse/synth.v; \
	fi

# Scan swap, called by the placement rules on their own databases after the
# floorplan and before global placement, as $(call scan_swap,IN_DB,OUT_DB).
# Placement sources flow/scan_stitch.tcl after global placement, and that
# writes build/kse/scan_chains.txt. The tree stage orders the chains again
# and writes build/kse/scan_chains_final.txt, which the final layout has.
scan_swap = IN_DB=$(1) OUT_DB=$(2) openroad -no_splash -exit -threads $(FLOW_CORES) flow/scan_swap.tcl

#
# Floorplan, power grid and placement: floorplan, pdn, place
#

PNR_PLATFORM ?= $(PLATFORM_DIR)
PNR_DIR ?= build/kse
PNR_LOGS = $(PNR_DIR)/logs
PNR_REPORTS = $(PNR_DIR)/reports
PNR_NETLIST ?= $(PNR_DIR)/synth.v
PNR_SDC ?= flow/kse_func.sdc

.PHONY: floorplan pdn place check-floorplan check-floorplan-selftest

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_place.odb

# Run one stage with its log, run time and peak memory: $(call pnr_stage,NAME,COMMAND)
pnr_stage = mkdir -p $(PNR_LOGS) $(PNR_REPORTS) && set -o pipefail && \
  /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(PNR_LOGS)/$(1).time $(2) 2>&1 | tee $(PNR_LOGS)/$(1).log | \
  { grep -E '^(floorplan|pdn|scan_swap|scan_stitch|place|wns|tns)|ERROR' || true; } && cat $(PNR_LOGS)/$(1).time

$(PNR_DIR)/2_floorplan.odb: $(PNR_NETLIST) $(call src,$(PNR_SDC)) $(call src,flow/floorplan.tcl)
	@$(call pnr_stage,2_floorplan,env PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(PNR_NETLIST) SDC_FUNC=$(PNR_SDC) \
	  OUT_DB=$@ REPORT_DIR=$(PNR_REPORTS) openroad -no_splash -exit -threads $(FLOW_CORES) flow/floorplan.tcl)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_floorplan.odb $(call src,flow/pdn.tcl)
	@$(call pnr_stage,3_pdn,env IN_DB=$< OUT_DB=$@ REPORT_DIR=$(PNR_REPORTS) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/pdn.tcl)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_pdn.odb $(call src,flow/scan_swap.tcl)
	@$(call pnr_stage,4_scan,env $(call scan_swap,$<,$@))

# Global placement, scan stitch, repair and detailed placement in one session
$(PNR_DIR)/5_place.odb: $(PNR_DIR)/4_scan.odb $(call src,$(PNR_SDC)) $(call src,flow/place.tcl) $(call src,flow/scan_stitch.tcl) $(call src,flow/spares.tcl) $(call src,flow/layout_image.py)
	@$(call pnr_stage,5_place,env PLATFORM_DIR=$(PNR_PLATFORM) SDC_FUNC=$(PNR_SDC) IN_DB=$< OUT_DB=$@ \
	  OUT_DEF=$(PNR_DIR)/5_place.def REPORT_DIR=$(PNR_REPORTS) SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/place.tcl)
	$(PYTHON_EXE) flow/layout_image.py --def $(PNR_DIR)/5_place.def --platform $(PNR_PLATFORM) --out $(PNR_REPORTS)/place.png

CHECK_FLOORPLAN = openroad -no_splash -exit -threads $(FLOW_CORES) -python flow/check_floorplan.py \
  --db $(PNR_DIR)/5_place.odb --chains $(PNR_DIR)/scan_chains.txt --platform $(PNR_PLATFORM) --place-script flow/place.tcl

check-floorplan: $(PNR_DIR)/5_place.odb
	$(CHECK_FLOORPLAN)

# Break copies of the placed database on purpose, where the check must fail
check-floorplan-selftest: $(PNR_DIR)/5_place.odb
	$(CHECK_FLOORPLAN) --selftest $(PNR_DIR)/selftest

#
# Clock tree, routing, ECO and finishing: cts, route, eco, finish, final
#

# The ECO runs on the routed database ahead of finishing, so that fill, the
# final views and the GDS always come from the database that sign-off reads.
# ECO_SPEF may name a SPEF of the routed database (sign-off's, for one);
# otherwise flow/extract.tcl writes one in a session of its own.

# Pin the thread counts
# The tree builder's and the router's results change with the thread count,
# so the stages keep the counts of the recorded runs: the seventh run's tree
# and routing ran at 14 threads, and its extraction, ECO and finishing at 8.
TREE_THREADS ?= 14
ECO_THREADS ?= 8
ECO_SPEF ?=
FINAL_LYT = $(PNR_DIR)/objects/klayout.lyt
FINAL_LEFS = $(addprefix $(PNR_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x21.lef)
FINAL_CELL_GDS = $(addprefix $(PNR_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: cts route eco finish final gds-layers-selftest

cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/10_eco.odb
finish: $(PNR_DIR)/6_final.odb
final: $(PNR_DIR)/6_final.gds $(PNR_REPORTS)/final.png

# Run one stage with its log, run time and peak memory: $(call route_stage,NAME,COMMAND)
route_stage = mkdir -p $(PNR_LOGS) $(PNR_REPORTS) && set -o pipefail && \
  /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(PNR_LOGS)/$(1).time $(2) 2>&1 | tee $(PNR_LOGS)/$(1).log | \
  { grep -E '^(cts|route|extract|eco|eco_route|finish|gds_layers):|ERROR|GRT-0116' || true; } && cat $(PNR_LOGS)/$(1).time

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/5_place.odb $(call src,$(PNR_SDC)) $(call src,flow/cts.tcl)
	@$(call route_stage,6_cts,env PLATFORM_DIR=$(PNR_PLATFORM) SDC_FUNC=$(PNR_SDC) IN_DB=$< OUT_DB=$@ \
	  REPORT_DIR=$(PNR_REPORTS) SCAN_CHAINS=$(PNR_DIR)/scan_chains_final.txt SCAN_ORDER=$(PNR_DIR)/scan_order_final.txt \
	  THREADS=$(TREE_THREADS) openroad -no_splash -exit -threads $(TREE_THREADS) flow/cts.tcl)

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/6_cts.odb $(call src,$(PNR_SDC)) $(call src,flow/route.tcl)
	@$(call route_stage,7_route,env PLATFORM_DIR=$(PNR_PLATFORM) SDC_FUNC=$(PNR_SDC) IN_DB=$< OUT_DB=$@ \
	  REPORT_DIR=$(PNR_REPORTS) THREADS=$(TREE_THREADS) openroad -no_splash -exit -threads $(TREE_THREADS) flow/route.tcl)

$(PNR_DIR)/7_route.spef: $(PNR_DIR)/7_route.odb $(call src,flow/extract.tcl)
	@$(call route_stage,7_extract,env PLATFORM_DIR=$(PNR_PLATFORM) IN_DB=$< OUT_SPEF=$@ THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/extract.tcl)

# One ECO round: $(call eco_round,IN_DB,SPEF,OUT_DB,NAME,MARKERS)
# MARKERS is the detailed router's report of IN_DB; the round leaves the
# report of OUT_DB as reports/NAME_drc.rpt.
eco_round = rm -f $(3) $(PNR_DIR)/$(4)_unrouted.odb $(PNR_REPORTS)/$(4)_drc.rpt && \
  $(call route_stage,$(4),env PLATFORM_DIR=$(PNR_PLATFORM) SDC_FUNC=$(PNR_SDC) IN_DB=$(1) OUT_DB=$(3) \
    ROUTE_DB=$(PNR_DIR)/$(4)_unrouted.odb ECO_SPEF=$(2) ECO_MARKERS=$(5) \
    REPORT_DIR=$(PNR_REPORTS) THREADS=$(ECO_THREADS) flow/eco.sh) && \
  if [ -f $(PNR_DIR)/$(4)_unrouted.odb ]; then \
    ( $(call route_stage,$(4)_route,env IN_DB=$(PNR_DIR)/$(4)_unrouted.odb OUT_DB=$(3) REPORT_DIR=$(PNR_REPORTS) \
      ECO_MARKERS=$(5) THREADS=$(ECO_THREADS) flow/eco_route.sh) ) || { rm -f $(3); exit 1; }; \
    cp $(PNR_REPORTS)/eco_drc.rpt $(PNR_REPORTS)/$(4)_drc.rpt; \
  else \
    cp $(5) $(PNR_REPORTS)/$(4)_drc.rpt; \
  fi && \
  { test -f $(3) || { echo "eco: ERROR: no $(3)"; exit 1; }; }

# The routing stage writes its marker report beside the database.
$(PNR_REPORTS)/route_drc.rpt: $(PNR_DIR)/7_route.odb

$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/7_route.odb $(if $(ECO_SPEF),,$(PNR_DIR)/7_route.spef) $(PNR_REPORTS)/route_drc.rpt \
    $(call src,$(PNR_SDC)) $(call src,flow/eco.tcl) $(call src,flow/eco.sh) $(call src,flow/eco_route.tcl) $(call src,flow/eco_route.sh)
	@$(call eco_round,$<,$(or $(ECO_SPEF),$(PNR_DIR)/7_route.spef),$@,8_eco,$(PNR_REPORTS)/route_drc.rpt)

# A second round on the first round's routed and extracted database
# On the sixth run the first round's estimates read setup +0.7 ps where
# sign-off read -3.3 ps, on a path whose cells were not failing when the
# first round swapped flavours.
$(PNR_DIR)/8_eco.spef: $(PNR_DIR)/8_eco.odb $(call src,flow/extract.tcl)
	@$(call route_stage,8_extract,env PLATFORM_DIR=$(PNR_PLATFORM) IN_DB=$< OUT_SPEF=$@ THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/extract.tcl)

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.spef $(call src,$(PNR_SDC)) $(call src,flow/eco.tcl) $(call src,flow/eco.sh) $(call src,flow/eco_route.tcl) $(call src,flow/eco_route.sh)
	@$(call eco_round,$<,$(PNR_DIR)/8_eco.spef,$@,9_eco,$(PNR_REPORTS)/8_eco_drc.rpt)

# A third round on the second round's routed and extracted database, which
# checks again on the extracted wires what the second round mended on its
# estimates, and writes its input unchanged when nothing is left to mend
$(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb $(call src,flow/extract.tcl)
	@$(call route_stage,9_extract,env PLATFORM_DIR=$(PNR_PLATFORM) IN_DB=$< OUT_SPEF=$@ THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/extract.tcl)

$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.spef $(call src,$(PNR_SDC)) $(call src,flow/eco.tcl) $(call src,flow/eco.sh) $(call src,flow/eco_route.tcl) $(call src,flow/eco_route.sh)
	@$(call eco_round,$<,$(PNR_DIR)/9_eco.spef,$@,10_eco,$(PNR_REPORTS)/9_eco_drc.rpt)

# Fill, final database, DEF, netlist and SPEF
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/10_eco.odb $(call src,$(PNR_SDC)) $(call src,flow/finish.tcl)
	@$(call route_stage,6_final,env PLATFORM_DIR=$(PNR_PLATFORM) SDC_FUNC=$(PNR_SDC) IN_DB=$< \
	  OUT_PREFIX=$(PNR_DIR)/6_final REPORT_DIR=$(PNR_REPORTS) THREADS=$(ECO_THREADS) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/finish.tcl)

# Make does not look at these again after finishing reruns, since they have
# no recipe of their own, so the rules below also name the database.
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# Stream the GDS with the seven-layer technology
# The .lyt names its LEFs relative to the DEF's folder, or the signal vias go
# missing with only a warning. The SRAMs have no layout in the kit and stay
# empty cells, which sign-off takes as black boxes.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.odb $(call src,flow/gds_layers.py)
	mkdir -p $(dir $(FINAL_LYT)) $(PNR_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FINAL_LYT) --reference-dir $(PNR_DIR) --lef-files $(FINAL_LEFS)
	# The keep-out's placement blockage would otherwise be streamed as a
	# marker shape on 26/0 that fills the keep-out, which must stay empty.
	sed -i 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' $(FINAL_LYT)
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $(FINAL_LYT)
	set -o pipefail && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kse -rd in_def=$(PNR_DIR)/6_final.def \
	  -rd in_files="$(FINAL_CELL_GDS)" -rd seal_file= -rd out_file=$(PNR_DIR)/6_final.part.gds -rd tech_file=$(FINAL_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_LOGS)/6_gds.log | \
	  { grep -E 'ERROR|WARNING' || true; }
	set -o pipefail && $(PYTHON_EXE) flow/gds_layers.py --gds $(PNR_DIR)/6_final.part.gds --top kse --lyt $(FINAL_LYT) | tee $(PNR_REPORTS)/final_gds_layers.rpt
	mv $(PNR_DIR)/6_final.part.gds $@

$(PNR_REPORTS)/final.png: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.odb $(call src,flow/layout_image.py)
	$(PYTHON_EXE) flow/layout_image.py --def $< --platform $(PNR_PLATFORM) --mark '^spare_' --out $@

# Add one M8 box to a copy of the GDS, which the layer check must refuse
gds-layers-selftest: $(PNR_DIR)/6_final.gds
	$(PYTHON_EXE) flow/gds_layers.py --gds $< --top kse --lyt $(FINAL_LYT) --selftest
