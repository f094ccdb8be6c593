TILE_CORNERS = LIB_SLOW="$(LIB_SS)" LIB_FAST="$(LIB_FF)"
TILE_BACKEND_SDC = constraints/btu_tile_func.sdc constraints/btu_tile_drive.sdc constraints/btu_tile_ports.sdc
TILE_VIEWS_SDC = constraints/btu_tile_views.sdc constraints/btu_tile_ports.sdc
TILE_ROUTED = $(TILE)/views
TILE_ROUTED_VIEWS = $(foreach corner,SS TT FF,$(TILE_ROUTED)/btu_tile_$(corner).lib) $(TILE_ROUTED)/btu_tile.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
OPENROAD ?= openroad

.PHONY: cts-tile route-tile eco-tile finish-tile views-tile

cts-tile: $(TILE)/layout/cts.odb
route-tile: $(TILE)/layout/route.odb
eco-tile: $(TILE)/layout/eco.odb
finish-tile: $(TILE)/layout/final.gds $(TILE)/layout/final.png
views-tile: $(TILE_ROUTED_VIEWS)

# clock tree and repair at both corners
$(TILE)/layout/cts.sha: flow/tile/cts.tcl flow/tile/corners.tcl $(FLOW_COMMON) $(TILE_BACKEND_SDC) $(PNR_EFFORT_HOOK) FORCE
	$(stamp)

$(TILE)/layout/cts.odb: $(TILE)/layout/place.odb $(TILE)/layout/cts.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_func.sdc $(TILE_CORNERS) SKEW_OPTION="$(PNR_SKEW_OPTION)" \
	  EFFORT_HOOK="$(PNR_EFFORT_HOOK)" $(PNR) flow/tile/cts.tcl 2>&1 | tee $(@D)/cts.log

# global and detailed routing
$(TILE)/layout/route.sha: flow/tile/route.tcl flow/tile/corners.tcl $(FLOW_COMMON) $(TILE_BACKEND_SDC) FORCE
	$(stamp)

$(TILE)/layout/route.odb: $(TILE)/layout/cts.odb $(TILE)/layout/route.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_func.sdc $(TILE_CORNERS) \
	  $(PNR) flow/tile/route.tcl 2>&1 | tee $(@D)/route.log

# sizing, buffering and hold repair on the routed tile
$(TILE)/layout/eco.sha: flow/tile/eco.tcl flow/tile/corners.tcl $(FLOW_COMMON) $(TILE_BACKEND_SDC) FORCE
	$(stamp)

$(TILE)/layout/eco.odb: $(TILE)/layout/route.odb $(TILE)/layout/eco.sha
	BUILD=$(@D) PREVIOUS=$< SPEF=$(@D)/route.spef SDC=constraints/btu_tile_func.sdc $(TILE_CORNERS) \
	  $(PNR) flow/tile/eco.tcl 2>&1 | tee $(@D)/eco.log

# fill, netlists and parasitics
$(TILE)/layout/final.sha: flow/tile/finish.tcl flow/tile/corners.tcl $(FLOW_COMMON) $(TILE_BACKEND_SDC) FORCE
	$(stamp)

$(TILE)/layout/final.odb: $(TILE)/layout/eco.odb $(TILE)/layout/final.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_func.sdc $(TILE_CORNERS) \
	  $(PNR) flow/tile/finish.tcl 2>&1 | tee $(@D)/finish.log

$(TILE)/layout/final.def $(TILE)/layout/final.spef $(TILE)/layout/final.v $(TILE)/layout/final_pg.v: $(TILE)/layout/final.odb

# GDS, with the library's cells kept as instances
# These depend on the database rather than on the DEF written beside it, since make
# would otherwise compare the DEF's time from before the finish stage ran.
$(TILE)/layout/final.gds: $(TILE)/layout/final.odb flow/tile/stream.py
	$(KLAYOUT) -zz -r flow/tile/stream.py -rd def_file=$(@D)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" 2>&1 | tee $(@D)/stream.log

$(TILE)/layout/final.png: $(TILE)/layout/final.odb scripts/picture.tcl
	DEF=$(@D)/final.def IMAGE=$@ MACRO_LEFS="" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/picture.tcl

# routed views for the top, one corner a session
# They go to a folder of their own, beside the placed views that the top can read
# before the tile is routed.
$(TILE_ROUTED)/inputs.sha: flow/tile/views.tcl flow/common/generated.tcl $(FLOW_COMMON) $(TILE_VIEWS_SDC) FORCE
	$(stamp)

$(TILE_ROUTED)/btu_tile_%.lib: $(TILE)/layout/final.odb $(TILE_ROUTED)/inputs.sha
	BUILD=$(@D) PREVIOUS=$< SPEF=$(TILE)/layout/final.spef SDC=constraints/btu_tile_views.sdc CORNER=$* \
	  LIB_FILES="$(LIB_$*)" $(PNR) flow/tile/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(TILE_ROUTED)/btu_tile.lef: $(TILE_ROUTED)/btu_tile_SS.lib

# tile feed points for sign-off's drop analysis
# The tile is fed only where the top's M6 straps cross its M5 straps.
.PHONY: tile-sources
tile-sources: signoff/btu_tile.power.toml

signoff/btu_tile.power.toml: $(TILE)/layout/final.odb flow/top/pdn.tcl scripts/tile_sources.tcl
	TILE_DB=$< TOP_PDN=flow/top/pdn.tcl SOURCES=$@ $(PNR) scripts/tile_sources.tcl
