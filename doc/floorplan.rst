Kazbek-ED floorplan
===================

``kazbek_ed`` is laid out as one flat level: a long rectangle, about five
times as wide as it is high, that holds eight lane columns in the PHY's
lane order with the shared logic in a middle column between lane 3 and
lane 4. The PHY abuts the south edge and the packet fabric the north edge,
so each lane's data run north through its own column and the packets
enter and leave at the middle. The floorplan stage computes every number
below from the synthesized netlist. Since RTL freeze the outline is
fixed at the figure of the frozen netlist (``frozen_outline`` in
``flow/settings.tcl``), and the stage only warns when the netlist would
ask for another one.

Outline
-------

The outline is an exact 5:1 rectangle whose free core (the core less the
macros and the part of their 2 um halos that lies inside it) the netlist
with its scan flops fills to 62%. Every macro stands on the north or south
edge, so one side of each halo lies outside the core and is not counted.
The clock tree and hold repair are not planned into the area: they are
held down at their causes, and the routed utilization is reported but not
held to 62%.

.. math::

   U = \frac{A_{cells} + A_{scan}}{W H - A_{macros} - A_{halos}}, \quad W = 5H

The height is a whole number of 2.16 um steps (8 rows and 45 M4 tracks),
so that the north macros' M4 pins stay on track. Since 5 x 2.16 um =
25 x 0.432 um, the width of an exact 5:1 outline then stays on the 0.432 um
site and M5 track step. The stage takes, of these outlines, the one whose
utilization comes nearest 62%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
     - Frozen netlist
   * - Cell area after synthesis
     - 13,500 um2
     - 12,462 um2 (22,474 flops)
   * - Scan growth
     - (included)
     - 1,638 um2
   * - Cell area with scan
     - 13,500 um2
     - 14,101 um2
   * - Macros
     - 14,837 um2
     - 14,837 um2
   * - Halos inside the core
     - 4,694 um2
     - 4,695 um2
   * - Outline
     - 455 x 91 um
     - 464.4 x 92.88 um (43,133.5 um2)
   * - Free core
     - 
     - 23,602 um2
   * - Utilization of the netlist
     - 62%
     - 59.7%
   * - Lane column
     - 50 um
     - 50.55 um

The neighbouring 5:1 outline, 453.6 x 90.72 um, would give 65%, and its
lane columns would be too narrow for the banks.

The middle column is 60 um wide and the lane columns share the rest of
the width. A lane needs at least 49.44 um (two banks, the channel and two
halos), and the stage warns when the outline gives less.

Macros
------

The SRAMs are found by their master and by the lane index in their
instance name, so the generate names of the RTL may change freely. Each
macro has its pins on its west edge in R0, so a bank turned MY has them on
its east edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Place
     - Orientation
     - Pins face
   * - Bin bank 0 of lane n
     - ``fakeram_256x64``
     - North edge, west side of the lane column
     - MY
     - East, into the channel
   * - Bin bank 1 of lane n
     - ``fakeram_256x64``
     - North edge, 12 um east of bank 0
     - R0
     - West, into the channel
   * - Contour buffer of lane n
     - ``fakeram7_128x64``
     - South edge, under bank 1
     - R0
     - West, towards the lane logic
   * - Q table (fit engine)
     - ``fakeram7_256x32``
     - North edge, west side of the middle column
     - MY
     - East
   * - Read buffer (read engine)
     - ``fakeram7_128x64``
     - North edge, east side of the middle column
     - R0
     - West

The accumulator sits in the 12 um channel between its two banks, with 8
um of rows left between the halos. At 464.4 um, lane 0's banks are at x =
2.538 and 31.266 um, each further lane about 50.55 um to the east (60 um
more across the middle column), the Q table at x = 204.768 um and the read
buffer at x = 242.946 um. The macros keep only M1 to M4, so signal wires
and the grid's M5 to M9 straps cross them.

Pins
----

