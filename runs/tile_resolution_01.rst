Tile resolution 01: node-step plane bounds
==========================================

``make check-tile-resolution`` fails on near nodes whose ``|s * r|`` differs by 2^6 or more
between axes. The case file shows two ways in which the tile straddles a clear child:

.. code-block:: text

    BENCH FAIL cycle 51: child 3 straddles although the reference decides it with margin 0.1391 w (w = 1.15548, clear hit)
    BENCH FAIL cycle 165: child 0 straddles although the reference decides it with margin -263.4655 w (w = 1.11094, clear miss)

The first node has a spread of 2^8. Each bound of its coarse axis is rounded to that axis's
step, and ``q' |B|`` carries the truncation of ``|B|`` to ``PLANE_BITS`` bits of ``r`` 255
times, so the bound can be off by two steps of 256 node steps each. The second node has a
spread of 2^12 and misses by 263 ``w``. Its ``t_max`` lies far below the window and is
clamped up to the bottom of the range, and the near plane of the coarse axis, rounded down
to a step of 2^12 node steps, lands on the bottom as well. The outward interval is then one
point wide instead of empty.

Three attempts round every plane bound to the node step instead (Tile, section Plane
bounds). The sum of a plane is kept in units of ``2^-X`` of the axis unit, where ``X`` is
the number of bits of ``|B|`` beyond ``PLANE_BITS``, and is shifted right by ``8 + X - k``
into node steps. The upper bound adds the shifted-out fraction before the shift, so both
shifts round down. The window test runs on the sum beside the shift, with a mask decoded
from the shift. An axis with ``k`` above ``8 + X`` is not shifted, and keeps only the side
of its sum that is still a bound.

* A: ``PLANE_BITS`` 12 and ``|B|`` to 18 bits of ``r``, all in the plane stage. With ``X``
  bits a bound is off by about ``2^(k-X) + 3 * 2^(k-8) + 1`` node steps, against a margin of
  ``w / 16``, which is at least 128 node steps. Six bits hold the rule to a spread of 2^11
  (114 node steps for both bounds). Beyond that the truncation of ``A - t0`` to the axis unit
  dominates, so further bits of ``|B|`` buy nothing.
* B: ``PLANE_BITS`` 11 and ``|B|`` to 16 bits, trading one bit of the window for five bits of
  ``|B|``.
* C: as A, with the product split across two stages. The offsets are read from the store
  one stage earlier (stages 6 and 7) and held a second cycle. The product of the offset and
  the six fine bits of ``|B|`` is formed and registered in the stage before the plane stage,
  which multiplies by the twelve coarse bits and adds it. Node latency stays at 17 cycles.

Each attempt resolves every node of ``tests/cases/precision_misses.hex``. None of them
straddles a clear child, and every compared verdict and code equals the model's. The
target still failed, on the bench's own coverage rule:

.. code-block:: text

    precision: 524 results, 1804 verdicts and 1708 codes compared with the model
    BENCH FAIL cycle 1743: tile 2 child 0: 21 misses, 5 hits and 0 straddles compared

The case file compared no straddle on tiles 2, 3, 5 and 6 in any child position, whatever
the tile reported, so no tile could pass the target. The generator now appends the 318
passing cases that compare a straddle and stops when any verdict is missing in a tile and
child position. Given the former list it stops with ``no compared straddle in tile 2 child
0, straddle in tile 2 child 1, ...``, sixteen positions in all. With the new file A ends with ``BENCH PASS`` (1,160 results, 3,948
verdicts and 3,184 codes compared), and the present tile fails at its first straddled
clear child, with ten such failures in all. On RTL the runs ``precision``, ``resolution``,
``special``, ``straddle``, ``sustained`` and ``latency`` pass for all three.

