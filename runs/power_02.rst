Power 02: drop at the window's power, SRAM derates with the OCV, ray loads in every cycle
=========================================================================================

Three sign-off figures of Release 1.4 were taken in a way weaker than the specification
states. Each was restored to its target in one round, and both levels were signed off again
from a clean clone of commit 051b6f0 (release run of Release 1.5), after a first release
run of commit 90bdccd had failed the top's crossings check (section Reset bypass).

Drop power
----------

The drop limit holds at 1.25 times the virus's power, and the virus is chosen by its worst
200-cycle window. Both sign-off runs averaged the virus over the whole run (231.5 mW at the
top and 21.8 mW in the tile in Release 1.4), while the window drew 248.8 mW, and the drop
sum scaled both runs by a flat 1.25. The testbench now prints the window from the node
file's header (``FIGURE virus_window_from_ns`` and ``virus_window_to_ns``), both sign-off
configurations name those figures as ``power.from_ns`` and ``power.to_ns``, and the sign-off
log confirms the window::

    note: activity is counted from 139.24 to 328.04 ns of the run's 1503.32

``check-ir-sum`` and the drop maps scale the top's drop by 1.25 times the block's window
power from ``check-virus-ratio`` over the top run's, and each instance's tile drop by 1.25
times its own window power over the tile run's, never below 1.25. On hand-made dumps with a
top run of 231.5 against 248.75 mW in the window, a tile run of 21.8 against 24.45 mW for
``u_tile_3``, and a ``u_tile_3`` VDD rail of 11.4 mV at the top and 3.0 mV in the tile, the
script of Release 1.4 passed and the new one fails::

    u_tile_3   VDD     11.40     3.00    18.00     2.857 ok          (Release 1.4, x 1.25)
    u_tile_3   VDD     11.40     3.00    19.52     3.098 FAIL        (x 1.3431 and x 1.4019)
    ir_sum: FAIL, 1 instance rails above 3.0% of the supply

SRAM derates
------------

``btu_top_io.sdc`` set ``-cell_delay`` derates of 1.50 and 0.72 on ``fakeram7_64x256``. A
library-cell derate replaces the global one in the timer rather than adding to it, so the
SRAM's arcs carried no OCV, and its setup and hold times of 50 ps were not derated at all.
The arcs now take 1.575 late and 0.684 early, and the checks 1.575 both ways (``-cell_check``),
since a larger check is the pessimistic one at every corner. A small design of one flop and
the SRAM confirmed that ``-cell_check -late`` scales the setup time and ``-early`` the hold
time (50 to 150 ps with a late factor of 3, 50 to 250 ps with an early factor of 5).

The constraints are inputs of every stage of the top, so the top was rebuilt from
synthesis. Its repairs met the SRAM's new checks on their own. On the final layout the ECO
ended at +34.3 ps setup at SS and +8.9 ps hold at FF, port registers -15.5 to +28.2 ps
about their mean, clock slew 38.8 ps and data slew 259.0 ps at SS. ``make
check-flat-timing`` now prints the SRAM paths' slack in every mode at SS and FF:

.. list-table:: SRAM paths, flat timing of both levels, release run of Release 1.5 (ps)
   :header-rows: 1

   * - SRAM, corner (func and mbist)
     - into, setup
     - into, hold
     - out, setup
     - out, hold
   * - ray mirror, SS
     - +120.1
     - +135.3
     - +384.5
     - +115.8
   * - straddle queue, SS
     - +61.3
     - +145.6
     - +420.7
     - +127.1
   * - ray mirror, FF
     - +456.2
     - +28.7
     - +437.8
     - +123.7
   * - straddle queue, FF
     - +432.5
     - +28.2
     - +464.2
     - +140.0

The shift mode gives the same hold slacks and setup slacks above 9 ns.

Reset bypass
------------

The first release run, of commit 90bdccd, passed every check of both levels but one:
the top's crossings check failed on ``rst_n``::

    FAIL  crossings    11 of 12 items passed
            fail reset/rst_n: rst_n to port_open: stage 1 of 2 (port_open) must feed one
            flip-flop of its own clock and nothing else, and feeds ...

The rebuilt top's setup repair had rebuilt 100 cones of logic, one of them the reset
bypass of ``btu_reset_sync`` (an ``AO22`` and an inverter that select the raw ``rst_n`` in
scan test). The new cone, an ``OA22`` behind a ``NOR2`` and an inverter, is equal in
function, but joins the raw ``rst_n`` to ``port_open`` and the MBIST status registers with
``test_mode`` low, the consensus term that the RTL builds the bypass from library cells to
avoid. Synthesis already keeps these two cells; the layout kept nothing, and on the
layout of Release 1.4 the repair had not chosen that cone. The top's floorplan stage now
marks both cells dont_touch, and fails unless it finds exactly two. On the rebuilt layout
the final netlist holds both, and ``signoff run --only crossings,equiv`` passed (12 of 12
and 6 of 6). That first run's other figures are in the table below.

Ray loads
---------

