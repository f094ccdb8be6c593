POWER := build/power
POWER_TOP_LAYOUT ?= $(TOP)/layout/final
POWER_TILE_LAYOUT ?= $(TILE)/layout/final
POWER_TOP_NETLIST ?= $(POWER)/netlists/btu_top.v
POWER_TILE_NETLIST ?= $(POWER_TILE_LAYOUT).v
POWER_NETLISTS = $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
POWER_TOP_SPEF ?= $(POWER_TOP_LAYOUT).spef
POWER_TILE_SPEF ?= $(POWER_TILE_LAYOUT).spef
POWER_LIBS = $(LIB_SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
POWER_BENCH = tb/btu_ref_pkg.sv tb/btu_stimulus_pkg.sv tb/btu_tb.sv tests/cases/virus_dump.sv
POWER_CANDIDATES := $(shell python3 tests/cases/virus_candidates.py --list)
GCLK_PERIOD_NS := 0.9434
TILE_INSTANCES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7

.PHONY: virus-vectors virus-activity check-virus-ratio check-virus-sram check-virus-channels check-ir-sum \
  check-flat-timing ir-pictures

# routed netlists for simulation, without the filler and tap cells that the top places
# over its whole outline
$(POWER)/netlists/btu_top.v: $(POWER_TOP_LAYOUT).v
	@mkdir -p $(@D)
	grep -Ev '^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $< > $@

# gate-level run of one bench test with a dump
# $(1) test, $(2) plusargs, $(3) output stem, $(4) kind of dump (wsa_vcd or power_vcd)
define power_run
	@mkdir -p $(@D)
	$(SIM) $(SIM_OPTIONS) $(SIM_GATES) $(POWER_NETLISTS) $(SRAM_MODELS) $(CELL_LIBRARIES) $(POWER_BENCH) \
	  $(SIM_TOP) btu_tb $(SIM_TOP) btu_virus_dump +test=$(1) +period_ns=$(GCLK_PERIOD_NS) $(2) \
	  +$(4)=$(3).vcd 2>&1 | tee $(3).sim.log
	grep -q '^BENCH PASS' $(3).sim.log
endef

define weighted_switching
	python3 scripts/virus_wsa.py $(1).vcd $(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) \
	  $(foreach library,$(POWER_LIBS),--liberty $(library)) --top btu_top --scope btu_tb.dut \
	  --clock btu_tb.dut.gclk --window 200 --cycles-out $(1).cycles.csv | tee $(1).wsa.log
	grep -q '^FIGURE wsa_window_start_ns' $(1).wsa.log
endef

# virus vectors
candidate_plusargs = +node_vectors=$(POWER)/candidates/$(1).hex +ray_vectors=$(POWER)/candidates/$(1).rays.hex \
  $(shell python3 tests/cases/virus_candidates.py --plusargs $(1))

# Every candidate runs the bench's virus on the routed netlists, and the one whose worst
# 200-cycle window of weighted switching is highest is written to tests/cases.
$(POWER)/candidates/%.hex $(POWER)/candidates/%.rays.hex: tests/cases/virus_candidates.py
	@mkdir -p $(@D)
	python3 $< $* --out $(POWER)/candidates/$*.hex

$(POWER)/candidates/%.wsa.log: $(POWER)/candidates/%.hex $(POWER)/candidates/%.rays.hex $(POWER_NETLISTS) \
    $(SRAM_MODELS) $(POWER_BENCH) scripts/virus_wsa.py $(CELL_MODELS)
	$(call power_run,virus,$(call candidate_plusargs,$*),$(POWER)/candidates/$*,wsa_vcd)
	$(call weighted_switching,$(POWER)/candidates/$*)
	rm -f $(POWER)/candidates/$*.vcd

virus-vectors: $(foreach candidate,$(POWER_CANDIDATES),$(POWER)/candidates/$(candidate).wsa.log)
	python3 tests/cases/virus_candidates.py --pick $^ --out tests/cases/virus_nodes.hex
	test -s tests/cases/virus_rays.hex

# virus against sustained and stress power
# The virus is judged over the window named in the header of its vectors, and both other
# runs from cycle 400 to 1800, inside the bench's own measurement. The dumps hold every
# cell pin and start at the window, because they are large.
VIRUS_WINDOW = $(shell sed -n 's|^// cycles .*, \([0-9.]*\) to \([0-9.]*\) ns of the virus run$$|\1 \2|p' tests/cases/virus_nodes.hex)
VIRUS_PLUSARGS = +node_vectors=tests/cases/virus_nodes.hex +ray_vectors=tests/cases/virus_rays.hex \
  $(shell sed -n 's|^// plusargs ||p' tests/cases/virus_nodes.hex)
SUSTAINED_WINDOW = $(shell echo "400 * $(GCLK_PERIOD_NS); 1800 * $(GCLK_PERIOD_NS)" | bc)
POWER_WORKLOADS := virus sustained stress

$(POWER)/ratio/virus.sim.log: tests/cases/virus_nodes.hex tests/cases/virus_rays.hex $(POWER_NETLISTS) $(SRAM_MODELS) \
    $(POWER_BENCH) $(CELL_MODELS)
	test -n "$(VIRUS_WINDOW)"
	$(call power_run,virus,$(VIRUS_PLUSARGS) +power_from_ns=$(word 1,$(VIRUS_WINDOW)) +power_to_ns=$(word 2,$(VIRUS_WINDOW)),$(POWER)/ratio/virus,power_vcd)

$(POWER)/ratio/sustained.sim.log $(POWER)/ratio/stress.sim.log: $(POWER)/ratio/%.sim.log: $(POWER_NETLISTS) $(SRAM_MODELS) \
    $(POWER_BENCH) $(CELL_MODELS)
	$(call power_run,$*,+power_from_ns=$(word 1,$(SUSTAINED_WINDOW)) +power_to_ns=$(word 2,$(SUSTAINED_WINDOW)),$(POWER)/ratio/$*,power_vcd)

# Power is taken on the routed netlists with their parasitics and clock trees. Each SRAM
# counts as the specification's 3 mW in every workload, in place of its Liberty power.
check-virus-ratio: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/ratio/$(workload).sim.log) scripts/power_ratio.py \
    scripts/power_ratio.tcl
	python3 scripts/power_ratio.py --workload virus $(POWER)/ratio/virus.vcd $(VIRUS_WINDOW) \
	  --workload sustained $(POWER)/ratio/sustained.vcd $(SUSTAINED_WINDOW) \
	  --workload stress $(POWER)/ratio/stress.vcd $(SUSTAINED_WINDOW) \
	  --netlist $(POWER_TOP_LAYOUT).v --netlist $(POWER_TILE_LAYOUT).v \
	  $(foreach library,$(POWER_LIBS),--liberty $(library)) \
	  --top btu_top --tile-instances $(TILE_INSTANCES) --sdc constraints/btu_top_func.sdc --scope btu_tb/dut \
	  --spef-top $(POWER_TOP_SPEF) --spef-tile $(POWER_TILE_SPEF) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef,--lef $(lef)) \
	  --timer "$(PNR)" --macro fakeram7_64x256 --macro-mw 3 --min-annotated 0.999 --ratio 1.3 --work $(POWER)/ratio | tee $(POWER)/ratio/ratio.log
	grep -q '^power_ratio: PASS' $(POWER)/ratio/ratio.log