None of the three fits the frozen outline. Every one adds 400 to 530 um2 of synthesized
area, far beyond the synthesis spread of Tile back end 08, and places at 61.5% to 62.8%
against the specification's 58%. A also exceeds the specification's 35% SLVT at placement
(37.3%), so its placement fails its checks. B passes placement at 33.5% SLVT, but the
routed tile holds 38.2%. C keeps SLVT at 26.1% and routed setup within 0.4 ps of the present
tile. Routed hold falls from +8.05 ps to between +6.6 and +6.8 ps in all three.

.. list-table::
   :header-rows: 1

   * - Figure
     - Now
     - A
     - B
     - C
   * - synthesized cells / area (um2)
     - 50,661 / 7,022.8
     - 55,286 / 7,555.8
     - 54,202 / 7,427.3
     - 54,226 / 7,508.1
   * - flip-flops
     - 8,795
     - 8,870
     - 8,794
     - 9,131
   * - placed utilization
     - 58.1%
     - 62.8%
     - 61.5%
     - 62.6%
   * - SLVT placed / routed
     - 32.6% / 29.6%
     - 37.3% / 36.0%
     - 33.5% / 38.2%
     - 34.4% / 26.1%
   * - placed setup / hold, ideal clock (ps)
     - +3.61 / -3.04
     - +0.94 / -4.02
     - +6.01 / -3.83
     - +4.62 / -2.46
   * - clock tree setup / hold (ps)
     - +13.45 / +9.95
     - +4.50 / +9.89
     - +16.12 / +9.88
     - +16.45 / +9.76
   * - routed setup at SS / hold at FF (ps), TNS 0
     - +11.64 / +8.05
     - +12.79 / +6.83
     - +17.63 / +6.81
     - +11.30 / +6.61
   * - routed cell area (um2), router violations
     - 8,651, 0
     - 9,409, 0
     - 9,342, 0
     - 9,357, 0
   * - clear children straddled in the misses file
     - 10 (run stopped)
     - 0
     - 0
     - 0
   * - sustained rate, straddled children
     - 16.000, 0.154%
     - 16.000, 0.104%
     - 16.000, 0.125%
     - 16.000, 0.104%
   * - node latency (cycles)
     - 17
     - 17
     - 17
     - 17

Synthesis alone shows where the area goes. Node-step rounding with ``|B|`` at
``PLANE_BITS`` bits costs 231 um2 and still straddles the first node above. The bits of
``|B|`` cost the rest.

.. list-table::
   :header-rows: 1

   * - ``PLANE_BITS``, bits of ``|B|``
     - Cells
     - Area (um2)
     - Misses file
   * - 12, 12
     - 52,698
     - 7,253.8
     - fails
   * - 12, 16
     - 55,052
     - 7,522.1
     - passes
   * - 11, 12
     - 51,192
     - 7,091.9
     - fails
   * - 11, 15
     - 53,458
     - 7,352.3
     - passes

The item stays open. The best placed figure is B's 61.5%, 3.5 points over the
specification's 58%, where the present tile places at 58.1%.

Figures come from these commands, each run with three threads on the RTL of the attempt:
``make check-tile-resolution``, the simulator on ``btu_tb`` with the files of that target
and ``+test=NAME``, ``make finish-tile`` (synthesis, placement, clock tree and routed
figures from the logs and reports under ``build/btu_tile``), and ``scripts/slvt_share.py``
on ``build/btu_tile/layout/final.v``. The synthesis table used ``tools/synth.tcl`` with the
settings of ``make synth-tile``, writing to a scratch folder. To reach the later stages of
A, its run had the SLVT check of ``flow/tile/place.tcl`` turned off. The present tile's
figures were taken again from a clean checkout of 2b69b8d and equal the landed ones.

Not run: sign-off slack and the other sign-off groups, equivalence, the scan check, the
top level and the mutants. The reference model and the documents still describe the
present tile. The three attempts are kept as patches against commit 2b69b8d in
``runs/tile_resolution_01/``.

Later, six nodes on which the tile's entry code of a straddled child (``replay_enable``
low) is one step below the model's were added to the case file. A fails on them as the
present tile does, so with the present file A no longer passes the target. Its resolution
cases still pass.
