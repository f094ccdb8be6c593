Top back end 07: port register clock trim by ECO, and input nets at double spacing
=================================================================================

The whole sign-off of the layout of e0bebb0 left two layout items open at the top:

.. code-block:: text

    OPEN  clocks   fail port_skew/func/SS/gclk: 0.054767 ns (at most 0.04717),
                   g_column[0].u_node_input.u_skid.entry_data[643]$_DFF_P_/CLK at 0.555,
                   mean 0.5003; 9 of 3440 port registers over
                   fail port_skew/func/TT/gclk: 0.047518 ns (at most 0.04717)
    OPEN  electrical  fail slew/func/SS: 29 pins over; worst load_slew18423/A 0.4059 ns

Port skew
---------

After the clock-tree stage the port registers lay from -12.7 to +31.1 ps about their
mean on estimated wires. On the extracted routed wires they lay from -17.7 to +57.3 ps.
The late ones are the slot and stamp bits of the node skid buffers in columns 0 and 1.
Their leaf buffers sit 118 to 130 um from the buffer above them, below the entry clock
gates, and the routed nets were slower than the estimate:

.. code-block:: text

    clkbuf_0__15411_       BUFx12f  arrival 409.8
    clkbuf_2_2__f__15411_  BUFx4    arrival 449.6  net 128.9 um
    clkbuf_leaf_15__15411_ BUFx4    arrival 527.0  net 118.3 um, slew 94.3 ps
    entry_data[635]        SDFHx1   arrival 574.0

``-balance_levels`` changes nothing in the tree builder. A new stage, ``eco-top``, now
trims the routed tree instead (``flow/top/eco.tcl``). It extracts the routed wires, reads
the constraints again on them, and sizes up the slowest buffer below the clock gate of
each port register more than 35 ps after the mean, one step a round. Four rounds sized up
seven buffers. Hold is then repaired at FF with 8 ps in hand (931 buffers), and only the
changed cells are legalized and their nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, SS)
     - route of e0bebb0
     - after the ECO
   * - port registers about their mean
     - -17.7 to +57.3 ps
     - -17.2 to +27.2 ps
   * - setup at SS, hold at FF
     - +17.6 ps, +5.5 ps
     - +17.2 ps, +14.3 ps
   * - design area
     - 129,709 um2
     - 129,784 um2

Sign-off's timing checks on the new layout (``--only timing``) leave one port register
over, at +54.1 ps (SS) and +48.0 ps (TT) where nine were over before:

.. code-block:: text

    fail port_skew/func/SS/gclk: 0.054137 ns (at most 0.04717),
         u_replay_path.u_straddle_chain.u_west.out_data[235]$_DFF_P_/CLK at 0.5526,
         mean 0.4985; 1 of 3440 port registers over
    fail port_skew/func/TT/gclk: 0.047992 ns (at most 0.04717), same register
    PASS  slack  63 of 63 items passed

That register is not on a path to a port in the stage's own search, so the stage does
not see it. It hangs on a 260 um branch below the west straddle chain's data gate, behind
a ``BUFx12f`` already. Moving the clock pins of every register over 40 ps after the mean
up one buffer (283 registers) overloaded the nets above them, took the latest register to
+132 ps and setup to -682 ps, and was dropped. Copies of the clock gates from the tree
builder (``-clone_clock_gates``, 153 copies) left setup at -152.7 ps on the global routes.

The other registers of ``gclk`` were trimmed in a first version too, with a margin of
50 ps. The latest of them, the ray write data, hang on a 300 um branch below the ray
write gate whose delay is in the wire: a larger driver left them at +63 ps, and a clone
driving half of the branch's 14 sinks moved them by 3.5 ps, cost 1,739 hold buffers and
took setup to -18.7 ps. Both were dropped. The flat spread of nominal insertion delays
over both levels is therefore unchanged, 100.0 ps on the rising edge and 106.0 ps on the
falling edge at SS.

Slew at the input ports
-----------------------

The 29 slew misses are all on input port nets, 125 to 208 um from the north pin to the
first cell in the spine, driven by the specification's ``BUFx2``. Read from sign-off's
parasitics, nets of the same length differ by the coupling to their neighbours:

.. code-block:: text

    node3_data[137]  128 um  slew 133 ps  15.3 fF, coupling  1.7 fF
    node3_data[216]  140 um  slew 340 ps  36.0 fF, coupling 30.2 fF

Twice the spacing for the 1,546 ray and node input nets, first on every layer and then on
M6 and M7 only, doubled the global-route overflow before repair (10,415 gcell edges over
the adjusted capacity, against 5,160) and left setup at -142.4 and -256.5 ps after the
repair, beyond the stage's floor of -94.3 ps. The rule was taken out again. The slew misses
stay open. A row of cells above the north tiles, where each input would get a buffer at
its pin, needs a new floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, repaired
   * - top back end 06
     - none
     - setup -25.1 ps, hold +14.4 ps
   * - 07a
     - input nets at twice the spacing, every layer
     - setup -142.4 ps, stopped
   * - 07b
     - input nets at twice the spacing, M6 and M7
     - setup -256.5 ps, stopped

The finish stage's own report now reads the constraints again on the extracted wires as
well. Read before the wires, the register that the port budgets count from was picked
early, and the report of top back end 06 showed setup at -7.3 ps where the same layout
reads +17.6 ps with the constraints read again (sign-off: +9.1 ps).
