Tile resolution 03: the entry bound on a node with a wide spread of axis steps
==============================================================================

The resolution rule of the interface (Denbigh-BTU interface, section Resolution) bounds the
entry code of a child that the tiles decide as a hit. For a near ray and node and a
reference entry above ``w / 16``, the code is at least the reference entry less ``w / 16``,
rounded down to a code. The case files cannot show whether the tile keeps that
bound on near nodes whose ``|s * r|`` differs by 2^6 or more between axes. The misses case
file holds 26 such cases, and on every one of them the error bound ``E`` is 4.0 to
1.7e7 times ``w / 64``, so the rule's terms hold on none. This run takes one node of that
kind with ``E`` well below ``w / 64``, moves the ray's origin along the ray, and reads the
tile's entry codes at ``PLANE_BITS`` 11 and 12.

Input
-----

.. list-table::
   :header-rows: 1

   * - Field
     - Value (hex, as the port formats hold it)
   * - parent origin ``p`` x, y, z
     - ``4101b859``, ``40deb339``, ``c3626fd2``
   * - exponent ``e`` x, y, z
     - ``7a``, ``78``, ``79``
   * - child offsets, ``q_lo_x`` first
     - ``0c 49 18 c0 01 2b``, ``4d 77 2d b4 0b 29``, ``07 40 2c d1 35 7f``,
       ``56 74 31 c2 42 7f``
   * - ray origin x, y, z
     - ``412311ca``, ``4151d50e``, ``c3561ef6``
   * - inverse direction x, y, z
     - ``c312d2a2``, ``c015496c``, ``bf8daf1b``
   * - ``t_min``, ``t_max``
     - 0, ``43ec1e56``

The 81 rays keep the inverse direction and the interval, and have the origin
``o + k * 0.1 * d`` (k = 0 to 80), where ``d`` is the binary32 reciprocal of the inverse
direction and each component is rounded once to binary32. Every ray is near. The node's
``|s * r|`` is 4.588 on x, 0.01822 on y and 0.01730 on z, with exponents 2, -6 and -6,
so the spread is 2^8. That gives ``w`` = 4.4103 and ``w / 16`` = 0.2756. ``E`` is 2^-7 on
x, against ``w / 64`` = 0.0689. Children 0 and 2 hit and 1 and 3 miss on every ray. For
the first ray:

.. code-block:: text

    first ray child 0: reference entry 12.8888 (code 414), bound 12.6132 (code 414)
    first ray child 2: reference entry 12.3825 (code 414), bound 12.1068 (code 414)
    sweep 11 bits first ray child 2: hit code 413 (11.0), bound 414
    sweep 12 bits first ray child 2: hit code 414 (12.0), bound 414

Child 2 is a clear hit, with a reference ``exit - entry`` of 0.076 ``w``. Its reference
entry falls from 12.38 on the first ray to 4.38 on the last.

Method
------

``bound_sweep.py`` writes the cases in the precision case format with nothing compared,
case i in slot i mod 16 as the case generator places them. It runs the bench's
``precision`` test on the RTL top through ``bound.mk``, once for each width. A second top
module, ``bound_monitor.sv``, sets ``PLANE_BITS`` of all eight tiles from its own
parameter, which the simulator's command line sets, because the top passes no width to
its tiles. The RTL is run unchanged. The monitor prints every result at its transfer with the node and ray
that the bench recorded for its key, and prints the width of each tile, which the script
checks. The script fails unless it reads both results of every case. It then takes the
reference entry, ``w``, ``E`` and the bound from the reference model. The bench's ten-error
stop is raised in a copy under ``build/``, which matters only for the misses case file.

Both sweep runs end with 32 bench failures of the rule that every tile and child position
compare each verdict, because nothing is compared. No other bench check failed: no clear
child straddled and no code lay above its reference entry.

Results
-------

.. list-table:: Sweep, both replay settings (81 rays, 2 hitting children, 2 settings)
   :header-rows: 1

   * - Figure
     - ``PLANE_BITS`` 11
     - ``PLANE_BITS`` 12
   * - decided hits under the bound
     - 324
     - 324
   * - straddled children
     - 0
     - 0
   * - decided hits below the bound
     - 98 (49 rays, child 2 in both settings)
     - 0
   * - one code / two codes below
     - 96 / 2
     - 0 / 0
   * - model codes below the bound
     - 0
     - 0

Child 0 never falls below its bound. The two codes two steps below belong to the last ray
(k = 80), whose child 2 has a reference entry of 4.3825 and a bound of code ``408``
(4.0), and gets ``406`` (3.5). The codes of decided hits are the same in both replay
settings. The count does not depend on the rounding of the moved origin. With every
operation rounded to binary32 (``--rounding every``), 9 of the 81 origins change and the
count stays 98.

Tile resolution 01 traced the straddles of such nodes to the coarse axis, whose planes are
rounded to that axis's step with ``|B|`` truncated to ``PLANE_BITS`` bits. This run does not
probe the tile, so it does not show that the same rounding lowers these codes. The
reference model, which rounds every plane to the node step, keeps the bound on all 324 at
both widths.

The case files hold the bound at both widths (both replay settings counted):

.. list-table::
   :header-rows: 1

   * - Case file
     - Decided hits under the bound, 11 / 12 bits
     - Below the bound, 11 / 12 bits
   * - precision (3,788 results)
     - 718 / 734
     - 0 / 0
   * - misses (1,312 results)
     - 4 / 4
     - 0 / 0

On the misses case file the bench also reports 12 straddled clear children at 11 bits and
10 at 12 bits, on the plane-rounding nodes of Tile resolution 01.

Commands, each with four threads:

.. code-block:: text

    python3 runs/tile_resolution_03/bound_sweep.py
    python3 runs/tile_resolution_03/bound_sweep.py --rounding every
    python3 runs/tile_resolution_03/bound_sweep.py --cases tests/cases/precision.hex
    python3 runs/tile_resolution_03/bound_sweep.py --cases tests/cases/precision_misses.hex

The logs are written to ``build/runs/tile_resolution_03/``.

Not run: gate-level netlists, the bench's Verilator build, other nodes with a wide spread,
other ray directions and other widths. The stage at which the tile's code drops was not
located.
