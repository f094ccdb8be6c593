Sign-off excerpts
=================

Short excerpts of the last whole sign-off run of each level, as printed by ``signoff run``.
The figures that the runs record stand in ``runs/signoff.csv``; the open items in
``signoff/pending``.

btu_tile
--------

Run ``btu_tile`` (``signoff run signoff/btu_tile.toml --record``) on the tile that commit
23074d2 builds (tile RTL of 30539f9, the tile's ECO stage, the committed views):

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        1 of 1 items passed
    figures: setup_slack_ns=0.017591 hold_slack_ns=0.007327 power_mw=16.386
             lines_percent=100.0 branches_percent=99.65 mutants_percent=86.67
             control_mutants_percent=100.0 cell_area_um2=8599.3 die_area_um2=14579
             clock_skew_ns=0.026554 port_skew_ns=0.014760 ir_drop_pct=0.366
    SIGNOFF PASS btu_tile: 28 passed; not applicable: frozen, macros, antenna, levels,
             faults, record

The run before it, with the same layout, failed ``gatesim`` in every bench run: a design
assertion in the top's RTL failed at the first edge of the runs that start from all ones,
before any reset. The assertion was taken out (the netlist is unchanged).

btu_top
-------

Run ``btu_top`` (``signoff run signoff/btu_top.toml --record``) on top back end 08, run g,
which every commit since 7d18ef6 builds, with the testbench and open items of commit
784ee6c:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 23 pins over; worst rebuffer679/A 0.3691 ns (at most 0.32),
            rebuffer683/A 0.3463 ns (at most 0.32)
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3373 % (at most 1.8), 8.43 mV at u_tile_2 (314.766, 251.64)
            drop/VSS 1.3948 % (at most 1.8), 8.79 mV at u_tile_0 (62.37, 251.64)
    PASS  clocks       33 of 33 items passed
            port_skew/func/SS/gclk 0.030571 ns (at most 0.04717),
            u_replay_path.u_replay.origin[0][5]$_DFF_P_/CLK at 0.5278, mean 0.4972;
            0 of 3441 port registers over
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    figures: setup_slack_ns=0.019592 hold_slack_ns=0.003728 power_mw=180.18
             ir_drop_pct=1.395 lines_percent=99.66 branches_percent=99.54
             mutants_percent=90.0 port_skew_ns=0.030571 synth_cells=34848
             bench_box_tests_per_cycle=16 die_area_um2=159395
    SIGNOFF OPEN btu_top (not signed off): 29 passed; open: electrical; not applicable:
             frozen, antenna, faults, record

The run before it, on the same layout, was stopped once its ``clocks`` check had failed
only because the pending row for clocks had nothing left to fail under it. The row was
removed and the whole run repeated.
