Test logic
==========

The memory test of Denbigh-BTU is controlled through an IEEE 1149.1 test access port on
``tck`` and run at speed on ``gclk`` by a March engine, ``btu_mbist``, which reaches the ray
mirror and the straddle queue through the test port of their SRAM wrappers. The TAP
instructions, the status format and the reset behaviour seen at the ports are specified in
Denbigh-BTU interface, sections Test access port, MBIST and Resets. This section describes
the logic behind them.

Test access port
----------------

``btu_tap`` holds the sixteen-state controller, a four-bit instruction register and one
32-bit data shift register that serves every instruction. Capture-DR loads the register
selected by the instruction, and in Shift-DR ``tdi`` enters at that register's length
(32 bits for IDCODE, 16 for MBIST_STATUS, one bit otherwise), so ``tdo`` always shifts out
of bit 0. Instructions and the start level change on the rising edge of ``tck`` that leaves
Update-IR or Update-DR. ``tdo`` is driven from a flip-flop on the falling edge of ``tck``
and is low after ``trst_n``. It is not tristated, because the block has no chip pins.

The start level is cleared only by ``trst_n``, not by reaching Test-Logic-Reset through
``tms``, so ``trst_n`` must be asserted at power-up to give it a defined value.

The status of a run crosses to ``tck`` as a qualified bus. ``mbist_done`` passes through a
two-flop synchronizer, and on its synchronized rising edge the 16 status bits, which the
engine holds stable while ``done`` is high, are copied into ``tck``-domain holding
registers. Capture-DR of MBIST_STATUS reads those registers. They are cleared by
``trst_n`` and by an Update-DR that raises the start level. The edge detector comes out of
``trst_n`` as if ``done`` had already been seen, so a ``done`` left high from an earlier run
is not copied again after ``trst_n``.

MBIST engine
------------

The start level passes through a two-flop synchronizer into ``gclk``, and a rising edge of
the synchronized level starts the engine. The edge detector is set during ``rst_n``, so a
level that is already high when reset ends is not an edge.

A run proceeds as follows:

1. ``mbist_active`` rises and the top closes its input channels.
2. The engine waits for ``inflight_empty`` for at most 256 cycles. It then raises
   ``mbist_discard``, on which the top resets its datapath. Status bit 3 is set if
   ``inflight_empty`` was still low in the last of those cycles.
3. ``test_active`` rises, the wrappers switch to their test ports and March C- runs over the
   ray mirror and then the straddle queue, each with a solid and then a checkerboard
   background.
4. ``done`` rises once the last read has been compared, and the status holds its value.

``mbist_active`` and ``mbist_discard`` stay high until ``rst_n``, since both SRAMs then hold
test patterns. A later rising edge of the start level runs the March test again without the
drain, and clears the status first. A start edge during a run is ignored, and ``rst_n``
stops a run at any point.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

A 0 is the background word and a 1 its complement. The solid background is all zeros. The
checkerboard background has bit ``i`` of word ``a`` equal to ``(i + a) mod 2``, so
neighbouring bits and neighbouring words differ. The engine issues one operation every
cycle with no gap between elements, backgrounds or SRAMs. Each read is compared two cycles
after it is issued, when the data reaches the wrapper's output register, and the result is
recorded one cycle later. The first mismatch sets the first failing address and SRAM, and
every mismatch sets the failed bit of its SRAM.

.. list-table:: MBIST cycle counts on ``gclk``
   :header-rows: 1

   * - Interval
     - Cycles
   * - one background of one SRAM (10 operations a word, 64 words)
     - 640
   * - one SRAM, both backgrounds
     - 1,280
   * - ``test_active`` high, both SRAMs
     - 2,560
   * - ``mbist_active`` rising to ``done`` rising, ``inflight_empty`` already high
     - 2,565
   * - the same, with the full 256-cycle drain
     - 2,820
   * - a repeated run, start edge to ``done`` rising
     - 2,564

A run without a drain takes about 2.4 us at 1.06 GHz. ``mbist_active`` rises three or four
``gclk`` cycles after the Update-DR that raises the start level, and the held status is
readable within four ``tck`` cycles of ``done`` rising.

SRAM wrapper
------------

``btu_sram_64x256`` places one ``fakeram7_64x256`` behind a multiplexer that selects the test
port while ``test_active`` is high. ``rd`` is a register that captures the macro's
``rd_out`` on every edge of ``clk``, so a read issued in cycle c is in ``rd`` in cycle
c + 2. The macro keeps ``rd_out`` unchanged on writes and idle cycles, and ``rd`` holds the
last word read.

.. list-table:: Wrapper ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``gclk``
   * - ``ce``, ``we``, ``addr``, ``wd``
     - in
     - 1, 1, 6, 256
     - functional access: chip enable, write enable, word address, write data
   * - ``test_active``
     - in
     - 1
     - selects the test port
   * - ``test_ce``, ``test_we``, ``test_addr``, ``test_wd``
     - in
     - 1, 1, 6, 256
     - MBIST access
   * - ``rd``
     - out
     - 256
     - read data, registered

SRAM model and fault injection
------------------------------

The PDK supplies only an empty module for ``fakeram7_64x256``, so simulation uses the
project's own model. On a rising edge of ``clk`` with ``ce_in`` high, a write stores
``wd_in`` and leaves ``rd_out`` unchanged, and a read places the addressed word on
``rd_out``. Contents start unknown in a four-state simulator.

The model reads the variables of the package ``btu_sram_fault_pkg``, which a testbench sets
to give one SRAM a stuck-at cell. The fault acts on every read of its word, whatever was
written. The package must be compiled with the model.

.. list-table:: Fault variables
   :header-rows: 1

   * - Variable
     - Type
     - Meaning
   * - ``fault_enable``
     - ``bit``
     - the fault is active
   * - ``fault_instance``
     - ``string``
     - part of the model's hierarchical name (for example ``u_mirror`` or ``u_queue``);
       empty matches every instance
   * - ``fault_address``
     - ``bit [5:0]``
     - word address of the faulty cell
   * - ``fault_bit``
     - ``bit [7:0]``
     - bit of the faulty cell
   * - ``fault_value``
     - ``bit``
     - value that the cell is stuck at

A stuck-at cell is always found by March C-, and its own address is then the first failing
address.
