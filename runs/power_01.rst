Power 01: virus against traversal traffic on the routed netlists
================================================================

The virus ratio had been measured on the synthesized netlists, with no clock tree and with
every gated clock taken as running, and failed at 1.056 (122.8 against 116.2 mW). Its rays
were flat in y, so a third of the plane multipliers never switched, and the sustained run
drew every node on its own. The sustained run now issues traversal traffic, the former
stream is kept as ``+test=stress``, and the virus's rays and nodes come from vector files
whose candidates switch all three axes (Power checks, section Virus vectors). Power is
taken on the routed netlists of the landed design (the top after its clock ECO) with both
levels' parasitics, propagated clocks and every cell output annotated from the simulation.

Vectors
-------

``make virus-vectors`` on the routed netlists, two simulations side by side, took 23.9
minutes for six candidates, most of it in the weighted-switching script:

.. code-block:: text

    random: 325762 per cycle, cycles 1043 to 1242
    complement: 332774 per cycle, cycles 1041 to 1240
    complement_reload: 333133 per cycle, cycles 549 to 748
    complement_dense: 332957 per cycle, cycles 536 to 735
    aimed: 346890 per cycle, cycles 323 to 522
    aimed_reload: 348106 per cycle, cycles 228 to 427
    candidate aimed_reload written to tests/cases/virus_nodes.hex and tests/cases/virus_rays.hex

The chosen run on the routed netlists:

.. code-block:: text

    window of 1200 cycles: nodes accepted per cycle 0.93 0.98 0.94 0.95, ray channel stalled 83 cycles
    replays per cycle 0.167, ceiling 0.167
    virus: 5642 nodes, 241 straddled children, 314 loads, 1456 fill words checked
    BENCH PASS

Ratio
-----

The three simulations with pin dumps took 7.0 minutes (two at a time), and
``make check-virus-ratio`` 21.5 minutes, of which the layout tool took about 2.5 and the
cutting of the dumps (1.1, 4.8 and 4.6 GB) the rest.

.. code-block:: text

    power_ratio: virus 577057 pins annotated from the dump, 574622 of 574622 cell outputs (100.000%)
    power_ratio: virus macros 6.097 mW from Liberty, taken as 2 x 3.0 mW
    power_ratio: virus groups of the timer, clock 25.220, sequential 59.083, combinational 123.465, macro 6.097 mW
    FIGURE virus_power_mw 213.767
    power_ratio: sustained groups of the timer, clock 24.681, sequential 49.583, combinational 96.785, macro 5.982 mW
    FIGURE sustained_power_mw 177.049
    power_ratio: stress groups of the timer, clock 24.720, sequential 50.564, combinational 99.130, macro 5.984 mW
    FIGURE stress_power_mw 180.415
    FIGURE virus_over_stress 1.185
    FIGURE virus_power_ratio 1.207
    power_ratio: FAIL, virus draws 1.207 times the sustained power, below 1.3

The timer's report of the virus:

.. code-block:: text

    Group                    Internal    Switching      Leakage        Total
    Sequential           5.156920e-02 7.199421e-03 3.140304e-04 5.908265e-02  27.6%
    Combinational        5.165771e-02 6.328312e-02 8.524048e-03 1.234649e-01  57.7%
    Clock                1.157681e-02 1.337681e-02 2.663287e-04 2.521995e-02  11.8%
    Macro                5.725637e-03 1.137555e-04 2.578000e-04 6.097193e-03   2.9%

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - synthesized netlists, flat virus
     - routed netlists, this run
   * - virus
     - 122.8 mW
     - 213.8 mW
   * - sustained
     - 116.2 mW (random fields)
     - 177.0 mW (traversal traffic)
   * - stress (random fields)
     - not run
     - 180.4 mW
   * - clock group, virus
     - 5.6 mW (no tree)
     - 25.2 mW
   * - ratio to sustained
     - 1.056
     - 1.207
   * - sustained rate, ``FIGURE box_tests_per_cycle``
     - 15.979
     - 15.965 (RTL and routed netlists alike)

Traversal traffic draws 1.9% less than the random-field stream, and the virus's worst
window draws 20.7% more than traversal traffic. The ratio still fails. The clock group,
the SRAMs and leakage take 39.5 mW in every run, and the clock gates are open in nearly
every cycle because every run keeps the tiles at full rate. The power that follows the data
would have to rise 1.38 times over traversal traffic and rises 1.26 times. The miss stays
listed in ``signoff/pending``.

Sign-off's bench group then passed on both levels with the new stimulus (17 of 17 items at
the top, 15 of 15 at the tile), and its simulator measured
``bench_box_tests_per_cycle=15.984`` on traversal traffic, where the simulator of these
power runs gives 15.965 for the same seed.

``+test=virus`` now reads the committed vector files when no plusarg names others, and
both designs list them as bench data, so sign-off's drop analysis takes the chosen virus.
Unchecked: neither level's drop has been analysed again with it, and the drop figures in
the README still rest on the flat virus.
