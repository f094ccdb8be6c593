Releases
========

Each release is built from a clean checkout of its commit and recorded here: the commit,
the runs, the verdicts and the checksums of the hand-off package.

Release 1.0
-----------

Commit
    78b12a0 (the top with four-entry result buffers, the clock stage's gate groups of at
    least 16 registers, and the ECO's clock slew sizing and second repair round; the tile's
    layout as since 30539f9).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=8 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=8

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    (``make handoff``) and ran the project's checks; the second line wrote the package
    table, the layout pictures, the drop maps, the virus's activity and the pin map from
    the same build. The closing line of ``make signoff`` was ``14 passed, 2 failed``, the
    two failed steps being the project checks that stay open. Logs of each step were under
    ``build/release/`` of that clone and are not committed; the recorded figures are in
    ``runs/signoff.csv`` and excerpts of both runs in ``runs/signoff_excerpts.rst``.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +17.6 ps at SS, hold +7.3 ps at FF, skew 26.6 ps, port skew 14.8 ps,
           16.4 mW, drop 0.37%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0, LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF OPEN, 29 checks passed, open: ``electrical``
         - setup +25.1 ps at SS, hold +8.8 ps at FF, port skew 41.0 ps at SS, clock slew
           31.9 ps at TT, 182.4 mW, drop 1.40%, coverage 99.7% / 99.5%, mutants 29 of 30,
           DRC 0, LVS passed, goals passed (16 box tests a cycle, latency 17, die area);
           slew 0.351 ns at SS against 0.32 ns on 25 input pins
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 93.4 ps at SS and 75.1 ps at FF; setup +9.1 ps and hold +36.8 ps
           at SS, hold +8.0 ps at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.13% (``u_tile_5``, VDD) against 3%
       * - ``check-virus-ratio``
         - FAIL
         - 1.232 (219.3 against 178.0 mW; stress 182.2 mW) against 1.3
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle
       * - ``check-result-ceiling``
         - PASS
         - no node slot lost at the re-test ceiling
       * - ``check-scan-tile``, ``check-scan-top``
         - PASS
         - 6 chains; 48 chains and the fill chain
       * - ``check-reset``, ``check-reset-gates``
         - PASS
         - 390 checks each
       * - ``check-slvt``
         - PASS
         - 29.55% of the tile's cells, 16.79% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.1% placed in its frozen outline; top channels, keep-outs, pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run: the top's ``electrical`` item and two of the
    project's checks are open, and the README lists them.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

    843f2c8b5acb062d5d203f157715ab077b7557cf0514e9ca8501ecd4dd62f5d7    72,888,234  btu_tile/btu_tile.def
    628cf200811491c8c5452ebdec22afd60d6fd556d5e27e2bf97bbbf625913af7    79,936,526  btu_tile/btu_tile.gds
    5b39ccb1663be6228c39364dbf5a606be2c491eda7469e8f4fb8407a1ef92e65       147,396  btu_tile/btu_tile.lef
    d106416fdf75504ef1dab307001764d56d3fc2fcef3562620ba2e2167c70b045   147,145,651  btu_tile/btu_tile.odb
    0ce22d15251eccfd42c4493c9f35b2075c77766d69d6b13d85fdea77a889341f     7,425,628  btu_tile/btu_tile.v
    48ee977393da7eb762a245f94ee5c53f63001f6df2d5261e5f2890015977f680     2,403,468  btu_tile/btu_tile_FF.lib
    2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362    56,991,490  btu_tile/btu_tile_FF.spef
    81369566e30df34fc79763b9d308f4fa96f49b22fc806cb16bb9b06542161ebc     2,378,721  btu_tile/btu_tile_SS.lib
    2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362    56,991,490  btu_tile/btu_tile_SS.spef
    e09bab31c7f477e8e2dcd7c30f7e483e2bfbdde5b116fafbf23ed6d92e9c74b0     2,387,631  btu_tile/btu_tile_TT.lib
    2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362    56,991,490  btu_tile/btu_tile_TT.spef
    b653c125c3c88d287c77ff203a305d1839c575c0b2959f1f0951c59956bca14e    21,811,209  btu_tile/btu_tile_pg.v
    97309e2f12bac043c3fc33c48ed8d742da494495ea3d6383c27e38e2b71bfb45   153,889,419  btu_top/btu_top.def
    4b07b33a948207f3e025bdd67a344633653162d206614e3a5d97098e44aad048   239,560,200  btu_top/btu_top.gds
    19d767c62b68a75a87ccb4e5a1b1050b4cef9e3a74b3a3c8db98865ab53cd10f    10,568,383  btu_top/btu_top.lef
    73baccb0b40fa9bb3f5d5da7a5ee22c60ed5064dab4cd3d3855f6e5d470419e8   318,340,991  btu_top/btu_top.odb
    ea7cf634415ced1a30af55f7bc80f87257a31e3f65972a87edfb444f2864f99d    30,773,828  btu_top/btu_top.v
    da952716a76b27fa9c46deed43d9ae4c2892726d91c47f262c90d50805f733a9     6,797,516  btu_top/btu_top_FF.lib
    fa2bd6eb4a00ba4b604d576b9b34c6db6d6709f215a858791c5505c29af52485   172,409,176  btu_top/btu_top_FF.spef
    9b4a60295ba538a8bb0645737817976822b271316f2f6d8cad8889224ff9fb55     6,794,032  btu_top/btu_top_SS.lib
    fa2bd6eb4a00ba4b604d576b9b34c6db6d6709f215a858791c5505c29af52485   172,409,176  btu_top/btu_top_SS.spef
    32bd0856ee65b1801677863e3574f985640e8554d39fa273edbf4aa01a5e870b     6,812,146  btu_top/btu_top_TT.lib
    fa2bd6eb4a00ba4b604d576b9b34c6db6d6709f215a858791c5505c29af52485   172,409,176  btu_top/btu_top_TT.spef

