Tile back end 06 and 07: repair effort after the clock tree
===========================================================

Run 06 took the tile of the current RTL (ray-write port, six scan chains) from synthesis
to GDS with the scripts of run 05. Placement ended at +10.4 ps on an ideal clock, but the
clock tree stage ended at -18.0 ps and the routed design at -22.9 ps (TNS -3.84 ns, 565
ends at global route). Every failing path runs from the distance stage into the result
store::

    2.30  286.79 ^ entry_shift_10[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.73 1152.02 ^ u_store.g_entry[0].result_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          -22.93   slack (VIOLATED)

The path has 33 gates and 697 ps of logic, all SLVT already, and its launching register
sits behind the distance stage's clock gate, one tree level deeper than the capturing
register, which costs 39 ps of skew with the derates. A repair of the routed database on
extracted parasitics won only 1.5 ps (-21.5 ps). A useful-skew bound on the tree changed
nothing at the tool's normal effort.

Run 07 raised the layout tool's repair effort for the clock-tree stage, through a hook in
the tool folder, and changed nothing else. The same tree (latency 278.4 to 291.1 ps, skew
12.7 ps by the builder) then came out with met timing at every stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup WNS at SS after the tree
     - -18.0 ps
     - +20.5 ps
   * - setup WNS after global-route repair
     - -26.7 ps
     - +11.4 ps
   * - routed setup WNS / TNS at SS
     - -22.9 ps / -3.84 ns
     - +19.4 ps / 0
   * - routed hold WNS at FF
     - +5.9 ps
     - +6.0 ps
   * - cell area
     - 8,777 um2
     - 8,675 um2
   * - router violations
     - 0
     - 0

Each stage took a few minutes on 4 to 8 threads. The figures are the flow's own, on
extracted parasitics; sign-off's are in the README.
