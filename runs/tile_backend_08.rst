Tile back end 08: the coarse frame, synthesis spread
=====================================================

The tile escaped every near node whose ``t0`` lay ``2^41`` or more units of its finest
axis away, because the shift from the frame grid into axis units is four bits wide and
such a frame is 16 or more units coarse. The check ``check-tile-resolution`` failed on
it::

    BENCH FAIL cycle 65: child 0 straddles although the reference decides it with margin -16060831.6706 w (w = 0.996094, clear miss)

The escape is gone. Stage 5 now flags each operand whose frame is 16 or more units
coarse, and the scale stage keeps the side of such a value that is still a bound when
shifted too little and makes the other side infinite (Tile, section Units). The run of
``+test=precision`` on the new case file passes, and the nearly axis-parallel node now
runs in every bench run. The check still fails on the second kind of node, a wide spread
of axis steps, which this change does not touch.

The change is off the critical paths, but synthesis of the tile is sensitive to any
edit. Thirteen equivalent ways of writing it were taken through synthesis and placement,
with three threads. Placement is deterministic: the RTL of 0027e76 gives the landed
figures again. In these runs the floorplan still derived the outline from the
synthesized area, which grows by a column of sites past 7,056.7 um2. The floorplan now
takes the frozen outline, so that limit no longer applies.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
     - Die (um)
     - Placed WNS (ps)
   * - 0027e76
     - 50,870
     - 7,055.4
     - 120.528 x 120.960
     - +10.38
   * - flags at stage 6 and 7, clamp forced (kept)
     - 50,661
     - 7,022.8
     - 120.528 x 120.960
     - +3.61
   * - flag as bit 4 of each shift
     - 50,728
     - 7,051.6
     - 120.528 x 120.960
     - -2.75
   * - five flags at stage 6 and stage 7
     - 50,867
     - 7,056.5
     - 120.528 x 120.960
     - -2.42
   * - five flags at stage 7
     - 50,979
     - 7,061.9
     - 120.960 x 120.960
     - +15.51
   * - flags compared on the axis frame
     - 51,028
     - 7,092.0
     - 120.960 x 122.040
     - +24.98

Eight more ways fell between these, from -10.77 to +20.50 ps, and every one that placed
above +10.38 ps grew the outline. The kept form is the only one that keeps the frozen
outline with a positive placed slack. Its critical path is the plane stage, which the change
leaves as it was::

    Startpoint: u_setup.step_low[13]$_DFF_P_
    Endpoint: far_high_clip_9[1][1][1]$_DFF_P_
              3.61   slack (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - 0027e76
     - Kept form
   * - synthesized cells / area
     - 50,870 / 7,055.4 um2
     - 50,661 / 7,022.8 um2
   * - placed setup WNS, ideal clock
     - +10.38 ps
     - +3.61 ps
   * - clock tree setup / hold
     - +20.45 / +9.59 ps
     - +13.45 / +9.95 ps
   * - global route setup / hold
     - +11.40 / +9.88 ps
     - +6.84 / +10.05 ps
   * - routed setup / hold, TNS
     - +19.39 / +5.98 ps, 0
     - +11.64 / +8.05 ps, 0
   * - routed cell area, router violations
     - 8,675 um2, 0
     - 8,651 um2, 0
   * - sign-off setup at SS / hold at FF
     - +24.7 / +5.9 ps
     - +17.6 / +7.3 ps

The placed netlist is equivalent to the RTL. Of sign-off, only the slack group was run on
the finished layout (30 of 30 items passed); the function groups passed on the RTL, with
26 of 30 mutants caught. The other layout groups were not run.
