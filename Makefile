# Physical flow of sae_tile and sae_engine: synthesis to GDS, sign-off and hand-off

THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON_EXE ?= python3

export THREADS PYTHON_EXE
export TMPDIR := /tmp

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q

TILE := build/sae_tile
ENGINE := build/sae_engine

# Thread counts of the stages whose results depend on them, as the
# signed-off layouts were built. The placers and routers give other results
# at other counts, so these hold whatever THREADS is.
$(TILE)/2_floorplan.odb $(TILE)/3_pdn.odb: private override THREADS = 4
$(TILE)/4_1_gpl.odb $(TILE)/4_2_stitch.odb $(TILE)/4_place.odb: private override THREADS = 6
$(TILE)/5_cts.odb: private override THREADS = 10
# The tile's route gives the same database at 14 threads as at 8, in 2,757 s
# against 4,437 s (run 19), so it takes 14.
$(TILE)/6_route.odb: private override THREADS = 14
$(TILE)/6_route.spef $(TILE)/6_swapped.odb $(TILE)/6_final.gds: private override THREADS = 8
$(ENGINE)/2_floorplan.odb $(ENGINE)/3_pdn.odb $(ENGINE)/4_1_gpl.odb $(ENGINE)/4_2_stitch.odb: private override THREADS = 8
# The engine's legalization and clock-tree stages repeat only at one thread:
# at 2 and 8 threads two runs from one database differ in the orientation
# of one to three cells, at 1 thread they are the same byte for byte (run 20).
$(ENGINE)/4_place.odb $(ENGINE)/5_cts.odb: private override THREADS = 1
$(ENGINE)/6_route.odb $(ENGINE)/6_eco_cells.odb $(ENGINE)/6_eco_routed.odb $(ENGINE)/6_eco.odb $(ENGINE)/6_final.gds: private override THREADS = 12
$(ENGINE)/6_repair_cells.odb $(ENGINE)/6_repair_routed.odb $(ENGINE)/6_repair.odb: private override THREADS = 12
$(ENGINE)/6_mend_routed.odb $(ENGINE)/6_mended.odb: private override THREADS = 12
$(ENGINE)/6_route.spef $(ENGINE)/6_eco_routed.spef $(ENGINE)/6_repair_trimmed.spef $(ENGINE)/6_repair_trimmed.odb $(ENGINE)/6_mend_routed.spef: private override THREADS = 8
$(ENGINE)/reports/6_eco_hold_shift.txt $(ENGINE)/reports/6_eco_hold_capture.txt: private override THREADS = 2

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call rtl_files,designs/sae_tile.json)
ENGINE_RTL := $(call rtl_files,design.json)

# run-time copies of the gzipped Liberty
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  build/kit/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  build/kit/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  build/kit/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  build/kit/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))

FLOW := flow/settings.tcl flow/common.tcl
TILE_SDC := constraints/sae_tile/func.sdc
ENGINE_SDC := constraints/sae_engine/func.sdc
TILE_LEF := $(TILE)/views/sae_tile.lef
TILE_LIBS := $(foreach corner,SS TT FF,$(TILE)/views/sae_tile_$(corner).lib)
TILE_VIEWS := $(TILE_LEF) $(TILE_LIBS)

.PHONY: all tile engine kit tile-early engine-early
.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-stitch tile-place tile-views tile-ir tile-check
.PHONY: engine-synth engine-floorplan engine-pdn engine-gpl engine-stitch engine-place engine-ir engine-check

all: tile engine
tile: tile-final tile-views tile-ir tile-check
engine: engine-final engine-ir engine-check
kit: $(KIT_LIBS)

build/kit/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# tile

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-gpl: $(TILE)/4_1_gpl.odb
tile-stitch: $(TILE)/4_2_stitch.odb
tile-place: $(TILE)/4_place.odb
tile-views: $(TILE_VIEWS)
tile-ir: $(TILE)/reports/ir_estimate.rpt
tile-check: $(TILE)/reports/check_floorplan.rpt

