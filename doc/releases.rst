Releases
========

Each release is built from a clean checkout of its commit and recorded here: the commit,
the runs, the verdicts and the checksums of the hand-off package.

Release 1.6
-----------

Commit
    56f8dc5 (Release 1.5 with the top's ECO balancing each tile clock pin by trial over
    leaf sizes and nearby tree nets, the top's committed Liberty views copied from a build
    of that flow, a virus that loads one slot that no node uses in every cycle so that every
    node channel transfers a node at every edge, and the check of that rate; the tile's RTL,
    flow and views as in Release 1.5).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=7 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=7

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``16 passed, 2 failed``, the failed steps being the
    tile resolution check and the virus's SRAM accesses, which stay open. A first release
    run of commit 371a896 stopped when the disk filled during the top's sign-off and was
    discarded. Logs of each step were under ``build/release/`` of that clone and are not
    committed; the recorded figures are in ``runs/signoff.csv`` and excerpts of both runs in
    ``runs/signoff_excerpts.rst``. The tile's DEF and views came out equal to those of
    Release 1.5, and the top's equal to those of the build from which the committed top
    views were copied.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +31.8 ps at SS, hold +6.7 ps at FF, port skew 19.1 ps, 24.03 mW over the
           virus's window, drop 0.51%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0,
           LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF PASS, 30 checks passed
         - setup +38.9 ps at SS, hold +13.3 ps at FF, port skew 27.4 ps at TT, clock slew
           26.1 ps at TT, worst slew 0.248 ns at SS (at most 0.32), 258.2 mW over the virus's
           window, drop 1.74%, coverage 99.7% / 99.5%, mutants 29 of 30, DRC 0, LVS passed,
           crossings passed, goals passed (16 box tests a cycle, latency 17, die area)
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 93.4 ps at SS (falling edge; rising 81.5 ps) and 70.3 ps at FF;
           setup +24.7 ps and hold +31.0 ps at SS, hold +7.0 ps at FF; SRAM paths at least
           +55.9 ps setup at SS and +26.4 ps hold at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.83% (``u_tile_3``, VDD) against 3%, each level at 1.25 times its window power
       * - ``check-virus-ratio``
         - PASS
         - 1.462 (255.5 against 174.8 mW; stress 178.3 mW) against 1.3
       * - ``check-virus-sram``
         - FAIL
         - ray mirror enabled at 200 of 200 edges of the window, straddle queue at 67
           (33.5%)
       * - ``check-virus-channels``
         - PASS
         - every node channel transfers a node at 200 of 200 edges of the window
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle (ten straddles of plane-rounding
           nodes); no entry code differs from the model's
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
         - 24.15% of the tile's cells, 11.66% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.6% placed in its frozen outline; top channels, keep-outs, north band,
           pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run, so the release bars were not checked. The tile
    resolution check and the virus's SRAM accesses are open, and the README lists them.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        3289e65a1f93ad2150753ab3fb10dbd27fbbb19d0141a3b711996c10e65bf00a     73,617,008  btu_tile/btu_tile.def
        2869f130423d7be1f7a962853f7d4c1dd17d345e53795a1d4e7196bb2e37c47a     81,000,484  btu_tile/btu_tile.gds
        4b73906a5e5f63efc6cb9f087350f7e85e1fc6a651797a06a17eb12415f0213b        147,226  btu_tile/btu_tile.lef
        d12690738604149cc0cf05ce4e45d90ccdd0df20a164415ae7ab1f04dec10c66    147,923,550  btu_tile/btu_tile.odb
        f5694ebc6066aff97555e049fa3c1208d97cee4a95a44da33c79dd946a0ac8b5      7,555,579  btu_tile/btu_tile.v
        9d9cb0da365a5df66d165a92935cec2e66b4fef51fb6b73320ac965d2b9781c4      2,409,735  btu_tile/btu_tile_FF.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_FF.spef
        00d22351b5239f4cbb1274efa884b9c82b5a75a3ecb48a3b8d31c36119ed5d9c      2,381,642  btu_tile/btu_tile_SS.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_SS.spef
        db2a97f71772cf597fc8bdb307133c8879b3a8741b9c81c090feb9df6534f942      2,393,942  btu_tile/btu_tile_TT.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_TT.spef
        7caa4ee3d8e977088a94fdf5e9d9ffcf3e179a24d7463e7d0434080df7db7651     21,691,988  btu_tile/btu_tile_pg.v
        0b09e06b9b164d97f638b3fa683e7e20aee58c8b7a91707f2c6aa2e34dc9f941    147,499,747  btu_top/btu_top.def
        b3aa1d1d0177b1b5a2192e1df5d7eea3935ab540f30cc64b5c266fa970b2e4bf    230,447,040  btu_top/btu_top.gds
        edc012346f1d74d06828bf69e4fa410bf71c0cea2afe83bc1e3581f6dbf09f91     10,962,443  btu_top/btu_top.lef
        92fbb0721dc5f12d3ed170395adf29cb0fd99608d09112ad3f5d2bf702bf037d    310,859,754  btu_top/btu_top.odb
        e48b788bece142edeef66405fdfc3ff8e1519dd7f066690e0cfa5069a6975d66     32,547,317  btu_top/btu_top.v
        3ca7c69350d0201b99c0dfe5ec0e48e14641883d659edb16f5d35b7082fdabbb      6,335,785  btu_top/btu_top_FF.lib
        cc494f728184df3bc35e5fcd8108c439ae400639e8b0dbd82dbd096ca9100c31    155,050,466  btu_top/btu_top_FF.spef
        3fb95f458bba2fee08a25ed1a5027874d12560cc29046dafce59b8b48c539885      6,448,543  btu_top/btu_top_SS.lib
        cc494f728184df3bc35e5fcd8108c439ae400639e8b0dbd82dbd096ca9100c31    155,050,466  btu_top/btu_top_SS.spef
        c829f2ba4594ea491f303f3c95a481781ffc594bef7dd3b267533da4cc51969c      6,420,184  btu_top/btu_top_TT.lib
        cc494f728184df3bc35e5fcd8108c439ae400639e8b0dbd82dbd096ca9100c31    155,050,466  btu_top/btu_top_TT.spef

