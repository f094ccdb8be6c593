TOP := build/btu_top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(wildcard constraints/btu_top_*.sdc)
TOP_FLOW_SDC := constraints/btu_top_flow.sdc
TOP_MODES := func shift mbist

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# The top is built on the routed tile's views. Continuous integration stops the tile at
# placement and points TILE_VIEW_DIR at the placed tile's views instead.
TILE_VIEW_DIR ?= $(TILE_ROUTED)
TILE_LEF := $(TILE_VIEW_DIR)/btu_tile.lef
TILE_LIB_SS := $(TILE_VIEW_DIR)/btu_tile_SS.lib
TILE_LIB_FF := $(TILE_VIEW_DIR)/btu_tile_FF.lib
TILE_VIEW_FILES := $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/btu_tile_$(corner).lib) $(TILE_LEF)
TILE_GDS := $(TILE)/layout/final.gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# every layout stage of the top reads the slow corner with both macros
TOP_LAYOUT_ENV = LIB_FILES="$(LIB_SS) $(SRAM_LIB) $(TILE_LIB_SS)" MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" \
  SDC=$(TOP_FLOW_SDC)
# from the clock tree on, hold is repaired at the fast corner
TOP_CORNER_ENV = $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(LIB_FF) $(SRAM_LIB) $(TILE_LIB_FF)"

.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top finish-top gds-top timing-top early-top \
  check-floorplan picture bump-sources

# top synthesis
# The tiles and SRAMs are black boxes, timed by their own views.
synth-top: $(TOP)/synth/btu_top.v

$(TOP)/synth/inputs.sha: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TILE_LIB_SS) flow/common/platform.mk tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth/btu_top.v: $(TOP)/synth/inputs.sha
	printf '%s\n' $(TOP_RTL) > $(@D)/files.txt
	LIB_FILES="$(LIB_SS)" $(SYNTH) $(SYNTH_SCRIPT) top=btu_top files=$(@D)/files.txt sdc=$(TOP_FLOW_SDC) out=$(@D) \
	  blackbox=btu_tile blackbox=fakeram7_64x256 macro_lib=$(TILE_LIB_SS) macro_lib=$(SRAM_LIB) 2>&1 | tee $(@D)/synth.log

# top layout
floorplan-top: $(TOP)/layout/floorplan.odb
pdn-top: $(TOP)/layout/pdn.odb
place-top: $(TOP)/layout/place.odb

$(TOP)/layout/floorplan.sha: flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/scan_domains.tcl \
  $(FLOW_COMMON) $(TOP_SDC) $(TILE_LEF) FORCE
	$(stamp)

$(TOP)/layout/floorplan.odb: $(TOP)/synth/btu_top.v $(TOP)/layout/floorplan.sha
	BUILD=$(@D) NETLIST=$< $(TOP_LAYOUT_ENV) $(PNR) flow/top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TOP)/layout/pdn.sha: flow/top/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP)/layout/pdn.odb: $(TOP)/layout/floorplan.odb $(TOP)/layout/pdn.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_LAYOUT_ENV) $(PNR) flow/top/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(TOP)/layout/place.sha: flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/scan_domains.tcl $(FLOW_COMMON) $(PNR_WIRE_HOOK) FORCE
	$(stamp)

$(TOP)/layout/place.odb: $(TOP)/layout/pdn.odb $(TOP)/layout/place.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_LAYOUT_ENV) WIRE_HOOK="$(PNR_WIRE_HOOK)" $(PNR) flow/top/place.tcl 2>&1 | tee $(@D)/place.log

$(TOP)/layout/place.def $(TOP)/layout/place.v: $(TOP)/layout/place.odb

cts-top: $(TOP)/layout/cts.odb
route-top: $(TOP)/layout/route.odb
eco-top: $(TOP)/layout/eco.odb
finish-top: $(TOP)/layout/final.def
gds-top: $(TOP)/layout/final.gds

$(TOP)/layout/cts.sha: flow/top/cts.tcl flow/top/corners.tcl $(FLOW_COMMON) $(TOP_SDC) $(TILE_LIB_FF) $(PNR_EFFORT_HOOK) $(PNR_WIRE_HOOK) FORCE
	$(stamp)

$(TOP)/layout/cts.odb: $(TOP)/layout/place.odb $(TOP)/layout/cts.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_CORNER_ENV) SKEW_OPTION="$(PNR_SKEW_OPTION)" EFFORT_HOOK="$(PNR_EFFORT_HOOK)" WIRE_HOOK="$(PNR_WIRE_HOOK)" \
	  $(PNR) flow/top/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TOP)/layout/route.sha: flow/top/route.tcl flow/top/corners.tcl $(FLOW_COMMON) $(PNR_WIRE_HOOK) FORCE
	$(stamp)

$(TOP)/layout/route.odb: $(TOP)/layout/cts.odb $(TOP)/layout/route.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_CORNER_ENV) WIRE_HOOK="$(PNR_WIRE_HOOK)" $(PNR) flow/top/route.tcl 2>&1 | tee $(@D)/route.log