$(TILE)/1_synth.v: flow/synth.tcl flow/settings.tcl designs/sae_tile.json $(TILE_RTL) $(KIT_LIBS)
	@mkdir -p $(@D)/logs
	TOP=sae_tile OUT=$@ BLACKBOX= RTL="$(TILE_RTL)" $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan_tile.tcl flow/scan_swap.tcl $(FLOW) $(TILE_SDC)
	LEVEL=sae_tile $(OPENROAD) flow/floorplan_tile.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/pdn_tile.tcl $(FLOW)
	LEVEL=sae_tile $(OPENROAD) flow/pdn_tile.tcl 2>&1 | tee $(@D)/logs/3_pdn.log

$(TILE)/4_1_gpl.odb: $(TILE)/3_pdn.odb flow/place.tcl $(FLOW) $(TILE_SDC)
	LEVEL=sae_tile STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/logs/4_1_gpl.log

$(TILE)/4_2_stitch.odb: $(TILE)/4_1_gpl.odb flow/scan_stitch.tcl $(FLOW)
	LEVEL=sae_tile $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(@D)/logs/4_2_stitch.log

$(TILE)/4_place.odb: $(TILE)/4_2_stitch.odb flow/place.tcl $(FLOW) $(TILE_SDC)
	LEVEL=sae_tile STEP=repair $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/logs/4_place.log

# Views of the routed tile, one corner a session. The abstract is written
# with the slow view and replaced only when it differs.
$(TILE)/views/sae_tile_%.lib: $(TILE)/6_final.gds flow/views.tcl $(FLOW) $(TILE_SDC)
	@mkdir -p $(@D)
	LEVEL=sae_tile CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/views_$*.log

$(TILE_LEF): $(TILE)/views/sae_tile_SS.lib

$(TILE)/reports/ir_estimate.rpt: $(TILE)/4_place.odb flow/ir_estimate.tcl $(FLOW)
	LEVEL=sae_tile $(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(TILE)/logs/ir_estimate.log

$(TILE)/reports/check_floorplan.rpt: $(TILE)/4_place.odb scripts/check_floorplan.tcl $(FLOW)
	LEVEL=sae_tile $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@

# tile back end: clock tree, routing, finishing

BACKEND := flow/backend.tcl $(FLOW)

.PHONY: tile-cts tile-route tile-final
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/6_route.odb
tile-final: $(TILE)/6_final.gds

$(TILE)/5_cts.odb: $(TILE)/4_place.odb flow/cts.tcl $(BACKEND) $(TILE_SDC)
	LEVEL=sae_tile $(OPENROAD) flow/cts.tcl 2>&1 | tee $(TILE)/logs/5_cts.log

$(TILE)/6_route.odb: $(TILE)/5_cts.odb flow/route.tcl flow/congestion_image.py $(BACKEND) $(TILE_SDC)
	LEVEL=sae_tile $(OPENROAD) flow/route.tcl 2>&1 | tee $(TILE)/logs/6_route.log

# Last setup and hold fixes on the routed tile, by flavour alone, so that
# every wire stays
$(TILE)/6_route.spef: $(TILE)/6_route.odb flow/eco.tcl $(BACKEND)
	LEVEL=sae_tile STEP=extract ECO_DB=6_route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TILE)/logs/6_extract.log

$(TILE)/6_swapped.odb: $(TILE)/6_route.spef flow/eco.tcl $(BACKEND) $(TILE_SDC)
	LEVEL=sae_tile STEP=swaps ECO_ROUTED=6_route ECO_OUT=6_swapped $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TILE)/logs/6_swapped.log

$(TILE)/6_final.gds: $(TILE)/6_swapped.odb flow/finish.tcl flow/layout_image.py $(BACKEND) $(TILE_SDC)
	LEVEL=sae_tile $(OPENROAD) flow/finish.tcl 2>&1 | tee $(TILE)/logs/6_final.log

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.gds

# engine

engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pdn: $(ENGINE)/3_pdn.odb
engine-gpl: $(ENGINE)/4_1_gpl.odb
engine-stitch: $(ENGINE)/4_2_stitch.odb
engine-place: $(ENGINE)/4_place.odb
engine-ir: $(ENGINE)/reports/ir_estimate.rpt
engine-check: $(ENGINE)/reports/check_floorplan.rpt

