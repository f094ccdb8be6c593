Top back end 13: wire estimates by the extraction rules, and tiles balanced on both edges
=========================================================================================

Every top built on new tile views since Release 1.1 failed at global routing or in the
ECO, on the enables of the node columns' dispatch gates and the replay gates (Top back end
12, Tile resolution 02, Tile back end 10). Release 1.2 itself went from +32.4 ps of setup
after the tree to -182.7 ps on the global routes, before its repair there brought it back
to -3.8 ps. This run looked for the cause on the tree stage's database of Release 1.2
(commit a0e9bde, rebuilt), timing the same placement with three estimates of its wires.

.. code-block:: text

    estimate                                worst setup   g_column[0].u_node_input.tile_replay_enable
    placement, platform's per-layer values    +28.0 ps       +90.6 ps
    placement, kit's extraction rules         -12.0 ps       -11.2 ps
    global routes, kit's extraction rules     -61.6 ps       -52.0 ps
    the route stage (platform's values)      -182.7 ps      -163.7 ps

The path runs from ``u_ray_input.ray_write_valid[4]`` through the column's dispatch logic
into the column's held node register, whose clock gate copy clocks it about 60 ps before
its launch. The platform's values read 9.0 fF on one of its nets where the global routes
read 15.3 fF, and its slew came out 116 against 195 ps. With the platform's values the tree
stage saw 90 ps of slack and repaired nothing, and the misses appeared only once the wires
were routed globally, where the repair can no longer move cells far. Which nets lost time
changed with every placement, so each new tile view met a different set.

The layout tool can price every estimate by the kit's extraction rules, and keep them when
the platform's RC script is read again with the constraints. A second finding came from the first build with the rules: the design
repair on global routes, which exists for the slew of long nets, also cures nets into or
over hardened blocks against switching neighbours (13,706 nets), with 16,589
buffers on 15,822 nets, and took the worst setup from -70.4 to -410.6 ps before any timing
repair. No limit of the specification or of sign-off asks for these cures, and no check of
the project or of sign-off analyses crosstalk, so they are turned off. Both settings stand
in the tool folder's wire hook (its README names the commands), which the top's placement,
clock-tree and route stages source. That the nets over the tiles
are not analysed for crosstalk is listed as a weakness.

Builds
------

Each build ran from synthesis with the flow of this run, seven or eight threads. Tile R is
the tile of Release 1.2, E the tile with the entry-bound fix of Tile resolution 02, EM that
tile with the setup margins of Tile back end 10 as well.

.. list-table::
   :header-rows: 1

   * - Build
     - Tile
     - After the tree
     - Global routes, before and after repair
     - ECO end (flow extraction)
     - Port registers about their mean
     - Flat ``gclk`` spread at SS
   * - A, rules alone
     - R
     - +30.0 ps
     - -70.4 ps, -155.3 ps (stopped)
     -
     -
     -
   * - A, rules alone
     - E
     - +42.7 ps
     - -170.9 ps, -94.4 ps (stopped)
     -
     -
     -
   * - B, rules and no cures
     - R
     - +28.0 ps
     - -142.2 ps, -45.1 ps
     - +17.5 ps, hold +8.3 ps
     - -11.5 to +30.7 ps
     - 85.3 ps (FF 55.2 ps)
   * - B, rules and no cures
     - E
     - +34.3 ps
     - -195.5 ps, -81.0 ps
     - +14.7 ps, hold +6.6 ps
     - -11.9 to +28.5 ps
     - 121.7 ps, fails
   * - B
     - EM
     - +23.2 ps
     - -241.2 ps, -23.4 ps
     - +50.9 ps, hold +20.1 ps
     - -16.4 to +45.4 ps
     - 109.6 ps, fails

Without the cures the global-route repair adds 405 to 496 buffers in place of about 16,000,
and every build with the tiles' views of R, E or EM routed and passed its ECO. The global
routes still read 60 to 90 ps more setup miss than the extraction after detailed routing
(B on R: -45.1 ps repaired, +17.5 ps extracted).

The spread over both levels failed on E and EM, and there the ECO's tile balancing was the
cause. On EM it left five tile pins 17 to 26 ps before their target, each on the smallest
leaf buffer, where a smaller leaf could not make them later; a smaller leaf even made its
pin earlier, since it loads the net above it less. The spread was also read on the falling
edge: the flat check's 109.6 ps was the falling spread, against 90.5 ps rising. The tile's
own tree spans 209 to 251 ps on the rising edge and 215 to 275 ps on the falling one, at the
sharpest slew of its view, and up to 50 ps more at a slow one, while the top's registers are
clocked about 20 ps sooner on the falling edge than on the rising one. The ECO balanced the
rising pin arrival against the top's mean less a fixed tile delay.

Tile balancing in the ECO
-------------------------

Four ECO runs on the routed database of B on EM:

.. list-table::
   :header-rows: 1

   * - ECO
     - Tile pins about the target
     - Flat ``gclk`` spread at SS
   * - as landed: smaller or larger leaf, late pins to an earlier net
     - -26.0 to +9.0 ps
     - 109.6 ps
   * - early pins on the smallest leaf also move to a later tree net nearby
     - stopped: the search took the leaf's own output net, which left the tile pin sharing it
     -
   * - as above, without the leaf's own nets and those of other tile pins
     - -24.1 to +7.8 ps
     - 105.0 ps
   * - and an early pin with no such net gets a ``BUFx2`` of its own ahead of it
     - -4.8 to +7.9 ps
     - 97.7 ps (rising 58.6 ps)
   * - and each tile placed by its registers' mean rising arrival at its pin's slew, with the
       target that makes the larger of the rising and the falling spread least
     - -1.6 to +4.5 ps
     - 81.9 ps (FF 70.0 ps)

The last is kept. The ECO now reads each tile's ``min_clock_tree_path`` and
``max_clock_tree_path`` tables for both edges, interpolates them at the pin's slew, and
searches the target in steps of 0.25 ps over 60 ps either side of the top registers' mean.
On this build it predicted 69.7 ps for the spread if every tile met the target; the flat
check read 81.9 ps.

Result
------

B on EM with the last ECO ended at +48.4 ps of setup at SS and +18.9 ps of hold at FF,
port registers -16.2 to +44.4 ps about their mean (limit 47.2 ps), worst clock slew
72.6 ps at SS (sign-off's limit is 60 ps at TT), flat setup +24.7 ps, flat hold +31.0 ps at
SS and +7.0 ps at FF. Sign-off ``--only timing,clocks`` on it failed electrical alone, on
one pin:

.. code-block:: text

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer1786/A 0.3205 ns (at most 0.32)

The net is 125 um long, from a ``BUFx2`` that the ECO's hold repair had put at the north
edge to its load in the spine, with 32.7 fF of wire; the flow's extraction read it at
280.8 ps. Twelve input pins read 279 to 290 ps by the flow. The ECO's rounds now mend
slew with 14% of the limit in hand (275 ps) before and after their setup and hold repairs,
and a worst data slew above that brings on the second round. On the same routed database
the ECO then ended at +49.6 ps of setup and +18.0 ps of hold, worst data slew 271.5 ps, port
registers -16.2 to +44.5 ps, with the tile pins as before.

The tile EM alone, in a whole sign-off run on this build: setup +31.8 ps at SS, hold
+6.7 ps at FF, port skew 19.1 ps, drop 0.36%, mutants 26 of 30 (the same four survivors),
equivalence and gate-level runs passed; DRC and LVS passed in a run of their own once the
tile's GDS had been streamed again (the first run read a GDS left from an earlier build and
failed on it).

Figures come from the flow's logs (``cts.log``, ``route.log``, ``eco.log`` under
``build/btu_top/layout``), from ``make check-flat-timing`` and from sign-off runs on these
builds. The diagnosis used a script of the layout tool on the tree stage's database, which
is not part of the flow.

Not run on the builds of A and B other than the last: sign-off. The builds on tile R were
not carried further once EM closed.
