Testbench
=========

``tb/btu_tb.sv`` drives ``btu_top`` through its ports only and checks every result that
leaves a result channel. Its own model of the block's state at the ports keeps the ray of
every slot and ``replay_enable`` as the ordering rules of Denbigh-BTU interface give them,
and a scoreboard keeps every node in flight under its ray id and tag. ``tb/btu_ref_pkg.sv``
holds the binary32 reference test and a random generator that gives the same stimulus in
every simulator, and ``tb/btu_stimulus_pkg.sv`` builds rays and nodes. A run is chosen with
``+test=NAME`` and a seed with ``+seed=N``. It ends with ``BENCH PASS``, or with
``BENCH FAIL`` and an ``$error``, and stops after ten errors or when its watchdog expires.

Checks on every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ports
     - a ready or result valid is high while the domain is closed by a reset or by MBIST,
       a ready changes between the falling and the rising edge, a result changes or drops
       its valid before it is transferred, or ``fill_out`` differs from ``fill_in`` two
       ``fill_clk`` edges earlier
   * - scoreboard
     - a result has unknown bits, has no node in flight under its key, leaves on another
       column's channel, or a node gets no result by the end of the run
   * - hit mask
     - with ``replay_enable`` set, a hit bit differs from the reference test; with it
       clear, a reference hit is reported as a miss, a reference miss as a hit outside
       the straddle mask, or a straddling child not as a hit
   * - distance
     - a miss has a code other than ``12'h7F8``, a hit's code lies above the reference
       entry, or a re-tested child's code is not the largest one at or below it
   * - resolution
     - a child of a near ray and node that the reference test decides by a clear margin is
       in the straddle mask (Denbigh-BTU interface, section Resolution)
   * - empty children
     - an empty child is reported as a hit or in the straddle mask

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Fails also when
   * - ``sustained``
     - traversal traffic (see Workloads) on every channel, a ray load in about one cycle
       in sixteen; prints ``FIGURE box_tests_per_cycle`` over 1,500 cycles (``+window=N``
       sets another length), from the nodes accepted in the window, and for each channel
       the nodes accepted and the stall cycles by cause
     - fewer than 4,000 children are checked, or 0.5% or more of them straddle
   * - ``stress``
     - random-field nodes (see Workloads), otherwise as ``sustained``; prints its rate
       without the figure
     - fewer than 4,000 children are checked
   * - ``latency``
     - one realistic node at a time on every slot; prints ``FIGURE node_latency_cycles``
     - a node without a straddle takes more than 17 cycles
   * - ``virus``
     - the power workload (see Workloads): every tile busy, replay at its ceiling, the
       fill bus toggling, rays reloaded from the virus's vectors
     -
   * - ``order``
     - loads and nodes of one slot in the same and adjacent cycles with the tile busy,
       configuration packets between two nodes of one ray, the ray skid buffer held full,
       loads back to back
     - no load and node of one slot meet in a cycle, no node precedes a load of its slot
       by one cycle, or no packet lands next to a node
   * - ``straddle``
     - nodes with two, three and four straddling children in both tiles of every column
     - no child straddles
   * - ``special``
     - the directed cases of the reduced-precision test, with replay on and then off
     -
   * - ``reuse``
     - five loads of one slot back to back, with the queue empty and held full
     -
   * - ``mbist``
     - TAP instructions, MBIST with traffic in flight, injected SRAM faults, ``rst_n`` and
       ``trst_n`` during MBIST and during a status read
     - a status or IDCODE read differs from the interface specification
   * - ``resets``
     - each reset alone in mid-traffic at four phases, with a transfer offered in the
       first cycle after it
     - the first fill word after ``fill_rst_n`` is not delivered
   * - ``backpressure``
     - result ready at 30% to 90% with long low bursts
     -
   * - ``config``
     - packets to random addresses between straddling nodes, and a packet held by one
       column's backlog while the other columns send nodes decided within a few steps
     - fewer than 200 such children are placed, or fewer than ten packets are accepted
   * - ``resolution``
     - near rays and nodes with clear hits and misses close to the margin, on every tile
       and child position, and children decided within a few plane steps
     - a tile and child position sees no clear hit or no clear miss, or too few children
       lie near the margin or beside an axis without products
   * - ``precision``
     - the case file ``tests/cases/precision.hex``, with replay off and then on
     - a compared verdict or code differs from the reference model, or a tile and child
       position compares no miss, hit or straddle with replay off