$(TOP)/layout/route.def: $(TOP)/layout/route.odb

# clock skew and hold ECO on the routed database
$(TOP)/layout/eco.sha: flow/top/eco.tcl flow/top/corners.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP)/layout/eco.odb: $(TOP)/layout/route.odb $(TOP)/layout/eco.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_CORNER_ENV) $(PNR) flow/top/eco.tcl 2>&1 | tee $(@D)/eco.log

$(TOP)/layout/finish.sha: flow/top/finish.tcl flow/top/corners.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP)/layout/final.def: $(TOP)/layout/eco.odb $(TOP)/layout/finish.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_CORNER_ENV) $(PNR) flow/top/finish.tcl 2>&1 | tee $(@D)/finish.log

$(TOP)/layout/final.odb $(TOP)/layout/final.v $(TOP)/layout/final.spef: $(TOP)/layout/final.def

# GDS
# KLayout streams the final DEF with the platform's layer map and takes each cell from
# its own GDS, so cells stay instances. The kit has no layout of the SRAM, which stays a
# black box.
$(TOP)/layout/final.gds: $(TOP)/layout/final.def flow/top/gds.py $(TILE_GDS)
	DESIGN=btu_top DEF=$< OUT=$@ TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)" GDS_FILES="$(CELL_GDS) $(TILE_GDS)" \
	  ALLOW_EMPTY=fakeram7_64x256 klayout -zz -r flow/top/gds.py

# placed timing in each sign-off mode, slow corner
timing-top: $(foreach mode,$(TOP_MODES),$(TOP)/timing/$(mode).rpt)

$(TOP)/timing/%.rpt: $(TOP)/layout/place.odb flow/top/timing.tcl constraints/btu_top_%.sdc constraints/btu_top_io.sdc
	@mkdir -p $(@D)
	BUILD=$(@D) PREVIOUS=$< $(TOP_LAYOUT_ENV) SDC=constraints/btu_top_$*.sdc \
	  $(PNR) flow/top/timing.tcl 2>&1 | tee $@

# bump feed points for sign-off's drop analysis
bump-sources: $(TOP)/layout/pdn.odb
	PDN_DB=$< SOURCES=signoff/btu_top.power.toml $(PNR) scripts/bump_sources.tcl

# sign-off before routing
early-top: $(TOP)/layout/place.def $(TILE_VIEW_FILES)
	signoff run signoff/btu_top.toml -D tileviews=$(TILE_VIEW_DIR) --early $< --out build/signoff/btu_top.early

# floorplan and scan targets, tile first for its chain lengths
check-floorplan: $(TILE)/layout/place.odb $(TOP)/layout/place.odb scripts/check_floorplan.tcl
	@mkdir -p $(TOP)/check
	LEVEL=tile DB=$(TILE)/layout/place.odb CHAINS=$(TOP)/check/tile_chains.txt \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check/tile.log
	LEVEL=top DB=$(TOP)/layout/place.odb CHAINS=$(TOP)/check/tile_chains.txt \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check/top.log

# layout pictures, drawn by OpenROAD from the placed DEFs
picture: build/pictures/btu_tile.png build/pictures/btu_top.png build/pictures/btu_top_routed.png \
  doc/images/btu_top.png doc/images/btu_tile.png

build/pictures/btu_tile.png: $(TILE)/layout/place.def scripts/picture.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ MACRO_LEFS="" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

build/pictures/btu_top.png: $(TOP)/layout/place.def scripts/picture.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl

# the pictures that the README and the records show, committed
doc/images/btu_tile.png: $(TILE)/layout/final.def scripts/picture.tcl
	DEF=$< IMAGE=$@ IMAGE_WIDTH=640 MACRO_LEFS="" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

doc/images/btu_top.png: $(TOP)/layout/final.def scripts/picture.tcl
	DEF=$< IMAGE=$@ IMAGE_WIDTH=640 MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl

build/pictures/btu_top_routed.png: $(TOP)/layout/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl

# hand-off views of both levels
# Liberty for each corner is written in a session of its own from the views SDC, which
# leaves out the integrating chip's drivers. The mode SDCs go along as they are.
TOP_VIEWS := $(TOP)/views
TOP_CORNER_LIBS_SS = $(LIB_SS) $(SRAM_LIB) $(TILE_VIEW_DIR)/btu_tile_SS.lib
TOP_CORNER_LIBS_TT = $(LIB_TT) $(SRAM_LIB) $(TILE_VIEW_DIR)/btu_tile_TT.lib
TOP_CORNER_LIBS_FF = $(LIB_FF) $(SRAM_LIB) $(TILE_VIEW_DIR)/btu_tile_FF.lib

.PHONY: views-top handoff
views-top: $(foreach corner,SS TT FF,$(TOP_VIEWS)/btu_top_$(corner).lib) $(TOP_VIEWS)/btu_top.lef