Release 1.5
-----------

Commit
    051b6f0 (Release 1.4 with the SRAM's derates carrying the 5% OCV and derating its setup
    and hold times, the top rebuilt from synthesis on those constraints with its reset
    bypass cells kept as instantiated and its committed views copied from that layout, a virus that offers a ray load in every cycle, both
    sign-off runs taking their power over the virus's window, and the drop sum scaled to
    each level's window power; the tile's RTL, flow and views as in Release 1.4).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=7 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=7

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``14 passed, 3 failed``, the failed steps being the tile
    resolution check, the virus's SRAM accesses and the flat ``gclk`` spread, which stay
    open. A first release run of commit 90bdccd ended ``14 passed, 3 failed``: the top's
    sign-off failed its crossings check on the rebuilt reset bypass (run record Power 02). Logs of each step were
    under ``build/release/`` of that clone and are not committed; the recorded figures are
    in ``runs/signoff.csv`` and excerpts of both runs in ``runs/signoff_excerpts.rst``. The
    tile's DEF and views came out equal to those of Release 1.4, and the top's equal to
    those of the build from which the committed top views were copied.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +31.8 ps at SS, hold +6.7 ps at FF, port skew 19.1 ps, 24.25 mW over the
           virus's window, drop 0.51%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0,
           LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF PASS, 30 checks passed
         - setup +38.3 ps at SS, hold +10.2 ps at FF, port skew 32.4 ps at SS, clock slew
           25.9 ps at TT, worst slew 0.247 ns at SS (at most 0.32), 260.5 mW over the virus's
           window, drop 1.76%, coverage 99.7% / 99.5%, mutants 29 of 30, DRC 0, LVS passed,
           crossings passed, goals passed (16 box tests a cycle, latency 17, die area)
       * - ``check-flat-timing``
         - FAIL
         - ``gclk`` spread 103.7 ps at SS (falling edge; rising 76.0 ps), above 100 ps, and
           76.6 ps at FF; setup +24.7 ps and hold +31.0 ps at SS, hold +7.0 ps at FF; SRAM
           paths at least +61.3 ps setup at SS and +28.2 ps hold at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.85% (``u_tile_3``, VDD) against 3%, each level at 1.25 times its window power
       * - ``check-virus-ratio``
         - PASS
         - 1.482 (259.0 against 174.8 mW; stress 178.3 mW) against 1.3
       * - ``check-virus-sram``
         - FAIL
         - ray mirror enabled at 200 of 200 edges of the window, straddle queue at 68
           (34.0%)
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle (ten straddles of plane-rounding
           nodes); no entry code differs from the model's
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
         - 24.15% of the tile's cells, 11.66% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.6% placed in its frozen outline; top channels, keep-outs, north band,
           pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run, so the release bars were not checked. The tile
    resolution check, the virus's SRAM accesses and the flat ``gclk`` spread are open, and
    the README lists them.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        3289e65a1f93ad2150753ab3fb10dbd27fbbb19d0141a3b711996c10e65bf00a     73,617,008  btu_tile/btu_tile.def
        6d818fe50a56428e63cb2869d3a20ba255f0f1526735d28b9361af895190a439     81,000,484  btu_tile/btu_tile.gds
        4b73906a5e5f63efc6cb9f087350f7e85e1fc6a651797a06a17eb12415f0213b        147,226  btu_tile/btu_tile.lef
        d12690738604149cc0cf05ce4e45d90ccdd0df20a164415ae7ab1f04dec10c66    147,923,550  btu_tile/btu_tile.odb
        f5694ebc6066aff97555e049fa3c1208d97cee4a95a44da33c79dd946a0ac8b5      7,555,579  btu_tile/btu_tile.v
        9d9cb0da365a5df66d165a92935cec2e66b4fef51fb6b73320ac965d2b9781c4      2,409,735  btu_tile/btu_tile_FF.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_FF.spef
        00d22351b5239f4cbb1274efa884b9c82b5a75a3ecb48a3b8d31c36119ed5d9c      2,381,642  btu_tile/btu_tile_SS.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_SS.spef
        db2a97f71772cf597fc8bdb307133c8879b3a8741b9c81c090feb9df6534f942      2,393,942  btu_tile/btu_tile_TT.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_TT.spef
        7caa4ee3d8e977088a94fdf5e9d9ffcf3e179a24d7463e7d0434080df7db7651     21,691,988  btu_tile/btu_tile_pg.v
        40bfc057ebf8e374e72208ab972adf0f57c7e4a1c83dcf20a86968e9a95627e4    147,570,177  btu_top/btu_top.def
        202e626df1614d21cde89f92e0857babea0af38638eb33e44c455e49402fa32e    230,540,998  btu_top/btu_top.gds
        edc012346f1d74d06828bf69e4fa410bf71c0cea2afe83bc1e3581f6dbf09f91     10,962,443  btu_top/btu_top.lef
        f2fc43c6d9a5110338a1cf8a8b9cb5c85528df1dc26c3542f3663a8cbe2c8df3    310,937,203  btu_top/btu_top.odb
        48772896d76f7b5959c0cafbe00bc5c81a9d67ff427695da6243a7a423f7f5b3     32,549,218  btu_top/btu_top.v
        f77539f4771257e2f138bff3c569dac7b29a4ef84bad1674a670a3595ae876f3      6,329,528  btu_top/btu_top_FF.lib
        85ff6b386bd819e4c44f0265ae562d7055bf6626c9ad9de2928b7a36fb2bb8bf    155,322,696  btu_top/btu_top_FF.spef
        478a64af2739cd128bf02733a4bd785d3c935cd02ba7ad68ab18a5578636287b      6,439,638  btu_top/btu_top_SS.lib
        85ff6b386bd819e4c44f0265ae562d7055bf6626c9ad9de2928b7a36fb2bb8bf    155,322,696  btu_top/btu_top_SS.spef
        1fa99f559abc625f959f36a43263bb1b621bcf042a0d5ca02c270abc093ff848      6,423,633  btu_top/btu_top_TT.lib
        85ff6b386bd819e4c44f0265ae562d7055bf6626c9ad9de2928b7a36fb2bb8bf    155,322,696  btu_top/btu_top_TT.spef

