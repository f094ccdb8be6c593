Design checks
=============

Besides sign-off, Denbigh-BTU is held to five checks of its own: a four-state reset
simulation of the block, a scan shift simulation through every chain of the placed
netlists, a count of SLVT cells against the specification's limit of 35%, a bench run
on the nodes that the tile is known to straddle against the interface's resolution rule,
and a run of one column at full node rate with re-test results at their ceiling. Each is a
make target in ``tests/checks.mk``. A target passes only when its last step finds the
closing PASS line that it expects, so a simulation that stops early, a missing netlist or
a line that cannot be read fails it.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Passes when
   * - ``check-reset``
     - RTL of ``btu_top`` with the SRAM model and the PDK's clock gate model
     - no control output is unknown after reset, and each holds the level of the Resets
       section of Denbigh-BTU interface
   * - ``check-reset-gates``
     - synthesized ``btu_top`` and ``btu_tile`` netlists
     - as ``check-reset``
   * - ``check-scan-tile``
     - placed ``btu_tile`` netlist
     - every chain is traced from ``scan_in[k]`` to ``scan_out[k]``, holds at most 2,000
       flops, and shifts a stream out with the traced length and polarity
   * - ``check-scan-top``
     - placed ``btu_top`` netlist with the placed tile inside every tile instance
     - as ``check-scan-tile``, for ``scan_in[31:0]`` and ``scan_fill_in``
   * - ``check-slvt``
     - placed tile, placed top, and the two together
     - SLVT cells are at most 35% of the standard cells in each
   * - ``check-tile-resolution``
     - RTL of ``btu_top``
     - the bench's ``precision`` run on ``tests/cases/precision_misses.hex`` passes, so no
       tile straddles a child that the Resolution section of Denbigh-BTU interface has it
       decide
   * - ``check-result-ceiling``
     - RTL of ``btu_top`` with the SRAM model and the PDK's clock gate model
     - ``node0_ready`` stays high at full node rate while the column's re-test results run
       at one every six cycles, and the run shows that rate at the ports

Netlists run with the PDK's cell models and without timing. The PDK models RVT cells only,
so the targets write LVT and SLVT copies of them under ``build/checks/cells``, renamed to
their flavour and without the primitives that the RVT files define. The netlist paths are
make variables (``CHECK_TILE_SYNTH``, ``CHECK_TOP_SYNTH``, ``CHECK_TILE_LAYOUT`` and
``CHECK_TOP_LAYOUT``, the last two without their extension) and can point at another
stage's netlist.

Four-state reset
----------------

The testbench ``tests/reset/btu_reset_tb.sv`` starts every register of ``btu_top``
unknown and drives every input to a known level from time zero: valid inputs low, result
ready inputs high, ``test_mode`` and ``scan_en`` low, and a fixed word on ``fill_in``. It
pulses ``trst_n`` low for 5 ns, holds ``rst_n`` low for 16 ``gclk`` cycles after that and
then releases it. ``gclk`` runs at 1.06 GHz, ``fill_clk`` at 1.0 GHz and ``tck`` at
50 MHz, each from its own phase.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
     - Expected
   * - ``ray_ready``, ``node0_ready`` to ``node3_ready``
     - last cycle of reset, then 24 cycles from the sixth edge after release
     - low in reset, high after it
   * - ``result0_valid`` to ``result3_valid``
     - as above
     - low
   * - ``tdo``, ``scan_out``, ``scan_fill_out``
     - as above
     - known
   * - ``fill_out``
     - every falling edge of ``fill_clk`` from the fourth rising edge
     - equal to the ``fill_in`` word

The fill stages have no reset, so ``fill_out`` is judged only after ``fill_in`` has been
known for two ``fill_clk`` edges. ``fill_rst_n`` rises during the run and must change
nothing. The closing line is ``reset check PASS`` with the number of checks, or
``reset check FAIL``.

The gate-level target runs the same testbench on the synthesized top, with the
synthesized tile inside every tile instance. Scan outputs are tied low there, as in the
RTL. A placed netlist drives them from the last flop of each chain, which may hold no
reset, so the placed netlists are left to the scan check.

Scan shift
----------

