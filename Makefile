SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/common/platform.mk
export TECH_LEF PLATFORM_DIR THREADS
export CELL_LEFS := $(CELL_LEFS)
export DONT_USE := $(DONT_USE)

# content stamps
# A stage reruns when the content of its scripts and sources changes, not when a
# checkout merely touches them. A stamp is rewritten only if its hashes differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

TILE := build/btu_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/btu_tile.json"))["files"]))')
TILE_SDC := $(wildcard constraints/btu_tile_*.sdc)
FLOW_COMMON := flow/common/technology.tcl flow/common/libraries.tcl flow/common/constraints.tcl

.PHONY: synth-tile floorplan-tile pdn-tile place-tile abstract-tile eqcheck-tile early-tile

# tile synthesis
synth-tile: $(TILE)/synth/btu_tile.v

$(TILE)/synth/inputs.sha: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/platform.mk tools/tools.mk FORCE
	$(stamp)

$(TILE)/synth/btu_tile.v: $(TILE)/synth/inputs.sha
	printf '%s\n' $(TILE_RTL) > $(@D)/files.txt
	LIB_FILES="$(LIB_SS)" $(SYNTH) $(SYNTH_SCRIPT) top=btu_tile files=$(@D)/files.txt \
	  sdc=constraints/btu_tile_func.sdc out=$(@D) 2>&1 | tee $(@D)/synth.log

# tile layout
floorplan-tile: $(TILE)/layout/floorplan.odb
pdn-tile: $(TILE)/layout/pdn.odb
place-tile: $(TILE)/layout/place.odb

$(TILE)/layout/floorplan.sha: flow/tile/floorplan.tcl flow/common/scan_swap.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/layout/floorplan.odb: $(TILE)/synth/btu_tile.v $(TILE)/layout/floorplan.sha
	BUILD=$(@D) NETLIST=$< SDC=constraints/btu_tile_func.sdc LIB_FILES="$(LIB_SS)" \
	  $(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TILE)/layout/pdn.sha: flow/tile/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TILE)/layout/pdn.odb: $(TILE)/layout/floorplan.odb $(TILE)/layout/pdn.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_func.sdc LIB_FILES="$(LIB_SS)" \
	  $(PNR) flow/tile/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(TILE)/layout/place.sha: flow/tile/place.tcl flow/common/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TILE)/layout/place.odb: $(TILE)/layout/pdn.odb $(TILE)/layout/place.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_func.sdc LIB_FILES="$(LIB_SS)" \
	  $(PNR) flow/tile/place.tcl 2>&1 | tee $(@D)/place.log

$(TILE)/layout/place.def $(TILE)/layout/place.v: $(TILE)/layout/place.odb

# tile views for the top, one corner a session
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/abstract/btu_tile_$(corner).lib)
abstract-tile: $(TILE_VIEWS) $(TILE)/abstract/btu_tile.lef

$(TILE)/abstract/inputs.sha: flow/tile/abstract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(TILE)/abstract/btu_tile_%.lib: $(TILE)/layout/place.odb $(TILE)/abstract/inputs.sha
	BUILD=$(@D) PREVIOUS=$< SDC=constraints/btu_tile_views.sdc CORNER=$* LIB_FILES="$(LIB_$*)" \
	  $(PNR) flow/tile/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(TILE)/abstract/btu_tile.lef: $(TILE)/abstract/btu_tile_SS.lib

# equivalence of the placed netlist with the RTL
eqcheck-tile: $(TILE)/eqcheck/report.json

$(TILE)/eqcheck/report.json: $(TILE)/layout/place.odb tools/equiv.sh
	LIB_FILES="$(LIB_SS)" $(EQUIV) btu_tile $(TILE)/synth/files.txt $(TILE)/layout/place.v \
	  $(TILE)/synth/stages $(TILE)/eqcheck 2>&1 | tee $(TILE)/eqcheck.log

# sign-off before routing
early-tile: $(TILE)/layout/place.def
	signoff run signoff/btu_tile.toml -j $(THREADS) --early $< --out build/signoff/btu_tile.early

# sign-off of sources, bench and coverage, any level
function-%: FORCE
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/$*.function

# function checks with the mutants, which repeat the bench on 50 drawn faults
mutants-%: FORCE
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.mutants

-include flow/tile_backend.mk
-include flow/top.mk
-include model/model.mk
include tests/checks.mk
include tests/power.mk

# continuous integration
# Every step runs, failed or not, and the last line counts them. The sign-off runs on
# sources alone share no build products with the flow, so they run beside it. The tile
# stops at placement here, so the top is placed on the placed tile's views.
CI_SOURCE_STEPS ?= function-btu_tile mutants-btu_top
CI_FLOW_STEPS ?= place-tile eqcheck-tile early-tile early-top check-floorplan
.PHONY: ci
ci:
	@mkdir -p build/ci
	@for step in $(CI_SOURCE_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; echo $$? > build/ci/$$step.rc ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory TILE_VIEW_DIR=$(TILE)/abstract $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_SOURCE_STEPS); do \
	  echo "== $$step"; cat build/ci/$$step.log; \
	  if [ "$$(cat build/ci/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# full sign-off, from a clean checkout to GDS at both levels, with the hand-off package
# The tile runs first, because the top's levels check reads the tile's verdict.
SIGNOFF_CHECKS ?= check-reset check-reset-gates check-scan-tile check-scan-top check-slvt \
  check-floorplan check-virus-ratio check-ir-sum check-flat-timing check-tile-resolution \
  check-result-ceiling
.PHONY: signoff signoff-tile signoff-top
signoff-tile: finish-tile views-tile signoff/btu_tile.power.toml
	signoff run signoff/btu_tile.toml -j $(THREADS) --out build/signoff/btu_tile

signoff-top: signoff-tile finish-top gds-top
	signoff run signoff/btu_top.toml -j $(THREADS) -D tileviews=$(TILE_VIEW_DIR) --out build/signoff/btu_top

signoff:
	@passed=0; failed=0; \
	for step in signoff-tile signoff-top handoff $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
