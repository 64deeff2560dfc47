# Teramo-KSE block build

SHELL := /bin/bash
CORES ?= 4
SIGNOFF_CONFIG := signoff/kse.toml

# Content stamps of committed sources: a rule that names $(call src,FILE)
# runs again when FILE's content changes, never for its date alone, so a
# fresh checkout over an earlier build keeps that build's results. The
# stamp rule is in flow/flow.mk.
SRC_STAMPS ?= build/stamps/src
src = $(addprefix $(SRC_STAMPS)/,$(1))

.PHONY: all test test-bench model signoff early views power-sources clean

all: place

# Function checks for every landing
# The sign-off corners read the seven-metal extraction rules, so the platform
# copy comes first.
test: platform
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Quick bench only, while editing
test-bench: platform
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench --out build/signoff/bench

# Early constraint check on the placed database
early: build/kse/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --early build/kse/5_place.odb

# Full sign-off from a clean build, then the project's own checks and the
# hand-off views read as a top would, on the final layout. Beside them runs
# the metal-only change on that layout, then its own sign-off and checks.
# Every step always runs; the target fails if any fails. Each side's output
# is prefixed with its level and kept in build/logs.
signoff: final
	@mkdir -p build/logs; status=0; \
	( set -o pipefail; \
	  { rc=0; signoff run $(SIGNOFF_CONFIG) -j $(CORES) --out build/signoff/full || rc=1; \
	    $(MAKE) --no-print-directory -k check-own read-views read-views-selftest || rc=1; exit $$rc; } 2>&1 | \
	  tee build/logs/signoff_kse.log | sed -u 's/^/[kse] /' ) & kse_job=$$!; \
	( set -o pipefail; $(MAKE) --no-print-directory metal-rev1-synth metal-rev1-final 2>&1 | \
	  tee build/logs/metal_rev1_final.log | sed -u 's/^/[kse_metal_rev1] /' ) & metal_job=$$!; \
	wait $$kse_job || status=1; \
	wait $$metal_job || status=1; \
	signoff run $(METAL_CONFIG) -j $(CORES) --out build/signoff/metal_rev1 || status=1; \
	$(MAKE) --no-print-directory -k check-own-metal-rev1 metal-rev1-selftest metal-rev1-drc-draws || status=1; \
	exit $$status

# Hand-off views: GDS, abstract, late and early timing model per corner,
# netlist, SPEF, SDC, all from release 2.0's layout
VIEW_SOURCE := build/kse
VIEW_DIR := $(VIEW_SOURCE)/views
VIEW_INPUTS := $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.spef flow/views.tcl
VIEW_SESSION = PLATFORM_DIR=build/platform/asap7_m7 IN_DB=$(VIEW_SOURCE)/6_final.odb SPEF=$(VIEW_SOURCE)/6_final.spef \
  VIEW_DIR=$(VIEW_DIR) openroad -no_splash -exit -threads 4 flow/views.tcl
VIEW_MODELS := $(foreach corner,SS TT FF,$(VIEW_DIR)/kse_$(corner)_max.lib $(VIEW_DIR)/kse_$(corner)_min.lib)

views: $(VIEW_MODELS) $(VIEW_DIR)/kse.lef $(VIEW_DIR)/kse.sdc $(VIEW_DIR)/kse_shift.sdc $(VIEW_DIR)/kse.gds

# The constraints are written at the slow corner, whose reference registers
# they name, in the modes that sign-off reads.
$(VIEW_DIR)/kse.sdc: $(VIEW_INPUTS) $(call src,flow/kse_func.sdc)
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=flow/kse_func.sdc VIEW_SDC_OUT=$@ $(VIEW_SESSION)

$(VIEW_DIR)/kse.v: $(VIEW_DIR)/kse.sdc

$(VIEW_DIR)/kse_shift.sdc: $(VIEW_INPUTS) $(call src,flow/kse_shift.sdc)
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=shift VIEW_CORNER=SS VIEW_SDC=flow/kse_shift.sdc VIEW_SDC_OUT=$@ $(VIEW_SESSION)

$(VIEW_DIR)/kse.spef: $(VIEW_SOURCE)/6_final.spef
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Late and early model of one corner, from the block's own timing of the
# written netlist, SPEF and SDC with the sign-off derates
$(VIEW_DIR)/kse_%_max.lib $(VIEW_DIR)/kse_%_min.lib: $(VIEW_DIR)/kse.sdc $(VIEW_DIR)/kse.v $(VIEW_DIR)/kse.spef $(call src,flow/timing_model.tcl)
	PLATFORM_DIR=build/platform/asap7_m7 VIEW_CORNER=$* MODEL_DIR=$(VIEW_DIR) MODEL_NETLIST=$(VIEW_DIR)/kse.v \
	  MODEL_SPEF=$(VIEW_DIR)/kse.spef MODEL_SDC=$(VIEW_DIR)/kse.sdc sta -no_splash -exit -threads 4 flow/timing_model.tcl

# Abstract with the keep-out left free on every layer, of either layout
%/views/kse.lef: %/6_final.odb $(call src,flow/abstract.py)
	mkdir -p $(dir $@)
	openroad -no_splash -exit -threads 4 -python flow/abstract.py --db $< --out $@

$(VIEW_DIR)/kse.gds: $(VIEW_SOURCE)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Read the views as a top level would: every port's setup slack at SS and
# hold slack at FF through the models must never read better than the
# written SDC gives on the netlist and SPEF
.PHONY: read-views read-views-selftest
read-views: views
	scripts/read_views --views $(VIEW_DIR) --netlist $(VIEW_DIR)/kse.v --spef $(VIEW_DIR)/kse.spef \
	  --work build/views_read --signoff build/signoff/full --jobs 3

# A reference pin that matches nothing must stop the SDC read, and a model
# with one port's setup arcs written without derates must fail the comparison
read-views-selftest: views
	scripts/read_views --selftest --views $(VIEW_DIR) --netlist $(VIEW_DIR)/kse.v --spef $(VIEW_DIR)/kse.spef \
	  --work build/views_read

clean:
	rm -rf build/kse build/kse_metal_rev1 build/platform build/signoff build/model build/checks build/checks_metal_rev1

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include eco/metal_rev1/metal_rev1.mk

# Grid feed points for sign-off, regenerated after a floorplan or grid change
power-sources: build/kse/3_pdn.odb
	IN_DB=build/kse/3_pdn.odb OUT_TOML=signoff/kse_power.toml openroad -no_splash -exit flow/power_sources.tcl
