Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of both levels in the release run of Release 1.0
(commit 78b12a0, built from a clean checkout with ``make signoff THREADS=8
SIGNOFF_ARGS=--record``), as ``signoff run`` printed them, with the time of each line left
out. The figures that the runs record stand in ``runs/signoff.csv``; the open items in
``signoff/pending``; the release in ``doc/releases.rst``.

btu_tile
--------

Run ``signoff run signoff/btu_tile.toml -j 8 --record``:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17 synth_cells=50661
             die_area_um2=14579 core_area_um2=14113 cell_area_um2=8599.3
             power_mw=16.386 setup_slack_ns=0.017591 hold_slack_ns=0.007327
    SIGNOFF PASS btu_tile: 28 passed; not applicable: frozen, macros, antenna, levels,
             faults, record

btu_top
-------

Run ``signoff run signoff/btu_top.toml -j 8 -D tileviews=build/btu_tile/views --record``,
after the tile's run, whose verdict its ``levels`` check reads:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    12 of 12 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 25 pins over; worst hold70351/A 0.3508 ns (at most 0.32),
            rebuffer1087/A 0.3402 ns (at most 0.32); shift and mbist alike; TT and FF pass
    PASS  slack        63 of 63 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3383 % (at most 1.8), 8.43 mV at u_tile_5 (189.918, 64.8)
            drop/VSS 1.3957 % (at most 1.8), 8.79 mV at u_tile_0 (62.37, 251.64)
    PASS  routing      6 of 6 items passed
    PASS  clocks       33 of 33 items passed
            port_skew/func/SS/gclk 0.040976 ns (at most 0.04717),
            u_replay_path.u_straddle_chain.u_centre.out_data[30]$_DFF_P_/CLK at 0.5291,
            mean 0.4881; 0 of 3448 port registers over
            slew/func/TT 31.915 ps (at most 60); 0 of 13406 pins over
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught; control 95 %, 19 of 20 caught
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17 synth_cells=35651
             die_area_um2=1.5939e+05 cell_area_um2=10690 power_mw=182.36
             setup_slack_ns=0.025062 hold_slack_ns=0.008835
    SIGNOFF OPEN btu_top (not signed off): 29 passed; open: electrical; not applicable:
             frozen, antenna, faults, record

A first release run, of commit 1c93a82, gave the same verdict for the tile and SIGNOFF FAIL
for the top: its ``clocks`` group failed on 65.8 ps of clock slew at TT against 60 ps at two
registers of one leaf net. It was stopped before its DRC ended; the ECO's clock slew sizing
of 78b12a0 followed (Top back end 09, run S).