# sram accesses over the virus's window: each sram's enable at every rising edge of gclk
check-virus-sram: $(POWER)/ratio/virus.sim.log scripts/sram_access.py
	python3 scripts/sram_access.py $(POWER)/ratio/virus.vcd $(VIRUS_WINDOW) --netlist $(POWER_TOP_NETLIST) \
	  --macro fakeram7_64x256 --scope btu_tb/dut --clock gclk | tee $(POWER)/sram_access.log
	grep -q '^sram_access: PASS' $(POWER)/sram_access.log

# node acceptance over the virus's window: a node on every channel at every rising edge of gclk
check-virus-channels: $(POWER)/ratio/virus.sim.log scripts/channel_accept.py
	test -n "$(VIRUS_WINDOW)"
	python3 scripts/channel_accept.py $(POWER)/ratio/virus.vcd $(VIRUS_WINDOW) --scope btu_tb/dut --clock gclk \
	  --channels 4 --valid 'node{}_valid' --ready 'node{}_ready' | tee $(POWER)/channel_accept.log
	grep -q '^channel_accept: PASS' $(POWER)/channel_accept.log

# the virus's activity over its window for each level: the top with its tiles, and each
# tile instance on its own
virus-activity: $(POWER)/ratio/virus.sim.log scripts/virus_activity.py
	@mkdir -p $(POWER)/activity
	python3 scripts/virus_activity.py $(POWER)/ratio/virus.vcd $(VIRUS_WINDOW) --scope btu_tb/dut \
	  --instances $(TILE_INSTANCES) --out $(POWER)/activity

