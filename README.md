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

Both levels pass their sign-off: the tile `btu_tile` and the top `btu_top` each reach SIGNOFF
PASS in a whole sign-off run of Release 1.6 below, in every mode (`func` and `shift` at
the tile, `func`, `shift` and `mbist` at the top) and corner (SS, TT, FF). Both levels are
taken to GDS by `make`, each with a scripted ECO stage on its routed database. Of the
project's own checks, two fail and stay open in `signoff/pending` with their figures and
causes: the tile resolution check, on its plane-rounding nodes, after three measured
attempts; and the virus's SRAM accesses, since the straddle queue cannot be accessed in
every cycle at replay's ceiling. The block is therefore not signed off as a whole, though
each level's sign-off passes. The flat `gclk` spread over both levels is 93.4 ps at SS
against the specification's 100 ps. The top's port registers lie within 42 ps of their
mean (27.4 ps), and the tile's setup of +24.7 ps held before the RTL change 30539f9 is
kept (+31.8 ps); the 90 ps spread aimed at is missed.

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

All figures below come from the release run of commit 56f8dc5 (Release 1.6). `btu_tile`
SIGNOFF PASS, 28 checks passed; `btu_top` SIGNOFF PASS, 30 checks passed.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| clock `gclk` at SS, tile | 943.4 ps, setup and hold met | setup +31.8 ps at SS, hold +6.7 ps at FF | sign-off `btu_tile` | met |
| clock `gclk` at SS, top | 943.4 ps, setup and hold met | setup +38.9 ps at SS, hold +13.3 ps at FF, every mode and corner; paths into and out of the SRAMs, whose view is typical only, are estimates | sign-off `btu_top` | met |
| sustained rate | 16 box tests a cycle | 16 on traversal traffic | bench `+test=sustained` in both sign-off runs | met |
| node latency | at most 17 cycles | 17 | bench `+test=latency` | met |
| result channel at the re-test ceiling | a re-test result never stops a tile | no node slot lost (bursts of 6 to 200 straddling nodes) | `make check-result-ceiling` | met |
| tile utilization | 58% | 58.6% placed, 62.3% routed, in the frozen outline | `make check-floorplan`; sign-off `btu_tile` | met at placement (0.6 points over) |
| outlines | tile at most 14,600 um2, block at most 159,500 um2 | 120.528 x 120.960 um (14,579 um2), 503.712 x 316.440 um (159,395 um2) | sign-off `goals` | met |
| top channels | at most 10 um | 4.32 um | `make check-floorplan` | met |
| SLVT share | at most 35% of cells | 24.2% of the tile's cells, 11.7% of the whole block's (21.9% of its logic cells) | `make check-slvt` | met |
| `gclk` skew, both levels | within 100 ps | 93.4 ps at SS (falling edge; rising 81.5 ps), 70.3 ps at FF, nominal insertion delays; setup +24.7 ps, hold +31.0 ps at SS and +7.0 ps at FF between registers | `make check-flat-timing` | met |
| port skew, top | at most 47.2 ps | 26.8 ps at SS, 27.4 ps at TT, 26.3 ps at FF, of 3,445 port registers | sign-off `btu_top` | met (also the 42 ps aimed at) |
| clock slew, top | at most 60 ps at TT | 26.1 ps | sign-off `btu_top` | met |
| static IR drop, each tile instance | at most 3% at 1.25 x virus power | worst 2.83% (`u_tile_3`, VDD, 17.83 mV) at 1.25 times each level's window power | `make check-ir-sum` on both sign-off runs | met |
| IR drop, top's share | 1.8% at virus power | 1.74% (11.0 mV, VDD at `u_tile_3`; VSS 1.73% at `u_tile_0`) with 258.2 mW over the virus's window | sign-off `btu_top` | met |
| IR drop, tile's share | 0.6% at virus power | 0.51% (3.22 mV, at the port buffers by the pin edge) with 24.03 mW over the virus's window | sign-off `btu_tile` | met |
| virus power | at least 1.3 x sustained | 1.462 (255.5 against 174.8 mW at SS, routed netlists with parasitics and clock trees; stress 178.3 mW) | `make check-virus-ratio` | met |
| virus activity | every tile busy, replay at its ceiling, fill bus toggling, both SRAMs accessed every cycle | every node channel transfers a node at 200 of 200 edges of the window, with a ray load offered every cycle; replay at 0.167 a cycle, fill bus toggling; ray mirror accessed at 200 of 200 edges, straddle queue at 67 (33.5%) | `make check-virus-channels` and `check-virus-sram`, bench `+test=virus` | open (queue) |
| slew, top | at most 0.32 ns | worst 0.248 ns at SS on every pin, every mode and corner; the north input nets are driven from a buffer below each pin | sign-off `btu_top` | met |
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

Scripts of runs that the flow did not take stay under `runs/`, outside the build and CI,
and apply with `git apply` at these commits: `tile_resolution_01/attempt_*.patch`,
`tile_backend_10/margins.patch` and `top_backend_11/run_f.patch` at 2b69b8d,
`tile_resolution_02/entrycode.patch` at 1baebea, `top_backend_12/gate_sizing.patch` at
6cb6835, `power_02/eco_step_back.patch` at 051b6f0 and `top_backend_15/probe.patch` at
93f8d29. `tile_resolution_03/` runs on the present tree (its record gives the commands).

## Release 1.6