Every signal pin is on M5 or M7, and the layers alternate from one pin to
the next. Both layers run north and south, so the pins of the west edge
lie along the edge and the router reaches them through a via to M4 or
M6. Such a via on the outermost track reaches past the die's edge, so
these pins stand on the third track of their layer (0.108 um in on M5,
0.144 um on M7). A pin never takes a track under a supply strap of its
own layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Count
     - Pitch
   * - ``phy_*`` of lane n
     - South
     - Across lane column n, main and eye bit i side by side
     - 158 a lane, 1,264 in all
     - 0.32 um (0.64 um on each layer)
   * - ``s_axis_*``, ``m_axis_*``
     - North
     - Across the middle column
     - 134
     - 0.40 um with the middle scan pins
   * - ``scan_in[k]``, ``scan_out[k]``, k = 2n, 2n+1
     - North
     - In lane n's channel, above the accumulator
     - 4 a lane
     - 2 um
   * - ``scan_in[k]``, ``scan_out[k]``, k = 16 to 18
     - North
     - Ends of the middle column's pin row
     - 6
     -
   * - ``clk_main``, ``clk_fabric``, ``rst_*``, ``test_mode``, ``scan_en``
     - West
     - Middle of the edge
     - 6
     - 1.08 um

The PHY pins in front of a contour buffer reach the lane logic over it on
M5 and M7. With 0.64 um between the pins of one layer, against track
pitches of 0.048 um (M5) and 0.064 um (M7), the south edge is far from
full.

Routing and supply grid
-----------------------

Signals route on M2 to M7 and clocks on M4 to M7, inside the
specification's M1 to M7: M1 is left to the cells' pins, because router
wires beside them left spacing markers. The grid has
rails on M1 and M2 under every row and straps on M5 to M9. The M8 and M9
straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Via cut pitch to the layer above (um)
   * - M5
     - 0.120
     - 2.7
     -
   * - M6
     - 0.288
     - 5.4
     - 0.34 x 0.08
   * - M7
     - 0.288
     - 10.8
     -
   * - M8
     - 1.6
     - 21.6
     - 0.114
   * - M9
     - 1.6
     - 21.6
     -

The default via arrays between M6 and M7 and between M8 and M9 break the
kit's cut spacing, so these connections get an explicit cut pitch. The
SRAMs' M4 supply pins join the M5 straps that cross them. The platform
gives M8 and M9 no resistance, so every stage sets 8.4e-3 and 8.9e-3 ohm a
square for them.

The straps on M5 and M6 were first set at the platform's 5.4 um pitch.
With the SRAMs at 3.0 mW (256x64), 2.0 mW (128x64) and 1.5 mW (256x32),
cells at an activity of 0.2 and the grid fed along its M9 straps, the
placed trial then dropped 2.8% on VDD, too close to the 3% budget before
the clock tree adds its power. Halving the M5 pitch to 2.7 um brings the
drop to 1.9% on VDD and 2.0% on VSS, for about a tenth of the M5 tracks.
Halving the M6 pitch as well gained less than 0.1% and cost a fifth of
M6, so M6 stays at 5.4 um.

The M6 straps keep at least 1 um clear of the north and south edges.
There the pins' wires come down on M5 and M7, and a routing trial with an
M6 strap pair under the north pins left shorts at seven packet pins. The
grid stage chooses the M6 offset for the widest clear band that the
height allows (2.92 um in the trial), and the trial then routed without a violation.

Taps stand every 25 um in each row, within the kit's 30 um, and each row
cut short by a macro halo gets end caps and a tap of its own.

Scan
----

The flops are swapped for their scan twins right after the floorplan
(``DFFHQNxN`` to ``SDFHxN``, which adds SE and SI and keeps CLK, D and
QN), and every SE goes to ``scan_en``. After a first global placement
the chains are stitched by location, and a second, timing-driven
placement starts from there.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 2n
     - ``clk_main``
     - West half of lane column n
   * - 2n+1
     - ``clk_main``
     - East half of lane column n
   * - 16, 17
     - ``clk_main``
     - West and east half of the middle column
   * - 18
     - ``clk_fabric``
     - Every ``clk_fabric`` flop

