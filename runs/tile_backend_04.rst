Tile back end 04 and 05: the 58% outline, port buffers kept
===========================================================

The tile's outline was grown so that placement ends at the specification's utilization of
58% (die 120.528 x 120.960 um, 56,172 cells placed, placed WNS +19.6 ps at SS on an ideal
clock). Run 04 took it through ``make finish-tile views-tile`` with the scripts of run 03.
Run 05 repeated it with the port buffers marked dont_touch, after sign-off of run 03 had
found four ports on logic again. Each run took about 5 minutes on 6 threads.

Run 04
------

The clock tree stage ended at -14.7 ps, global routing after repair at -20.4 ps, and the
routed design at -13.4 ps with a TNS of -1,085 ps. The worst path lost 45 ps to the clock::

    0.41  264.55 ^ entry_shift_10[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.68 1162.78 ^ u_store.g_entry[3].result_q[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         -13.44   slack (VIOLATED)

The launching register hangs on an ungated branch that the tree delays to balance the
clock gates, and the capturing one behind the result gate of its entry, so the 15.8 ps
of tree skew grows to 45 ps with the 5% derates on the branches that the two do not share.

Run 05
------

In run 03 the setup repair had taken out the buffers added at the ports, since they did
nothing for timing. They are now marked dont_touch when they are made. With the same
placement and tree (570 port buffers, 699 clock buffers in 9 levels, latency 255.4 to
271.2 ps, skew 15.8 ps), the repairs took other ways through the logic:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup WNS at SS after the tree
     - -14.7 ps
     - -4.3 ps
   * - setup WNS at SS, routed and extracted
     - -13.4 ps
     - -4.4 ps
   * - setup TNS at SS, routed and extracted
     - -1,085 ps
     - -39 ps
   * - hold at FF, routed and extracted
     - +6.8 ps
     - +8.6 ps
   * - port buffers in the routed netlist
     - fewer than 570
     - 570
   * - ports on logic, by sign-off
     - not judged
     - 0
   * - cell area
     - 8,692 um\ :sup:`2`
     - 8,730 um\ :sup:`2`

Global routing had no overflow (6 gcell edges over their adjusted capacity, all with free
tracks). The router took 3,691 violations in its first pass down to none, with 278,905 um
of wire and 549,282 vias. SLVT cells are 31.8% of the routed netlist, and 3,462 of its
cells are hold buffers. Of the 43 clock buffers over the plane stage none has another
clock buffer within two sites in its row, against 13 such neighbours among the 656 clock
buffers elsewhere.

A tree of ``BUFx8`` and ``BUFx12f`` alone, without ``BUFx4``, was tried on the same
placement to shorten the insertion delay and with it the derated skew. It changed the
latency by 3 ps (252.0 to 268.4 ps) and ended the clock tree stage at -17.4 ps against
-4.3 ps, so the buffer list stays as it was.

The worst routed path is still the one from ``entry_shift_10[0]`` into the result store,
with the same 45 ps of clock skew against it. It needs a shorter path in the RTL, or the
capture registers clocked later, which the flow does not do yet.

Sign-off
--------

``signoff run --only timing,placement,routing`` on run 05 read the following slacks:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +1.1 ps
     - +33.9 ps
   * - func, TT
     - +184.8 ps
     - +18.9 ps
   * - func, FF
     - +264.4 ps
     - +8.0 ps
   * - shift, SS
     - +9,057.7 ps
     - +33.9 ps

No port meets logic without a buffer. Placement, electrical, parasitics, slack, corners,
routing, exceptions, constrained, clocks and sdc passed (10 checks, 55 minutes on 2
cores)::

    setup_slack_ns=0.0011 hold_slack_ns=0.008035 clock_latency_ns=0.2379 clock_skew_ns=0.0181
    port_skew_ns=0.0083 clock_slew_ps=23.6 utilisation_pct=61.9 placed_cells=61400 router_violations=0

Sign-off read setup 5.5 ps better than the flow's own extraction, as in runs 01 to 03.
Grid, power and drop were not run on this layout, and neither were the decks.
