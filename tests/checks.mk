CHECKS := build/checks
CHECK_TILE_SYNTH ?= build/btu_tile/synth/btu_tile.v
CHECK_TOP_SYNTH ?= build/btu_top/synth/btu_top.v
CHECK_TILE_LAYOUT ?= build/btu_tile/layout/final
CHECK_TOP_LAYOUT ?= build/btu_top/layout/final
CHECK_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := sim/btu_sram_fault_pkg.sv sim/fakeram7_64x256.sv

.PHONY: check-reset check-reset-gates check-scan-tile check-scan-top check-slvt check-tile-resolution \
  check-result-ceiling

# cell models
# The kit models RVT cells only. LVT and SLVT cells get renamed copies, without the
# primitives that the RVT files already define.
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_SOURCES := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_COPIES := $(foreach flavour,LVT SLVT,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS)/cells/$(flavour)/%,$(CELL_SOURCES)))
CELL_MODELS := $(CELL_SOURCES) $(CELL_COPIES)
CELL_LIBRARIES = $(foreach model,$(CELL_MODELS),$(SIM_LIBRARY) $(model))

# the simulation models that the checks share, built once before they run side by side
.PHONY: check-cells
check-cells: $(CELL_COPIES)

$(CHECKS)/cells/LVT/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $< | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(CHECKS)/cells/SLVT/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $< | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

# four-state reset
check-reset: $(CHECK_DESIGN_FILES) $(SRAM_MODELS) tests/reset/btu_reset_tb.sv $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(SIM) $(SIM_OPTIONS) $(CHECK_DESIGN_FILES) $(SIM_FILES) tests/reset/files.f $(CELL_LIBRARIES) \
	  $(SIM_TOP) btu_reset_tb 2>&1 | tee $(CHECKS)/reset/rtl.log
	grep -q '^reset check PASS' $(CHECKS)/reset/rtl.log

check-reset-gates: $(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH) $(SRAM_MODELS) tests/reset/btu_reset_tb.sv $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(SIM) $(SIM_OPTIONS) $(SIM_GATES) $(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH) $(SIM_FILES) tests/reset/files.f \
	  $(CELL_LIBRARIES) $(SIM_TOP) btu_reset_tb 2>&1 | tee $(CHECKS)/reset/gates.log
	grep -q '^reset check PASS' $(CHECKS)/reset/gates.log

# tile resolution on the known straddles
# The bench's precision run on the nodes that the tile straddles against the interface's
# resolution rule, those with a wide spread of axis steps. It fails until the tile
# resolves them, and stands in signoff/pending until then.
check-tile-resolution: $(CHECK_DESIGN_FILES) $(SRAM_MODELS) tb/btu_ref_pkg.sv tb/btu_stimulus_pkg.sv tb/btu_tb.sv \
    tests/cases/precision_misses.hex $(CELL_MODELS)
	@mkdir -p $(CHECKS)/resolution
	$(SIM) $(SIM_OPTIONS) $(CHECK_DESIGN_FILES) $(SRAM_MODELS) tb/btu_ref_pkg.sv tb/btu_stimulus_pkg.sv tb/btu_tb.sv \
	  $(CELL_LIBRARIES) $(SIM_TOP) btu_tb +test=precision +precision_vectors=tests/cases/precision_misses.hex \
	  +period_ns=0.9434 2>&1 | tee $(CHECKS)/resolution/rtl.log
	grep -q '^BENCH PASS' $(CHECKS)/resolution/rtl.log

# node rate with re-test results at their ceiling
# One column at full node rate, tile k+4 sending one straddling child every six
# cycles. It fails when node0_ready drops with a node offered, or when the run did
# not reach that rate.
CEILING_OPTIONS ?=

check-result-ceiling: $(CHECK_DESIGN_FILES) $(SRAM_MODELS) tb/btu_ref_pkg.sv tb/btu_stimulus_pkg.sv \
    tests/ceiling/btu_ceiling_tb.sv tests/ceiling/files.f $(CELL_MODELS)
	@mkdir -p $(CHECKS)/ceiling
	$(SIM) $(SIM_OPTIONS) $(CHECK_DESIGN_FILES) $(SIM_FILES) tests/ceiling/files.f $(CELL_LIBRARIES) \
	  $(SIM_TOP) btu_ceiling_tb $(CEILING_OPTIONS) 2>&1 | tee $(CHECKS)/ceiling/rtl.log
	grep -q '^ceiling check PASS' $(CHECKS)/ceiling/rtl.log

# scan shift through every chain
# Chains are traced in the final netlist, and the testbench written from the trace
# shifts a pseudo-random stream through each and compares what comes out. The shift
# runs even when a chain breaks a length rule, and the target then still fails.
check-scan-tile: $(CHECK_TILE_LAYOUT).odb tests/scan/scan_chains.py $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan/tile
	rm -f $(CHECKS)/scan/tile/btu_scan_tb.sv
	status=0; \
	python3 tests/scan/scan_chains.py $(CHECK_TILE_LAYOUT).v --top btu_tile --clock clk \
	  --set scan_en=1 --set rst_n=1 --max-length 2000 --testbench $(CHECKS)/scan/tile/btu_scan_tb.sv || status=1; \
	$(SIM) $(SIM_OPTIONS) $(SIM_GATES) $(CHECK_TILE_LAYOUT).v $(CELL_LIBRARIES) \
	  $(CHECKS)/scan/tile/btu_scan_tb.sv $(SIM_TOP) btu_scan_tb 2>&1 | tee $(CHECKS)/scan/tile/sim.log || status=1; \
	grep -q '^scan check PASS' $(CHECKS)/scan/tile/sim.log || status=1; \
	exit $$status

# The TAP stays in reset and test_mode holds the reset synchronizers transparent.
check-scan-top: $(CHECK_TOP_LAYOUT).odb $(CHECK_TILE_LAYOUT).odb $(SRAM_MODELS) tests/scan/scan_chains.py $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan/top
	rm -f $(CHECKS)/scan/top/btu_scan_tb.sv
	status=0; \
	python3 tests/scan/scan_chains.py $(CHECK_TOP_LAYOUT).v $(CHECK_TILE_LAYOUT).v --top btu_top \
	  --clock gclk --clock fill_clk --set scan_en=1 --set test_mode=1 --set rst_n=1 --set fill_rst_n=1 \
	  --max-length 2000 --testbench $(CHECKS)/scan/top/btu_scan_tb.sv || status=1; \
	$(SIM) $(SIM_OPTIONS) $(SIM_GATES) $(CHECK_TOP_LAYOUT).v $(CHECK_TILE_LAYOUT).v $(SRAM_MODELS) $(CELL_LIBRARIES) \
	  $(CHECKS)/scan/top/btu_scan_tb.sv $(SIM_TOP) btu_scan_tb 2>&1 | tee $(CHECKS)/scan/top/sim.log || status=1; \
	grep -q '^scan check PASS' $(CHECKS)/scan/top/sim.log || status=1; \
	exit $$status

# SLVT share of the tile, of the top's own cells and of the whole block
check-slvt: $(CHECK_TILE_LAYOUT).odb $(CHECK_TOP_LAYOUT).odb scripts/slvt_share.py
	status=0; \
	python3 scripts/slvt_share.py $(CHECK_TILE_LAYOUT).v --top btu_tile || status=1; \
	python3 scripts/slvt_share.py $(CHECK_TOP_LAYOUT).v --top btu_top || status=1; \
	python3 scripts/slvt_share.py $(CHECK_TOP_LAYOUT).v $(CHECK_TILE_LAYOUT).v --top btu_top || status=1; \
	exit $$status