The sustained rate counts four box tests for each node accepted in the window, because
every accepted node gets exactly one result. The results checked in the same window differ
from it by the change in nodes in flight, mostly nodes under re-test at either end, which
is a few nodes either way. The run judges each stall from the ports alone. A channel whose
``ready`` is low holds two nodes, and the older one waits. The stall counts against a ray
load when a load of that node's slot was accepted up to three cycles before the node,
against the result channel when the column's channel carried a re-tested result or had
``resultK_ready`` low in the last 40 cycles, against the tile's rate when the two nodes go
to the same tile in consecutive cycles, and as other stalls otherwise.

Sign-off runs every run of the table but ``stress``, which runs only in the power check
(Power checks, section Power ratio). The tile's sign-off leaves out ``resolution``, and the
top's leaves out ``precision`` and appends its cases to ``special``
(``+test=special +also=precision``), because sign-off takes at most twelve runs.

Workloads
---------

Three runs keep every tile at its full rate, with every node channel offering a node in
every cycle and result ready held high. They differ in their nodes.

Traversal traffic (``sustained``) follows the node and ray statistics of the straddle-rate
model (Denbigh-BTU models, section Straddle rate), with nodes placed on the rays rather
than rays aimed at the nodes. Rays have a direction whose components are drawn from -1 to 1
and normalized, an origin within 100 of zero on each axis, ``t_min`` 0 and ``t_max``
10^30. A ray id is
drawn for each node as in every stream. Each slot keeps a traversal of its ray: a newly
loaded ray draws a node size of ``255 * 2^(e-127)`` with ``e`` from 120 to 128 and starts
at a position ``u`` from 0 to 0.1, and every node of that slot is built at
``10 * 100^u`` node widths along the ray, after which ``u`` grows by a random step of at
most 1/32 and starts again from 0 beyond 1. A ray is therefore reused over the nodes of its
slot until it is reloaded (about 64 nodes at one load in sixteen cycles), and its nodes come
in traversal order, nearest first. Each node is built as the model builds it:

.. list-table::
   :header-rows: 1

   * - Field
     - Traversal traffic
   * - extent
     - node width times a factor from 0.25 to 1 on each axis, one axis at the full width
   * - scale exponent
     - ``ceil(log2(extent / 255)) + 127`` on each axis
   * - parent origin
     - centre within 0.75 of the extent of the ray's point at the node's distance, less
       half the extent, rounded to binary32
   * - children
     - two splits at 0.3 to 0.7 across the two longest axes (70% of nodes), else three
       cuts along the longest; each child shrinks by up to a quarter of its size on each
       side and is quantized outward
   * - empty children
     - child 3 of one node in ten

The random-field stream (``stress``) draws every node on its own: a scale exponent from
120 to 128 for the node, with up to one more or less on each axis, a parent placed 10 to
1,000 of its widths along a random slot's ray, children split at random on x and y and
nearly full on z, and 3% of children empty on a random axis. It is the stream that the
sustained run used before traversal traffic was defined, and it is kept as a stress case
for power.

The virus (``virus``) reads its nodes and rays from ``tests/cases/virus_nodes.hex`` and
``tests/cases/virus_rays.hex``, or from the files that ``+node_vectors=`` and
``+ray_vectors=`` name. It offers ray loads in the share of cycles and onto the slots that
the node file's ``plusargs`` line gives, unless ``+ray_percent=`` or ``+ray_slots=`` is
set; Power checks, section Virus vectors, gives the delivered vectors and that line. It
prints the window named in the node file's header as ``FIGURE virus_window_from_ns`` and
``FIGURE virus_window_to_ns``, over which both sign-off runs take their power.

Precision cases
---------------

``tests/cases/precision_cases.py`` writes the case file from the reference model. Each
line holds one node and its ray, the model's results with replay off and with replay on
(``node_result`` at ``PLANE_BITS`` 12), and a byte that marks the children whose verdict
and whose code are compared. The run loads one ray per slot, sends the nodes of that round
with replay off and then with replay on, and compares the marked fields, the ray id and
the tag. Slots are taken in turn, so every tile sees every kind of case, and every
directed case is placed in all four child positions.

