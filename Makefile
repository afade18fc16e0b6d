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
SYNTH_INPUTS = flow/synth/synth.tcl $($(1)_FILES)
FLOORPLAN_INPUTS = $(LIB_SCRIPTS) flow/lib/floorplan.tcl flow/lib/pins.tcl constraints/$(1).pins flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc build/$(1)/1_synth.v $($(1)_VIEWS)
PLACE_INPUTS = $(LIB_SCRIPTS) flow/lib/place.tcl flow/lib/image.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc build/$(1)/2_floorplan.odb $($(1)_VIEWS)
CTS_INPUTS = $(LIB_SCRIPTS) flow/lib/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc build/$(1)/3_place.odb $($(1)_VIEWS)

.PHONY: all tile top synth floorplan place cts route final ci check power-sources check-sources clean-tile clean-top FORCE
all: tile
tile: build/vd_tile/final.gds build/vd_tile/abstract.done
top: build/vd_top/final.gds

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

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, as in the
# shift mode, and would leave the registers behind it out of the clocks' mean arrival.
# The sessions that write timing views read the kit's sequential Liberty without the
# ICG arcs' when conditions, as sign-off times them.
VIEW_KIT_LIB := build/kit/views
$(VIEW_KIT_LIB)/.done: $(KIT_STAMP)
	mkdir -p $(@D)
	for file in $(KIT_LIB)/*.lib; do \
	  case $$file in \
	    *_SEQ_*) sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $$file > $(@D)/$$(basename $$file) ;; \
	    *) ln -sf $(CURDIR)/$$file $(@D)/ ;; \
	  esac; \
	done
	touch $@

# A session of flow/lib/views.tcl for level $(1), named $(2), with the settings $(3),
# writing into folder $(4) with its log and work files in folder $(5).
view_session = start=$$(date +%s); \
  $(3) BLOCK=$(1) THREADS=1 KIT_LIB=$(VIEW_KIT_LIB) VIEW_FOLDER=$(4) VIEW_WORK=$(5) \
  openroad -no_init -no_splash -exit -threads 1 flow/lib/views.tcl \
  > $(5)/$(1).$(2).log 2>&1 || { tail -3 $(5)/$(1).$(2).log; exit 1; }; \
  echo "views: $(1) $(2) in $$(( $$(date +%s) - start )) s"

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

# ROUTING OF THE TILE
TILE_ROUTE_INPUTS := $(LIB_SCRIPTS) flow/lib/route.tcl flow/vd_tile/setup.tcl constraints/vd_tile.func.sdc build/vd_tile/4_cts.odb

build/vd_tile/5_route.sha: build/vd_tile/4_cts.odb FORCE
	$(call stamp,$(TILE_ROUTE_INPUTS))

build/vd_tile/5_route.odb: build/vd_tile/5_route.sha
	BLOCK=vd_tile $(OPENROAD) -log build/vd_tile/5_route.log flow/lib/route.tcl

# ECO OF A ROUTED LEVEL
# Timing on extracted parasitics, and the level's own changes (flow/LEVEL/eco.tcl).
# The tile's need no new routing; the top's are routed incrementally.
ECO_INPUTS = $(LIB_SCRIPTS) flow/lib/extract.tcl flow/lib/eco.tcl $(wildcard flow/$(1)/eco.tcl flow/$(1)/clock_trim.tcl) flow/$(1)/setup.tcl constraints/$(1).func.sdc build/$(1)/5_route.odb $($(1)_VIEWS)

build/%/5_eco.sha: build/%/5_route.odb FORCE
	$(call stamp,$(call ECO_INPUTS,$*))

build/%/5_eco.odb: build/%/5_eco.sha
	BLOCK=$* STAGE=5_route $(OPENROAD) -log build/$*/5_extract.log flow/lib/extract.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/5_eco.log flow/lib/eco.tcl

# FINAL TILE
# Fill, the final database, DEF, netlist and extracted parasitics.
TILE_FINAL_INPUTS := $(LIB_SCRIPTS) flow/lib/finish.tcl flow/lib/image.tcl flow/vd_tile/setup.tcl constraints/vd_tile.func.sdc build/vd_tile/5_eco.odb

build/vd_tile/final.sha: build/vd_tile/5_eco.odb FORCE
	$(call stamp,$(TILE_FINAL_INPUTS))

