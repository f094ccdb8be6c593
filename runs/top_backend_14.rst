Top back end 14: clock gates held in place while the tree is built
===================================================================

Release 1.3 passed sign-off with the top's port registers 44.6 ps about their mean at SS,
against a limit of 47.2 ps and the 42 ps aimed at, 9 ps more than Release 1.2. The ECO's
rounds of clock-buffer sizing did not settle: on the routed database they read the latest
port register at +43.6, +53.2, +38.0, +41.0, +38.7 and +43.5 ps, and the stage ended at
+44.5 ps. The run looked for the cause on that release's layout (commit d99dfe8), with the
flow's extraction, whose spread matched sign-off's within 0.1 ps.

Every port register later than +32 ps hung below one clock gate copy,
``g_column[0].u_node_input.u_skid.g_entry[0].u_gate.u_icg_copy_1``, or its twin for entry 1.
The copy clocks 140 skid registers at x = 50 to 100 um and four stragglers near x = 300 um,
and the clock-tree stage had placed it at the centre of that group, x = 83.5 um. In the
routed layout it stood at x = 244.7 um, and its first buffer drove a single net of 224 um
back west to the registers:

.. code-block:: text

    cell                                   arrival   input slew   wire
    u_icg_copy_1 (ICGx2)                   401.9 ps     19.3 ps
    clkbuf_0__16546__copy_1 (BUFx12f)      435.1 ps     22.3 ps   224 um, fanout 3
    clkbuf_2_0_0__16546__copy_1 (BUFx12f)  509.4 ps    118.7 ps    66 um
    clkbuf_3_0__f__16546__copy_1           546.8 ps     36.7 ps
    clkbuf_leaf_0__16546__copy_1           575.5 ps     23.3 ps   registers at +42.4 ps

A rerun of the tree stage with the gate's location printed after each step showed that
the tree builder moved it: 83.5 um after the copies were legalized, 244.7 um after
``clock_tree_synthesis``. Two more copies of the node columns went the same way, from
about 200 um to 245 um. The tree builder balanced the branch on its estimate, and the
routed 224 um net with its 119 ps slew made the branch 25 ps later. Sizing the buffers
below the gate could not mend that, since they were already the largest, and each round
sized another buffer on the branch, which moved the late registers back and forth.

The tree stage now holds every clock gate in place (``FIRM``) while the tree is built and
releases it afterwards. With that, the ECO's first routed round found the port registers
between -11.8 and +34.7 ps, sized one buffer, and stopped. The gate copies' registers are
no longer the latest, and the clock slew at the registers fell from 72.5 to 50.7 ps at SS.

The same build showed a second fault. The ECO's second repair round ended with one data
pin at 369 ps of slew at SS: the router had taken a 57 um net of that round, driven by an
``INVx2``, round the spine's congestion in 197 um. The round's own slew repair had seen the
net before it was routed. The ECO now repeats the round, at most three more times, while
setup, hold, clock slew or data slew misses its bound. With the 14% slew margin of Release
1.3 (275 ps) the rounds ended at 276.2 ps by the flow, on a 127 um net from a ``BUFx2``
hold buffer in the north band to the port buffer of an input in the spine. Sign-off read
317.8 ps there, 2.2 ps under its limit of 320 ps. Release 1.3's worst net of that kind read
280.8 ps by the flow and 320.5 ps by sign-off, so sign-off reads such nets up to 15% slower.
The margin is now 18% (262 ps), and the rounds ended at 262.2 ps by the flow after round c,
and sign-off read a worst of 283.5 ps.