$(ENGINE)/1_synth.v: flow/synth.tcl flow/settings.tcl design.json $(ENGINE_RTL) $(KIT_LIBS)
	@mkdir -p $(@D)/logs
	TOP=sae_engine OUT=$@ BLACKBOX=sae_tile RTL="$(ENGINE_RTL)" $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl

# The engine's placement takes the tile's abstract; its timing views are
# read as they stand and judged again from the clock tree on.
$(ENGINE)/2_floorplan.odb: $(ENGINE)/1_synth.v $(TILE_LEF) flow/floorplan_engine.tcl flow/scan_swap.tcl $(FLOW) $(ENGINE_SDC) | $(TILE_LIBS)
	LEVEL=sae_engine $(OPENROAD) flow/floorplan_engine.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

$(ENGINE)/3_pdn.odb: $(ENGINE)/2_floorplan.odb flow/pdn_engine.tcl $(FLOW)
	LEVEL=sae_engine $(OPENROAD) flow/pdn_engine.tcl 2>&1 | tee $(@D)/logs/3_pdn.log

$(ENGINE)/4_1_gpl.odb: $(ENGINE)/3_pdn.odb flow/place.tcl $(FLOW) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/logs/4_1_gpl.log

$(ENGINE)/4_2_stitch.odb: $(ENGINE)/4_1_gpl.odb $(TILE)/4_2_stitch.odb flow/scan_stitch.tcl $(FLOW)
	LEVEL=sae_engine $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(@D)/logs/4_2_stitch.log

$(ENGINE)/4_place.odb: $(ENGINE)/4_2_stitch.odb flow/place.tcl $(FLOW) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=repair $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/logs/4_place.log

