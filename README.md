# Denbigh-BTU

Denbigh-BTU is the reduced-precision ray-box test unit of a GPU ray-tracing core. Traversal
loads rays into it and sends it four-wide quantized BVH nodes, and the unit answers each node
with a hit mask and entry distances for its four children. Eight hardened tiles test two
children a cycle each with outward and inward rounding, so 16 box tests a cycle. The top
dispatches nodes, mirrors the tiles' rays in one 64x256 SRAM, queues straddling children in
a second, re-tests them in binary32 and merges the verdicts back into the result stream. The
block is built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C.

![Routed btu_top: eight tiles in two rows around the spine, the two SRAMs at its centre](doc/images/btu_top.png)

## Status

The design is not signed off as a whole. The tile `btu_tile` is signed off (SIGNOFF PASS);
the top `btu_top` is not. Both levels are taken to GDS by `make`, and each has been through
a whole sign-off run in every mode and corner (`func` and `shift` at the tile, `func`,
`shift` and `mbist` at the top; SS, TT and FF). The open items stand in `signoff/pending`,
one row each with its figure, and in the table below. The RTL is frozen at commit 0027e76;
a later RTL change needs a reason from a report, a review or a failing test.

Sign-off verdicts, with the testbench of commit 8d00de7: `btu_tile` SIGNOFF PASS (26 checks
passed, on the tile layout that every commit since e0bebb0 builds); `btu_top` SIGNOFF OPEN
(26 passed, open: clocks, electrical and goals, on the layout that the flow of e4653e4
builds, with its clock and hold ECO stage).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| clock `gclk` at SS, tile | 943.4 ps, setup and hold met | setup +24.7 ps at SS, hold +5.9 ps at FF | sign-off `btu_tile` | met |
| clock `gclk` at SS, top | 943.4 ps, setup and hold met | setup +10.1 ps, hold +14.0 ps, every mode and corner | sign-off `btu_top` | met |
| sustained rate | 16 box tests a cycle | 15.979 | bench `+test=sustained` in both sign-off runs | open |
| node latency | at most 17 cycles | 17 | bench `+test=latency` | met |
| tile utilization | 58% | 58.0% placed, 61.5% routed | `make check-floorplan`; sign-off `btu_tile` | met at placement |
| top channels | at most 10 um | 4.32 um | `make check-floorplan` | met |
| SLVT share | at most 35% of cells | 25.2% of the tile's logic cells, 23.1% of the whole block's (14.0% with taps and fillers) | `make check-slvt` | met |
| `gclk` skew, both levels | within 100 ps | 106.0 ps at SS on the falling edge, 100.0 ps on the rising edge, 78.0 ps at FF, nominal insertion delays; setup +18.3 ps, hold +30.4 ps at SS and +5.9 ps at FF between registers | `make check-flat-timing` | open |
| static IR drop, each tile instance | at most 3% at 1.25 x virus power | worst 2.50% (`u_tile_2`, VDD), north tiles 2.5%, south 1.8 to 2.1% | `make check-ir-sum` on both sign-off runs | met |
| IR drop, top's share | 1.8% at virus power | 1.65% (10.4 mV) with 156 mW | sign-off `btu_top` | met |
| IR drop, tile's share | 0.6% at virus power | 0.35% (2.2 mV) | sign-off `btu_tile` | met |
| virus power | at least 1.3 x sustained | 1.207 (213.8 against 177.0 mW, routed) | `make check-virus-ratio` | open |
| cells, tile | 27,000 estimated | 50,870 after synthesis | synthesis | over the estimate |
| cells, top | 18,000 estimated | 33,738 after synthesis, 439,207 logic cells over both levels after layout | synthesis; sign-off `btu_top` | over the estimate |
| coverage | 90% of lines and branches | tile 99.2% / 98.9%, top 99.3% / 99.2% | sign-off coverage, and CI | met |
| mutants, tile | 85% | 86.7% (26 of 30), control 90% | sign-off `btu_tile` | met |
| mutants, top | 26 of 30 | 28 of 30 (93.3%) | sign-off `btu_top` | met |
| port skew, top | at most 47.2 ps | 54.1 ps at SS and 48.0 ps at TT on one of 3,440 port registers | sign-off `btu_top` | open |
| slew, top | at most 0.32 ns | 0.399 ns at SS on 29 pins of ray and node input nets; TT and FF pass | sign-off `btu_top` | open |
| DRC and LVS | clean | 0 violations, LVS passed, both levels | both sign-off runs | met |
| scan shift | every chain | tile 6 chains, top 48 and the fill chain | `make check-scan-tile`, `check-scan-top` | met |
| tile resolution | no clear hit or miss of a near ray straddles | nodes with a wide spread of axis steps straddle; nearly axis-parallel rays are resolved | `make check-tile-resolution` | open |
| four-state reset | no control output unknown | 390 checks, RTL and netlists | `make check-reset`, `check-reset-gates` | met |

All figures come from commit 8d00de7 and the layouts named above. The tile's size, die 120.528 x 120.960 um
inside a top of 503.712 x 316.440 um, follows from its cell count at the specification's
58%; the tile grew past the estimate at the first synthesis, and the outline was derived
from it. The whole block holds about 439,000 logic cells after layout, against the
requirements' 234,000. The virus ratio is taken on the routed netlists with their parasitics and
clock trees, and each SRAM counts as the specification's 3 mW. The SRAM's timing rests on
its typical view with derates, so those figures are estimates. Figures of the layout
tool's own reports are in `runs/runs.csv`, with a record of each run that decided
something under `runs/`; excerpts of the sign-off reports are in
`runs/signoff_excerpts.rst`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog: `tile/` (hardened tile), `top/`, `common/` (SRAM, clock-gate and synchronizer wrappers), `test/` (TAP, memory test) |
| `sim/` | simulation model of the SRAM macro and its fault-injection package |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, straddle-rate sweep, replay protocol models |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | layout scripts, one per stage, and their make fragments |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tests/` | the project's own checks and the inputs it writes (`tests/cases/`) |
| `scripts/` | floorplan check, pictures, feed points, power, IR and flat-timing scripts |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, unit and flow manuals, hand-off list and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus OpenROAD (pictures), Verilator, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. It runs the function checks of both levels
(lock, design, bench and coverage, and the top's mutants), the tile's flow through placement, the
equivalence proof of the placed tile netlist against the RTL, early sign-off of both levels
on the placed databases and the floorplan check, and prints a closing `N passed, N failed`
line. Coverage runs in the tile's function step and in the top's mutant step.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO stages of both
included, and runs the sign-off command on both levels with the project's own checks.
`make handoff` builds and collects the hand-off package of both levels (database, GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner and SDC for each mode) under
`build/handoff/`, as doc/handoff.rst lists; doc/integration.rst gives what chip
integration needs beyond it. `make views` copies the LEF and Liberty views of both levels
into `views/`. `make model` runs the replay protocol models, outside CI.
