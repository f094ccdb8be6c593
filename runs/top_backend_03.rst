Top back end 03: gclk spread across both levels
===============================================

The top was rebuilt from its clock-tree stage on the routed tile's views and timed flat with
the tile's netlist and SPEF in every instance (``make check-flat-timing``). The spread is
the latest late arrival less the earliest early arrival of ``gclk`` over every register
and macro clock pin of both levels, with the 5% derates and no reconvergence credit.

Diagnosis
---------

The first flat run failed on spread and hold::

    flat timing: func SS gclk insertion 457.6 to 646.3 ps, spread 188.7 ps
    flat timing: func FF gclk insertion 266.6 to 376.9 ps, spread 110.3 ps
    flat timing: func SS setup 18.3 ps, hold -9.7 ps

The finish stage's own report had shown the top's registers from 207 ps and the tile
registers, through the tile pins, up to 414 ps, which pointed at the tiles. That report
timed the design without wires, since the extraction was written but never read back.
Grouped by level on the extracted wires, the tiles were not late at all. At SS the tile
registers arrived 528 to 574 ps late and the top's bulk 520 to 592 ps. The extremes were
the two SRAM clock pins and the two registers of their leaf::

    u_replay_path.u_replay.active$_DFFE_PP_/CLK                      565.7  641.4
    u_replay_path.u_replay.node_open$_DFFE_PP_/CLK                   566.0  641.7
    u_replay_path.u_straddle_queue.u_queue.u_ram/clk                 570.0  646.2
    u_replay_path.u_ray_mirror.u_mirror.u_ram/clk                    570.1  646.3

Both SRAM clock pins, 25 fF each, hung on one leaf net (``clknet_leaf_51_gclk``), whose
BUFx4 then drove 55 fF at a slew of 179 ps. The hold miss was an input of a node skid
register that this spread clocked 54 ps after the mean arrival, from which the port
budgets count.

Fix
---

Each SRAM clock pin is now driven by a BUFx12f of its own, fed from the net above that leaf
buffer. The SRAM pins then arrive with the registers of the leaf, at 573 ps at SS.
The finish stage now reads its SPEF back for both corners before it reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat gclk spread at SS (worst mode)
     - 188.7 ps
     - 131.7 ps
   * - flat gclk spread at FF (worst mode)
     - 110.3 ps
     - 86.9 ps
   * - flat hold, SS / FF
     - -9.7 / -2.4 ps
     - +7.9 / +5.9 ps
   * - flat setup at SS
     - +18.3 ps
     - +18.3 ps
   * - top setup at SS, extracted
     - +29.5 ps
     - +28.0 ps
   * - top hold at FF, extracted
     - -4.2 ps
     - +6.5 ps
   * - top setup / hold after the tree stage
     - +8.0 / +10.0 ps
     - +30.5 / +9.8 ps
   * - router violations
     - 0
     - 0
   * - design area
     - 128,386 um\ :sup:`2`
     - 128,508 um\ :sup:`2`

Still failing
-------------

The spread at SS stays 31.7 ps over the specification's 100 ps. The extremes are now the
top's own registers::

    453.0  u_inflight_counts.g_column[3].g_slot[1].g_gen[2].count[0]$_DFFE_PP_/CLK  (early)
    583.0  g_column[0].u_node_input.u_skid.entry_data[635]$_DFF_P_/CLK               (late)

Most of the spread is derate, not tree. One register's own early and late arrivals differ
by 66 ps at this latency. A single tile, with the top's path to its pin, spans 92 ps at
SS. About 61 ps of that lie inside the tile, and 31 ps are the derates on the top's 265 ps
from the ``gclk`` port to the tile pin. The top's registers must also match the tile's
insertion delay of about 265 ps, so their latency cannot fall much below 480 ps. Under
this measure the SS figure is out of reach while the latency stays where it is. What is
left to the top's tree is its skew after routing, 55 ps across the bulk of its registers
at SS against about 30 ps on the tree stage's estimates. Routing moved single branches by
-26 to +12 ps.

Tried and left out:

- A buffer at the ``gclk`` port before the tree, with the tree built from its net
  (``-clk_nets``). The tree builder then left the gated branches untreed (slews up to
  4.7 ns).
- The same buffer added after the tree. Every arrival came 13 ps later.
- A skew bound of 20 ps in place of 40 ps. The estimated tree tightened to 583 to 618 ps
  late, but all of it came 30 to 45 ps later, and the spread stayed at 106.7 ps on the
  estimates.
- Evening out the routed tree again, with its wires rerouted and extracted. The tool's own
  skew figure fell from 78.3 to 63.6 ps, and hold fell from +6.2 to -9.9 ps. Without a
  routed hold repair after it, this was not taken into the flow.

Not checked here: sign-off's own timing and layout groups, and the tile, which was not
rebuilt.
