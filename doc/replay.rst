Straddle path and binary32 re-test
==================================

A child that a tile cannot decide leaves the tile as a straddle entry. The straddle path
(``btu_replay_path``) carries the entries of all eight tiles to one queue in SRAM, re-tests
each child in binary32 against the ray held in the ray mirror, merges the verdicts of a
node's children into one result and offers that result to the result merge of the node's
column. Entry and ray formats are those of the tile interface and of the ray channel.

Straddle chain
--------------

The chain is a tree of seven 2:1 merges (``btu_straddle_merge``), each with one output
register. Bits 255:237 of an entry are zero and are not carried.

.. list-table::
   :header-rows: 1

   * - Instance
     - Inputs
     - Placement
   * - ``g_column[k].u_merge``
     - tile k, tile k+4
     - spine, column k
   * - ``u_west``
     - column 0, column 1
     - spine, column 1
   * - ``u_east``
     - column 3, column 2
     - spine, column 2
   * - ``u_centre``
     - ``u_west``, ``u_east``
     - spine, centre, into the queue push

A merge takes an entry only while its output register is empty, so every ``ready`` in the
chain, ``str_ready`` included, is a function of registers and no handshake path runs along
the spine. A tile must accept ``str_ready`` low in every other cycle.

Each merge offers its register to one input at a time. After an entry without the last flag
it stays with that input until the entry with the last flag has passed, so the entries of
one node stay together and in child order. After a last entry, or in an idle cycle, the
offer moves to the other input. An entry that arrives at an idle merge waits at most one
cycle for the offer.

Because a stage takes an entry only into an empty register, it passes the entries of one
node one every two cycles. After an entry with the last flag the offer returns to the same
input only after an idle cycle, so nodes with one straddling child sent back to back by
one tile pass one every three cycles. Either rate is
at least twice the re-test's rate of one child every six cycles.

Straddle queue
--------------

The queue (``btu_straddle_queue``) is a FIFO of 64 entries in the SRAM ``u_queue``, with a
read pointer, a write pointer and a seven-bit count that gives the full and empty flags.
The SRAM takes one access a cycle. A pop takes the port first and the push from
``u_centre`` waits, because ``push_ready`` is low in the cycle of a pop. Read data reaches
the re-test two cycles after the pop.

Ray mirror
----------

The mirror (``btu_ray_mirror``) holds 64 rays in the SRAM ``u_mirror``, at address
``{ray id, generation}``. A re-test read has priority, and ``mirror_wr_ready`` is low in the
cycle of a read. Re-test reads are at least six cycles apart, so a ray write waits at most
one cycle. A straddle entry reaches the re-test many cycles after the ray write of its
generation, because every node passes through a tile first.

Every address that the re-test reads has been written since the last reset, because a
node of a slot that has not been loaded since reset is dispatched with ``replay_enable``
low and sends no straddle entry. After a reset the generations restart at zero, while the
mirror still holds words written under the old generations or never written at all.

Re-test
-------

``btu_replay`` fetches one entry from the queue into an entry buffer, reads the entry's ray
from the mirror and loads the child's operands. It then issues one plane a cycle, in the
order lo x, hi x, lo y, hi y, lo z, hi z, so a child takes six cycles. Each plane passes
through three pipelined units of three stages each: ``btu_fp32_add`` for ``p + q * s``,
a second ``btu_fp32_add`` for the difference with the origin and ``btu_fp32_mul`` for the
product with the inverse direction. The pipeline has no stall.

.. list-table:: Timing of one child, with the mirror read in cycle m
   :header-rows: 1

   * - Cycle
     - Step
   * - m - 3 or earlier
     - queue pop
   * - m
     - mirror read (commit)
   * - m + 2
     - ray in the mirror's read register, operands loaded
   * - m + 3 to m + 8
     - planes issued, ``q * s`` formed in the issue stage
   * - t + 1 to t + 10
     - a plane issued in cycle t passes the adder, the subtractor and the multiplier
   * - t + 11
     - near and far of the axis from its two planes
   * - t + 12
     - entry and exit over the axes so far
   * - t + 13
     - ``t_min`` and ``t_max`` applied, verdict and code written to the node's slot
   * - m + 23
     - ``rp_valid``, for a last child whose slot is at the head

With entries waiting in the queue and results accepted, a child starts every six cycles.
The next entry is fetched while the current child is under test, and its mirror read is
issued in the fourth plane cycle of the current child. With every stage idle, a single
straddling child takes at least 30 cycles from the tile's handshake to ``rp_valid``.

The node's result is held in one of four result slots, allocated in queue order when the
first entry of a node loads its operands. The slot starts from the entry's hit mask,
straddle mask, distance codes, tag, ray id and generation, with ``t_min`` and ``t_max``
from the ray. Each verdict sets the child's hit bit and replaces its distance code. The
entry with the last flag marks the slot complete, and complete slots move in order into the
output register that drives ``rp_valid`` and the result fields. A first entry is not
committed while all four slots are held, which is how ``rp_ready`` holds back the
re-test. Four slots sustain one single-child node every six cycles.

Arithmetic
----------

The re-test computes exactly the reference test of the interface specification. The rules
below settle what that text leaves to the implementation.

* Subnormal inputs, including ray fields, node origins and ``t_min`` and ``t_max``, are
  read as zero of the same sign.
* A result is flushed to zero of the same sign when the correctly rounded result, with
  gradual underflow, is subnormal. A product whose 24-bit significand is all ones just below
  ``2^-126`` rounds to ``2^-126`` in the subnormal format, so it is kept.
* ``q * s`` is exact, or positive infinity when it reaches ``2^128``.
* An axis takes no products when the biased exponent of ``r`` is 255, or when it is non-zero
  and its sum with the node's exponent field (read as 1 to 254) exceeds 381.
* The flat-axis test compares ``lo`` and ``hi`` with the origin directly, not through the
  sign of their difference, because that difference can flush to zero.
* Comparisons treat -0 and +0 as equal. An entry distance of either zero gives the code
  ``12'h000``. A negative entry distance with non-zero low bits gives the code of the next
  larger magnitude.
* NaN results are ``32'h7FC0_0000``. Rays outside the defined range still give exactly one
  result per node.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``str_valid``, ``str_ready``, ``str_data``
     - in, out, in
     - straddle entries, tile t at ``str_data[256*t +: 256]``
   * - ``mirror_wr_valid``, ``mirror_wr_ready``, ``mirror_wr_addr``, ``mirror_wr_data``
     - in, out, in, in
     - ray write at ``{ray id, generation}``
   * - ``rp_valid``, ``rp_ready``
     - out, in
     - one merged result, from a register
   * - ``rp_column``, ``rp_gen``, ``rp_data``
     - out
     - ray id bits 3:2, generation, result in the result format
   * - ``busy``
     - out
     - an entry or result is held in the chain, the queue, the re-test or the output register
   * - ``test_active``, ``test_mirror_*``, ``test_queue_*``
     - in, out
     - memory test access to both SRAMs, read data from each wrapper's read register

All state is reset synchronously by ``rst_n``. The queue and mirror contents are not
cleared, and the pointers and flags make them invalid. ``str_ready`` can be high while
``rst_n`` is low, and an entry taken then is dropped with every other node in flight.
Clock gates with ``scan_en`` on their test enable stop the data registers of each merge,
the entry buffer, the operand registers, the arithmetic pipeline, the result slots and the
output register when they do not load.
