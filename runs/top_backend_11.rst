Top back end 11: a tree of its own for the tile clock pins
===========================================================

Release 1.1 met the specification's 100 ps for the spread of ``gclk`` over both levels
(96.8 ps at SS on the falling edge, 85.1 ps on the rising edge), but not the 90 ps aimed at.
A dump of every register's nominal clock arrival at SS, read as the flat timing check reads
them (both netlists, the flow's parasitics, ``constraints/btu_top_func.sdc``), gives two
causes:

.. code-block:: text

    tile clock pins   u_tile_1 287.4   u_tile_0 292.3   u_tile_3 298.5   u_tile_2 310.9 ps
    latest            u_tile_2/u_store.str_data[74]  579.9 ps (fall)
    earliest          u_replay_path.u_straddle_chain.g_column[0].u_merge.out_data[131]  483.1 ps (fall)
    top alone         483.1 to 573.2 ps (fall), 90.1 ps

The tree builder puts the eight tile pins on one macro tree, two buffers of fanout five
with 162 and 198 um of wire, and after the ECO's per-pin leaf sizing (five rounds, which
stopped with the pins 34 ps apart on its own extraction) they arrive 23.5 ps apart. With the pins equal, the top's own
registers would still spread 90.1 ps on the falling edge. Its latest registers, the west
straddle chain stage and the straddle queue's read data, hang below the east macro-tree
buffer that also drove the four east tiles.

The change: the tree builder's branches to the tiles are cut after the tree is built, and
the pins get a symmetric tree, a leaf buffer beside each pin, one buffer for each half of
the block midway between its two pin columns on the spine's centre line, a repeater above
or below each half and a root midway between the halves. The root hangs on the register
tree's first buffer. Where the tile pins come late against the top registers' mean less
the tile's own mean insertion delay, a buffer is added ahead of the rest of the register
tree, and where they come early, buffers ahead of the tile root. In the ECO the eight
leaves step one size together. The scripts of run F are kept as a patch against commit
2b69b8d in ``runs/top_backend_11/run_f.patch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - ECO setup / hold
     - Outcome
   * - release
     - none (commit 129d5ee)
     - -78.0 ps
     - +7.7 / +16.3 ps
     - spread 85.1 / 96.8 ps (rise / fall); sign-off setup +17.2 ps, hold +14.0 ps
   * - A
     - tile pins cut before the tree, symmetric tree from the root, one repeater level
     - passed
     - +2.5 / +16.0 ps
     - without the tile sinks the builder made the register tree about 110 ps shorter, and
       the tile tree, whose root drove 325 um, came in 140 to 164 ps late; stopped
   * - B
     - tiles on the builder, their branches replaced, repeaters midway on the north leaf
       row, no balancing
     - -98.7 ps
     - 
     - pins 17 ps late at the tree stage; stopped at the route stage's floor
   * - C
     - B with the balancing (one register delay buffer)
     - -62.9 ps
     - +5.4 / +4.3 ps
     - spread 83.0 / 87.9 ps; the east repeater's net took 118 um for 91, and the west
       tiles came 17 ps early
   * - D
     - repeaters above the halves on the north leaf row, root BUFx16f
     - -66.7 ps
     - +6.2 / +16.3 ps
     - pins within 9 ps, but a leaf net of the ray skid buffer detoured from 151 to 198 um
       round the trunk: port registers up to +67.8 ps, spread 105.2 / 109.4 ps
   * - E
     - trunk on the south leaf row (two register delay buffers)
     - -57.8 ps
     - +0.7 / +7.9 ps
     - spread 70.5 / 87.5 ps, port registers -15.5 to +28.5 ps about their mean
   * - F
     - E with the ECO's second round run while hold is under 14 ps
     - -57.8 ps
     - +5.0 / +6.6 ps
     - spread 70.5 / 87.4 ps; sign-off timing: setup +2.3 ps at SS, hold +9.5 ps at FF
   * - G
     - F with the ECO's setup margin at 15 ps
     - -57.8 ps
     - +5.9 / +6.6 ps
     - no gain; stopped

Run F meets the spread with 2.6 ps in hand, with the top's own registers at 69.3 ps (rise)
and 76.1 ps (fall), but sign-off's timing group (``signoff run signoff/btu_top.toml --only
timing``) reads worse slack on the input ports than Release 1.1:

.. code-block:: text

    setup +2.3 ps  node0_valid -> g_column[0].u_node_input.u_skid.full (func, SS)
    hold  +9.5 ps  node3_data[171] -> g_column[3].u_node_input.u_skid.entry_data[493] (func, FF)

Both are port paths whose budgets count from the register nearest the mean clock arrival.
With the tile branches gone the register tree under the two macro-tree buffers is lighter,
and the node skid registers of column 0 now sit early and those of column 3 late against
that mean. Neither the ECO's setup repair at a 15 ps margin nor its second hold round moved
them. The targets are setup and hold no worse than +10.1 and +14.0 ps, so the change was
not taken, and the spread stays at Release 1.1's 96.8 ps (falling edge). A fix would balance
the port registers of both node columns at the tree stage against that mean, in both
directions, before the ECO. Not run on these layouts: the rest of sign-off (the timing run
of F was stopped after its slack, electrical and corner checks), and the flat timing check
at FF.