Release 1.4
-----------

Commit
    5d61047 (Release 1.3 with every clock gate held in place while the top's tree is built,
    the top's ECO repair round repeated up to three more times on the routed wires and its
    slew repaired with 18% of the limit in hand, the directed negative-``t0`` nodes in both
    precision case files, and the committed top views rebuilt from that layout; the tile's
    RTL, flow and views as in Release 1.3).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=7 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=7

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``15 passed, 1 failed``, the failed step being the tile
    resolution check, which stays open. Logs of each step were under ``build/release/`` of
    that clone and are not committed; the recorded figures are in ``runs/signoff.csv`` and
    excerpts of both runs in ``runs/signoff_excerpts.rst``. The tile's DEF and views came
    out equal to those of Release 1.3, and the top's equal to those of the build of run
    record Top back end 14, from which the committed top views were copied.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +31.8 ps at SS, hold +6.7 ps at FF, port skew 19.1 ps, 21.8 mW, drop
           0.36%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0, LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF PASS, 30 checks passed
         - setup +38.3 ps at SS, hold +19.6 ps at FF, port skew 33.6 ps at SS, clock slew
           26.6 ps at TT, worst slew 0.2835 ns at SS (at most 0.32), 231.5 mW, drop 1.58%,
           coverage 99.7% / 99.5%, mutants 29 of 30, DRC 0, LVS passed, goals passed
           (16 box tests a cycle, latency 17, die area)
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 90.0 ps at SS (falling edge; rising 67.3 ps) and 54.7 ps at FF;
           setup +24.7 ps and hold +31.0 ps at SS, hold +7.0 ps at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.43% (``u_tile_3``, VDD) against 3%
       * - ``check-virus-ratio``
         - PASS
         - 1.418 (248.8 against 175.3 mW; stress 178.8 mW) against 1.3
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle (ten straddles of plane-rounding
           nodes); no entry code differs from the model's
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
         - 24.15% of the tile's cells, 11.65% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.6% placed in its frozen outline; top channels, keep-outs, north band,
           pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run, so the release bars were not checked. The tile
    resolution check is open, and the README lists it.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        3289e65a1f93ad2150753ab3fb10dbd27fbbb19d0141a3b711996c10e65bf00a     73,617,008  btu_tile/btu_tile.def
        ca5ce01e99e499e8bcf06659a5fca199615586c89ed074c394a20e232d2bcd54     81,000,484  btu_tile/btu_tile.gds
        4b73906a5e5f63efc6cb9f087350f7e85e1fc6a651797a06a17eb12415f0213b        147,226  btu_tile/btu_tile.lef
        d12690738604149cc0cf05ce4e45d90ccdd0df20a164415ae7ab1f04dec10c66    147,923,550  btu_tile/btu_tile.odb
        f5694ebc6066aff97555e049fa3c1208d97cee4a95a44da33c79dd946a0ac8b5      7,555,579  btu_tile/btu_tile.v
        9d9cb0da365a5df66d165a92935cec2e66b4fef51fb6b73320ac965d2b9781c4      2,409,735  btu_tile/btu_tile_FF.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_FF.spef
        00d22351b5239f4cbb1274efa884b9c82b5a75a3ecb48a3b8d31c36119ed5d9c      2,381,642  btu_tile/btu_tile_SS.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_SS.spef
        db2a97f71772cf597fc8bdb307133c8879b3a8741b9c81c090feb9df6534f942      2,393,942  btu_tile/btu_tile_TT.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_TT.spef
        7caa4ee3d8e977088a94fdf5e9d9ffcf3e179a24d7463e7d0434080df7db7651     21,691,988  btu_tile/btu_tile_pg.v
        331898d49466e83ce27abcf668e8fa74ac1b3444d006895312739ba945dea784    148,358,386  btu_top/btu_top.def
        7bc5533b112b0b4a600004f88f97aae2dbd05d206669eb2f4a7811e547778d3b    231,717,052  btu_top/btu_top.gds
        b41147ac26a1225b03ac63857d3762b42555eb429bb456094addf197c5ce3158     10,962,451  btu_top/btu_top.lef
        7be5ebf987a34c2c8ed2ce96029e73e9237d9111bb4f8229941c1d7ff1d78329    311,503,604  btu_top/btu_top.odb
        9d0fe0b910045b17c4fa6e84d686558f8bb6d6342f98b8ff8fdadae80aefa5d1     32,423,477  btu_top/btu_top.v
        00e8ac96f4cce8ec978f1502d61ee04bffaf934f50b618722a50a2a4e4829e9e      6,400,090  btu_top/btu_top_FF.lib
        dca4db7ba2693e28d4f6b4f1b67425014403f9bef639614e8ec12172939ff0f3    159,143,806  btu_top/btu_top_FF.spef
        99f82f5aad7459b707545c450aa4e8776dc44b42f73200e69f6e43d72357ee21      6,456,452  btu_top/btu_top_SS.lib
        dca4db7ba2693e28d4f6b4f1b67425014403f9bef639614e8ec12172939ff0f3    159,143,806  btu_top/btu_top_SS.spef
        11e2e92dc9e5d4f88800f4356be38416a61dd2e9d8512ac7ff8cbbc3af917f5c      6,503,873  btu_top/btu_top_TT.lib
        dca4db7ba2693e28d4f6b4f1b67425014403f9bef639614e8ec12172939ff0f3    159,143,806  btu_top/btu_top_TT.spef

