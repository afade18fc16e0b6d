SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export KIT := $(FLOW_HOME)/platforms/asap7
export KIT_LIB := build/kit/lib
export THREADS := 8
export PERIOD_PS := 1250
# Yosys' ABC can hang under a long TMPDIR.
export TMPDIR := /tmp

PYTHON ?= /usr/bin/python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS)

# DESIGN FILES
# The file lists come from designs/NAME.json once it exists.
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
TILE_FILES_DEFAULT := rtl/vd_clock_gate.sv rtl/vd_acs.sv $(sort $(wildcard rtl/vd_tile*.sv))
TILE_FILES := $(or $(call design_files,vd_tile),$(TILE_FILES_DEFAULT))
TOP_FILES := $(or $(call design_files,vd_top),$(sort $(wildcard rtl/*.sv macros/*.sv)))

MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
VT := L SL R

vd_tile_FILES := $(TILE_FILES)
vd_tile_BLACKBOXES :=
vd_tile_MACRO_LIBS :=
vd_top_FILES := $(TOP_FILES)
vd_top_BLACKBOXES := vd_tile $(MACROS)
vd_top_MACRO_LIBS := $(foreach m,$(MACROS),$(KIT)/lib/NLDM/$(m).lib)

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs changes, not when a date does.
define stamp
mkdir -p $(@D)
sha256sum $(1) > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LIB_SCRIPTS := flow/lib/common.tcl flow/lib/scan.tcl
SYNTH_INPUTS = flow/synth/synth.tcl flow/synth/store_inverted.v $($(1)_FILES)
FLOORPLAN_INPUTS = $(LIB_SCRIPTS) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc build/$(1)/1_synth.v $($(1)_VIEWS)
PLACE_INPUTS = $(LIB_SCRIPTS) flow/lib/place.tcl flow/lib/image.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc build/$(1)/2_floorplan.odb $($(1)_VIEWS)
CTS_INPUTS = $(LIB_SCRIPTS) flow/lib/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc build/$(1)/3_place.odb $($(1)_VIEWS)
ABSTRACT_INPUTS = $(LIB_SCRIPTS) flow/lib/abstract.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc build/$(1)/3_place.odb

.PHONY: all tile top synth floorplan place cts ci check clean-tile clean-top FORCE
all: tile
tile: build/vd_tile/3_place.odb
top: build/vd_top/3_place.odb

# KIT VIEWS
# The kit ships some Liberty gzipped; every tool here reads the plain text.
KIT_STAMP := $(KIT_LIB)/.done
$(KIT_STAMP):
	mkdir -p $(KIT_LIB)
	for f in $(KIT)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_{SS,FF,TT}_nldm_*.lib*; do \
	  name=$$(basename $$f .gz); \
	  case $$f in *.gz) zcat $$f > $(KIT_LIB)/$$name ;; *) cp $$f $(KIT_LIB)/$$name ;; esac; \
	done
	rm -f $(KIT_LIB)/*_250407.lib
	touch $@

# SYNTHESIS
build/%/1_synth.sha: FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*))

build/%/1_synth.v: build/%/1_synth.sha $(KIT_STAMP)
	TOP=$* OUT=$@ VT="$(VT)" FILES="$($*_FILES)" BLACKBOXES="$($*_BLACKBOXES)" \
	  MACRO_LIBS="$($*_MACRO_LIBS)" yosys -q -l build/$*/1_synth.log -c flow/synth/synth.tcl
	grep -A60 "=== $* ===" build/$*/1_synth.v.stat.rpt | grep -E "cells|Chip area" | head -3

# FLOORPLAN
build/%/2_floorplan.sha: build/%/1_synth.v $$($$*_FLOORPLAN_DEPS) FORCE
	$(call stamp,$(call FLOORPLAN_INPUTS,$*))

build/%/2_floorplan.odb: build/%/2_floorplan.sha
	BLOCK=$* $(OPENROAD) -log build/$*/2_floorplan.log flow/lib/floorplan.tcl

# PLACEMENT
build/%/3_place.sha: build/%/2_floorplan.odb FORCE
	$(call stamp,$(call PLACE_INPUTS,$*))

build/%/3_place.odb: build/%/3_place.sha
	BLOCK=$* $(OPENROAD) -log build/$*/3_place.log flow/lib/place.tcl
	BLOCK=$* STAGE=3_place $(IMAGE) -log build/$*/3_place.image.log flow/lib/image.tcl

# CLOCK TREE
build/%/4_cts.sha: build/%/3_place.odb FORCE
	$(call stamp,$(call CTS_INPUTS,$*))

build/%/4_cts.odb: build/%/4_cts.sha
	BLOCK=$* $(OPENROAD) -log build/$*/4_cts.log flow/lib/cts.tcl

# ABSTRACT OF THE PLACED TILE
# Until the tile is routed, the top is floorplanned and timed against these estimates.
build/%/abstract.sha: build/%/3_place.odb FORCE
	$(call stamp,$(call ABSTRACT_INPUTS,$*))

build/%/abstract.done: build/%/abstract.sha
	for corner in SS TT FF; do \
	  BLOCK=$* STAGE=3_place CORNER=$$corner $(OPENROAD) -log build/$*/abstract_$$corner.log flow/lib/abstract.tcl; \
	done
	touch $@

vd_top_FLOORPLAN_DEPS := build/vd_tile/abstract.done
vd_top_VIEWS := build/vd_tile/vd_tile.lef build/vd_tile/vd_tile_SS.lib

synth: build/vd_tile/1_synth.v
floorplan: build/vd_tile/2_floorplan.odb
place: build/vd_tile/3_place.odb
cts: build/vd_tile/4_cts.odb

# CHECKS
# The placed design and the flow's settings against the floorplan and scan targets.
check-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -log build/$*/check.log scripts/check_floorplan.tcl

check: check-vd_tile

# CI
ci:
	if [ -d tests/model ]; then $(PYTHON) -m pytest -q tests/model; fi
	signoff run -j $(THREADS) signoff/vd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/vd_top.bench
	signoff run -j $(THREADS) signoff/vd_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/vd_tile.bench
	$(MAKE) build/vd_tile/3_place.odb
	signoff run -j $(THREADS) signoff/vd_tile.toml --early build/vd_tile/3_place.odb --out build/signoff/vd_tile.early
	$(MAKE) build/vd_top/1_synth.v
	signoff run -j $(THREADS) signoff/vd_top.toml --early build/vd_top/1_synth.v --out build/signoff/vd_top.early
	$(MAKE) check-vd_tile

clean-tile:
	rm -rf build/vd_tile
clean-top:
	rm -rf build/vd_top

FORCE:
