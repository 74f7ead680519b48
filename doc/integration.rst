Kazbek-ED integration notes
===========================

``kazbek_ed`` is delivered as one hardened ASAP7 block of 474.768 x 92.880
um. The PHY abuts its south edge and the packet fabric its north edge, and
the clock, reset and test pins are in the middle of the west edge. Signals
route inside the block on M2 to M7, and the supply grid reaches up to M8
and M9, whose straps are the block's supply pins. ``make handoff`` writes
the views below into ``build/handoff`` from the routed design, and ``make
handoff-check`` reads them back.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kazbek_ed.gds``
     - Merged layout with the kit's cells and the SRAM macros
   * - ``kazbek_ed.lef``
     - Abstract: outline, pins and obstructions
   * - ``kazbek_ed.v``
     - Routed netlist, with fill, taps, clock tree and scan chains
   * - ``kazbek_ed_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, one a corner (SS is 0.63 V at 100 C)
   * - ``kazbek_ed_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics of the routed netlist
   * - ``kazbek_ed_func.sdc``, ``kazbek_ed_shift.sdc``
     - The block's own constraints in functional and scan shift mode
   * - ``kazbek_ed_phy_pins.txt``
     - Order of the PHY pins along the south edge

The ASAP7 platform has one set of RC rules, so the three SPEF files hold
the same extraction under the name of each corner.

Pins
----

Every signal pin is a 0.2 um stub on M5 or M7, and the two layers
alternate from one pin to the next. The top reaches them from outside the
outline.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Count
   * - ``phy_*``
     - South, lane n across lane column n
     - 1,264 (158 a lane)
   * - ``s_axis_*``, ``m_axis_*``
     - North, across the middle column
     - 134
   * - ``scan_in``, ``scan_out``
     - North, four in each lane and six in the middle
     - 38
   * - ``clk_main``, ``clk_fabric``, ``rst_main_n``, ``rst_fabric_n``,
       ``test_mode``, ``scan_en``
     - West, from y = 43.2 to 48.6 um, 1.08 um apart
     - 6

``VDD`` and ``VSS`` are the M8 straps (east to west) and M9 straps (south
to north), 1.6 um wide, each net with one strap every 21.6 um. Connect the
chip grid to these. The LEF also lists small pieces of both nets on M1,
M2, M5 and M6 at the outline, where rails and straps end. They lie under
the obstructions and are not meant as connection points.

The abstract obstructs every layer from M1 to M9 over the whole outline,
so nothing of the top routes across the block.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk_main``
     - 677.6 ps (1.476 GHz) in use, 5 ns in scan shift
   * - ``clk_fabric``
     - 1,250 ps (800 MHz) in use, 5 ns in scan shift, asynchronous to
       ``clk_main``
   * - ``rst_main_n``, ``rst_fabric_n``
     - Asynchronous, active low, each low for at least 16 ``clk_main``
       and 8 ``clk_fabric`` cycles (10.84 ns at the nominal clocks) with
       both clocks running
   * - ``test_mode``, ``scan_en``
     - Static, 0 in use and 1 while the scan chains shift

The main reset alone drops ``s_axis_tready`` within 4 fabric cycles. The
main logic enters reset about 20 cycles (at most 24) after the pin falls
and leaves it as long after the pin rises, so after power-up the phase and
threshold outputs stay unknown until then, even after a reset of the
minimum length. Registers of the main domain return to their reset values
and the phase and threshold outputs go to 0, while the SRAM contents are
kept. Packets inside the block are lost, a cut inbound packet is dropped
up to its ``tlast``, and a cut outbound packet is ended with one aborted
beat (opcode 0xAB).

The fabric reset alone holds ``s_axis_tready`` and ``m_axis_tvalid`` low
and empties the packet path, while configuration, counters, sweep and fit
go on. The stream source and sink in the fabric must be reset with it.
After either reset ``s_axis_tready`` stays low until both domains have
left reset and then rises within 64 main cycles.

Timing views
------------

Each Liberty file was written in a session with only its own corner
loaded, from the extracted parasitics and the functional constraints
without their driving cell, so that no arc includes the block's test
driver on ``clk_main``. Port delays and loads do not enter the models. The
block's derates do (5% on cells and wires, 10% on the SRAMs): without
them, setup and hold at the PHY inputs came out 25 and 29 ps smaller at
SS. Its clock uncertainty enters the minimum period only (623.9 ps for
``clk_main`` at SS, of which 20 ps is the uncertainty), so the top can apply its own
uncertainty to the port checks. ``scan_en`` was left free while the views
were written, so the scan inputs have their checks against their clock,
and ``scan_en`` and ``test_mode`` have no arcs at all.

The figures in this section and the next come from the views of the
frozen base, written by ``make handoff`` (``runs/handoff.rst``, Frozen
base).

.. list-table:: Clock insertion in the views (ps, sharp input edge)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_main``
     - 307 to 353
     - 237 to 270
     - 195 to 224
   * - ``clk_fabric``
     - 212 to 229
     - 164 to 177
     - 136 to 149

Every check and clock-to-output arc counts from the block's clock pin and
includes this insertion. The views give the insertion as clock tree path
arcs, which a tree builder at the top can balance against. In OpenSTA,
with ideal clocks the insertion is taken off again, which amounts to a
top whose tree is balanced with the block's. We saw OpenSTA take the SS
insertion at TT and FF when all three views were loaded in one session
(a hold check through ``phy_eye_phase[0]`` read -61.6 ps at FF instead of
+55.0), so time one corner a session.

The SRAM macros have a typical view only, and the SS and FF models use it
unchanged. Figures in them that rest on an SRAM's own delay are
estimates. This matters most for the minimum period, which counts the
paths into and out of the SRAMs among all others.

Constraints
-----------

The two SDC files are the block's constraints as it was signed off, with
no file sourced from outside. The port budgets count from the mean clock
arrival at the block's registers. The routed layout gives that arrival
through a reference pin, the register nearest the mean at all three
corners, and each file names it together with the mean arrival at SS, TT
and FF (336, 258 and 214 ps on ``clk_main``). A budget that is a share of
the period is written as a number, with its formula in a comment above
it.

PHY pin order
-------------

A black-box view of the PHY must have its north-edge pins in the order of
``kazbek_ed_phy_pins.txt``, so that the two abut without crossing wires.
The file lists the 1,264 south-edge pins from west to east, one a line,
after one header line. Each line holds the lane, the position within the
lane (0 to 157), the pin, its layer and the x of its centre in um from the
block's west edge:

.. code-block:: text

   # lane position pin layer x_um
   0 0 phy_main_data[0] M5 0.732
   0 1 phy_eye_data[0] M7 0.976
   0 2 phy_main_data[1] M5 1.308

Within lane n, main and eye bit i stand side by side for bits 72n to
72n+71, followed by ``phy_lane_ready[n]``, the six ``phy_eye_phase`` and
the seven ``phy_eye_threshold`` bits of the lane, lowest bit first. The
pins are about 0.32 um apart, but not on an exact grid, because no pin
sits under a supply strap of its own layer. Lanes 0 to 3 cover x = 0.7 to
206.7 um and lanes 4 to 7 x = 268.0 to 474.1 um, with the middle column
between them free of pins. ``scripts/phy_pin_order.py`` writes the file
from the routed DEF and stops if a lane is out of order or incomplete.
