Hand-off package
================

Denbigh-BTU is handed to chip integration as two levels: the top ``btu_top``, which the
chip places, and the tile ``btu_tile``, which the top places eight times and a derivative
may reuse. ``make handoff`` builds both levels from a clean checkout to GDS, the ECO stages
of both included, writes their views and collects every file under ``build/handoff/``,
one folder a level. What integration needs beyond these files is in the Chip integration
notes.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Written by
   * - database
     - ``LEVEL.odb`` (the layout tool's), ``LEVEL.def``
     - the finish stage
   * - layout
     - ``LEVEL.gds``
     - the GDS stream of the finish stage's DEF
   * - abstract
     - ``LEVEL.lef``
     - the views stage, from the routed database
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the views stage, one corner a session, on the routed parasitics
   * - netlist
     - ``LEVEL.v``, and for the tile also ``btu_tile_pg.v`` with supply pins
     - the finish stage
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the finish stage's extraction
   * - constraints
     - ``constraints/LEVEL_MODE.sdc`` for each mode, with the files they read
     - committed sources

The tile has the modes ``func`` and ``shift``, and the top ``func``, ``shift`` and
``mbist``. The mode files read the shared files beside them (``drive`` and ``ports`` at
the tile, ``io`` and ``drive`` at the top), which the package carries too. They take the
mean clock arrival from the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), as the
Chip integration notes explain in section Port budgets.

Notes on the files:

* The kit has one set of extraction rules, so the SPEF of every corner is the same
  extraction, copied under each corner's name. Their checksums are therefore equal.
* The tile's netlist leaves out fillers and taps. The top's netlist holds every cell, fillers
  and taps included.
* The kit has no layout of ``fakeram7_64x256``, so both SRAMs are empty cells in the top's
  GDS. Their timing and power rest on the kit's typical view with the derates of the
  constraints, and are estimates.
* A GDS stream records the time it was written, so its checksum changes with every build
  even where the layout does not.
* ``LEVEL.odb`` is read by the layout tool that wrote it. The DEF carries the same
  database for other tools, with the LEF of the kit and of the macros.

The LEF and Liberty views of both levels are also copied into ``views/`` of the repository
by ``make views``, and sign-off holds each copy equal to the view just built. Each view
starts with a line that names the flow script that wrote it.

Files
-----

The table is written from the release run's package by ``make handoff-table``
(``scripts/handoff_table.py``), which fails if a listed file is missing or empty or if the
package holds a file that is not listed. Sizes and checksums below come from the release
run of Release 1.6, which the Releases document records.
A target of a level builds the levels below it first.

.. include:: handoff_table.rst