build/vd_tile/final.odb: build/vd_tile/final.sha
	BLOCK=vd_tile STAGE=5_eco $(OPENROAD) -log build/vd_tile/6_final.log flow/lib/finish.tcl
	BLOCK=vd_tile STAGE=final $(IMAGE) -log build/vd_tile/6_final.image.log flow/lib/image.tcl

build/vd_tile/final.def build/vd_tile/final.v build/vd_tile/final.spef: build/vd_tile/final.odb ;

# GDS OF THE TILE
# KLayout finds the LEFs of its technology file relative to the DEF's folder, so the
# file is written there. A DEF read with wrong paths loses its vias with a warning only.
TILE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,$(VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/vd_tile/final.gds: build/vd_tile/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/vd_tile/klayout.lyt --reference-dir build/vd_tile --lef-files $(TILE_LEFS)
	klayout -zz -rd design_name=vd_tile -rd in_def=build/vd_tile/final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=build/vd_tile/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > build/vd_tile/6_gds.log 2>&1

# VIEWS OF THE FINAL TILE
# The top is floorplanned, timed and signed off against these, and the hand-off views
# copy them. Each corner's Liberty is written as the top's hand-off Liberty is (section
# HAND-OFF VIEWS), from the standalone func SDC of that corner, which is kept beside it.
TILE_VIEW_INPUTS := $(LIB_SCRIPTS) flow/lib/abstract.tcl flow/lib/views.tcl flow/lib/standalone_sdc.tcl flow/lib/timing_view.tcl flow/vd_tile/setup.tcl constraints/vd_tile.func.sdc build/vd_tile/final.odb build/vd_tile/final.spef
TILE_VIEW_WORK := build/vd_tile/views

build/vd_tile/abstract.sha: build/vd_tile/final.odb FORCE
	$(call stamp,$(TILE_VIEW_INPUTS))

build/vd_tile/vd_tile.lef: build/vd_tile/abstract.sha
	BLOCK=vd_tile $(OPENROAD) -log build/vd_tile/abstract.log flow/lib/abstract.tcl

build/vd_tile/vd_tile_%.lib build/vd_tile/vd_tile.func.%.sdc &: build/vd_tile/abstract.sha $(VIEW_KIT_LIB)/.done
	mkdir -p $(TILE_VIEW_WORK)
	$(call view_session,vd_tile,sdc.func.$*,VIEW=sdc MODE=func CORNER=$*,build/vd_tile,$(TILE_VIEW_WORK))
	$(call view_session,vd_tile,liberty.$*,VIEW=liberty CORNER=$*,build/vd_tile,$(TILE_VIEW_WORK))

build/vd_tile/abstract.done: build/vd_tile/vd_tile.lef build/vd_tile/vd_tile_SS.lib build/vd_tile/vd_tile_TT.lib build/vd_tile/vd_tile_FF.lib
	touch $@

vd_top_FLOORPLAN_DEPS := build/vd_tile/abstract.done
vd_top_VIEWS := build/vd_tile/vd_tile.lef build/vd_tile/vd_tile_SS.lib build/vd_tile/vd_tile_FF.lib

# ROUTING OF THE TOP
TOP_ROUTE_INPUTS := $(LIB_SCRIPTS) flow/lib/route.tcl flow/vd_top/setup.tcl constraints/vd_top.func.sdc build/vd_top/4_cts.odb $(vd_top_VIEWS)

build/vd_top/5_route.sha: build/vd_top/4_cts.odb FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS))

build/vd_top/5_route.odb: build/vd_top/5_route.sha
	BLOCK=vd_top $(OPENROAD) -log build/vd_top/5_route.log flow/lib/route.tcl

# FLAVOUR SWAPS ON THE ROUTED TOP
# Logic cells of paths that the ECO's route left short at SS move to SLVT, which keeps
# every wire (flow/vd_top/swap.tcl).
TOP_SWAP_INPUTS := $(LIB_SCRIPTS) flow/lib/extract.tcl flow/vd_top/swap.tcl flow/vd_top/setup.tcl constraints/vd_top.func.sdc build/vd_top/5_eco.odb $(vd_top_VIEWS)

build/vd_top/5_swap.sha: build/vd_top/5_eco.odb FORCE
	$(call stamp,$(TOP_SWAP_INPUTS))

