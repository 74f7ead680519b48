Kazbek-ED integration notes
===========================

``kazbek_ed`` is delivered as one hardened ASAP7 block of 464.4 x 92.88
um. The PHY abuts its south edge and the packet fabric its north edge, and
the clock, reset and test pins are in the middle of the west edge. Signals
route inside the block on M2 to M7, and the supply grid reaches up to M8
and M9, whose straps are the block's supply pins.

Two revisions ship. The base is the frozen RTL laid out by the flow. The
late change (the overflow change) is the base with the patches of
``eco/``, made on the routed base by ``make eco`` (``flow/eco.tcl``, with
the target netlist from ``scripts/eco_netlist.py``) rather than laid out
again. Both have the same outline, pins, pin order, clock tree, placement
of every base cell and power grid. They differ at the ports in one
register bit and in the bin format:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Late change
   * - ``LANE_STATE`` bit 7
     - Reserved, reads 0
     - Sticky overflow: set when a counted dwell sets bit 63 of one of the
       lane's bins, cleared by a main reset and by ``START_SWEEP``
   * - Bin word bit 63
     - Always 0 (the count wraps at 2^48)
     - Set by a carry out of bit 47; the bin is then not written again
       until the next sweep set, and the fit skips it
   * - Registers
     - 22,474 flops
     - 8 more (``u_stop.overflow`` of each lane), each on its lane's
       existing clock leaf and scan chain, behind ``read_data[7]``

Both revisions also ship in the 112 Gb/s speed grade (``clk_main`` at
642.8 ps), a drop-in with the same outline, pins and abstract; the figures
below are those of the released grade (``clk_main`` at 677.6 ps) unless
named, and the last section gives the 112 Gb/s grade's.

``eco/README.rst`` gives the change in full. ``make handoff`` writes the
views below for each revision into ``build/handoff/base`` and
``build/handoff/eco``, and the PHY black box into ``build/handoff``.
``make handoff-check`` reads all of them back.

Views
-----