Release 1.3
-----------

Commit
    d99dfe8 (Release 1.2 with the top's wire estimates priced by the kit's extraction rules
    and no cures against switching neighbours, the ECO's tile balancing on both clock edges
    and its slew repair, the tile's entry bound summed with twelve fraction bits below the
    distance grid, the tile's setup margins after the tree and on global routes, and the
    committed views of both levels rebuilt from these layouts).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=7 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=7

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``15 passed, 1 failed``, the failed step being the tile
    resolution check, which stays open. Logs of each step were under ``build/release/`` of
    that clone and are not committed; the recorded figures are in ``runs/signoff.csv`` and
    excerpts of both runs in ``runs/signoff_excerpts.rst``. The thread count is 7, that of
    the builds of run record Top back end 13, so that the release rebuilt the same layouts.

    A first release run, of commit 56cdc40, built the same layouts, but its tile run failed
    ``rebuilt`` on the committed TT view of the tile: the views of that commit had been
    copied from a scratch build in which older files had been kept. It was stopped during
    the top's run, the views of its build were committed (d99dfe8, equal to the
    views of this release), and the release run was repeated from a clean clone.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +31.8 ps at SS, hold +6.7 ps at FF, port skew 19.1 ps, 21.8 mW, drop
           0.36%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0, LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF PASS, 30 checks passed
         - setup +53.8 ps at SS, hold +18.6 ps at FF, port skew 44.6 ps at SS, clock slew
           27.4 ps at TT, worst slew 0.285 ns at SS (at most 0.32), 231.8 mW, drop 1.58%,
           coverage 99.7% / 99.5%, mutants 28 of 30, DRC 0, LVS passed, goals passed
           (16 box tests a cycle, latency 17, die area)
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 81.5 ps at SS and 69.9 ps at FF; setup +24.7 ps and hold +31.0 ps
           at SS, hold +7.0 ps at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.43% (``u_tile_3``, VDD) against 3%
       * - ``check-virus-ratio``
         - PASS
         - 1.420 (248.9 against 175.2 mW; stress 178.8 mW) against 1.3
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle (ten straddles of plane-rounding
           nodes); no entry code differs from the model's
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
         - 24.15% of the tile's cells, 12.11% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.6% placed in its frozen outline; top channels, keep-outs, north band,
           pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run, so the release bars were not checked. The tile
    resolution check is open, and the README lists it.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        3289e65a1f93ad2150753ab3fb10dbd27fbbb19d0141a3b711996c10e65bf00a     73,617,008  btu_tile/btu_tile.def
        8d2e4025f688254a201aca923e884a18875bc5fb85b63d9d5c1131e236230bd5     81,000,484  btu_tile/btu_tile.gds
        4b73906a5e5f63efc6cb9f087350f7e85e1fc6a651797a06a17eb12415f0213b        147,226  btu_tile/btu_tile.lef
        d12690738604149cc0cf05ce4e45d90ccdd0df20a164415ae7ab1f04dec10c66    147,923,550  btu_tile/btu_tile.odb
        f5694ebc6066aff97555e049fa3c1208d97cee4a95a44da33c79dd946a0ac8b5      7,555,579  btu_tile/btu_tile.v
        9d9cb0da365a5df66d165a92935cec2e66b4fef51fb6b73320ac965d2b9781c4      2,409,735  btu_tile/btu_tile_FF.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_FF.spef
        00d22351b5239f4cbb1274efa884b9c82b5a75a3ecb48a3b8d31c36119ed5d9c      2,381,642  btu_tile/btu_tile_SS.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_SS.spef
        db2a97f71772cf597fc8bdb307133c8879b3a8741b9c81c090feb9df6534f942      2,393,942  btu_tile/btu_tile_TT.lib
        fcddd6bd7e79a4393e9de27b53a0758f5e0c872e71e148718ec7ba568da5e07c     57,282,140  btu_tile/btu_tile_TT.spef
        7caa4ee3d8e977088a94fdf5e9d9ffcf3e179a24d7463e7d0434080df7db7651     21,691,988  btu_tile/btu_tile_pg.v
        37c624ef4ffd1ed52e0e7c546ddf648106d58a5051deaafcf0910cf9f7b588b4    147,866,596  btu_top/btu_top.def
        de6cde5297190c6902a71a32e5568398bf3c0c87c632beb4fd284ec7a4e0c3f6    230,972,702  btu_top/btu_top.gds
        b41147ac26a1225b03ac63857d3762b42555eb429bb456094addf197c5ce3158     10,962,451  btu_top/btu_top.lef
        e64283c9333441522e861e6f985055401aa47e681270fb55fc88f6b01ede675e    311,708,215  btu_top/btu_top.odb
        dc8e33497ce329c6e621cb6cd4f2432464b9734426ba20ddfe91e0cb65833b4a     32,503,465  btu_top/btu_top.v
        81428d5d4f2d4d6f8ca7bb0ea7cf6a94f6eb310d5bbab91dca4856f4e67ebefd      6,406,925  btu_top/btu_top_FF.lib
        7cfc72b7ccdd7140b17cf5c1c84f27617c32e96ae18882fa3385626df268b80c    157,320,462  btu_top/btu_top_FF.spef
        c1aa826eec1b3cac36ebb8c5ff29a969811e618d7ea33e008b756bdcdcff6cff      6,470,087  btu_top/btu_top_SS.lib
        7cfc72b7ccdd7140b17cf5c1c84f27617c32e96ae18882fa3385626df268b80c    157,320,462  btu_top/btu_top_SS.spef
        5e14b0767446924a275267ad82cd4c2b773b38c93ac0df581ab27f0de7984b4f      6,453,833  btu_top/btu_top_TT.lib
        7cfc72b7ccdd7140b17cf5c1c84f27617c32e96ae18882fa3385626df268b80c    157,320,462  btu_top/btu_top_TT.spef