Release 1.6 is commit 56f8dc5, built from a clean checkout with `make signoff THREADS=7
SIGNOFF_ARGS=--record` (both levels to GDS, both sign-off runs, the hand-off package and the
project's checks) and recorded in Releases with the package's checksums; the package's
files are listed in Hand-off package, and Chip integration notes holds what chip
integration needs beyond it (all three under `doc/`). `signoff run --release` was not run,
so the release bars were not checked. The tile is that of Release 1.5, rebuilt bit for
bit.

Since Release 1.5 (commit 051b6f0):

- The top's ECO balances each tile clock pin by trial: of every leaf buffer size on its
  present net and on each tree net within 100 um that drives clock buffers alone, it keeps
  the choice that leaves the tiles closest to the target (run record Top back end 15). The
  leaf of `u_tile_6` moved to a branch 63 um away, and the flat spread fell from 103.7 to
  93.4 ps at SS.
- The virus loads one ray slot, `{0, 1, 1}`, in every cycle, which no node uses, so no
  waiting load holds a node and every node channel transfers a node at every edge of the
  window (`make check-virus-channels`, new). Every tile but `u_tile_4` alternates its nodes
  between its two slots (run record Power 03). The window is 879.336 to 1068.136 ns.
- The straddle queue, pushed for each straddling child and popped for each re-test, is
  accessed at 33.5% of edges at replay's ceiling, which stays open.

Closed in this release: both levels' timing in every mode and corner, slew, capacitance
and fanout, the sustained rate, the result channel at the re-test ceiling, port skew and
its 42 ps aim, clock slew, the tile's setup aim, the flat `gclk` spread, drop at both
levels and summed per instance at the window's power, the virus power ratio and its node
rate, the top's crossings, DRC, LVS, coverage, mutants, scan, reset, SLVT share and
floorplan.

Open, in `signoff/pending` with its figure and cause:

- Tile resolution (`tile_resolution`): nodes where the exponents of `|s * r|` of two axes
  with products differ by 6 or more straddle clear hits and misses. Three fixes that round
  every plane bound to the node step resolve them and keep the sustained rate and the
  latency, but add 400 to 530 um2 and
  place the tile at 61.5 to 62.8% of its frozen outline against the specification's 58%
  (run record Tile resolution 01). The straddles cost 0 to 0.37% of children on camera-ray
  workloads. The 16 nodes on which the entry code was one step low now match the model.
- Virus SRAM accesses (`virus_sram_access`): the specification has the virus access both
  SRAMs in every cycle. The ray mirror is enabled at all 200 rising edges of `gclk` in the
  virus's window, but the straddle queue only at 67 (34 pushes, 33 pops, 33.5%), because
  it is pushed once for each straddling child and popped once for each re-test, and
  replay's ceiling of one re-test every six cycles bounds both (`make check-virus-sram`).

Weaknesses, listed and not closed:

- Nothing analyses crosstalk. The top's repairs no longer cure nets over the tiles against
  switching neighbours, and neither the specification's limits nor sign-off time a net
  with its neighbours switching (design review T7).
- The drops have little margin at the window's power: the top's share 1.74% against
  1.8%, the tile's 0.51% against 0.6%, and the worst instance sum 2.83% against 3%.
  With a ray load in every cycle the tile's worst point is its port buffers by the pin edge.
- The virus loads a slot of `u_tile_4` that no node uses, so that tile tests every node
  against its other slot's ray and draws 22.61 mW in the window against 24.23 to
  24.84 mW for the other instances. On the routed netlists of Release 1.5 its worst window
  of weighted switching was 408,628 toggles a cycle (`make virus-vectors`), against
  417,936 for the vectors of Release 1.5, whose loads held nodes, and its power in the
  window is 255.5 against 259.0 mW (run record Power 03). The vectors were chosen on the
  netlists of Release 1.5, not on those of Release 1.6.
- The ECO's tile balancing leaves `u_tile_0` and `u_tile_4` about 10 ps after its
  target: their leaves sit 133 um from their branch buffer, with no earlier tree net within
  100 um. Its trials time a moved leaf on estimated wires. The flat spread has 6.6 ps of
  margin at SS.
- Two attempts of Top back end 14 to balance the tiles again after the ECO's first repair
  round made the flat spread worse (96.3 ps, and a 393 ps slew).
- The ECO's repair rounds end on a count, not on a proof of convergence: in two attempts
  of Top back end 14 the last round left a data pin above 370 ps of slew where the router
  detoured a net of that round. Sign-off's electrical check catches such a pin.
- The top's mutants check left one of 30 mutants alive and one of 20 control mutants
  (Testbench, section Surviving mutants).
- The interface's lower bound on a decided hit's entry distance (Resolution) is compared
  through the entry codes of the precision cases, which match the model. It does not hold
  on the nodes of the open spread miss, which the interface leaves out of it: on one near
  node whose axes' `|s * r|` lie 2^8 apart, the tile at `PLANE_BITS` 11 decides 98 of 324
  hits one or two codes below it, over 81 ray origins along the ray, and none at the
  delivered 12 bits (run record Tile resolution 03).
- The tile's straddle rates in Denbigh-BTU models (Straddle rate), in the design plan
  (Size) and in the tile document (Size) come from runs of the tile's rounding whose
  script is not kept, and were not repeated.

Releases 1.0 (commit 78b12a0), 1.1 (commit 129d5ee), 1.2 (commit a0e9bde), 1.3 (commit
d99dfe8), 1.4 (commit 5d61047) and 1.5 (commit 051b6f0) are recorded in Releases as well.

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