``tests/scan/scan_chains.py`` reads the placed netlist, and for the top the tile netlist
too, and traces each chain from its input port. From a net it follows buffers, inverters,
assignments and the ports of a tile instance to the next scan flop's ``SI`` pin or to the
matching output port (``scan_in[k]`` to ``scan_out[k]``, ``scan_fill_in`` to
``scan_fill_out``). Every SDFH flop counts one inversion, because it has only ``QN``, and
every inverter on the path counts another. The trace fails when a net reaches no scan
load, or more than one, and the script then fails when a chain ends on the wrong port,
holds more than 2,000 flops, shares a flop with another chain, or when some scan flop is
on no chain.

From the trace the script writes a testbench that holds ``scan_en`` high (and, at the top,
``test_mode`` high, ``rst_n`` and ``fill_rst_n`` high and ``trst_n`` low), clocks ``gclk``
and ``fill_clk`` together at 100 MHz, and drives a different 32-bit LFSR stream into every
chain for the longest chain's length plus 64 cycles. A bit driven before edge t must leave
the chain after edge t plus its length, inverted when the chain inverts. Every compared
bit must match and be known. Clock gates pass the clock because ``scan_en`` drives their
test enable. The closing line is ``scan check PASS`` with the number of chains and bits
compared. The shift runs even when a length rule fails, and the target then fails after
it.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard-cell instances of a netlist by the suffix
of their names (``_R``, ``_L`` and ``_SL`` for RVT, LVT and SLVT), through every module
that the given netlists define, so the top and tile netlists together count the whole
block. Tap, filler and decap cells are counted and also listed apart. Instances of
modules that the netlists do not define, the SRAMs and tile boxes, are listed and not
counted. The script fails when SLVT cells are above 35% of the counted cells, and prints
their share of logic cells alone for comparison.

Tile resolution
---------------

``tests/cases/precision_cases.py`` writes two case files. ``precision.hex`` holds the
nodes on which the tiles must agree with the reference model's reduced-precision test, and
runs in every bench run of sign-off. Among them is a nearly axis-parallel ray whose ``t0``
lies ``2^42`` units of its finest axis away, which the tile once escaped. ``precision_misses.hex``
holds the kind of node that the tile is known to straddle against the interface's resolution
rule: a node where the exponents of ``|s * r|`` of two axes with products differ by 6 or
more, where each plane is rounded to its own axis's step. The file also holds the
directed cases and the passing cases that
compare a straddle, because the bench requires every verdict in every tile and child
position. Before those were added, no tile and child position of tiles 2, 3, 5 and 6
compared a straddle, and no tile could have passed. Sixteen nodes on which the tile's entry
code was one step below the model's, while the tile rounded the entry bound twice, are in
the file too; the present tile sums that bound with twelve fraction bits below the
distance grid and matches every code on them. The target fails on the present tile on its
plane-rounding nodes alone and is listed in ``signoff/pending`` as ``tile_resolution``. A
straddle costs rate only, because replay settles every straddling child.

Result merge at the re-test ceiling
-----------------------------------

The testbench ``tests/ceiling/btu_ceiling_tb.sv`` drives node channel 0 of the RTL top
alone, with every ``resultK_ready`` high. After reset it loads three rays that are flat in
y, one for tile 0 and two for tile 4, and then offers a node in every cycle, alternately to
tile 0 and tile 4, so each tile takes one node every second cycle. Nodes come from the
bench's stimulus package. Every third node of tile 4 has exactly one straddling child, so
the column sends one straddling child every six cycles, which is the re-test's ceiling.
The straddling nodes use the tile's second ray slot, so results of each ray id leave in
the order of their nodes. By default 48 straddling nodes follow 24 plain ones, and 120
plain nodes close the run. ``+straddles=N``, ``+spacing=N`` (every Nth node of tile 4
straddles), ``+phase=P`` (which of those nodes straddles), ``+start_gap=N`` and
``+seed=N`` change the stream, and make passes them in ``CEILING_OPTIONS``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - node slots
     - ``node0_ready`` is low in a cycle in which a node is offered, from the 24th accepted
       node to the last. Each such edge is printed.
   * - results
     - a result's hit mask differs from the reference test, its tag or straddle mask
       differs from its node, or a node gets no result or more than one
   * - pattern
     - fewer than six straddling nodes are built, the straddling children or re-test
       results seen on ``result0_data`` differ from those built, or the straddling nodes
       were accepted, or their results left, at less than one every six cycles over the
       burst

