Top back end 12: input buffers in the north band
================================================

Release 1.1 was open on the top's input slew alone: 0.354 ns at SS against 0.32 ns on 29
ray and node input nets. A dump of every north input net on the routed database of
Release 1.1, rebuilt for this run (flow extraction, SS), shows where the load comes from.
The first cell of every such net already stands at the spine's north edge, 128 to 143 um
below its pin, so no placement in the spine can shorten the net. The wires run 135 to
198 um, and their 33 to 39 fF, 0.2 to 0.25 fF/um, are mostly coupling to the bus beside
them. The flow's extraction read the worst net as sign-off did (0.353 against 0.354 ns),
but others up to 38 ps lower.

.. code-block:: text

    port             first load         from pin  wire      cap      slew
    node2_data[202]  hold56058/A        141.7 um  192.3 um  39.3 fF  353.0 ps
    ray_data[175]    load_slew33591/A   128.8 um  151.4 um  38.7 fF  329.1 ps
    node0_data[201]  rebuffer675/A      137.4 um  150.5 um  36.9 fF  314.5 ps

The earlier attempts shortened the nets or spaced them, and each cost more in placement or
routing than it gained (Top back end 07 to 10). Here the cell comes to the pin instead, and
only once the layout is routed. The core now takes in the band between the north edge and
the north tiles, whose top six rows carry taps and rails. Until the ECO every gap between
the band's taps is a placement blockage, so placement, the tree and the repairs see the
floorplan of Release 1.1. The ECO then removes the blockages and puts a ``BUFx4`` below
each north input pin. The repair rounds that follow place it on the nearest free site,
repair setup and hold, and route its two nets anew.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repaired global route
     - ECO setup / hold (flow)
     - Worst input slew (flow)
     - Sign-off
   * - Release 1.1
     - none
     - -78.0 ps
     - +7.7 / +16.3 ps
     - 353.0 ps
     - 29 pins over, worst 0.354 ns
   * - A
     - band rows and blockages; buffers on the 300 nets over 0.26 ns before the ECO
     - -3.8 ps
     - +9.6 / +17.2 ps
     - 303.6 ps (``ray_data[185]``, unbuffered)
     - not run
   * - B
     - as A, 925 nets over 0.20 ns
     - as A
     - +7.4 / +18.2 ps
     - 284.4 ps
     - 1 pin over, 0.322 ns (``hold61941/A``, a hold buffer that the ECO put on
       ``node1_data[70]`` after the band step)
   * - C (kept)
     - as A, all 1,547 north inputs
     - as A
     - +6.7 / +18.2 ps
     - 23.2 ps at the band buffers (up to 11 um from their pins), 185.4 ps on their own
       nets, 230.5 ps on the south scan inputs
     - electrical passes; setup +17.3 ps at SS, hold +17.8 ps at FF, port skew 35.9 ps,
       clock slew 28.8 ps at TT
   * - D
     - as C, the ECO also sizing clock gates on late branches
     - as A
     - +4.2 / +19.7 ps
     - as C
     - not run

The sign-off figures of B and C come from ``signoff run signoff/btu_top.toml --only
timing,clocks`` on their own layouts, before the pending row of the input slew was removed,
so C's only miss was that stale row. Run A's placement, global route and tree are those of
B to D. With the band blocked, the placed setup estimate was +43.2 ps against +56.0 ps, the
tree stage's setup +32.4 ps against +16.4 ps, and global routing left an overflow of 47,316
against 57,012 before its repair. The band does not change what placement may use, so
these differences are the reshuffle that any floorplan change brings, and they happened to
fall on the good side here.

Run C was kept: every input net's long wire is driven from a ``BUFx4``, so no later hold
buffer or reroute can bring one back over the limit, which is what B showed. The port
buffers that the tree stage adds stay in the spine. Run D sized the clock gate where a
gate, not a buffer, was the slowest stage above a late register (one build's latest
registers sat 145 ps after the mean below an ``ICGx2`` that took 110 ps). On C's layout
it moved the port registers from +36.2 to +31.4 ps after their mean and cost 2.5 ps of
setup, so it was not taken. Its script is kept in ``runs/top_backend_12/gate_sizing.patch``.

The floorplan check now takes taps, fill and input buffers in the north band and fails
any other cell there. It was seen to fail on a placed top of run C with one flop moved
into the band::

    MISS: u_mbist.mismatch_c$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) lies in the north band and is no input buffer
    check_floorplan: top has 1 misses

On the placed and the final databases of run C it passes (88 taps in the band when
placed; 23,682 cells, 1,561 of them input buffers, when routed, since the ECO's hold
repair puts a few buffers on the band buffers' nets, the rest being taps and fill).

Two further builds on run C's band were not taken. The tile clock tree of Top back end 11
(run F), which met the 90 ps aim for the ``gclk`` spread over both levels, reached setup
+20.7 ps after the tree but -145.1 ps after repair on global routes, beyond the route
stage's floor of -94.3 ps. The top built on the views of the tile's entry-code fix (Tile
resolution 02) stopped there at -200.6 ps. Both fail on the same kind of path as the
builds of Tile back end 10: the enable of a node column's dispatch gate
(``g_column[k].u_node_input.u_gate``) or of a replay gate copy, which starts at the ray
input's applied stamp or a column's result merge and ends at a clock gate clocked about
190 ps before the registers below it. Every change of the top's netlist or tree reshuffles
its placement, and these paths decide whether the build closes.

Sign-off's ``core_area_um2`` figure of the top now reads 93,301 um2 against 30,477 um2
before, since it spans every row and the band's rows lie above the north tiles. The top's
worst drop moved to the band: 1.64% on VSS at a band buffer by the north edge
(x = 78.8 um), within the 1.8% share. The map there was not analysed further.
