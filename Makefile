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
# The scratch file has the shell's number in its name, so that steps which run side by side
# can stamp the same stage.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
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
	  ( if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then echo 0 > build/ci/$$step.rc; \
	    else echo $$? > build/ci/$$step.rc; fi ) & \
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
# Steps run in four phases: the tile's layout and the shared simulation models; the tile's
# sign-off beside the top's layout and views; the top's sign-off beside the hand-off
# package and the project's checks; and last the drop sum, which reads both sign-off runs.
# The top's sign-off comes after the tile's, because its levels check reads the tile's
# verdict. Inside a phase each lane (the letter) runs beside the others, its steps one
# after another, each with its log under build/release. Every step runs, failed or not,
# and the last line counts them. SIGNOFF_ARGS=--record records both runs in
# runs/signoff.csv. The checks take CHECK_THREADS each; the layout steps keep THREADS, so
# the layouts equal those of a step-by-step build.
SIGNOFF_ARGS ?=
CHECK_THREADS ?= 3
SIGNOFF_CHECKS ?= check-reset check-reset-gates check-scan-tile check-scan-top check-slvt \
  check-floorplan check-tile-resolution check-result-ceiling check-virus-ratio check-virus-sram check-virus-channels \
  check-flat-timing
RELEASE := build/release
SIGNOFF_STEPS := 1a:build-tile 2a:signoff-tile-run 2b:build-top 3a:signoff-top-run 3b:handoff \
  3b:check-virus-ratio 3b:check-virus-sram 3b:check-virus-channels 3c:check-flat-timing \
  $(foreach check,$(filter-out check-virus-ratio check-virus-sram check-virus-channels check-flat-timing,$(SIGNOFF_CHECKS)),3c:$(check)) \
  4a:check-ir-sum
.PHONY: signoff signoff-tile signoff-top signoff-tile-run signoff-top-run build-tile build-top
build-tile: finish-tile views-tile signoff/btu_tile.power.toml check-cells
build-top: finish-top gds-top views-top

signoff-tile-run:
	signoff run signoff/btu_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/btu_tile

signoff-top-run:
	signoff run signoff/btu_top.toml -j $(THREADS) -D tileviews=$(TILE_VIEW_DIR) $(SIGNOFF_ARGS) --out build/signoff/btu_top

signoff-tile: build-tile
	$(MAKE) --no-print-directory signoff-tile-run

signoff-top: signoff-tile build-top
	$(MAKE) --no-print-directory signoff-top-run

signoff:
	@rm -rf $(RELEASE); mkdir -p $(RELEASE); \
	for phase in 1 2 3 4; do \
	  lanes=$$(for entry in $(SIGNOFF_STEPS); do lane=$${entry%%:*}; \
	    if [ "$${lane%?}" = $$phase ]; then echo $$lane; fi; done | sort -u); \
	  echo "== phase $$phase, lanes" $$lanes; \
	  for lane in $$lanes; do \
	    ( for entry in $(SIGNOFF_STEPS); do \
	        [ "$${entry%%:*}" = $$lane ] || continue; step=$${entry#*:}; \
	        case $$step in check-*) threads=$(CHECK_THREADS);; *) threads=$(THREADS);; esac; \
	        echo "== $$step started $$(date -u +%H:%M:%S)"; \
	        if $(MAKE) --no-print-directory THREADS=$$threads $$step > $(RELEASE)/$$step.log 2>&1; \
	        then echo 0 > $(RELEASE)/$$step.rc; else echo $$? > $(RELEASE)/$$step.rc; fi; \
	        echo "== $$step ended $$(date -u +%H:%M:%S)"; \
	      done ) & \
	  done; \
	  wait; \
	done; \
	passed=0; failed=0; \
	for entry in $(SIGNOFF_STEPS); do \
	  step=$${entry#*:}; \
	  if [ "$$(cat $(RELEASE)/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step failed"; tail -n 20 $(RELEASE)/$$step.log; fi; \
	done; \
	grep -h '^SIGNOFF' $(RELEASE)/signoff-tile-run.log $(RELEASE)/signoff-top-run.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
