Top back end 09: four-entry result buffers, clock gate groups and a second ECO round
===================================================================================

The result merge's buffers grew from three to four entries a tile (design review T3), which
takes the top's synthesis from 34,858 to 35,661 cells. Every netlist change reshuffles the
top's placement, and the first build of the new netlist on the landed scripts (run A) came
out with its clock tree in poor shape. The runs below find the cause, fix it in the clock
stage and the ECO, and try the input slew once more with node pins spread over the columns.

All runs start from the same synthesized netlist and the routed tile of 7d18ef6, whose
layout is unchanged. "Excess" is global routing's count of tracks over the adjusted
capacity before the repair on global routes. Slack figures are the flow's own, on its
extraction: setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Excess
     - Repaired global route
     - Outcome
   * - A
     - landed scripts
     - 890
     - -74.4 ps
     - routed +2.1 / -7.9 ps; after the ECO -24.8 / -2.3 ps, port registers -14.7 to
       +60.2 ps about their mean
   * - B
     - node pins over each column's width, ray pins over 60 um
     - 5,992
     - -72.2 ps
     - 57 router violations left, 43 of them at the spine's north edge below the ray pins
       (x = 240 to 300 um, y = 180 to 200 um), most on M6 and M7; stopped
   * - B2
     - as B, ray pins over the landed 24 um
     - 3,087
     - -182.4 ps before the repair
     - stopped during the repair on global routes, superseded by E
   * - C
     - landed pins; a clock gate group of fewer than 16 registers joins its neighbour
     - 1,353
     - -85.9 ps
     - routed -1.2 / +1.7 ps; after the ECO -1.6 / +14.0 ps, port registers -15.3 to
       +33.6 ps; sign-off's ``slack`` group passed (63 of 63 items), ``electrical`` open on
       28 slew pins at SS (worst 0.355 ns)
   * - D
     - C, and a setup repair in the ECO by sizing, pin swaps and threshold swaps alone
     - 1,353
     - -85.9 ps
     - after the ECO +4.9 / +14.0 ps (14 cells sized, 1,479 hold buffers); flat ``gclk``
       spread 127.9 ps at SS, which fails the project's check
   * - E
     - D with the node pins of B2
     - 9,353
     - -101.4 ps
     - stopped at the route stage's floor of -94.3 ps
   * - F
     - D, and the ECO sizes the clock buffers of every register more than 40 ps after
       the port registers' mean, not only of port registers
     - 1,353
     - -85.9 ps
     - after the ECO -3.6 / -2.5 ps; other registers +77.2 ps after sizing, +53.3 ps once
       rerouted; flat spread 92.9 ps at SS, setup -3.6 ps in the flat check
   * - G
     - F, and a second repair round in the ECO on the routed wires
     - 1,353
     - -85.9 ps
     - after the ECO's first round -3.6 / -2.5 ps, after the second (453 hold buffers)
       +9.2 / +7.9 ps; port registers -15.2 to +33.8 ps, other registers up to +53.5 ps
       about the port registers' mean
   * - S (kept)
     - G, and the ECO sizes the driver of each clock net with more than 60 ps of slew at SS
     - 1,353
     - -85.9 ps
     - the first release run of G failed sign-off's ``clocks`` group: 65.8 ps of clock
       slew at TT against 60 ps on 2 registers of one leaf net (``BUFx6f``, 134 um of wire
       for ten registers within 24 um). Two drivers sized up (84.6 to 62.9 ps at SS before
       the reroute, 43.5 ps after it; 33.9 ps at TT on the project's own reading); after the
       ECO +9.1 / +9.1 ps; flat spread 93.4 ps at SS
   * - M2
     - F, and each clock gate with one group moved to its registers' centre (46 gates)
     - 1,084
     - -114.3 ps
     - stopped at the floor: the moved gates shifted the placement around them

Run A's late port registers all hung below clock gate copies of one to five registers, the
stragglers of a column's node skid buffer that placement put near the centre (column 0's
entries 634 to 643 at x = 263 to 308 um): each copy got an ``ICGx1`` or a ``BUFx4`` above
it, and a leaf net of up to 48 um. The copy step now lets a group of fewer than 16 registers
join its neighbour nearer in x, and 26 copies are made instead of 44.

After run D the latest registers of ``gclk`` were no port registers: the 237 registers of
the straddle chain's column 1 merge hang below one gate at the west end of their group
(x = 201 um, registers at 201 to 248 um), 74 to 78 ps after the port registers' mean, and
the replay datapath's second copy reaches registers 90 um east of it. The ECO sized only
port registers' branches. Moving single-group gates to their registers' centre (run M2)
cost the placement its timing, so the ECO instead sizes the branches of every register that
lies more than 40 ps after the mean (run F). Sizing resized clock buffers whose nets route
anew after the hold repair, which left run F with small misses; the ECO therefore repairs
setup and hold once more on the routed wires when the first round leaves setup below 0 or
hold below 2 ps.

The input slew stays open. Spreading the node pins over each column (runs B, B2, E) raised
the excess from about 900 to 3,000 to 9,400 tracks and took the repaired global route past
the floor, as the spread pins of Top back end 08 did: the node skid registers follow their
pins over the column, and their nets to the centre's dispatch and the straddle chain crowd
the spine.

Not checked here: runs A to F and M2 went through the flow's own extraction only; run C
also through sign-off's ``parasitics``, ``slack`` and ``electrical`` groups.
