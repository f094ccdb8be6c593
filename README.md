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

Both levels are signed off: the tile `btu_tile` and the top `btu_top` each reach SIGNOFF
PASS in a whole sign-off run of Release 1.4 below, in every mode (`func` and `shift` at
the tile, `func`, `shift` and `mbist` at the top) and corner (SS, TT, FF). Both levels are
taken to GDS by `make`, each with a scripted ECO stage on its routed database. Of the
project's own checks, one fails: the tile resolution check, on its plane-rounding nodes,
which stays open in `signoff/pending` with its figure and cause after three measured
attempts. The aims beyond the specification's limits are met: the top's port registers
within 42 ps of their mean (33.6 ps), the tile's setup of +24.7 ps held before the RTL
change 30539f9 (+31.8 ps), and the 90 ps `gclk` spread over both levels (90.0 ps at SS, with
no margin to the report's 0.1 ps).

The RTL was frozen at commit 0027e76. Five changes followed, each for a failing check or
goal: dc3d467 (ray loads applied at dispatch and the column's tiles served in turn after a
re-test, for the sustained-rate goal), 30539f9 (the tile keeps nearly axis-parallel rays
whose entry lies far away, for the tile resolution check), 23074d2 (a design assertion
taken out that failed gate-level runs from an all-ones start; the netlist is unchanged),
205b8af (each tile's result buffer in the top's result merge holds four entries in
place of three, for the failing result ceiling check, design review T3; the tile is
unchanged) and 98ecf1c (the tile sums its entry bound with twelve fraction bits below the
distance grid, so its entry code is the exact sum rounded once as the design plan says,
for the tile resolution check; the top is unchanged). The function checks and the
equivalence proofs ran again after them in the sign-off runs, and the replay protocol
models after the first and the fourth.

All figures below come from the release run of commit 5d61047 (Release 1.4). `btu_tile`
SIGNOFF PASS, 28 checks passed; `btu_top` SIGNOFF PASS, 30 checks passed.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| clock `gclk` at SS, tile | 943.4 ps, setup and hold met | setup +31.8 ps at SS, hold +6.7 ps at FF | sign-off `btu_tile` | met |
| clock `gclk` at SS, top | 943.4 ps, setup and hold met | setup +38.3 ps at SS, hold +19.6 ps at FF, every mode and corner | sign-off `btu_top` | met |
| sustained rate | 16 box tests a cycle | 16 on traversal traffic | bench `+test=sustained` in both sign-off runs | met |
| node latency | at most 17 cycles | 17 | bench `+test=latency` | met |
| result channel at the re-test ceiling | a re-test result never stops a tile | no node slot lost (bursts of 6 to 200 straddling nodes) | `make check-result-ceiling` | met |
| tile utilization | 58% | 58.6% placed, 62.3% routed, in the frozen outline | `make check-floorplan`; sign-off `btu_tile` | met at placement (0.6 points over) |
| outlines | tile at most 14,600 um2, block at most 159,500 um2 | 120.528 x 120.960 um (14,579 um2), 503.712 x 316.440 um (159,395 um2) | sign-off `goals` | met |
| top channels | at most 10 um | 4.32 um | `make check-floorplan` | met |
| SLVT share | at most 35% of cells | 24.2% of the tile's cells, 11.7% of the whole block's (21.9% of its logic cells) | `make check-slvt` | met |
| `gclk` skew, both levels | within 100 ps | 90.0 ps at SS (falling edge; rising 67.3 ps), 54.7 ps at FF, nominal insertion delays; setup +24.7 ps, hold +31.0 ps at SS and +7.0 ps at FF between registers | `make check-flat-timing` | met (at the 90 ps aimed at) |
| port skew, top | at most 47.2 ps | 33.6 ps at SS, 29.6 ps at TT, 27.1 ps at FF, of 3,441 port registers | sign-off `btu_top` | met (also the 42 ps aimed at) |
| clock slew, top | at most 60 ps at TT | 26.6 ps | sign-off `btu_top` | met |
| static IR drop, each tile instance | at most 3% at 1.25 x virus power | worst 2.43% (`u_tile_3`, VDD) | `make check-ir-sum` on both sign-off runs | met |
| IR drop, top's share | 1.8% at virus power | 1.58% (9.95 mV, VDD at `u_tile_3`; VSS 1.57% at `u_tile_0`) with 231.5 mW | sign-off `btu_top` | met |
| IR drop, tile's share | 0.6% at virus power | 0.36% (2.3 mV, at the buffers by the pin edge) with 21.8 mW | sign-off `btu_tile` | met |
| virus power | at least 1.3 x sustained | 1.418 (248.8 against 175.3 mW at SS, routed netlists with parasitics and clock trees; stress 178.8 mW) | `make check-virus-ratio` | met |
| slew, top | at most 0.32 ns | worst 0.284 ns at SS on every pin, every mode and corner; the north input nets are driven from a buffer below each pin | sign-off `btu_top` | met |
| cells, tile | 27,000 estimated | 51,215 after synthesis | synthesis | over the estimate |
| cells, top | 18,000 estimated | 35,748 after synthesis | synthesis | over the estimate |
| coverage | 90% of lines and branches | tile 100% / 99.6%, top 99.7% / 99.5% | sign-off coverage, and CI | met |
| mutants, tile | 85% | 86.7% (26 of 30), control 100% | sign-off `btu_tile` | met |
| mutants, top | 85% | 96.7% (29 of 30), control 95% | sign-off `btu_top` | met |
| DRC and LVS | clean | 0 violations, LVS passed, both levels | both sign-off runs | met |
| scan shift | every chain | tile 6 chains, top 48 and the fill chain | `make check-scan-tile`, `check-scan-top` | met |
| tile resolution | no clear hit or miss of a near ray straddles | nodes with a wide spread of axis steps straddle, nearly axis-parallel near rays among them; every entry code matches the model's; three fixes that resolve the straddles place the tile at 61.5 to 62.8% | `make check-tile-resolution` | open |
| four-state reset | no control output unknown | 390 checks, RTL and netlists | `make check-reset`, `check-reset-gates` | met |

The outlines are frozen: the tile at 120.528 x 120.960 um, sized at the first synthesis for
the specification's 58%, inside a top of 503.712 x 316.440 um. The whole block holds about
444,000 logic cells after synthesis, against the requirements' 234,000. The virus ratio is
taken on the routed netlists with their parasitics and clock trees, and each SRAM counts as
the specification's 3 mW. The SRAM's timing rests on its typical view with derates, so
those figures are estimates. Figures of the layout tool's own reports are in
`runs/runs.csv`, with a record of each run that decided something under `runs/`, where
Sign-off excerpts holds lines of the sign-off reports.

## Release 1.4

Release 1.4 is commit 5d61047, built from a clean checkout with `make signoff THREADS=7
SIGNOFF_ARGS=--record` (both levels to GDS, both sign-off runs, the hand-off package and the
project's checks) and recorded in Releases with the package's checksums; the package's
files are listed in Hand-off package, and Chip integration notes holds what chip
integration needs beyond it (all three under `doc/`). `signoff run --release` was not run,
so the release bars were not checked. The tile is that of Release 1.3, rebuilt bit for
bit.

Since Release 1.3 (commit d99dfe8), the top's tree stage holds every clock gate in place
while the tree is built (run record Top back end 14). The tree builder had moved three
clock gate copies of the node columns 120 to 160 um from their registers, and the branch
behind one of them ran 224 um on one net, so that its port registers came 44 ps after the
mean. The port registers' spread fell from 44.6 to 33.6 ps at SS and the clock slew at the
registers from 72.5 to 50.6 ps at SS by the flow. The ECO repeats its repair round on
the routed wires up to three more times while setup, hold or slew misses its bound, and
repairs slew with 18% of the limit in hand, since sign-off read a north-band net 15% slower
than the flow. The case files also hold the directed negative-`t0` nodes of commit 6dd03a9,
on which the top's former surviving mutant now fails.

Closed in this release: both levels' timing in every mode and corner, slew, capacitance
and fanout, the sustained rate, the result channel at the re-test ceiling, port skew and
its 42 ps aim, clock slew, the flat `gclk` spread and its 90 ps aim, the tile's setup aim,
drop at both levels and summed per instance, the virus power ratio, DRC, LVS, coverage,
mutants, scan, reset, SLVT share and floorplan.

Open, in `signoff/pending` with its figure and cause:

- Tile resolution (`tile_resolution`): nodes where the exponents of `|s * r|` of two axes
  with products differ by 6 or more straddle clear hits and misses. Three fixes that round
  every plane bound to the node step
  resolve them and keep the sustained rate and the latency, but add 400 to 530 um2 and
  place the tile at 61.5 to 62.8% of its frozen outline against the specification's 58%
  (run record Tile resolution 01). The straddles cost 0 to 0.37% of children on camera-ray
  workloads. The 16 nodes on which the entry code was one step low now match the model.

Weaknesses, listed and not closed:

- Nothing analyses crosstalk. The top's repairs no longer cure nets over the tiles against
  switching neighbours, and neither the specification's limits nor sign-off time a net
  with its neighbours switching (design review T7).
- The flat `gclk` spread is 90.0 ps at SS, on the falling edge, 8.5 ps more than in
  Release 1.3. One leaf size step moves a tile by about 17 ps, so the ECO left `u_tile_3`
  and `u_tile_7` about 8 ps after its target, and the repair rounds moved them about 5 ps
  later again. Two attempts to balance the tiles again after the first repair round made it
  worse (96.3 ps, and a 393 ps slew). After the first round the ECO's timing read the
  tiles 10 to 30 ps after the target, where a fresh timing of the finished layout without
  that pass read them -1 to +14 ps; the cause was not found (Top back end 14).
- The ECO's repair rounds end on a count, not on a proof of convergence: in both attempts
  above the last round left a data pin above 370 ps of slew where the router detoured a
  net of that round. Sign-off's electrical check catches such a pin.
- The top's setup at SS fell from +53.8 to +38.3 ps; the worst path is now a replay
  plane-multiplier path whose full adders the repairs left at RVT, since it met its margin.
- The top's mutants check left one of 30 mutants alive and one of 20 control mutants
  (Testbench, section Surviving mutants).

Releases 1.0 (commit 78b12a0), 1.1 (commit 129d5ee), 1.2 (commit a0e9bde) and 1.3 (commit
d99dfe8) are recorded in Releases as well.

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
| `views/` | the LEF and Liberty views of both levels, generated by the flow and copied by `make views` |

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
included, and runs the sign-off command on both levels with the project's own checks and
the hand-off package, in four phases whose independent steps run side by side (logs under
`build/release/`, a closing `N passed, N failed` line; `SIGNOFF_ARGS=--record` records both
runs in `runs/signoff.csv`). Run it with `THREADS=7`, the thread count of the recorded
layouts.
`make handoff` builds and collects the hand-off package of both levels (database, GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner and SDC for each mode) under
`build/handoff/`, as Hand-off package lists; Chip integration notes gives what chip
integration needs beyond it. `make views` copies the LEF and Liberty views of both levels
into `views/`. `make model` runs the replay protocol models, outside CI.
