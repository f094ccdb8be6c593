Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of both levels in the release run of Release 1.6
(commit 56f8dc5), built from a clean checkout with ``make signoff THREADS=7
SIGNOFF_ARGS=--record``, as ``signoff run`` printed them with the time of each line left
out, and a few items of each run's report under the check they belong to. The figures that
the runs record stand in ``runs/signoff.csv``; the open items in ``signoff/pending``; the
release in ``doc/releases.rst``. Written by ``scripts/signoff_excerpts.py`` from that run's
logs and reports.

btu_tile
--------

Run ``signoff run signoff/btu_tile.toml -j 7 --record``:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst _057458_/Y 0.2101 ns (at most 0.32)
            slew/func/TT 0 pins over; worst _073281_/A1 0.1373 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        5 of 5 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
            setup/func/SS 0.031833 ns (at least 0), u_setup.base_shift_6[0][0]$_DFF_P_/QN to
            u_setup.diff_low_7[0][30]$_DFF_P_/D
            hold/func/FF 0.006737 ns (at least 0), u_setup.below_7[2][5]$_DFF_P_/QN to
            u_setup.below_limit[1]$_DFF_P_/SI
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/gclk 0.019116 ns (at most 0.04717),
            u_store.str_data[144]$_DFF_P_/CLK at 0.2593, mean 0.2402; 0 of 3589 port registers
            over
            slew/func/TT 24.683 ps (at most 60), u_store.g_entry[5].result_q[37]$_DFF_P_/CLK; 0
            of 8831 pins over
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see
            build/signoff/btu_tile/mutants/mutants.csv
            control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 3 set
            aside)
    PASS  ir           2 of 2 items passed
            drop/VDD 0.51175 % (at most 0.6), 3.22 mV at port_buffer_102 (60.615, 119.61)
            drop/VSS 0.50619 % (at most 0.6), 3.19 mV at port_buffer_536 (58.509, 119.34)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17
                 bench_virus_window_from_ns=879.34 bench_virus_window_to_ns=1068.1
                 synth_cells=51215 die_area_um2=14579 core_area_um2=14113 cell_area_um2=8739.7
                 wire_length_um=2.8604e+05 power_mw=24.026 period_ns=0.9434
                 setup_slack_ns=0.031833 hold_slack_ns=0.006737 timed_endpoints=36034
                 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS btu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults,
                 record

btu_top
-------

Run ``signoff run signoff/btu_top.toml -j 7 -D tileviews=build/btu_tile/views --record``:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    12 of 12 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
            slew/func/SS 0 pins over; worst u_replay_path.u_replay.u_datapath_gate.u_icg/SE
            0.2477 ns (at most 0.32)
            slew/func/TT 0 pins over; worst rebuffer17963/A 0.2171 ns (at most 0.32)
    PASS  slack        63 of 63 items passed
            setup/func/SS 0.038924 ns (at least 0), node1_valid to
            g_column[1].u_node_input.u_skid.g_entry[1].u_gate.u_icg/ENA
            hold/func/FF 0.01326 ns (at least 0), node0_data[203] to
            g_column[0].u_node_input.u_skid.entry_data[203]$_DFF_P_/D
    PASS  corners      14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.7437 % (at most 1.8), 11 mV at u_tile_3 (439.614, 251.64)
            drop/VSS 1.7335 % (at most 1.8), 10.9 mV at u_tile_0 (62.37, 251.64)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       33 of 33 items passed
            port_skew/func/SS/gclk 0.026814 ns (at most 0.04717),
            g_column[0].u_node_input.u_skid.entry_data[320]$_DFF_P_/CLK at 0.4825, mean 0.4557;
            0 of 3445 port registers over
            slew/func/TT 26.097 ps (at most 60),
            g_column[0].u_node_input.tile_data[318]$_DFF_P_/CLK; 0 of 13406 pins over
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see
            build/signoff/btu_top/mutants/mutants.csv
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see
            build/signoff/btu_top/mutants/mutants.csv
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_box_tests_per_cycle=16 bench_node_latency_cycles=17
                 bench_virus_window_from_ns=879.34 bench_virus_window_to_ns=1068.1
                 synth_cells=35801 die_area_um2=1.5939e+05 core_area_um2=93301
                 cell_area_um2=9551.9 wire_length_um=1.3551e+06 power_mw=258.16 period_ns=0.9434
                 setup_slack_ns=0.038924 hold_slack_ns=0.01326 timed_endpoints=98126
                 exceptions=16 excepted_endpoints=658 max_delays_ns=10.943
    SIGNOFF PASS btu_top: 30 passed; not applicable: frozen, antenna, faults, record

The release run rebuilt the tile of Release 1.5 bit for bit (the same DEF and views); its
power and drop are taken over the virus's window of the present vectors.