No candidate offered a ray load in more than 25% of cycles, and the mirror was enabled at
95 of 199 edges of the window. Every candidate now offers a load in every cycle. A load
waits for the slot's nodes in flight and holds the slot's next nodes, so the channels accept
0.94 to 0.98 nodes a cycle with escape nodes one in 23, against 1.00 before. ``paired`` was
kept (419,714 weighted toggles a cycle in cycles 148 to 347, against 408,139 for
``paired_reload``). ``make check-virus-sram`` counts each SRAM's enable at every ``gclk``
edge of the window in the virus's dump::

    sram_access: u_replay_path.u_ray_mirror.u_mirror.u_ram enabled at 200 of 200 rising edges of gclk (100.0%), 167 writes, 33 reads, 0 unknown
    sram_access: u_replay_path.u_straddle_queue.u_queue.u_ram enabled at 68 of 200 rising edges of gclk (34.0%), 35 writes, 33 reads, 0 unknown
    sram_access: FAIL, u_replay_path.u_straddle_queue.u_queue.u_ram is idle at 132 edges

The queue is pushed once for each straddling child and popped once for each re-test, so at
replay's ceiling it is enabled at about one edge in three. That miss of the requirement is
listed in ``signoff/pending`` (``virus_sram_access``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - first run, 90bdccd
     - Release 1.5, 051b6f0
   * - virus in its window, ``check-virus-ratio``
     - 248.8 mW
     - 260.0 mW
     - 259.0 mW
   * - virus over sustained
     - 1.418
     - 1.483
     - 1.482
   * - top sign-off run
     - 231.5 mW, whole run
     - 261.5 mW, window
     - 260.5 mW, window
   * - tile sign-off run
     - 21.8 mW, whole run
     - 24.25 mW, window
     - 24.25 mW, window
   * - top's drop, VDD / VSS
     - 1.58% / 1.57%
     - 1.76% / 1.75%
     - 1.76% / 1.75%
   * - tile's drop
     - 0.36%
     - 0.51%
     - 0.51%
   * - drop sum, worst instance (``u_tile_3``, VDD)
     - 2.43%, x 1.25
     - 2.85%
     - 2.85%
   * - mirror, queue enabled in the window
     - 95, 67 of 199 edges
     - 200, 68 of 200 edges
     - 200, 68 of 200 edges
   * - top setup at SS, hold at FF, sign-off
     - +38.3 ps, +19.6 ps
     - +34.0 ps, +19.1 ps
     - +38.3 ps, +10.2 ps
   * - top port skew at SS, clock slew at TT, worst slew at SS
     - 33.6 ps, 26.6 ps, 0.284 ns
     - 32.4 ps, 28.6 ps, 0.311 ns
     - 32.4 ps, 25.9 ps, 0.247 ns
   * - top crossings
     - passed
     - failed (reset bypass)
     - passed
   * - SRAM paths, worst setup at SS, hold at FF
     - not reported
     - +92.7 ps, +29.2 ps
     - +61.3 ps, +28.2 ps
   * - flat ``gclk`` spread at SS, falling / rising
     - 90.0 / 67.3 ps
     - 87.2 / 63.1 ps
     - 103.7 / 76.0 ps

Nothing was repaired by hand: no ECO beyond the flow's own was needed for the restored
checks. The drops have little margin: the top's share 1.76% against 1.8%, the tile's 0.51%
against 0.6%, and the sum 2.85% against 3%. The window lies early in the run (cycles 148
to 347), while the nodes of the first loads are still in flight, and not in the bench's
own window of cycles 300 to 1500.

The layout with the kept bypass misses the specification's 100 ps ``gclk`` spread over both
levels: 103.7 ps at SS on the falling edge, from ``g_column[2].u_result_merge`` registers at
408.7 ps to tile registers at 512.4 ps. The ECO's tile balancing ended with three tiles 17
to 18 ps after its target::

    eco tile round 4: target 453.5 ps (spread 64.6 ps if all tiles met it), u_tile_0 +17.0,
    u_tile_1 +5.6, u_tile_2 -0.2, u_tile_3 +1.1, u_tile_4 +18.1, u_tile_5 +10.4, u_tile_6 +18.3, ...

The first step of ``u_tile_0`` sized its leaf up and moved it from +15.7 to +26.5 ps, the
wrong way. Two changes to the balancing were run on the routed database of 051b6f0 as the
ECO stage alone (``runs/power_02/eco_step_back.patch``, on the ECO of that commit), with the
ECO's own reading of each tile against its target:

.. list-table:: Tile balancing, ECO stage on the routed database of 051b6f0 (ps after the target)
   :header-rows: 1

   * - Balancing
     - ``u_tile_0``
     - ``u_tile_4``
     - ``u_tile_6``
     - ``u_tile_5``
   * - as released, last round
     - +17.0
     - +18.1
     - +18.3
     - +10.4
   * - a step that moved the pin further away is taken back
     - +15.7
     - +16.7
     - +17.8
     - +9.5
   * - taken back and one step the other way (the patch as kept)
     - +30.4
     - +31.4
     - +34.0
     - +25.1

Both a larger and a smaller leaf make these tiles later, so their leaves are already at
the best size and the branch above them is late. The next step is to move each such pin
to an earlier net of the tree nearby, which the ECO does today only for a pin whose leaf
is at the end of its size range. Neither change was taken to the finished layout or the
flat timing check, and neither is in the flow. The miss is listed in ``signoff/pending``
(``flat_gclk_spread``).