# drop of each tile instance, top and tile added
# Both sign-off runs take the virus over its window. Each drop is scaled from its run's
# power to 1.25 times the window's power of check-virus-ratio: the top's by the whole
# block, each tile instance's by its own.
IR_TOP_RUN ?= build/signoff/btu_top
IR_TILE_RUN ?= build/signoff/btu_tile
IR_SCALE ?= 1.25
IR_WINDOW_LEVELS ?= $(POWER)/ratio/virus_levels.csv
IR_POWER = --scale $(IR_SCALE) --window-levels $(IR_WINDOW_LEVELS) --top-report $(IR_TOP_RUN)/report.json \
  --tile-report $(IR_TILE_RUN)/report.json

check-ir-sum: scripts/ir_sum.py
	@mkdir -p $(POWER)
	python3 scripts/ir_sum.py --top $(IR_TOP_RUN)/ir --tile $(IR_TILE_RUN)/ir --instances $(TILE_INSTANCES) \
	  --supply 0.63 --limit-pct 3 $(IR_POWER) \
	  --def $(TOP)/layout/final.def --lef $(TILE)/views/btu_tile.lef | tee $(POWER)/ir_sum.log
	grep -q '^ir_sum: PASS' $(POWER)/ir_sum.log

# drop maps of the top and of the worst tile instance, at the same power as the sum above
IR_PICTURES := $(foreach net,VDD VSS,ir_top_$(net).png ir_tile_$(net).png)

ir-pictures: scripts/ir_map.py
	python3 scripts/ir_map.py --top $(IR_TOP_RUN)/ir --tile $(IR_TILE_RUN)/ir --def $(TOP)/layout/final.def \
	  --lef $(TILE)/views/btu_tile.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --instances $(TILE_INSTANCES) \
	  --supply 0.63 $(IR_POWER) --out build/pictures
	cp $(addprefix build/pictures/,$(IR_PICTURES)) doc/images/

# flat timing of both levels, every mode at SS and FF
FLAT_TOP_NETLIST ?= $(TOP)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP)/layout/final.spef
FLAT_TILE_NETLIST ?= $(TILE)/layout/final.v
FLAT_TILE_SPEF ?= $(TILE)/layout/final.spef
FLAT_MODES := func shift mbist

check-flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(POWER)/flat
	status=0; \
	for corner in SS FF; do \
	  libraries="$(LIB_SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib"; \
	  if [ $$corner = FF ]; then libraries="$(LIB_FF) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib"; fi; \
	  for mode in $(FLAT_MODES); do \
	    CORNER=$$corner MODE=$$mode LIB_FILES="$$libraries" SDC=constraints/btu_top_$$mode.sdc \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TILE_SPEF=$(FLAT_TILE_SPEF) TILE_INSTANCES="$(TILE_INSTANCES)" \
	    MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram7_64x256.lef SKEW_LIMIT=100 \
	      $(PNR) scripts/flat_timing.tcl > $(POWER)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^flat timing:' $(POWER)/flat/$${mode}_$$corner.log || true; \
	    grep -q "^flat timing: PASS $$mode $$corner" $(POWER)/flat/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
