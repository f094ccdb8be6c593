Top back end 04 and 05: the first whole sign-off of the top
============================================================

The top was first taken through a whole sign-off run on the routed tile's views (run
``btu_top_s2b``, on top back end 03 with the M5 straps at 5.4 um). Timing closed in the
flow, but sign-off failed on five groups:

.. code-block:: text

    FAIL  crossings    9 of 11 items passed
            fail reset/rst_n: rst_n to port_open: stage 1 of 2 (port_open) must feed one
            flip-flop of its own clock and nothing else ...
    FAIL  electrical   15 of 19 items passed
            fail slew/func/SS: 26 pins over; worst _45322_/B1 0.3794 ns (at most 0.32)
            fail port_buffers: 28 ports meet logic with no buffer or pad between
    FAIL  slack        54 of 63 items passed
            fail hold/func/SS: -0.011008 ns (at least 0), ray_data[194] to
            u_ray_input.u_skid.entry_data[194]$_DFF_P_/D
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.8925 % (at most 1.8), 11.9 mV at load_slew18870 (243.459, 180.09)
    FAIL  equiv        5 of 6 items passed
            fail macros: 48 of 5274 macro inputs differ from the synthesised netlist:
            u_tile_7/scan_in[0] ...

Causes and fixes
----------------

* Synthesis had built the reset synchronizer's test-mode bypass as an OA222 with a
  consensus term, which keeps the raw reset live with ``test_mode`` held low. The bypass
  is now an inverter and an AO22 cell, instantiated and kept through synthesis.
* Long nets from the tiles' straddle outputs had slow edges, since the global-route stage
  ran no design repair. It now runs one with 10% of the limits in hand, which adds about
  16,000 buffers.
* Ports that placement left on logic get a buffer of their own before the tree, as in the
  tile, and buffers already at ports are kept.
* Hold at SS and TT is not repaired by the flow, which works at FF. The global-route
  stage now keeps 20 ps of hold in hand.
* The top's drop first stood in the spine, where the M5 straps were halved to 2.7 um. The
  next whole run (top back end 04) then read the tiles' 110 mW through the top's mesh and
  failed at the tiles, 14.3 mV (2.27%) on VDD. M8 and M9 now stand every 5.4 um, 1.6 um
  wide and 1.1 um apart, which the wide-metal spacing rule of 1.0 um allows; 2.0 um straps
  0.7 um apart left 295 spacing violations after routing.
* The scan stitch joins the tiles' scan inputs to the top's chains; equivalence now holds
  them at 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - btu_top_s2b
     - top back end 04
     - top back end 05
   * - crossings
     - 9 of 11
     - 12 of 12
     - see README
   * - slew over 0.32 ns at SS
     - 26 pins, 0.379 ns
     - 9 pins, 0.324 ns
     - see README
   * - ports on logic
     - 28
     - 1 (``node3_valid``)
     - see README
   * - worst hold, any corner
     - -11.0 ps
     - met
     - see README
   * - worst drop
     - 1.89% (spine)
     - 2.27% (tiles)
     - 1.65% (drop run ``exp_ir``)
   * - router violations
     - 0
     - 0
     - 0

Run 05 has the figures of the README. Its drop was first read by a run of the drop check
alone on the trial build.
