Top back end 15: tile leaves chosen by trial, on nearby branches too
======================================================================

Release 1.5 missed the specification's gclk skew over both levels: ``make
check-flat-timing`` read 103.7 ps at SS on the falling edge, from the top's result merge
registers at 408.7 ps to registers of ``u_tile_4`` at 512.4 ps. The ECO's tile balancing
had left ``u_tile_0``, ``u_tile_4`` and ``u_tile_6`` 17 to 22 ps after its target, and a
larger or a smaller leaf made each of them later (Power 02). The cause was looked for on
that release's routed database (commit 051b6f0), by running the ECO stage alone with
probes that print each tile's clock path and change it by hand (``top_backend_15/probe.patch``,
against ``flow/top/eco.tcl`` of commit 93f8d29). The flat spread was read with
``scripts/flat_timing.tcl`` on the ECO's netlist and extraction.

The three late leaves sit by their tile pins, 133 to 141 um from the branch buffer that
drives them, and that wire took 28 to 30 ps:

.. code-block:: text

    clkbuf_leaf_1_gclk  BUFx12f  (30.3,188.5)   in 207.3 out 236.7 sink 237.2   u_tile_0
    clkbuf_2_0__f_gclk  BUFx12f  (145.2,170.1)  in 144.9 out 179.6 sink 207.3
    clkbuf_leaf_4_gclk  BUFx12f  (280.7,127.4)  in 210.4 out 241.2 sink 241.7   u_tile_6
    clkbuf_2_1__f_gclk  BUFx12f  (197.6,185.2)  in 139.1 out 180.2 sink 210.4

A larger leaf loads that wire more, so its input comes later by about what the stronger
drive saves. ``clkbuf_2_2__f_gclk``, 63 um from the leaf of ``u_tile_6``, has the same
output arrival as its present branch, and the old rule looked for nets only within 60 um.
Moving the leaves towards their branch buffer made their pins earlier but their slew
worse, and each tile's own tree is up to 50 ps later at a slow input slew.

The tile step now tries, for each tile pin more than 6 ps off the target, every leaf size
on its present net and on every tree net within 100 um of the leaf that drives only clock
buffers, and keeps the choice with the least largest distance of any tile from the
target, then the least sum. A first version kept the choice closest for the tile itself,
and moved the leaves of ``u_tile_1`` and ``u_tile_5`` in a way that loaded the branch of
``u_tile_0`` and ``u_tile_4``.

Distances from the target on the routed wires, nominal, from the ECO stage alone on the
routed database of 051b6f0:

.. list-table::
   :header-rows: 1

   * - ECO
     - ``u_tile_0``
     - ``u_tile_4``
     - ``u_tile_6``
     - Other tiles
     - Flat spread at SS
   * - as in Release 1.5
     - +17.5
     - +18.6
     - +22.2
     - -0.3 to +10.3
     - 103.7
   * - late leaves moved halfway to their branch buffer
     - +13.7
     - +12.1
     - +27.6
     - -4.4 to +13.3
     - not read
   * - leaf of ``u_tile_6`` on ``clknet_2_2__f_gclk`` by hand
     - +12.8
     - +13.8
     - -5.9
     - -3.9 to +3.8
     - 95.1
   * - as above, and a twice-width rule on ``clknet_2_0__f_gclk``
     - +16.4
     - +17.6
     - -6.8
     - -4.8 to +3.0
     - not read
   * - as above, and ``u_tile_0`` and ``u_tile_4`` on a ``BUFx12f`` of their own from the root
     - +39.9
     - +40.1
     - -15.8
     - -10.2 to +3.8
     - not read
   * - trials, closest for each tile
     - +24.2
     - +25.2
     - +5.1
     - -0.8 to +5.3
     - not read
   * - trials, least largest distance then sum (c99dfe3)
     - +9.5
     - +10.5
     - -6.7
     - -4.6 to +1.9
     - 93.4

With the flow of c99dfe3 the flat check passed in every mode, at 93.4 ps at SS and 70.3
ps at FF, and the ECO ended at +37.4 ps setup at SS and +14.0 ps hold at FF, against +34.3
and +8.9 ps before. The leaves of ``u_tile_0`` and ``u_tile_4`` found no better branch
within 100 um, and they remain the latest tiles, about 10 ps after the target.

The release run of Release 1.6 (56f8dc5) rebuilt the top with this flow from synthesis and
its ECO ended with the same figures; ``make check-flat-timing`` read 93.4 ps at SS (81.5 ps
on the rising edge) and 70.3 ps at FF there.

Not checked: the trials time a changed net on estimated wires, which put the leaf of
``u_tile_6`` 5 ps later than the routed result, and no layout other than that of 051b6f0
and its rebuild was tried.