build/vd_top/5_swap.odb: build/vd_top/5_swap.sha
	BLOCK=vd_top STAGE=5_eco $(OPENROAD) -log build/vd_top/5_swap_extract.log flow/lib/extract.tcl
	BLOCK=vd_top $(OPENROAD) -log build/vd_top/5_swap.log flow/vd_top/swap.tcl

# FINAL TOP
TOP_FINAL_INPUTS := $(LIB_SCRIPTS) flow/lib/finish.tcl flow/lib/image.tcl flow/vd_top/setup.tcl constraints/vd_top.func.sdc build/vd_top/5_swap.odb $(vd_top_VIEWS)

build/vd_top/final.sha: build/vd_top/5_swap.odb FORCE
	$(call stamp,$(TOP_FINAL_INPUTS))

build/vd_top/final.odb: build/vd_top/final.sha
	BLOCK=vd_top STAGE=5_swap $(OPENROAD) -log build/vd_top/6_final.log flow/lib/finish.tcl
	BLOCK=vd_top STAGE=final $(IMAGE) -log build/vd_top/6_final.image.log flow/lib/image.tcl

build/vd_top/final.def build/vd_top/final.v build/vd_top/final.spef: build/vd_top/final.odb ;

# GDS OF THE TOP
# The kit has no layout for the SRAM macros, so they stay empty cells (GDS_ALLOW_EMPTY).
TOP_LEFS := $(TILE_LEFS) $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef) build/vd_tile/vd_tile.lef