A flop's clock is traced back through clock gates, buffers and inverters
to its port, so a gated flop belongs to its root clock. Each chain is
split at the median x and walked in vertical strips of 5 um, down one
strip and up the next, starting from the strip nearest its scan input.
SDFH has only QN, so every stage of a chain inverts. A synchronizer's
first stage (named ``stage[0]``, or fed straight from another clock or a
reset port) is moved off the end of a chain, so that no scan output
follows a flop that can go metastable. The RTL ties every ``scan_out``
low; stitching moves the port onto the last flop's output and removes the
tie cell.

The scan_en net reaches about 22,500 SE pins. Placement repair buffers it
for slew and fanout only; a balanced tree for it is still to be built.

Stages and checks
-----------------

The stages are Tcl scripts in ``flow/`` with OpenROAD's commands, each run
once by the router. Each reads ``FLOW_IN`` and writes ``FLOW_OUT.odb`` and
``FLOW_OUT.def``. ``PLATFORM_DIR`` (default: the ASAP7 platform under
``FLOW_HOME``), ``SDC_FILE`` (default ``constraints/func.sdc``),
``FLOW_THREADS`` (4), ``FLOW_VT`` and ``FLOW_SEED`` can be set from the
environment. A stage sources its file in ``tools/hooks/`` where one exists, for
commands of the router's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Input
   * - Floorplan
     - ``flow/floorplan.tcl``
     - Synthesized netlist
   * - Supply grid
     - ``flow/pdn.tcl``
     - Floorplan
   * - Scan swap
     - ``flow/scan_swap.tcl``
     - Grid
   * - Placement
     - ``flow/place.tcl``
     - Scan swap
   * - Clock trees and repair
     - ``flow/cts.tcl``
     - Placement
   * - Global and detailed routing
     - ``flow/route.tcl``
     - Clock trees
   * - Repair of router markers
     - ``flow/route_repair.tcl``
     - Routing
   * - Fill, checks, final database and netlist
     - ``flow/finish.tcl``
     - Route repair

``scripts/check_floorplan.tcl`` holds a DEF (``CHECK_DEF``) and
``flow/settings.tcl`` to this page: the outline exactly 5:1 (within a
site) and at its frozen size, each macro's edge, column and pin side, the
channel, no row or cell in a halo, the utilisation of the netlist with its
scan flops and of the placed design within 2.5 points of 62% (half the
step between neighbouring 5:1 outlines) by the definition above, with the
routed figure printed only, every pin on M5 or M7 on its edge and in its column, tracks on M1
to M7, 19 chains that each run from ``scan_in[k]`` to ``scan_out[k]`` on
one clock and cover every scan flop, none longer than 2,000 flops, and
an SLVT share of at most 32% of the logic cells (taps, fill and decaps
aside). It ends with a line of passes and failures and exits 1 on a
failure. ``make check-floorplan`` runs it on the netlist after the scan
swap (outline, macros and utilisation only) and on the placed design, and
``make check-targets`` on the routed one, together with the clock tree
targets of "Kazbek-ED plan", Clocking, scan and clock gating.

It was seen to fail on a copy of the settings that put the pins on M4
and M6 (all 1,442 pins reported), and on a DEF in which bank 0 of lane 2
was turned back to R0 (its pins then face west). ``make
check-targets-fail`` repeats such trials for the other targets: it
writes copies of the placed design with the outline of before the freeze
(474.768 um wide), with half the gates taken out, with
40% of the cells turned SLVT, with one PHY pin moved north and another
onto M4, and with chain 17 hung behind chain 16, and a copy of the clock
tree stage with lane 3's PHY input registers behind eight more buffers.
Each target must fail on its copy.