$(ENGINE)/reports/ir_estimate.rpt: $(ENGINE)/4_place.odb $(TILE)/reports/ir_estimate.rpt flow/ir_estimate.tcl $(FLOW)
	LEVEL=sae_engine $(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(ENGINE)/logs/ir_estimate.log

$(ENGINE)/reports/check_floorplan.rpt: $(ENGINE)/4_place.odb scripts/check_floorplan.tcl $(FLOW)
	LEVEL=sae_engine $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@

# engine back end, on the routed tile's views

.PHONY: engine-cts engine-route engine-eco engine-final
engine-cts: $(ENGINE)/5_cts.odb
engine-route: $(ENGINE)/6_route.odb
engine-eco: $(ENGINE)/6_mended.odb
engine-final: $(ENGINE)/6_final.gds

$(ENGINE)/5_cts.odb: $(ENGINE)/4_place.odb $(TILE_LIBS) flow/cts.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine $(OPENROAD) flow/cts.tcl 2>&1 | tee $(ENGINE)/logs/5_cts.log

$(ENGINE)/6_route.odb: $(ENGINE)/5_cts.odb flow/route.tcl flow/congestion_image.py $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine $(OPENROAD) flow/route.tcl 2>&1 | tee $(ENGINE)/logs/6_route.log

# ECO: extract, list the scan modes' hold misses, put in cells, route the
# result, extract again, and swap flavours on the final wires
ECO_MODES := shift capture
ECO_LISTS := $(foreach mode,$(ECO_MODES),$(ENGINE)/reports/6_eco_hold_$(mode).txt)

$(ENGINE)/6_route.spef: $(ENGINE)/6_route.odb flow/eco.tcl $(BACKEND)
	LEVEL=sae_engine STEP=extract ECO_DB=6_route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_extract.log

$(ENGINE)/reports/6_eco_hold_%.txt: $(ENGINE)/6_route.spef constraints/sae_engine/%.sdc flow/eco.tcl $(BACKEND)
	LEVEL=sae_engine STEP=test_hold MODE=$* $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_hold_$*.log

$(ENGINE)/6_eco_cells.odb: $(ENGINE)/6_route.spef $(ECO_LISTS) flow/eco.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=cells $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_cells.log

$(ENGINE)/6_eco_routed.odb: $(ENGINE)/6_eco_cells.odb
	LEVEL=sae_engine STEP=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_route.log

$(ENGINE)/6_eco_routed.spef: $(ENGINE)/6_eco_routed.odb
	LEVEL=sae_engine STEP=extract ECO_DB=6_eco_routed $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_routed_extract.log

$(ENGINE)/6_eco.odb: $(ENGINE)/6_eco_routed.spef flow/eco.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=swaps $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco.log
	for mode in shift capture; do \
	  LEVEL=sae_engine STEP=test_swaps MODE=$$mode $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_eco_$$mode.log || exit 1; \
	done

# Repair on the routed database: last slew and hold fixes and the nets in
# the route's markers, routed alone, the grid's vias under the markers that
# this route leaves, then the swaps again on the new wires
$(ENGINE)/6_repair_cells.odb: $(ENGINE)/6_eco.odb flow/eco.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_cells.log

# With the untouched nets' wires kept, the route stopped three times on a
# pin without an access point (DRT-1231) in the release build, so it starts
# with every wire taken off and the guides kept, as the ECO's route does.
# Should it stop so all the same, the wires of that pin's net come off and
# the route runs again, three times at most.
$(ENGINE)/6_repair_routed.odb: $(ENGINE)/6_repair_cells.odb flow/unwire.tcl flow/pin_access.tcl
	rm -f $@
	LEVEL=sae_engine ROUTE_DB=6_repair_cells $(OPENROAD) flow/unwire.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_unwire.log
	for attempt in 1 2 3; do \
	  LEVEL=sae_engine STEP=repair_route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_route.log && exit 0; \
	  grep -q 'DRT-1231' $(ENGINE)/logs/6_repair_route.log || exit 1; \
	  cp $(ENGINE)/logs/6_repair_route.log $(ENGINE)/logs/6_repair_route_stopped_$$attempt.log; \
	  LEVEL=sae_engine ROUTE_DB=6_repair_cells ROUTE_LOG=$(ENGINE)/logs/6_repair_route_stopped_$$attempt.log \
	    $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_access_$$attempt.log || exit 1; \
	done; exit 1

$(ENGINE)/6_repair_trimmed.odb: $(ENGINE)/6_repair_routed.odb
	LEVEL=sae_engine STEP=trim $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_trim.log

$(ENGINE)/6_repair_trimmed.spef: $(ENGINE)/6_repair_trimmed.odb
	LEVEL=sae_engine STEP=extract ECO_DB=6_repair_trimmed $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_extract.log

$(ENGINE)/6_repair.odb: $(ENGINE)/6_repair_trimmed.spef flow/eco.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=swaps ECO_ROUTED=6_repair_trimmed ECO_OUT=6_repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair.log
	for mode in shift capture; do \
	  LEVEL=sae_engine STEP=test_swaps MODE=$$mode ECO_ROUTED=6_repair_trimmed ECO_OUT=6_repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_repair_$$mode.log || exit 1; \
	done

# Mend: the repair's route ends after its tenth round with markers still
# falling; the wires of the signal nets in the markers that the trim leaves
# come off and the router goes on from there, holding every other net
# (flow/mend.tcl), then extraction and the swaps again on the new wires.
# It starts from a copy, from which flow/pin_access.tcl
# takes the nets of pins that the router finds without an access point
# (DRT-1231), as in the repair's route, three times at most.
$(ENGINE)/6_mend_routed.odb: $(ENGINE)/6_repair.odb flow/mend.tcl flow/pin_access.tcl $(BACKEND)
	rm -f $@
	cp $(ENGINE)/6_repair.odb $(ENGINE)/6_mend_start.odb
	for attempt in 1 2 3 4; do \
	  LEVEL=sae_engine STEP=route $(OPENROAD) flow/mend.tcl 2>&1 | tee $(ENGINE)/logs/6_mend_route.log && exit 0; \
	  [ $$attempt -lt 4 ] && grep -q 'DRT-1231' $(ENGINE)/logs/6_mend_route.log || exit 1; \
	  cp $(ENGINE)/logs/6_mend_route.log $(ENGINE)/logs/6_mend_route_stopped_$$attempt.log; \
	  LEVEL=sae_engine ROUTE_DB=6_mend_start ROUTE_LOG=$(ENGINE)/logs/6_mend_route_stopped_$$attempt.log \
	    $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(ENGINE)/logs/6_mend_access_$$attempt.log || exit 1; \
	done; exit 1

$(ENGINE)/6_mend_routed.spef: $(ENGINE)/6_mend_routed.odb
	LEVEL=sae_engine STEP=extract ECO_DB=6_mend_routed $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_mend_extract.log

$(ENGINE)/6_mended.odb: $(ENGINE)/6_mend_routed.spef flow/eco.tcl $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine STEP=swaps ECO_ROUTED=6_mend_routed ECO_OUT=6_mended $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_mended.log
	for mode in shift capture; do \
	  LEVEL=sae_engine STEP=test_swaps MODE=$$mode ECO_ROUTED=6_mend_routed ECO_OUT=6_mended $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ENGINE)/logs/6_mended_$$mode.log || exit 1; \
	done

