TOP := build/btu_top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(wildcard constraints/btu_top_*.sdc)
TOP_FLOW_SDC := constraints/btu_top_flow.sdc
TOP_MODES := func shift mbist

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
TILE_LEF := $(TILE)/abstract/btu_tile.lef
TILE_LIB_SS := $(TILE)/abstract/btu_tile_SS.lib

# every layout stage of the top reads the slow corner with both macros
TOP_LAYOUT_ENV = LIB_FILES="$(LIB_SS) $(SRAM_LIB) $(TILE_LIB_SS)" MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" \
  SDC=$(TOP_FLOW_SDC)

.PHONY: synth-top floorplan-top pdn-top place-top timing-top early-top check-floorplan picture bump-sources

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

$(TOP)/layout/place.sha: flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/scan_domains.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP)/layout/place.odb: $(TOP)/layout/pdn.odb $(TOP)/layout/place.sha
	BUILD=$(@D) PREVIOUS=$< $(TOP_LAYOUT_ENV) $(PNR) flow/top/place.tcl 2>&1 | tee $(@D)/place.log

$(TOP)/layout/place.def $(TOP)/layout/place.v: $(TOP)/layout/place.odb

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
early-top: $(TOP)/layout/place.def
	signoff run signoff/btu_top.toml --early $< --out build/signoff/btu_top.early

# floorplan and scan targets, tile first for its chain lengths
check-floorplan: $(TILE)/layout/place.odb $(TOP)/layout/place.odb scripts/check_floorplan.tcl
	@mkdir -p $(TOP)/check
	LEVEL=tile DB=$(TILE)/layout/place.odb CHAINS=$(TOP)/check/tile_chains.txt \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check/tile.log
	LEVEL=top DB=$(TOP)/layout/place.odb CHAINS=$(TOP)/check/tile_chains.txt \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check/top.log

# layout pictures, drawn by OpenROAD from the placed DEFs
picture: build/pictures/btu_tile.png build/pictures/btu_top.png

build/pictures/btu_tile.png: $(TILE)/layout/place.def scripts/picture.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ MACRO_LEFS="" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

build/pictures/btu_top.png: $(TOP)/layout/place.def scripts/picture.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl
