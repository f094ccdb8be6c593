Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of both levels in the release run of Release 1.2
(commit a0e9bde, built from a clean checkout with ``make signoff THREADS=8
SIGNOFF_ARGS=--record``), as ``signoff run`` printed them, with the time of each line left
out, and a few items of each run's report. The figures that the runs record stand in
``runs/signoff.csv``; the open items in ``signoff/pending``; the release in
``doc/releases.rst``.

btu_tile
--------

Run ``signoff run signoff/btu_tile.toml -j 8 --record``:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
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
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.53397 % (at most 0.6), 3.36 mV at port_buffer_113 (71.847, 119.61)
            drop/VSS 0.48952 % (at most 0.6), 3.08 mV at port_buffer_163 (69.039, 119.34)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17 synth_cells=50661
             die_area_um2=14579 core_area_um2=14113 cell_area_um2=8599.3 wire_length_um=2.8667e+05
             power_mw=22.142 period_ns=0.9434 setup_slack_ns=0.017591 hold_slack_ns=0.007327
             timed_endpoints=35890 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS btu_tile: 28 passed; not applicable: frozen, macros, antenna, levels,
             faults, record

btu_top
-------

Run ``signoff run signoff/btu_top.toml -j 8 -D tileviews=build/btu_tile/views --record``,
after the tile's run, whose verdict its ``levels`` check reads:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    12 of 12 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
            slew/func/SS 0 pins over; worst hold52963/A 0.2774 ns (at most 0.32)
    PASS  macros       11 of 11 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.6086 % (at most 1.8), 10.1 mV at u_tile_3 (439.614, 251.64)
            drop/VSS 1.636 % (at most 1.8), 10.3 mV at band_buffer61044 (78.759, 315.36)
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       33 of 33 items passed
            port_skew/func/SS/gclk 0.035946 ns (at most 0.04717),
            u_replay_path.u_replay.buffer[9]$_DFF_P_/CLK at 0.562, mean 0.5261; 0 of 3444 port
            registers over
            slew/func/TT 28.833 ps (at most 60),
            g_column[2].u_node_input.tile_data[62]$_DFF_P_/CLK; 0 of 13406 pins over
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17 synth_cells=35651
             die_area_um2=1.5939e+05 core_area_um2=93301 cell_area_um2=11069
             wire_length_um=1.4479e+06 power_mw=242.5 period_ns=0.9434 setup_slack_ns=0.017274
             hold_slack_ns=0.017774 timed_endpoints=98138 exceptions=16 excepted_endpoints=658
             max_delays_ns=10.943
    SIGNOFF PASS btu_top: 30 passed; not applicable: frozen, antenna, faults, record

A first release run, of commit 1baebea, built the same layouts; its top run failed
``rebuilt`` alone, on the committed top views of Release 1.1, and every other check passed.
