Overflow change on the routed base
==================================

This trial applies the overflow change of ``eco/`` (a carry out of a bin's count sets bit 63, flagged
bins are neither added to nor fitted, and ``LANE_STATE`` bit 7 is a sticky overflow bit) to the routed
base in ``build/route/final/finish.odb``, without laying the block out again. The review limit is 250
cells added or moved, with macros, pins, the clock tree and the grid left as they are.

RTL and bench
-------------

``make eco-rtl`` applied both patches to a copy of the sources and ran the twelve bench runs on it, all
passing. The ``long_count`` run now also covers the overflow and takes 85,533 cycles (2 s in Verilator,
against 14 s for all runs of the base). With the base RTL under the new bench that run fails on the first
``LANE_STATE`` read after an overflow, and with the fit's skip taken out it fails on the contours.

Synthesis alone
---------------

The patched and the base sources were synthesized side by side with ``tools/synth.tcl``, and
``scripts/compare_netlists.py`` matched cells by their function and the cones behind them, looking
through buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
   * - Base netlist
     - 80,846
   * - Patched netlist
     - 80,714
   * - Patched cells with no match in the base (8 of them registers)
     - 30,139
   * - Base cells with no match in the patched netlist
     - 30,271
   * - Cells in the input cones of the 33 registers that the change touches
     - 1,153
   * - Of those, with no match in the base
     - 501

Synthesis maps the whole netlist again for a change of a few gates, because its timing targets move,
so 11,175 registers get an input cone of a different structure. Even the cones of the changed registers
alone come out at twice the limit. A patch must therefore be found against the base netlist, not by
swapping in a new synthesis.

Layout
------

``scripts/eco_netlist.py`` gives the patched netlist the base's scan: every register becomes the base's
own scan flop under its name, with the same chain order, and each new ``overflow`` register goes into its
lane's chain behind ``read_data[7]`` of the same stop. ``flow/eco.tcl`` then takes the fill out, hands
that netlist to the router's netlist change (``tools/hooks/eco.tcl``), places the new cells with every
base cell locked, routes incrementally and in detail, and fills again. The router reported:

::

   Of 92387 inputs of registers, blocks and output ports 61 get another signal. 25 gates of the new
   netlist come, 9 signals are mended by a few gates, 6 inputs of gates move.
   Registers, blocks and cells that pair by name: 8 come, 0 go, 0 change their kind
   Of 114023 cells 10 go and 72 come; 37 pins of cells that stay change nets

The new registers landed on existing leaves of the ``clk_main`` tree. Three cells had to go up to 5.6 um
from their first place. Detailed routing ended with no violation, and the DRC and antenna checks found
nothing. The whole stage took one minute on 4 threads, and the GDS was streamed with
``scripts/stream_gds.py``.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ps)
     - Base
     - After the change
   * - Setup WNS at SS
     - +43.19
     - +43.18
   * - Hold WNS at FF
     - +8.44
     - +8.43
   * - TNS, setup and hold
     - 0
     - 0

Sign-off of the change
----------------------

``signoff/kazbek_ed_eco.toml`` includes the base's limits, takes the patched netlist as ``files.synth``
and freezes ports, pins, pin order, outline, clock tree and placement against the base DEF (sign-off
reads DEF, not the router's database).

.. list-table::
   :header-rows: 1

   * - Figure (``frozen``)
     - Value
   * - cells_added
     - 72 (8 registers, 64 gates)
   * - cells_moved
     - 0
   * - cells_removed
     - 10 (8 gates and 2 hold buffers)
   * - cells_resized
     - 0
   * - nets_rerouted
     - 30,432

``equiv`` passed, with scan held off and the scan outputs left out. The first ``frozen`` run failed only
on the eight new clock sinks and the ten removed cells, as expected. Listed under ``except`` with their
reason, it passed. So 72 cells were added and none moved, which fits within 250.

Not done or not checked
-----------------------

* No full sign-off of the changed layout was run. The timing, layout, DRC, LVS and gate-level checks
  are still open, and the scan chains were not flushed.
* ``nets_rerouted`` is high because the detailed router reworked areas around the patch and the refill.
  No limit covers it, but a metal-only review would not accept it.
* The ``except`` list names cells of this base layout. A new base needs the list from a first
  ``frozen`` run.

On the frozen base
------------------

The change was applied again, with ``make eco`` at 4 threads (53 s), to the frozen base in
``build/flow`` (``runs/freeze_targets.rst``). The router took out seven gates of the same names as
before and four hold buffers, and added the same 72 cells:

::

   Of 92387 inputs of registers, blocks and output ports 61 get another signal. 25 gates of the new
   netlist come, 9 signals are mended by a few gates, 6 inputs of gates move.
   Of 109811 cells 11 go and 72 come; 42 pins of cells that stay change nets; 230 nets have other pins.

Detailed routing ended with no violation, and the DRC and antenna checks found nothing. In the router's
own extraction, setup at SS was +50.18 ps and hold at FF +3.83 ps, on a shift path from a new
``overflow`` register to the next flop of its chain (8 ps of hold uncertainty included). The
``except`` list of ``signoff/kazbek_ed_eco.toml`` now names the eleven removed cells, and ``signoff run
signoff/kazbek_ed_eco.toml --only lock,design,frozen,equiv`` passed all four:

.. list-table::
   :header-rows: 1

   * - Figure (``frozen``)
     - First routed base
     - Frozen base
   * - cells_added
     - 72
     - 72
   * - cells_moved
     - 0
     - 0
   * - cells_removed
     - 10
     - 11
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 30,432
     - 258

So 72 cells are added and none moved, against the limit of 250. The whole sign-off of the change is
part of ``make signoff``, and its result is recorded with that run.
