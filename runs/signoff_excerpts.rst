Sign-off excerpts
=================

Short excerpts of the last whole sign-off run of each level, as printed by ``signoff run``.
The figures that the runs record stand in ``runs/signoff.csv``; the open items in
``signoff/pending``.

btu_tile
--------

Run ``btu_tile`` (``signoff run signoff/btu_tile.toml --record``) on the layout of tile back
end 07, with the testbench and open items of commit 8d00de7, which adds the bench's
``precision`` run:

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.024715 hold_slack_ns=0.005919 power_mw=13.713
             lines_percent=99.19 branches_percent=98.94 mutants_percent=86.67
             control_mutants_percent=90.0 cell_area_um2=8623.5 die_area_um2=14579
    SIGNOFF PASS btu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
             levels, goals, faults, record

The run before it, on the same layout with the testbench of e0bebb0, was open on mutants
alone: 15 of 30 caught (50%, at least 85).

btu_top
-------

Run ``btu_top`` (``signoff run signoff/btu_top.toml --record``) on top back end 07, built by
the flow of commit e4653e4, with the testbench of commit 8d00de7, after the tile's run
above:

.. code-block:: text

    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 29 pins over; worst load_slew18423/A 0.3985 ns (at most 0.32),
            hold55617/A 0.3527 ns (at most 0.32)
    PASS  slack        63 of 63 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  clocks       29 of 33 items passed
            fail port_skew/func/SS/gclk: 0.054137 ns (at most 0.04717),
            u_replay_path.u_straddle_chain.u_west.out_data[235]$_DFF_P_/CLK at 0.5526,
            mean 0.4985; 1 of 3440 port registers over
            fail port_skew/func/TT/gclk: 0.047992 ns (at most 0.04717), same register
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_box_tests_per_cycle: 15.979 (at least 16)
    figures: setup_slack_ns=0.010065 hold_slack_ns=0.013957 power_mw=156.15
             ir_drop_pct=1.646 lines_percent=99.30 branches_percent=99.22
             mutants_percent=93.33 port_skew_ns=0.054137 synth_cells=33738
    SIGNOFF OPEN btu_top (not signed off): 26 passed; open: clocks, electrical, goals