.. list-table::
   :header-rows: 1

   * - File (in each revision's folder)
     - Content
   * - ``kazbek_ed.odb``, ``kazbek_ed.def``
     - Routed database, and the same as DEF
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
   * - ``kazbek_ed_scan_chains.txt``
     - Scan chains: ports, clock, length, polarity and end flops

.. list-table::
   :header-rows: 1

   * - File (in ``build/handoff``)
     - Content
   * - ``kazbek_ed_phy.lef``
     - Black box of the PHY: a 464.4 x 21.6 um abstract whose north-edge
       pins face the block's 1,264 south pins
   * - ``kazbek_ed_phy.v``
     - Its ports, with the block's PHY buses in the other direction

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
     - Static, 0 in use and 1 while the scan chains shift. ``test_mode``
       also holds every clock gate open, the SRAM gates included, so in
       test every SRAM takes every clock edge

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
left reset. It rises at most 32 ``clk_main`` cycles plus 8 ``clk_fabric``
cycles after the later reset pin rises (31 ``clk_main`` cycles, 21 ns, in
the testbench at the nominal clocks).

Timing views
------------

Each Liberty file was written in a session with only its own corner
loaded, from the extracted parasitics and the functional constraints
without their driving cell, so that no arc includes the block's test
driver on ``clk_main``. Port delays and loads do not enter the models. The
block's derates do (5% on cells and wires, 10% on the SRAMs): without
them, setup and hold at the PHY inputs came out 25 and 29 ps smaller at
SS. Its clock uncertainty enters the minimum period only (639.5 ps for
``clk_main`` at SS, of which 20 ps is the uncertainty), so the top can apply its own
uncertainty to the port checks. ``scan_en`` was left free while the views
were written, so the scan inputs have their checks against their clock,
and ``scan_en`` and ``test_mode`` have no arcs at all.

.. list-table:: Clock insertion and minimum period in the views (ps, sharp input edge)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_main`` insertion, base
     - 233 to 338
     - 177 to 259
     - 145 to 217
   * - ``clk_main`` minimum period, base
     - 639.5
     - 465.5
     - 374.3
   * - ``clk_main`` minimum period, late change
     - 639.5
     - 465.5
     - 374.3
   * - ``clk_fabric`` insertion, both
     - 206 to 244
     - 159 to 186
     - 132 to 154
   * - ``clk_fabric`` minimum period, both
     - 733.7
     - 520.9
     - 403.0

The figures come from the views of the layouts with the evened clock
trees (``make handoff``, ``runs/clock_targets.rst``). The late change's insertion is the
base's within 0.1 ps. The shortest insertion is that of the SRAM clock
gates, which hang two tree levels above the register leaves.

Every check and clock-to-output arc counts from the block's clock pin and
includes this insertion. The views give the insertion as clock tree path
arcs, which a tree builder at the top can balance against. In OpenSTA,
with ideal clocks the insertion is taken off again, which amounts to a
top whose tree is balanced with the block's. In a check of the top that
loaded all three views in one session, OpenSTA took the SS insertion at TT
and FF (a hold check through ``phy_eye_phase[0]`` read -61.6 ps at FF
instead of +55.0, ``runs/handoff.rst``), so time one corner a session.
``make handoff-check`` also holds every delay arc of the views to get
faster from SS to TT to FF, which a view written with the slow corner
loaded would break.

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
and FF (322.2, 242.8 and 197.9 ps on ``clk_main`` in both revisions, and
241.5, 183.1 and 149.8 ps on ``clk_fabric``, within 0.1 ps). A budget that is a share of
the period is written as a number, with its formula in a comment above
it.

PHY pin order and black box
---------------------------

The PHY's north-edge pins must face the block's south-edge pins, so that
the two abut without crossing wires. ``kazbek_ed_phy_pins.txt`` lists the
1,264 south-edge pins from west to east, one a line, after one header
line. Each line holds the lane, the position within the lane (0 to 157),
the pin, its layer and the x of its centre in um from the block's west
edge:

.. code-block:: text

   # lane position pin layer x_um
   0 0 phy_main_data[0] M5 0.732
   0 1 phy_eye_data[0] M7 0.976
   0 2 phy_main_data[1] M5 1.308

Within lane n, main and eye bit i stand mostly side by side for bits 72n
to 72n+71, and the lane's ``phy_lane_ready``, six ``phy_eye_phase`` and
seven ``phy_eye_threshold`` bits follow. A pin moves to the nearest free
track where a supply strap of its own layer covers its place, so a few
neighbours trade places (lane 0's ``phy_eye_phase[0]`` stands just west
of ``phy_lane_ready[0]``); the file, not this description, is the order.
Lanes 0 to 3 cover x = 0.7 to 201.6 um and lanes 4 to 7 x = 262.9 to
463.8 um, with the middle column between them free of pins.
``scripts/phy_pin_order.py`` writes the file from the routed DEF and stops
if a lane is incomplete.

``kazbek_ed_phy.lef`` is drawn from the routed base by
``scripts/phy_blackbox.py``: each PHY pin has the layer, x extent and
depth of its block pin on the PHY's north edge, with the direction
reversed, and the rest of the PHY is obstructed. Placed directly below
the block, each PHY pin touches its block pin. ``make handoff-check``
abuts it to each revision's LEF with ``scripts/check_abutment.py``, which
checks that every pin faces its partner on the same layer with no pin
left over, that the order along x is the same, and that the Verilog ports
match, and elaborates ``tests/phy_top.v``, which joins the two by port
name. It also requires a copy with two pins swapped to fail.

Scan chains
-----------

The block has 19 scan chains, stitched by place after placement and
reordered by clock leaf after the clock tree. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 are two a lane column
(column n holds chains 2n and 2n+1), 16 and 17 cover the middle column and
18 holds every ``clk_fabric`` flop. A chain shifts on the rising edge of
its own clock while ``test_mode`` and ``scan_en`` are 1. The kit's scan
flops have only an inverted output, so each flop passes QN to the next
scan input, and a chain with an odd number of flops gives out the
complement of what was shifted in. Some scan inputs are fed through
buffers and none through an inverter, so in both revisions ``inversions``
equals ``flops``.

``kazbek_ed_scan_chains.txt`` lists the chains of its revision, one line a
chain after one header line:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Index n of the chain
   * - ``scan_in``, ``scan_out``
     - Its input and output port
   * - ``clock``
     - ``clk_main`` or ``clk_fabric``, the port that clocks all its flops
       (through the clock tree and clock gates)
   * - ``flops``
     - Length, which is the number of shift cycles from ``scan_in`` to
       ``scan_out``
   * - ``inversions``
     - Inversions between the two ports, QN outputs and inverters together
   * - ``inverted``
     - ``yes`` where ``inversions`` is odd, so that ``scan_out`` gives the
       complement of the bit shifted in
   * - ``first``, ``last``
     - The flop next to ``scan_in`` and the one next to ``scan_out``, named
       as in the DEF (brackets escaped)

For example, chain 1 in the base and in the late change, which adds lane
0's overflow flop to it:

.. code-block:: text

   # chain scan_in scan_out clock flops inversions inverted first last
   1 scan_in[1] scan_out[1] clk_main 1028 1028 no g_lane\[0\].u_lane.u_accumulator.sum_count\[43\]$_DFFE_PP_ g_lane\[0\].u_lane.u_stop.response_out\[49\]$_DFF_P_
   1 scan_in[1] scan_out[1] clk_main 1029 1029 yes g_lane\[0\].u_lane.u_accumulator.sum_count\[43\]$_DFFE_PP_ g_lane\[0\].u_lane.u_stop.response_out\[49\]$_DFF_P_

The late change puts its 8 flops on chains 1, 3, 6, 7, 8, 10 and 13
(chain 13 takes two), so those chains are one or two flops longer and
chains 1, 3, 6, 7, 8 and 10 change polarity. The
file, not this description, gives the lengths.

``scripts/write_scan_chains.tcl`` writes the file from the routed database.
It walks each chain from ``scan_in`` through buffers and inverters to the
next scan input and on from that flop's output, and writes nothing when a
chain breaks, forks, ends on another chain's output or starts from an
unconnected port, or when a flop with a scan input is on no chain.
``make handoff-check`` reads the file back against the scan flush of the
same layout (``make scan-flush`` for the base, ``make scan-flush-eco`` for
the late change). The flush simulates the routed netlist, shifts a pattern
through every chain and measures its length and polarity, and the ports,
lengths and polarities of the two must agree on every chain. A copy of the
description with one length changed and one with two outputs swapped must
fail this comparison, and layouts with a chain broken, forked, swapped
with another or cut from its input must stop the walk
(``make scan-chains-check-fail``).

The 112 Gb/s speed grade
------------------------

The 112 Gb/s grade runs ``clk_main`` at 642.8 ps (72 bits at 112 Gb/s,
rounded down) and is a drop-in for the released block: the same RTL, both
revisions, the same outline, pins, pin order and LEF abstract, laid out
again by the flow at the grade's period with the grade's constraints
(``constraints/g112``, whose PHY and packet budgets are the released ones
in ps) and its own layout steps (``flow/g112``). ``make GRADE=112
handoff`` writes its views into ``build/g112/handoff/base`` and
``build/g112/handoff/eco`` in the same form as the released grade's, and
``make GRADE=112 handoff-check`` reads them back as above. ``make
GRADE=112 handoff-grade`` then holds them to the released views: each
revision's LEF equal line for line, the SS view's ``clk_main`` minimum
period within 642.8 ps, and the mean ``clk_main`` arrival of all registers
and of the 1,264 PHY registers within 5 ps of the released grade's at SS,
TT and FF. A copy of the base views with a pin moved, a minimum period of
999 ps and a mean arrival 999 ps at SS must fail that check on exactly
those three.

.. list-table:: The 112 Gb/s grade's views (ps, sharp input edge; make GRADE=112 handoff)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_main`` insertion, base
     - 227 to 352
     - 174 to 262
     - 145 to 218
   * - ``clk_main`` minimum period, base
     - 605.4
     - 435.2
     - 363.7
   * - ``clk_main`` minimum period, late change
     - 607.7
     - 435.2
     - 363.6
   * - ``clk_fabric`` insertion, both
     - 195 to 229
     - 151 to 174
     - 126 to 144
   * - ``clk_fabric`` minimum period, both
     - 825.9
     - 591.5
     - 460.3
   * - ``clk_main`` mean arrival, all registers (released grade)
     - 321.5 (322.2)
     - 243.7 (242.8)
     - 199.9 (197.9, late change 198.0)
   * - ``clk_main`` mean arrival, PHY registers (released grade)
     - 324.2, late change 324.3 (323.4)
     - 245.7 (243.8)
     - 201.6 (198.7)
   * - ``clk_fabric`` mean arrival (released grade)
     - 226.8 (241.5)
     - 172.3 (183.1)
     - 141.6 (149.8)

The grade's root buffer is a ``BUFx16f`` RVT cell where the released
grade has a ``BUFx24`` LVT, which keeps its mean arrivals on the released
ones at every corner. The delivered constraints of the grade name their own
reference pins and means, which lie within 2.0 ps of the released ones on
``clk_main``, so a top that applies the grade's SDC keeps its PHY budgets.
The PHY registers themselves arrive 0.8 ps later at SS, 1.9 ps later at TT
and 2.9 ps later at FF than in the released grade, within the 5 ps that
the drop-in allows: a top that times its PHY paths with the released views
and has less than 2.9 ps of setup or hold margin left on one of them must
time it again with the grade's views. ``clk_fabric`` arrives 14.7, 10.8
and 8.2 ps earlier at SS, TT and FF than in the released grade; the
packet ports' budgets count from its own mean, as the delivered SDC gives
it, and the top must time the packet interface with the grade's views. The
late change puts its eight flops on chains 1, 3, 5, 7, 9, 11, 12 and 15 of
its own layout, one each, and the descriptions give the lengths: 1,035 to
1,903 flops in both revisions (1,027 to 1,954 in the released grade).
