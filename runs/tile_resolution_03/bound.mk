BOUND := build/runs/tile_resolution_03
BOUND_VECTORS ?= sweep
BOUND_PLANE_BITS ?= 12
BOUND_SOURCES := $(CHECK_DESIGN_FILES) $(SRAM_MODELS) tb/btu_ref_pkg.sv tb/btu_stimulus_pkg.sv $(BOUND)/btu_tb.sv \
  runs/tile_resolution_03/bound_monitor.sv

.PHONY: bound-sweep

# The bench stops at its tenth failure. A copy without that stop reads every result of a
# case file in which the tile straddles clear children.
$(BOUND)/btu_tb.sv: tb/btu_tb.sv
	@mkdir -p $(@D)
	sed 's/if (errors >= 10) begin/if (errors >= 1000000) begin/' $< > $@
	grep -q 'errors >= 1000000' $@

# the bench's precision run on vectors written by bound_sweep.py, every tile at one width
bound-sweep: $(BOUND_SOURCES) $(BOUND)/$(BOUND_VECTORS).hex $(CELL_MODELS)
	$(SIM) $(SIM_OPTIONS) $(SIM_PARAMETER) PLANE_BITS=$(BOUND_PLANE_BITS) $(BOUND_SOURCES) $(CELL_LIBRARIES) \
	  $(SIM_TOP) btu_tb $(SIM_TOP) bound_monitor +test=precision +precision_vectors=$(BOUND)/$(BOUND_VECTORS).hex \
	  +period_ns=0.9434 2>&1 | tee $(BOUND)/$(BOUND_VECTORS)_$(BOUND_PLANE_BITS).log