Release 1.2
-----------

Commit
    a0e9bde (Release 1.1 with the north band: the top's core takes in the rows between the
    north edge and the north tiles, blocked until the ECO, and the ECO puts a ``BUFx4``
    below each north input pin; the committed top views rebuilt from that layout; the tile
    and the RTL as in Release 1.1).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=8 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=8

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``15 passed, 1 failed``, the failed step being the tile
    resolution check, which stays open. Logs of each step were under ``build/release/`` of
    that clone and are not committed; the recorded figures are in ``runs/signoff.csv`` and
    excerpts of both runs in ``runs/signoff_excerpts.rst``.

    A first release run, of commit 1baebea, built the same layouts and passed every check
    of the top's sign-off but ``rebuilt``, because the committed top views were still
    those of Release 1.1. The views were committed (a0e9bde) and the release run repeated
    from a clean clone.

Verdicts
    .. list-table::
       :header-rows: 1

       * - Run
         - Verdict
         - Figures
       * - sign-off ``btu_tile``
         - SIGNOFF PASS, 28 checks passed
         - setup +17.6 ps at SS, hold +7.3 ps at FF, port skew 14.8 ps, 22.1 mW, drop
           0.53%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0, LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF PASS, 30 checks passed
         - setup +17.3 ps at SS, hold +17.8 ps at FF, port skew 35.9 ps at SS, clock slew
           28.8 ps at TT, worst slew 0.277 ns at SS (at most 0.32), 242.5 mW, drop 1.64%,
           coverage 99.7% / 99.5%, mutants 29 of 30, DRC 0, LVS passed, goals passed
           (16 box tests a cycle, latency 17, die area)
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 96.5 ps at SS and 75.5 ps at FF; setup +6.7 ps and hold +36.8 ps
           at SS, hold +8.0 ps at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.68% (``u_tile_3``, VDD) against 3%
       * - ``check-virus-ratio``
         - PASS
         - 1.431 (260.0 against 181.7 mW; stress 185.4 mW) against 1.3
       * - ``check-tile-resolution``
         - FAIL
         - nodes with a wide spread of axis steps straddle; on 16 nodes the entry code is
           one step below the model's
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
         - 29.55% of the tile's cells, 16.24% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.1% placed in its frozen outline; top channels, keep-outs, north band,
           pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run, so the release bars were not checked. The tile
    resolution check is open, and the README lists it.

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        843f2c8b5acb062d5d203f157715ab077b7557cf0514e9ca8501ecd4dd62f5d7     72,888,234  btu_tile/btu_tile.def
        ed61ae77eda8e72a08f2978d8dc446b69824c8a5bc2d762d0f61d74e3a0866e9     79,936,526  btu_tile/btu_tile.gds
        5b39ccb1663be6228c39364dbf5a606be2c491eda7469e8f4fb8407a1ef92e65        147,396  btu_tile/btu_tile.lef
        d106416fdf75504ef1dab307001764d56d3fc2fcef3562620ba2e2167c70b045    147,145,651  btu_tile/btu_tile.odb
        0ce22d15251eccfd42c4493c9f35b2075c77766d69d6b13d85fdea77a889341f      7,425,628  btu_tile/btu_tile.v
        48ee977393da7eb762a245f94ee5c53f63001f6df2d5261e5f2890015977f680      2,403,468  btu_tile/btu_tile_FF.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_FF.spef
        81369566e30df34fc79763b9d308f4fa96f49b22fc806cb16bb9b06542161ebc      2,378,721  btu_tile/btu_tile_SS.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_SS.spef
        e09bab31c7f477e8e2dcd7c30f7e483e2bfbdde5b116fafbf23ed6d92e9c74b0      2,387,631  btu_tile/btu_tile_TT.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_TT.spef
        b653c125c3c88d287c77ff203a305d1839c575c0b2959f1f0951c59956bca14e     21,811,209  btu_tile/btu_tile_pg.v
        b7027e3f8d1b0772a5048a6eaa80481ec48db39e3de6375c5c2858e2888ee538    157,632,073  btu_top/btu_top.def
        0628fffe067deb69ede2d18c8fd26b0d4b63387329b4512a97e989cfc313f1cb    243,088,690  btu_top/btu_top.gds
        1d61aaf7821eaa4b60b189d81b4118f4c4da6c425c6956c77869b41988f204b7     10,962,420  btu_top/btu_top.lef
        e65f4cd9ac9cf93a6f62027b77a9304ad00c838abd5499eb4ed8019a4455b75b    325,152,757  btu_top/btu_top.odb
        f5ae2fb17ee37a008cf74d69e8248908ee51a0b7cf980ffa28ba3154c14a921f     31,682,563  btu_top/btu_top.v
        b34c7425b253724d10a38e91f80ee59b663bb6baadb0e53900588648075a0de4      6,488,597  btu_top/btu_top_FF.lib
        6fb30d730edf19e25a392891cccfc7beba6ed66db8c3306d68bec38c1a6b270d    172,117,984  btu_top/btu_top_FF.spef
        a7cc802ee9eff676b3632d7755228c0d55ff58ec816b8dd59ee404af8e1ac72c      6,495,767  btu_top/btu_top_SS.lib
        6fb30d730edf19e25a392891cccfc7beba6ed66db8c3306d68bec38c1a6b270d    172,117,984  btu_top/btu_top_SS.spef
        a36c4596679ec3edbe749475ca6fed4a66cf607538631a30d26888ec9f8d7b3c      6,489,092  btu_top/btu_top_TT.lib
        6fb30d730edf19e25a392891cccfc7beba6ed66db8c3306d68bec38c1a6b270d    172,117,984  btu_top/btu_top_TT.spef

