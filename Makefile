# Teramo-KSE block build

SHELL := /bin/bash
CORES ?= 4
SIGNOFF_CONFIG := signoff/kse.toml

.PHONY: all test test-bench test-mutants model signoff early views clean

all: place

# Function checks for every landing
test:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/test

# Quick bench only, while editing
test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench --out build/signoff/bench

# Early constraint check on the placed database
early: build/kse/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --early build/kse/5_place.odb

# Full sign-off from a clean build
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(CORES)

clean:
	rm -rf build/kse build/platform build/signoff build/model

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

# Grid feed points for sign-off, regenerated after a floorplan or grid change
power-sources: build/kse/3_pdn.odb
	IN_DB=build/kse/3_pdn.odb OUT_TOML=signoff/kse_power.toml openroad -no_splash -exit flow/power_sources.tcl
