Top back end 08: north pins and band, clock gate copies, tile clock balance
===========================================================================

The top was open on port skew (54.1 ps against 47.2 ps on one register below the west
straddle chain's data gate), on input slew (0.399 ns on 29 ray and node input nets) and,
in the project's own check, on the flat ``gclk`` spread (106.0 ps against 100 ps). The
records traced the first and last to clock gates whose registers spread over 100 to 300 um
and to tile clock pins that the tree builder brought in 45 ps apart, and the slew to
input nets packed into 24 to 36 um of the north edge and run 130 um across the north tiles
from the specification's ``BUFx2``.

Runs a to e used the netlists of the landed RTL (0027e76), runs f and g the present RTL.
Each changed the floorplan or the clock stage alone and went to global route, and on to
detailed route where the stage allowed it. "Excess" is global routing's count of tracks
over the adjusted capacity, before and after the repair on global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Excess
     - Repaired global route
     - Outcome
   * - landed
     - none
     - 1,572 / 5,559
     - -25.1 ps
     - routed clean
   * - a
     - node pins over each column's width, ray pins over 60 um, a locked ``BUFx4`` below
       each input pin in a band of rows above the north tiles, rest of the band blocked
       hard, clock gate copies
     - 6,755 / 30,498
     - -90.7 ps
     - 84 router violations after 24 rounds (22 min)
   * - b
     - as a, inner columns clear of the ray span
     - 7,047 / 12,388
     - -138.7 ps
     - stopped at global route
   * - c
     - landed floorplan, clock gate copies
     - 1,594 / 4,597
     - -35.3 ps
     - routed clean; flat spread 115.5 ps, 103.3 ps with the tile balance; 17 slew misses
       at 0.346 ns
   * - d
     - landed pins, locked band buffers
     - 6,690 / 21,297
     - -234.1 ps
     - stopped at global route
   * - e
     - node pins clear of the SRAMs, ray pins over the SRAM gap, band rows open to
       placement, clock gate copies
     - 4,618 / 16,297
     - -90.1 ps
     - routed clean; 3 slew misses at 0.333 ns, all inside the spine; port registers
       -25.6 to +60.2 ps
   * - f
     - as e with a soft blockage over the band, present RTL
     - 4,020 / 11,790
     - -65.1 ps
     - routed +0.6 / +1.6 ps; registers 112 ps apart, latest at the SRAM read registers;
       the ECO sized up 51 clock buffers and left setup at -137.1 ps
   * - g (kept)
     - landed floorplan, clock gate copies, tile balance, present RTL
     - 1,330 / 10,224
     - -40.1 ps
     - routed +5.5 / -4.3 ps; after the ECO +5.5 / +1.3 ps, 0 router violations

Locked buffers in the band pulled the replay datapath and the dispatch counters apart
across the SRAMs (run d placed ``u_inflight_counts`` from x = 189 to 381 um, the landed
floorplan from 317 to 371 um), and the nets between the halves crowd M5 to M7 over the
SRAMs, which is where the excess lies. With the pins spread and the band open, the repairs
put the input buffers below the pins by themselves (1,565 of them in run e), and the input
nets met the slew limit, but the clock tree came out with its latest registers at the
SRAMs and the ECO could not trim it without losing setup. Run g was kept. The input slew
stays open: the three attempts at it (twice the spacing on the input nets in Top back end
07, locked band buffers in runs a and d, spread pins with an open band in runs e and f)
each cost more than they gained.

Clock gate copies
-----------------

Before the tree, a gate whose registers lie more than 50 um apart gets a copy for each
group of them, at the group's centre. In run g, 38 to 44 copies were made, for example::

    g_column\[0\].u_node_input.u_skid.g_entry\[0\].u_gate.u_icg: 4 groups of 140/145/33/4 registers
    u_ray_input.u_write_gate.u_icg: 3 groups of 83/168/6 registers
    u_replay_path.u_straddle_chain.u_west.u_data_gate.u_icg: 3 groups of 52/166/19 registers

The tree builder's skew estimate fell from 56.0 ps (landed) to 14.0 ps in run a and
35.4 ps in run c, and after the ECO the
port registers of run g lie from -16.2 to +24.4 ps about their mean on the flow's
extraction, against -17.2 to +27.2 ps landed.

Tile clock balance
------------------

The eight tile clock pins arrived up to 45 ps apart (270.0 to 314.7 ps in run c). Each hangs
alone on a leaf buffer, and the two late ones shared a ``BUFx4`` above their leaves. The
ECO now sizes the leaves, and that shared buffer, until each pin lies within 6 ps of the
top registers' mean less the tile's own mean insertion delay:

.. code-block:: text

    eco tile round 0: target 282.5 ps (tile tree 224.7 ps), u_tile_0 +0.8, u_tile_1 +1.8, u_tile_2 -14.1,
        u_tile_3 +5.7, u_tile_4 +3.5, u_tile_5 +9.1, u_tile_6 +18.9, u_tile_7 +5.6, 3 leaf buffers changed
    eco tile round 2: target 282.8 ps (tile tree 224.7 ps), u_tile_0 +0.5, u_tile_1 +1.5, u_tile_2 -5.2,
        u_tile_3 -6.8, u_tile_4 +3.2, u_tile_5 +9.2, u_tile_6 +5.4, u_tile_7 -7.0, 0 leaf buffers changed

On run g the flat timing check (``make check-flat-timing``) passes in every mode: the
nominal ``gclk`` spread over both levels is 91.1 ps at SS and 66.2 ps at FF, setup +5.5 ps
and hold +35.0 ps at SS and +8.0 ps at FF between registers.

A design repair on the extracted wires inside the ECO was tried on runs f and g to catch
the last slew misses. On run g it added 2,283 buffers with the hold repair, and the
incremental route of their 3,814 nets ended with 150 violations over the east SRAM, so it
was taken out.

Not checked here: the figures of runs a to f come from the flow's own extraction and the
sign-off command's ``electrical`` group alone; only run g went through a whole sign-off.