.. list-table::
   :header-rows: 1

   * - Cases
     - Nodes
   * - directed
     - empty children on every axis; ``t_min`` above ``t_max``; infinite inverse
       directions on one, two and three axes with the origin inside, outside and on a
       plane; escapes; subnormal inputs; exponent fields 0 and 255
   * - realistic
     - rays 10 to 1,000 node widths away, far rays to 10^6 widths, nodes so far from the
       world origin that every child straddles
   * - directions
     - axis-parallel and nearly axis-parallel rays, signed zeros, an axis without products
       with the origin near a child's plane
   * - intervals
     - ``t_min`` and ``t_max`` inside the node, and a few plane steps from a child's exit
       or entry
   * - error bound
     - a scene moved far along y, and twice as many moved along x or z, so that the error
       bound of that axis spans a few hundred steps
   * - frame
     - a nearly axis-parallel ray whose ``t0`` lies ``2^42`` units of its finest axis away

The tile does not give the model's verdict near the edge of a decision. The design plan
lets it take its own bound on ``E`` (any bound at least ``E``, taken from exponents and a
few mantissa bits), and its fixed-point rounding differs from the model's in the ways that
Tile, section Units, describes (units of each axis, truncated ``A``). A child is therefore
compared only where the tightest tile (exact planes with 3/4 of ``E``, the plan's flat-axis
band) and a loose one (the model with four times its bound, two steps of each axis, a
sixteenfold band and ``t_min`` and ``t_max`` moved out by two steps) agree with the model.
A code is compared where both give the model's code. Where the whole entry bound lies at or
below zero the expected code is that of ``t_min``, as the design plan states. The file of
1,882 cases compares 13,234 verdicts and 12,470 codes.

The tile and the model also differ where the plan is silent or where the tile leaves it.
These parts are not compared:

* nodes in the tile's escape conditions, which are wider than the plan's, except their
  misses; the tile gives an escaped straddle the code of ``t_min``, the model ``12'hFF8``;
* rays with ``t_min`` above ``t_max``, except the model's misses; the tile misses every
  child, the model straddles a child that lies within one step;
* nodes without an axis with products, except their empty children; the tile decides
  them by its flat-axis limits, the model escapes;
* codes below ``t_min``'s code; the tile reports the larger of the two.

Open misses
-----------

The tile straddles clear hits and misses of some near rays, against the resolution rule.
It rounds each plane bound to its own axis step, and takes ``|B|`` to ``PLANE_BITS`` bits
of ``r``. Where the exponents of ``|s * r|`` of two axes with products differ by 6 or
more, the tile fails in two ways. A bound of the coarse axis can be off by two of its
steps, wider than the rule's margin (a clear hit by 0.139 ``w`` straddles at a spread of
2^8). Where ``t_max`` lies far below the window it is clamped up to the window's bottom,
and a near bound of the coarse axis rounded down to its step can land on the bottom too,
so the outward interval is one point wide instead of empty (a clear miss by 263 ``w``
straddles at a spread of 2^12).

Such nodes are kept out of the case file. ``tests/cases/precision_misses.hex`` holds them,
with the directed cases and the passing cases that compare a straddle, so that every tile
and child position compares every verdict, as the bench requires. The generator stops when
a verdict is missing. ``+test=precision +precision_vectors=tests/cases/precision_misses.hex``
fails with ``child 3 straddles although the reference decides it with margin 0.1391 w``.
``make check-tile-resolution`` runs it, and it is listed in ``signoff/pending``. The first
attempt of run record Tile resolution 01 (plane bounds rounded to the node step, ``|B|`` to
18 bits) passes its resolution cases.