$(TOP_VIEWS)/inputs.sha: flow/top/views.tcl flow/common/generated.tcl $(FLOW_COMMON) constraints/btu_top_views.sdc constraints/btu_top_io.sdc FORCE
	$(stamp)

$(TOP_VIEWS)/btu_top_%.lib: $(TOP)/layout/final.def $(TOP_VIEWS)/inputs.sha $(TILE_VIEW_FILES)
	BUILD=$(@D) PREVIOUS=$(TOP)/layout/final.odb SPEF=$(TOP)/layout/final.spef SDC=constraints/btu_top_views.sdc \
	  CORNER=$* LIB_FILES="$(TOP_CORNER_LIBS_$*)" MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" \
	  $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(TOP_VIEWS)/btu_top.lef: $(TOP_VIEWS)/btu_top_SS.lib

# committed LEF and Liberty of both levels, which integration reads first
# Sign-off's rebuilt check holds each copy equal to the view just built.
VIEW_FILES := $(TILE_ROUTED_VIEWS) $(TOP_VIEWS)/btu_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/btu_top_$(corner).lib)
.PHONY: views
views: $(VIEW_FILES)
	@mkdir -p views
	cp $(VIEW_FILES) views/

# hand-off package of both levels
# Each file is copied under the name that integration reads. targets.txt records the make
# target that builds each one, for the table of doc/handoff.rst. The kit has one set of
# extraction rules, so the SPEF of every corner is the same extraction.
HANDOFF := build/handoff
TILE_HANDOFF_SDC := $(foreach name,func shift drive ports,constraints/btu_tile_$(name).sdc)
TOP_HANDOFF_SDC := $(foreach name,func shift mbist io drive,constraints/btu_top_$(name).sdc)
HANDOFF_FILES := \
  $(TILE)/layout/final.odb:btu_tile/btu_tile.odb:finish-tile \
  $(TILE)/layout/final.def:btu_tile/btu_tile.def:finish-tile \
  $(TILE)/layout/final.gds:btu_tile/btu_tile.gds:finish-tile \
  $(TILE_ROUTED)/btu_tile.lef:btu_tile/btu_tile.lef:views-tile \
  $(foreach corner,SS TT FF,$(TILE_ROUTED)/btu_tile_$(corner).lib:btu_tile/btu_tile_$(corner).lib:views-tile) \
  $(TILE)/layout/final.v:btu_tile/btu_tile.v:finish-tile \
  $(TILE)/layout/final_pg.v:btu_tile/btu_tile_pg.v:finish-tile \
  $(foreach corner,SS TT FF,$(TILE)/layout/final.spef:btu_tile/btu_tile_$(corner).spef:finish-tile) \
  $(foreach sdc,$(TILE_HANDOFF_SDC),$(sdc):btu_tile/$(sdc):source) \
  $(TOP)/layout/final.odb:btu_top/btu_top.odb:finish-top \
  $(TOP)/layout/final.def:btu_top/btu_top.def:finish-top \
  $(TOP)/layout/final.gds:btu_top/btu_top.gds:gds-top \
  $(TOP_VIEWS)/btu_top.lef:btu_top/btu_top.lef:views-top \
  $(foreach corner,SS TT FF,$(TOP_VIEWS)/btu_top_$(corner).lib:btu_top/btu_top_$(corner).lib:views-top) \
  $(TOP)/layout/final.v:btu_top/btu_top.v:finish-top \
  $(foreach corner,SS TT FF,$(TOP)/layout/final.spef:btu_top/btu_top_$(corner).spef:finish-top) \
  $(foreach sdc,$(TOP_HANDOFF_SDC),$(sdc):btu_top/$(sdc):source)

.PHONY: handoff handoff-table
handoff: finish-tile views-tile finish-top gds-top views-top
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for entry in $(HANDOFF_FILES); do \
	  IFS=: read -r source file target <<< "$$entry"; \
	  mkdir -p $(HANDOFF)/$$(dirname $$file); \
	  cp $$source $(HANDOFF)/$$file; \
	  echo "$$file $$target" >> $(HANDOFF)/targets.txt; \
	done
	python3 scripts/handoff_table.py $(HANDOFF) > $(HANDOFF)/table.rst
	cat $(HANDOFF)/table.rst

# the table of doc/handoff.rst, from the release run's package
handoff-table: handoff
	cp $(HANDOFF)/table.rst doc/handoff_table.rst

# pins of both routed levels by edge and layer, for the integration notes
.PHONY: pin-map
pin-map: $(TOP)/layout/final.def $(TILE)/layout/final.odb scripts/pin_map.tcl
	@mkdir -p build/pins
	DB=$(TOP)/layout/final.odb OUT=build/pins/btu_top.rst $(PNR) scripts/pin_map.tcl
	DB=$(TILE)/layout/final.odb OUT=build/pins/btu_tile.rst $(PNR) scripts/pin_map.tcl