A re-test result is a result with a non-zero straddle mask. The results of the burst may
spread over 12 cycles more than its nodes, because the first re-test finds the queue empty
and later ones can wait for it. The run also prints the peak occupancy of both result
buffers, the peak count of tile 0's store and the cycles in which a tile refused a node,
read from inside the top to explain a failure. Edges are counted from the start of the
simulation. The closing line is ``ceiling check PASS`` or ``ceiling check FAIL`` with the
number of lost node slots.

The check failed on the RTL with three-entry result buffers. One node slot was lost after
the seventh or any later straddling node of a burst, and none in a burst of six or fewer.
In the seven-node run the last re-test result took the output stage at edge 148 while tile
0's result was ready and both result buffers held three entries. A buffer's ``res_ready``
is its registered full flag, so after the merge popped tile 0's buffer the tile still could
not push in the next cycle. Tile 0's store reached all eight entries, the tile refused the
node in the dispatch register at edge 150, and ``node0_ready`` was low at edge 151. The
largest delay from a queue handshake to the re-test result at the port was 33 cycles.
The result buffers now hold four entries (design review T3), and the check passes: the
peak occupancy is four entries in tile 0's buffer and three in tile 4's, and tile 0's
store peaks at seven.

.. list-table:: ``check-result-ceiling``
   :header-rows: 1

   * - Run
     - Three entries
     - Four entries
   * - default, 48 straddling nodes, seeds 1 to 5, phases 0 to 2
     - FAIL, 1 slot lost at edge 397 to 401
     - PASS, 0 lost
   * - ``+straddles=7``, phases 0 to 2
     - FAIL, 1 slot lost at edge 151 to 155
     - PASS, 0 lost
   * - ``+straddles=200``
     - FAIL, 1 slot lost at edge 1309
     - PASS, 0 lost
   * - ``+straddles=6``, phases 0 to 2, ``+start_gap=1`` and ``3``
     - PASS, 0 lost
     - PASS, 0 lost

Above the ceiling the pattern check fails as it should: ``+spacing=5`` and ``+spacing=4``
end with two errors each (the straddling nodes leave slower than one every six cycles).

Failing inputs
--------------

Each check was run on a deliberately broken copy of its input, and each failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - reset, RTL
     - copy of ``btu_top`` whose ``node2_ready`` comes from an unreset flop
     - ``node2_ready is x ... expected 0``, ``reset check FAIL: 1 of 390 checks failed``
   * - reset, gates
     - copy of the synthesized top with ``node2_ready`` gated by an unreset toggling flop
     - ``reset check FAIL: 24 of 390 checks failed``
   * - scan, trace
     - copy of the placed top with one ``SI`` pin tied low
     - ``chain from scan_fill_in forks or ends after 551 flops ... reaches nothing``
   * - scan, shift
     - copy of the placed tile with one flop's ``SE`` tied low
     - ``scan check FAIL: 64 of 259 bits wrong, 64 unknown``
   * - scan, shift
     - tile testbench with the polarity of every chain inverted
     - ``scan check FAIL: 259 of 259 bits wrong``
   * - SLVT
     - copy of the placed top with every cell renamed to ``_SL``
     - ``slvt: FAIL, SLVT is 100.00% of cells, above 35%``
   * - result ceiling
     - copy of ``btu_result_merge`` with two-entry result buffers
     - ``node0_ready low with a node offered in 3 cycles of the window, at edges 385 392
       397`` (one at edge 145 with six straddling nodes)
   * - result ceiling
     - ``+spacing=4``, one straddling child every eight cycles
     - ``straddling nodes accepted over 376 cycles, the ceiling needs 282 at most``
   * - result ceiling
     - ``+straddles=5``
     - ``5 straddling nodes cannot fill the result holds, six are needed``

The three-entry result buffers of the earlier RTL failed the default run as well (one node
slot lost at edge 397); the present four-entry buffers pass it.
