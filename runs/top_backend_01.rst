Top back end 01: placement on the current tile abstract
=======================================================

The top was floorplanned, gridded and placed again on the tile abstract of the present RTL
(placed tile, ideal clock). The tile is 116.208 x 116.640 um, not the plan's 80 x 80 um, so
the die grew to 486.432 x 307.800 um::

    outline: die 486.432 x 307.800 um, tile 116.208 x 116.640 um, spine 65.880 um (rows 123.120 to 184.680)

The placement missed setup by 762 ps. Every failing end was the scan enable of a fill stage
flop::

    final | ... | -759.151 | -436460.7 | 827 | u_fill_stage_2.q\[74\]$_DFF_P_/SE

The flow constraints leave ``scan_en`` free and time it against ``gclk``, while the fill
stages shift on ``fill_clk``. The two clocks are asynchronous, so the timer took the
closest pair of edges of 943.4 ps and 1,000 ps. With that path fixed, the next misses were
``scan_en`` into the tiles (-357 ps) and the tile scan outputs to the ``scan_out`` ports
(-175 ps), both paths that change only in scan shift at 10 ns. The flow constraints now give
``scan_en`` a ``fill_clk`` arrival for the fill chain, keep its ``gclk`` arrival from
``fill_clk`` registers, and time ``scan_en`` and ``scan_out`` over ten functional periods.
The functional and MBIST modes keep only the hold check to ``scan_out``.

The remaining misses start at tile outputs. The straddle entry handshake ``str_valid`` is
decoded in the tile from the store's head pointer and is not registered. In the tile's own
timing it leaves 519 ps after the clock at 7.6 fF, within the 613 ps that the tile may use.
The tile's slow view gives it 690 to 919 ps over 2.6 to 46 fF, and the top saw 756 ps at
8.3 fF. The top's own part of the path into the straddle merge is about 200 ps of its
330 ps. The same holds for ``str_data`` and ``res_valid``. The tile view was written without
driving cells. The tile's outputs must be registered, or their view must meet the budget,
before these paths can close at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS, placed
     - -761.8 ps
     - -77.0 ps
   * - setup TNS
     - -434,208 ps
     - -4,061 ps
   * - hold WNS, placed, ideal clock
     - +51.7 ps
     - +52.7 ps
   * - worst end
     - ``u_fill_stage_2.q[74]/SE``
     - straddle merge clock gate enable, from ``u_tile_0/str_valid``

Not checked here: sign-off timing, which needs the routed top.