build/vd_top/final.gds: build/vd_top/final.def build/vd_tile/final.gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/vd_top/klayout.lyt --reference-dir build/vd_top --lef-files $(TOP_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vd_top -rd in_def=build/vd_top/final.def \
	  -rd in_files="$(TILE_CELL_GDS) build/vd_tile/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=build/vd_top/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > build/vd_top/6_gds.log 2>&1

synth: build/vd_tile/1_synth.v
floorplan: build/vd_tile/2_floorplan.odb
place: build/vd_tile/3_place.odb
cts: build/vd_tile/4_cts.odb
route: build/vd_tile/5_route.odb
final: build/vd_tile/final.gds build/vd_tile/abstract.done

# CHECKS
# The placed design and the flow's settings against the floorplan and scan targets.
check-vd_tile check-vd_top: check-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -log build/$*/check.log scripts/check_floorplan.tcl

check: check-vd_tile

# SUPPLY FEED POINTS
# Both configurations' power.sources are written from the top's floorplan, and the
# check finds any list that no longer matches it.
power-sources: build/vd_top/2_floorplan.odb
	ODB=$< openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl | grep -v '^\[INFO'

check-sources: build/vd_top/2_floorplan.odb
	rm -rf $(CHECK_WORK)/sources && mkdir -p $(CHECK_WORK)/sources/signoff
	cp signoff/vd_top.toml signoff/vd_tile.toml $(CHECK_WORK)/sources/signoff/
	cd $(CHECK_WORK)/sources && ODB=$(CURDIR)/$< openroad -no_init -no_splash -exit -threads 1 \
	  $(CURDIR)/scripts/power_sources.tcl > power_sources.log 2>&1 || { tail -3 power_sources.log; exit 1; }
	diff -q signoff/vd_top.toml $(CHECK_WORK)/sources/signoff/vd_top.toml
	diff -q signoff/vd_tile.toml $(CHECK_WORK)/sources/signoff/vd_tile.toml
	@echo "check-sources: PASS"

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

# OWN SIGN-OFF CHECKS
# Targets that the signoff command does not judge, on the final netlists, parasitics and
# databases that it writes under its out folders.
SIGNOFF_OUT ?= build/signoff
CHECK_WORK := build/checks
CHECK_THREADS := 4
STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
final_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
FLAT_ENV = KIT_LIB=$(KIT_LIB) SIGNOFF_OUT=$(SIGNOFF_OUT) WORK=$(CHECK_WORK)/flat
OWN_CHECKS := check-vd_tile check-vd_top check-timing check-skew check-slvt check-utilization check-passthru check-xprop check-scan check-sources

.PHONY: signoff signoff-vd_tile signoff-vd_top release-vd_tile release-vd_top $(OWN_CHECKS)

# Neighbor loop and stall net, one corner a session.
check-timing: $(KIT_STAMP)
	mkdir -p $(CHECK_WORK)/flat
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner $(FLAT_ENV) $(STA) scripts/flat_timing.tcl | tee $(CHECK_WORK)/flat/timing_$$corner.log || status=1; \
	done; \
	exit $$status

check-skew: $(KIT_STAMP)
	mkdir -p $(CHECK_WORK)/flat
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner $(FLAT_ENV) $(STA) scripts/clock_skew.tcl | tee $(CHECK_WORK)/flat/skew_$$corner.log || status=1; \
	done; \
	exit $$status

check-slvt:
	$(PYTHON) scripts/slvt_share.py vd_tile=$(call final_netlist,vd_tile) vd_top=$(call final_netlist,vd_top)

check-utilization:
	TILE_ODB=$(SIGNOFF_OUT)/vd_tile/layout/final.odb TOP_ODB=$(SIGNOFF_OUT)/vd_top/layout/final.odb \
	  openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl | grep -v '^\[INFO'

check-passthru: $(KIT_STAMP)
	$(PYTHON) scripts/passthru_stages.py --netlist $(call final_netlist,vd_top) --kit-lib $(KIT_LIB)

# Four-state RTL run; XPROP_ARGS=+no_reset shows it failing.
check-xprop:
	mkdir -p $(CHECK_WORK)/xprop
	rm -f $(CHECK_WORK)/xprop/xprop.vvp $(CHECK_WORK)/xprop/xprop.log
	iverilog -g2012 -s xprop_tb -o $(CHECK_WORK)/xprop/xprop.vvp scripts/xprop_icg.sv \
	  $(filter-out macros/%,$(vd_top_FILES)) $(wildcard macros/*.sv) scripts/xprop_tb.sv \
	  2> $(CHECK_WORK)/xprop/iverilog.log || { grep -i error $(CHECK_WORK)/xprop/iverilog.log | head; exit 1; }
	vvp -n $(CHECK_WORK)/xprop/xprop.vvp $(XPROP_ARGS) | tee $(CHECK_WORK)/xprop/xprop.log
	grep -q '^xprop: PASS' $(CHECK_WORK)/xprop/xprop.log

# Every chain of both final netlists; SCAN_ARGS=--cut shows it failing.
check-scan:
	status=0; \
	$(PYTHON) scripts/scan_shift.py --design $(call final_netlist,vd_tile) --chains build/vd_tile/scan_chains.txt \
	  --top vd_tile --work $(CHECK_WORK)/scan/vd_tile --threads $(CHECK_THREADS) $(SCAN_ARGS) || status=1; \
	$(PYTHON) scripts/scan_shift.py --design $(call final_netlist,vd_top) --chains build/vd_top/scan_chains.txt \
	  --top vd_top --block vd_tile=$(call final_netlist,vd_tile),build/vd_tile/scan_chains.txt \
	  --work $(CHECK_WORK)/scan/vd_top --threads $(CHECK_THREADS) $(SCAN_ARGS) || status=1; \
	exit $$status

# Hold buffers of a top database by the path that each serves, at FF. It is no
# sign-off target. HOLD_ARGS=--break shows it failing.
HOLD_ODB ?= build/vd_top/final.odb
HOLD_NAME = $(basename $(notdir $(HOLD_ODB)))

.PHONY: hold-buffers
hold-buffers: $(KIT_STAMP)
	mkdir -p $(CHECK_WORK)/hold_buffers
	BLOCK=vd_top THREADS=$(CHECK_THREADS) HOLD_ODB=$(HOLD_ODB) HOLD_ARGS="$(HOLD_ARGS)" \
	  HOLD_REPORT=$(CHECK_WORK)/hold_buffers/$(HOLD_NAME).rpt \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/hold_buffers.tcl \
	  | tee $(CHECK_WORK)/hold_buffers/$(HOLD_NAME).log | grep -v '^\[INFO'

# SIGN-OFF
# Both levels to GDS, the signoff command on each, then every own check. A failing step
# does not stop the later ones, and the target fails if any failed. Every step is a
# sub-make, so that make -n runs none of them.
# The first run of a level records its figures in runs/signoff.csv, which is committed
# by hand. The release run compares its figures with that record, so it comes second,
# in a folder of its own. The tile's runs go beside the top's layout, which reads only
# the tile's views, and the top's release run beside the own checks and the views.
signoff-vd_tile signoff-vd_top: signoff-%:
	signoff run -j $(THREADS) signoff/$*.toml --record --out $(SIGNOFF_OUT)/$*

release-vd_tile release-vd_top: release-%:
	signoff run -j $(THREADS) signoff/$*.toml --release --out $(SIGNOFF_OUT)/$*.release

signoff:
	start=$$(date +%s); \
	status=0; \
	$(MAKE) build/vd_tile/final.gds build/vd_tile/abstract.done || status=1; \
	if [ $$status = 0 ]; then \
	  { $(MAKE) signoff-vd_tile && $(MAKE) release-vd_tile; } > build/signoff-vd_tile.log 2>&1 & tile=$$!; \
	  $(MAKE) build/vd_top/final.gds || status=1; \
	  wait $$tile || status=1; \
	  cat build/signoff-vd_tile.log; \
	fi; \
	if [ $$status = 0 ]; then \
	  $(MAKE) signoff-vd_top || status=1; \
	  $(MAKE) release-vd_top > build/release-vd_top.log 2>&1 & top=$$!; \
	  for step in $(OWN_CHECKS) views; do $(MAKE) $$step || status=1; done; \
	  wait $$top || status=1; \
	  cat build/release-vd_top.log; \
	fi; \
	echo "signoff: wall time $$(( ($$(date +%s) - start) / 60 )) min, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# HAND-OFF VIEWS
# Each level's GDS, LEF, DEF, netlists, parasitics, Liberty and standalone SDC under
# build/views/LEVEL/, read back by the tools that consume them and held against
# sign-off's slacks, so sign-off runs first. The views take build/LEVEL/final.* as they
# stand and remake no layout stage. Sessions run a thread each, VIEW_JOBS at a time.
# One set of extraction rules serves all three corners, as in sign-off, so each level
# has one SPEF. The Liberty of a corner is written from that corner's func SDC. The
# tile's Liberty and func SDC are the flow's own (section VIEWS OF THE FINAL TILE),
# copied as they stand.
VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_LEVELS := vd_tile vd_top
VIEW_CORNERS := SS TT FF
VIEW_JOBS := 4
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .def .v .spef .pins .lef .lvs.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib .func.$(corner).sdc .shift.$(corner).sdc))

define level_views
$(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).def $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).spef:
	mkdir -p $$(@D)
	cp build/$(1)/final$$(suffix $$@) $$@

$(VIEWS)/$(1)/$(1).pins: constraints/$(1).pins
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).lvs.v &: flow/lib/views.tcl
	mkdir -p $$(@D) $(VIEW_WORK)
	$$(call view_session,$(1),layout,VIEW=layout,$(VIEWS)/$(1),$(VIEW_WORK))

$(VIEWS)/$(1)/$(1).%.sdc: $(VIEWS)/$(1)/$(1).spef $(VIEW_KIT_LIB)/.done flow/lib/views.tcl flow/lib/standalone_sdc.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc
	$$(call view_session,$(1),sdc.$$*,VIEW=sdc MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)),$(VIEWS)/$(1),$(VIEW_WORK))

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/$(1).func.%.sdc $(VIEWS)/$(1)/$(1).spef flow/lib/views.tcl flow/lib/timing_view.tcl
	$$(call view_session,$(1),liberty.$$*,VIEW=liberty CORNER=$$*,$(VIEWS)/$(1),$(VIEW_WORK))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

TILE_VIEW_COPIES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vd_tile/vd_tile_$(corner).lib $(VIEWS)/vd_tile/vd_tile.func.$(corner).sdc)
$(TILE_VIEW_COPIES): $(VIEWS)/vd_tile/%:
	mkdir -p $(@D)
	cp build/vd_tile/$* $@

.PHONY: views
views:
	rm -rf $(VIEWS)
	start=$$(date +%s); \
	$(MAKE) -j$(VIEW_JOBS) $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level))); \
	echo "views: written in $$(( $$(date +%s) - start )) s"
	KIT_LIB=$(VIEW_KIT_LIB) $(PYTHON) scripts/check_views.py --views $(VIEWS) --signoff $(SIGNOFF_OUT) \
	  --work $(CHECK_WORK)/views --threads $(VIEW_JOBS)