The file also holds 16 nodes, found among the generator's own families with other seeds,
on which the tile's entry code was one step below the model's (for example ``hit/446``
against ``hit/447``), with either setting of ``replay_enable``. The tile formed the entry
bound ``t0 + L * delta`` on the distance grid with ``t0`` and the entry term each rounded
down to that grid, where the design plan (section Reduced-precision test) rounds the exact
sum once. The two roundings lost up to two grid steps once ``|t0|`` was 2^14 or more times
``delta``, and a code step where the exact bound lay just above a code boundary. The tile
now keeps twelve fraction bits below the grid, on which ``t0`` is exact, and rounds only
the entry term there (run record Tile resolution 02). With the ten-error stop of the bench
raised in a scratch copy, the target's run on the present RTL compares 1,312 results,
4,476 verdicts and 3,688 codes with the model (with the directed cases below), and its ten failures are all straddles of
the plane-rounding nodes above; no code differs. Before the change, 72 code compares
failed on these nodes.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutants check on the tile leaves four of 30 mutants alive. Each was applied to
a scratch copy of the RTL and run through every bench run and 8,000 further precision
cases of the generator's families, and none changed a compared result. Three stay inside
the freedom that the design plan gives the error bound and ``t0``: halving one term of an
axis's error bound (``u_fixed_sum.larger[2]`` stuck at 0) leaves it at 0.80 ``E`` or more
in a numerical search of 400,000 points, above the 3/4 ``E`` that the bench's compared band
assumes; a wrong inexact flag of ``t0`` (``base_grid`` bit 3) widens a bound by 1/2048 of a
step or by about ``E / 16``; and ``difference_1[2]`` stuck at 0 changes ``d`` by about
2^-25 of ``P |r|``. The fourth inverts the clock of the result gate of store entry 4, so
that entry loads half a cycle early with the same data. Every read in that half cycle goes
through the store's bypass and the tile's outputs are registered, so nothing changes at
its ports. No port-level test was found that can fail on any of them, so none was added.
The search for the first is numerical, not a proof.

Sign-off's mutants check on the top, in the release run of Release 1.3, left two of 30
mutants alive, and one of 20 control mutants. The first held bit 28 of the tile's 29-bit
``base_frame`` at 0 where ``btu_tile_distance`` adds it to the entry term
(``u_tile_5.g_distance[0]``); that bit is the sign of ``t0`` on the fine grid, so the mutant
changes only a code whose ``t0`` is negative while the entry bound is positive, and the
bench's cases held no such node with a compared code. The case generator now adds three
directed rays whose origins lie inside the node, past its frame's origin on every axis, so
that the far child's entry bound is positive above a negative ``t0``; each goes into both
case files in every child position. On the RTL, ``+test=precision`` passes with them, and
with the mutant applied to a scratch copy it fails at the first of them (``child 1
hit/420 model hit/3ee``). In the release runs of Releases 1.4, 1.5 and 1.6, with these cases, sign-off
caught that mutant, and two survivors remain (29 of 30, and 19 of 20 control mutants). The
first holds bit 4 of one operand of an extent sum's comparison at 1 (``u_tile_4``,
``u_extent_sum.b[4]``), a term of an axis's error bound of the same kind as the tile's
first survivor above. The control survivor inverts a result hold's ``out_ready`` as the
condition of the result merge's turn (``g_column[1]``). Neither was run on a scratch copy.

The design plan's own bound is also wider than the margin on some of these nodes. ``E`` of
an axis grows with ``|p| |r|``, and on a near node whose coarse axis has a large ``|r|`` it
reaches ``w / 16`` and more. On 3,000 nodes of camera rays 6 degrees across (below), the
reference model (``tile_node``, which rounds every plane to the node step) straddles 2 of
2,532 clear children, which have ``E`` of 0.13 ``w`` and 2 ``w`` on one axis, and so does
the tile.

A tile-level run measured what the axis steps cost in rate. Each node was sent alone with
``replay_enable`` low, its ray aimed at a random point of a BVH node 10 to 1,000 node
widths away, and its straddle mask compared with the model's.

.. list-table::
   :header-rows: 1

   * - Rays (3,000 nodes each)
     - Children
     - Tile straddles
     - Model straddles
   * - random directions
     - 11,688
     - 50 (0.43%)
     - 50 (0.43%)
   * - camera along an axis, 53 degrees across
     - 11,707
     - 41 (0.35%)
     - 43 (0.37%)
   * - camera along an axis, 6 degrees across
     - 11,709
     - 39 (0.33%)
     - 37 (0.32%)
   * - as above, children laid along the ray
     - 9,340
     - 308 (3.30%)
     - 273 (2.92%)

Every child that the tile decided had the binary32 verdict.

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - precision
     - copy of the case file with the hit bit of child 0 inverted in the first expected
       result
     - ``tile 0 result 000c4054057f87f8, model 000d4054057f87f8: child 0 miss/7f8 model
       hit/7f8``
   * - empty children
     - tile whose slab stage drops its empty-child term (a sign-off mutant)
     - ``empty child 3 is not a miss: result 46ff000000000000``