Release 1.1
-----------

Commit
    129d5ee (Release 1.0 with the virus vectors of the ``paired_reload`` candidate, the
    ECO's hold repair with 16 ps in hand, and the top's grid with M6 straps at the tiles'
    pin edges and a second pair at the tile centre rows; the tile's layout as since
    30539f9).

Runs
    In a fresh clone of that commit, with no build products and a ``build/`` folder of its
    own::

        make signoff THREADS=8 SIGNOFF_ARGS=--record
        make handoff-table picture ir-pictures virus-activity pin-map THREADS=8

    ``make signoff`` rebuilt both levels from their RTL to GDS (ECO stages included), ran
    the sign-off command on both levels with ``--record``, built the hand-off package
    and ran the project's checks; the second line wrote the package table, the layout
    pictures, the drop maps, the virus's activity and the pin map from the same build. The
    closing line of ``make signoff`` was ``15 passed, 1 failed``, the failed step being the
    tile resolution check, which stays open. Logs of each step were under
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
           22.1 mW, drop 0.53%, coverage 100% / 99.6%, mutants 26 of 30, DRC 0, LVS passed
       * - sign-off ``btu_top``
         - SIGNOFF OPEN, 29 checks passed, open: ``electrical``
         - setup +17.2 ps at SS, hold +14.0 ps at FF, port skew 38.1 ps at SS, clock slew
           30.1 ps at TT, 238.4 mW, drop 1.59%, coverage 99.7% / 99.5%, mutants 29 of 30,
           DRC 0, LVS passed, goals passed (16 box tests a cycle, latency 17, die area);
           slew 0.354 ns at SS against 0.32 ns on 29 input pins
       * - ``check-flat-timing``
         - PASS
         - ``gclk`` spread 96.8 ps at SS and 76.0 ps at FF; setup +7.7 ps and hold +36.8 ps
           at SS, hold +8.0 ps at FF
       * - ``check-ir-sum``
         - PASS
         - worst 2.65% (``u_tile_3``, VDD) against 3%
       * - ``check-virus-ratio``
         - PASS
         - 1.427 (255.6 against 179.1 mW; stress 183.3 mW) against 1.3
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
         - 29.55% of the tile's cells, 16.62% of the whole block's
       * - ``check-floorplan``
         - PASS
         - tile 58.1% placed in its frozen outline; top channels, keep-outs, pins, scan
       * - ``make handoff``
         - built
         - 23 files, below

    ``signoff run --release`` was not run: the top's ``electrical`` item and the tile
    resolution check are open, and the README lists them. A release candidate of commit
    5a18c0f was stopped when its sign-off failed the drop limits of both levels under the
    new virus (Top grid 02).