Sign-off, with ``--only electrical,slack`` and ``--only timing,clocks`` on the routed
database of the final build (relative to Release 1.3's whole run):

.. code-block:: text

    PASS  clocks  port_skew/func/SS/gclk 0.033567 ns (at most 0.04717), g_column[0].u_node_input.u_skid.entry_data[634]$_DFF_P_/CLK at 0.5253, mean 0.4917
    PASS  clocks  slew/func/TT 26.551 ps (at most 60)
    PASS  electrical  slew/func/SS 0 pins over; worst load_slew35329/A 0.2835 ns (at most 0.32)
    PASS  slack   setup_slack_ns=0.038323 hold_slack_ns=0.019634

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction unless named)
     - Release 1.3
     - Gates held, 14% slew margin
     - Gates held, 18% slew margin
   * - after the tree: setup, hold at FF
     - +23.2 ps, +10.0 ps
     - +28.3 ps, +10.0 ps
     - +28.3 ps, +10.0 ps
   * - global routes: setup before and after repair
     - -241.2 ps, -23.4 ps
     - -140.3 ps, -27.3 ps
     - -140.3 ps, -27.3 ps
   * - ECO start: port registers about their mean
     - -16.2 to +43.6 ps
     - -11.8 to +34.7 ps
     - -11.8 to +34.7 ps
   * - ECO sizing rounds, clock buffers sized
     - 6, 11
     - 2, 1
     - 2, 1
   * - ECO repair rounds
     - 2
     - 4
     - 3
   * - ECO end: port registers about their mean
     - -16.2 to +44.5 ps
     - -11.5 to +34.9 ps
     - -12.9 to +33.8 ps
   * - worst clock slew, worst data slew at SS
     - 72.5 ps, 271.5 ps
     - 50.7 ps, 276.2 ps
     - 50.6 ps, 262.2 ps
   * - ECO end: setup, hold at FF
     - +49.6 ps, +18.0 ps
     - +26.5 ps, +20.4 ps
     - +26.3 ps, +20.2 ps
   * - sign-off: port skew at SS / TT / FF
     - 44.6 / 41.2 / 40.1 ps
     - not run
     - 33.6 / 29.6 / 27.1 ps
   * - sign-off: setup at SS, hold at FF
     - +53.8 ps, +18.6 ps
     - +38.5 ps, +19.6 ps
     - +38.3 ps, +19.6 ps
   * - sign-off: worst data slew at SS, clock slew at TT
     - 0.285 ns, 27.4 ps
     - 0.3178 ns, not run
     - 0.2835 ns, 26.6 ps
   * - flat ``gclk`` spread at SS (``make check-flat-timing``)
     - 81.5 ps
     - 89.3 ps
     - 90.0 ps
   * - design area
     - 129,432 um2
     - 129,578 um2
     - 129,556 um2

Setup at the end of the ECO is 23 ps lower. The worst path now ends in the replay plane
multiplier's first stage (``u_plane_mul.s1_partial[2][27]``). Its clock skew is as before
(the capture register clocked 67.5 ps before the launch register, both below the datapath
gate), but its data path takes 849 ps, where the worst path into the same register took
734 ps in Release 1.3. Its two full adders were left as ``FAx1`` in RVT, 100 and 163 ps
each. The repairs work only on paths that miss their margin, so a path 26 ps above the
limit keeps whatever sizes the earlier stages gave it.

The flat spread of ``gclk`` over both levels rose from 81.5 to 90.0 ps at SS, on the
falling edge, from ``u_replay_path.u_straddle_chain.u_west.out_data[102]`` at 455.9 ps to a
register of ``u_tile_7`` at 545.9 ps (the rising spread is 67.3 ps, FF 54.7 ps). The ECO's
tile balancing left ``u_tile_3`` and ``u_tile_7`` 7.5 and 8.7 ps after its target, since
one leaf size step took them from 9 ps early to 8 ps late, and the repair rounds after it
moved them about 5 ps later again. Two attempts to balance the tiles once more after the
first repair round failed and were dropped. With the target found anew, that pass chose a
target 29 ps later than the first pass, moved every tile later, and the spread rose to
96.3 ps. With the first pass's target kept, the same pass read every tile 10 to 30 ps late
after round a, where a fresh timing of the finished layout without that pass read them -1
to +14 ps, and it ended with a data slew of 393 ps. The cause of that difference was not
found: the later rounds change the wires too, so the two timings are not of the same
layout. Two smaller changes to the
first pass were tried on the same routed database and dropped, since neither changed the
layout: a crossed tile moved to the tree net within 60 um that brings it nearest its target
(no net gained 3 ps), and a crossed tile stepped back one size where that lowers the spread
(the ECO's own estimate of the spread, 74.9 and 83.5 ps as they lay, preferred the crossed
state for both). The spread stays within the specification's 100 ps and at the 90 ps aimed
at.