$(ENGINE)/6_final.gds: $(ENGINE)/6_mended.odb $(TILE)/6_final.gds flow/finish.tcl flow/layout_image.py $(BACKEND) $(ENGINE_SDC)
	LEVEL=sae_engine $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ENGINE)/logs/6_final.log

$(ENGINE)/6_final.odb $(ENGINE)/6_final.def $(ENGINE)/6_final.v $(ENGINE)/6_final.spef: $(ENGINE)/6_final.gds

# sign-off's early checks of the constraints

tile-early: $(TILE)/4_1_gpl.odb
	signoff run signoff/sae_tile.toml --early $< --out build/signoff_early_tile

engine-early: $(ENGINE)/4_place.odb
	signoff run signoff/sae_engine.toml --early $< --out build/signoff_early_engine

# tools the flow and the checks need, all from the machine's image
TOOLS := yosys openroad verilator iverilog klayout python3 signoff

.PHONY: tools
tools:
	@for tool in $(TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing the ASAP7 platform under FLOW_HOME"; exit 1; }
	@echo "tools: $(TOOLS), ASAP7 platform in $(FLOW_HOME)/platforms/asap7"

include model/model.mk

# bank read to adder operand latency of the uniform batch, on the RTL
.PHONY: latency
latency:
	scripts/latency

# engine grid's feed points against the sign-off configuration
.PHONY: engine-sources
engine-sources: $(ENGINE)/3_pdn.odb scripts/power_sources.tcl $(FLOW)
	LEVEL=sae_engine $(OPENROAD) scripts/power_sources.tcl
	sed -n '/^\[power\]/,$$p' signoff/sae_engine.toml | tail -n +2 | diff - $(ENGINE)/reports/power_sources.toml
	@echo "engine-sources: signoff/sae_engine.toml holds the grid's feed points"

# Sign-off: the command on both levels, then the project's own checks. Run
# it as 'make -k signoff' to see every miss in one pass, and give the
# release build SIGNOFF_FLAGS=--release. The command refuses --record
# beside --release, since a release is judged against the recorded figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
HANDOFF_NETLISTS := --netlist $(ENGINE)/6_final.v --tile-netlist $(TILE)/6_final.v

.PHONY: signoff signoff-tile signoff-engine own-checks
.PHONY: flat-timing chain-lengths shift-sim mbist-sim xcheck slvt-share floorplan-final
signoff: signoff-tile signoff-engine own-checks

signoff-tile: $(TILE)/6_final.gds
	signoff run signoff/sae_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sae_tile

signoff-engine: $(ENGINE)/6_final.gds $(TILE_VIEWS)
	signoff run signoff/sae_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sae_engine

own-checks: flat-timing chain-lengths shift-sim mbist-sim xcheck slvt-share floorplan-final engine-sources

flat-timing: $(ENGINE)/6_final.gds kit
	scripts/flat_timing

chain-lengths: $(ENGINE)/6_final.gds
	python3 scripts/chain_lengths.py sae_tile
	python3 scripts/chain_lengths.py sae_engine

# chain definitions of the final netlists, for the shift simulation and the test team
CHAIN_DEFS := $(TILE)/scan_chains.def $(ENGINE)/scan_chains.def

$(TILE)/scan_chains.def: $(TILE)/6_final.gds scripts/chain_definition.py $(KIT_LIBS)
	python3 scripts/chain_definition.py sae_tile --output $@

$(ENGINE)/scan_chains.def: $(ENGINE)/6_final.gds $(TILE)/6_final.gds scripts/chain_definition.py $(KIT_LIBS)
	python3 scripts/chain_definition.py sae_engine --output $@

# Shift both levels with zero-delay cells, then the tile with its routed
# cell delays at SS and FF. Icarus annotates no wire delay, and an engine
# run with cell delays did not end in two hours, so shift hold at the
# engine rests on timing.
shift-sim: $(CHAIN_DEFS)
	scripts/shift_sim sae_tile --netlist $(TILE)/6_final.v --chains $(TILE)/scan_chains.def --work build/scan/final_shift_sae_tile
	scripts/shift_sim sae_engine $(HANDOFF_NETLISTS) --chains $(ENGINE)/scan_chains.def --work build/scan/final_shift_sae_engine
	for corner in SS FF; do \
	  LEVEL=sae_tile CORNER=$$corner SDF_DIR=build/scan/sdf $(OPENROAD) scripts/write_sdf.tcl || exit 1; \
	  scripts/shift_sim sae_tile --netlist $(TILE)/6_final.v --chains $(TILE)/scan_chains.def --sdf-corner $$corner --no-wires \
	    --work build/scan/final_shift_sae_tile_$$corner || exit 1; \
	done

mbist-sim: $(ENGINE)/6_final.gds
	scripts/mbist_sim $(HANDOFF_NETLISTS) --fault-classes all --jobs 2

xcheck: $(ENGINE)/6_final.gds
	scripts/xcheck $(HANDOFF_NETLISTS) --work build/scan/xcheck_final

slvt-share: $(ENGINE)/6_final.gds
	python3 scripts/slvt_share.py $(TILE)/6_final.v
	python3 scripts/slvt_share.py $(ENGINE)/6_final.v

floorplan-final: $(TILE)/reports/check_floorplan.rpt $(ENGINE)/reports/check_floorplan.rpt

# engine views for the chip, one corner a session
ENGINE_VIEWS := $(ENGINE)/views/sae_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/sae_engine_$(corner).lib)