Package
    SHA-256, size in bytes and path under ``build/handoff/`` of each file of the package, as
    ``make handoff-table`` wrote them into the Hand-off package document from this run.
    Each GDS records the time it was streamed, so a rebuild gives other checksums for the
    two GDS files while the layout stays the same::

        843f2c8b5acb062d5d203f157715ab077b7557cf0514e9ca8501ecd4dd62f5d7     72,888,234  btu_tile/btu_tile.def
        8f094535671307fe121c6f3726187b3c261074b76cb296a771fc645f2a3f7abc     79,936,526  btu_tile/btu_tile.gds
        5b39ccb1663be6228c39364dbf5a606be2c491eda7469e8f4fb8407a1ef92e65        147,396  btu_tile/btu_tile.lef
        d106416fdf75504ef1dab307001764d56d3fc2fcef3562620ba2e2167c70b045    147,145,651  btu_tile/btu_tile.odb
        0ce22d15251eccfd42c4493c9f35b2075c77766d69d6b13d85fdea77a889341f      7,425,628  btu_tile/btu_tile.v
        48ee977393da7eb762a245f94ee5c53f63001f6df2d5261e5f2890015977f680      2,403,468  btu_tile/btu_tile_FF.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_FF.spef
        81369566e30df34fc79763b9d308f4fa96f49b22fc806cb16bb9b06542161ebc      2,378,721  btu_tile/btu_tile_SS.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_SS.spef
        e09bab31c7f477e8e2dcd7c30f7e483e2bfbdde5b116fafbf23ed6d92e9c74b0      2,387,631  btu_tile/btu_tile_TT.lib
        2c34e5a33ec95340e05938e23c56c2478edf0868a61a0b9dbd46cdb75f05a362     56,991,490  btu_tile/btu_tile_TT.spef
        b653c125c3c88d287c77ff203a305d1839c575c0b2959f1f0951c59956bca14e     21,811,209  btu_tile/btu_tile_pg.v
        f1fa67374c43a8ede52dab6f591bfae305b03f62abcedcd38a0ae11f2751ef4e    157,024,730  btu_top/btu_top.def
        6839a09a38a028ddacfbe26593bcb135c2b54f74b33e1408f76ff91cbf769ec6    243,539,802  btu_top/btu_top.gds
        8e9ff535baf9eda92eb5e042e2b25a77162c78c5a46dbb191f59c9a4751daad1     10,634,882  btu_top/btu_top.lef
        47c306d09903dbf9509a0e45147c4d85b96b9f96fb810d88571fa2bb979ca26f    322,428,783  btu_top/btu_top.odb
        1c554f69a48ffa8ec0e0abd280de25a27855ffec43e5940dfe1dd25180117349     30,494,933  btu_top/btu_top.v
        6ea255338f1cf519ce96e3f23f4b95c69877918d9bd6000241e826af27177b0f      6,791,308  btu_top/btu_top_FF.lib
        b3da9d63853730c1e98cfa8945ba50d8720fb2b5c48947c852ba32aaa41bef1b    177,268,507  btu_top/btu_top_FF.spef
        527f87f41dae184b8c4feaace48fc3b5143501939612a7ba4148be5b9ea044f4      6,794,595  btu_top/btu_top_SS.lib
        b3da9d63853730c1e98cfa8945ba50d8720fb2b5c48947c852ba32aaa41bef1b    177,268,507  btu_top/btu_top_SS.spef
        72a067063f83504760311902d08cfc9b1c00e7014f9ab6fa63392e69de158703      6,803,975  btu_top/btu_top_TT.lib
        b3da9d63853730c1e98cfa8945ba50d8720fb2b5c48947c852ba32aaa41bef1b    177,268,507  btu_top/btu_top_TT.spef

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