$(ENGINE)/views/sae_engine_%.lib: $(ENGINE)/6_final.gds $(TILE_LIBS) flow/views.tcl $(FLOW) $(ENGINE_SDC)
	@mkdir -p $(@D)
	LEVEL=sae_engine CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(ENGINE)/logs/views_$*.log

$(ENGINE)/views/sae_engine.lef: $(ENGINE)/views/sae_engine_SS.lib

# Hand-off to chip integration: layout, abstracts, timing views, netlists,
# parasitics, constraints by mode, scan chains and the register map
HANDOFF := build/handoff
MODES := func shift capture mbist

# constraints written from the final database, one session a level, mode
# and corner, so that make -j runs them side by side
define handoff_sdc
$(HANDOFF)/$(1)/sdc/$(2)_$(3).sdc: build/$(1)/6_final.gds scripts/handoff_sdc.tcl constraints/$(1)/$(2).sdc $$(TILE_LIBS)
	@mkdir -p $$(@D) build/handoff_logs
	LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT=$$@ $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee build/handoff_logs/sdc_$(1)_$(2)_$(3).log
endef
HANDOFF_SDCS :=
$(foreach level,sae_tile sae_engine,$(foreach mode,$(MODES),$(foreach corner,SS TT FF,\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner)))\
  $(eval HANDOFF_SDCS += $(HANDOFF)/$(level)/sdc/$(mode)_$(corner).sdc))))
$(HANDOFF_SDCS): private override THREADS = 2

.PHONY: handoff
handoff: $(TILE_VIEWS) $(ENGINE_VIEWS) $(CHAIN_DEFS) $(HANDOFF_SDCS) kit
	for level in sae_tile sae_engine; do \
	  mkdir -p $(HANDOFF)/$$level/sdc; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef $(HANDOFF)/$$level/; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp build/$$level/scan_chains.def $(HANDOFF)/$$level/; \
	  for mode in $(MODES); do cp constraints/$$level/$$mode.sdc $(HANDOFF)/$$level/sdc/; done; \
	done
	cp doc/interface.rst doc/scan.rst doc/test_guide.rst $(HANDOFF)/
	rm -f $(HANDOFF)/MANIFEST.sha256
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# the hand-off set tried as a new user would, against sign-off's figures
.PHONY: handoff-trial
handoff-trial:
	scripts/handoff_trial $(HANDOFF)
