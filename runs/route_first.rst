First route
===========

This is the first run of the layout past placement: clock trees, repair at the slow and fast corners,
global and detailed routing, fill and the GDS. It took the netlist of the first placement (80,699
cells) through every stage with ``make FLOW_DIR=build/route/final gds picture clock-report`` on 4
threads, in 1 min 48 s up to the final database and another 40 s for the GDS and the picture. The
new stages are ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl``, with their settings at
the end of ``flow/settings.tcl``. Its layout is kept in ``build/route/run6``, whose DEF is the same
file, byte for byte, as the one that sign-off checked.

Stages
------

Slack is in ps, setup at SS and hold at FF, in functional mode with ``scan_en`` left free so that the
shift paths get hold repair too. Wires are estimated from the placement up to the tree, taken from
the global routes at routing, and extracted at the end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells added
   * - Placement
     - 23 s
     - +23
     - 0
     - \-
     -
   * - Clock trees and repair
     - 30 s
     - +2.5
     - 0
     - +9.3
     - 1,437 port buffers, 1,204 clock buffers, 10,754 hold buffers
   * - Global route, before repair
     - 47 s (whole stage)
     - -5.5
     - -19
     - -0.9
     -
   * - Global route, after repair
     -
     - +37.1
     - 0
     - +10.0
     - 1,502 hold buffers
   * - Detailed route, fill, extraction
     - 6 s
     - +37.5
     - 0
     - +5.7
     - 290,149 fill cells

The first global routes were 833 tracks short, and five more rounds left no overflow. The most
crowded spot was 113 % of a gcell at the PHY pins of lane 2, with nothing of the die above 100 %.
The detailed router reached zero violations in its sixth pass, and the final check
(``drt::check_drc``) and the antenna check found nothing. Cell area with macros grew from 30,095 to
31,209 um2, 71 % of the core.

Clock trees
-----------

The trees were built with BUFx4 to BUFx24 at a slew aim of 45 ps and a skew bound of 25 ps, with the
wires priced on M5. The builder reports 386 to 402 ps of latency on ``clk_main`` and 243 to 248 ps
on ``clk_fabric``. The SRAM clock pins were taken off the root net before the tree was built. Each
then got a buffer of its own, of the size of its nearest leaf buffer and fed from the same net, so
that it is clocked at the depth of the flops without loading their leaf.

``scripts/clock_report.tcl`` reads the final DEF with extracted wires and gives the arrivals below
(ps, rising edge midway between early and late, registers only). The port spread is the largest
distance of a register on a port path from the mean of all registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Mean
     - Skew
     - Port spread
   * - func
     - ``clk_main``
     - SS / TT / FF
     - 353.0 / 269.5 / 220.5
     - 20.5 / 16.1 / 17.0
     - 7.9 / 6.7 / 7.1
   * - func
     - ``clk_fabric``
     - SS / TT / FF
     - 217.0 / 164.8 / 133.9
     - 6.2 / 7.9 / 8.7
     - 3.3 / 4.4 / 5.2
   * - shift
     - ``clk_main``
     - SS / TT / FF
     - 351.7 / 268.2 / 219.2
     - 17.0 / 16.0 / 16.6
     - 9.2 / 8.0 / 8.5
   * - shift
     - ``clk_fabric``
     - SS / TT / FF
     - 216.0 / 163.8 / 132.9
     - 3.6 / 3.6 / 3.4
     - 2.1 / 2.1 / 2.0

All port registers (1,301 on ``clk_main``, 1,202 on ``clk_fabric``) lie within 10 ps of the mean,
against 30 ps allowed. In shift mode ``test_mode`` holds the clock gates open, which OpenSTA reads
as no clock at all, so the report sees only the 9,853 ungated registers of ``clk_main`` there. At TT
the slowest register clock pin has 32.4 ps of slew, against the limit of 60.

Changes between trials
----------------------

Six trials in ``build/route`` led to this run, each from the same placement. The extracted slack of
the first two was read without coupling capacitance, that of the others with it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Setup, extracted
     - Hold, extracted
   * - 1
     - 50 ps of extra hold uncertainty on the SRAM clock pins
     - 17,776 + 3,725
     - -19.7
     - +8.5
   * - 2
     - No extra margin there, since the views already ask 50 ps of hold
     - 12,873 + 2,525
     - +9.5
     - +4.2
   * - 3
     - A buffer at every port
     - 11,059 + 1,520
     - -8.7
     - +7.7
   * - 4
     - Setup margin of 30 ps on the global routes
     - 11,059 + 1,267
     - +28.6
     - +7.6
   * - 5
     - Skew bound of 15 ps
     - (the same tree)
     -
     -
   * - 6 (this run)
     - SRAMs on leaf buffers of their own, slew aim of 45 ps
     - 10,754 + 1,502
     - +37.5
     - +5.7

In the first trial the extra margin doubled what the views already ask at the SRAM inputs, and the
hold chains it built ate the setup of the paths into the banks, for instance ``read_pointer`` into
``addr_in`` and ``ce_in``::

    hold35771/Y (BUFx4_ASAP7_75t_R) ... hold84013/Y (BUFx2_ASAP7_75t_R)
    983.90   data arrival time
    -19.73   slack (VIOLATED)

The sign-off check of the second trial passed slack but failed ``port_buffers`` (1,081 ports straight
into logic), which the tree stage now mends with a buffer on every port before the tree is built.
The paths into the banks then lost 25 ps between the global routes and extraction, so the repair on
the global routes aims 30 ps past zero. The tighter skew bound of the fifth trial changed nothing,
because the builder keeps 46 ps back for routing and builds the same tree.

Trial 4 passed the timing and layout checks of sign-off, but at TT it left 238 register clock pins
over 60 ps of slew (82.7 ps at worst) and port registers up to 29 ps from the mean. The worst were on the leaves that also carried an SRAM clock
pin 10 to 30 um away, such as ``clknet_leaf_187_clk_main`` (a BUFx4 with ten flops and the Q table),
and the other leaves came out up to 15 ps slower than the builder's estimate. Trial 6 gives each
SRAM its own buffer and aims the tree at 45 ps, which leaves no pin over 32.4 ps at TT, brings the
port spread under 10 ps and the skew from 45 to 21 ps at SS, adds 30 ps of latency and takes 300
fewer hold buffers.

Sign-off
--------

``signoff run signoff/kazbek_ed.toml -D layout=build/route/final --only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 343 s
    PASS  slack        36 of 36 items passed, 344 s
    figures: period_ns=0.6776 setup_slack_ns=0.042914 hold_slack_ns=0.00569

Its worst setup slack is +42.9 ps (func, SS), +185 ps at TT and +337 ps in shift mode, and its worst
hold slack is +5.7 ps at FF, +14 ps at TT and +25 ps at SS, the same in both modes.

The layout checks ran on trial 4, which has the same floorplan, placement and grid (``--only
placement,macros,grid,routing,antenna``, 12 minutes)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  macros       15 of 15 items passed, 118 s
    PASS  routing      5 of 5 items passed, 451 s

The ``clocks`` check did not finish. Its audit of the constraints traces each of the 1,439 ports
after the exceptions are put back, and took about 7 s a port (154 ports in 18 minutes), so a run of
it would take about three hours on this design. It was stopped, and the clock figures above stand in
for it.

Newer netlist
-------------

While the record was written, the netlist was synthesized again from newer RTL (80,846 cells), and a
rerun of the same flow on it went to ``build/route/final``. It met timing as well (setup +43.2 ps
extracted and +46.0 ps at sign-off, hold +8.4 and +8.0 ps, slack and electrical passed), with
``clk_main`` port registers within 7.1 ps of the mean. Its detailed route, however, left one M1
spacing marker after 23 rounds, on net ``_060364_`` at (165.89, 9.82) um, and sign-off's routing
check fails on it (``rules/Metal_Spacing/M1``) while placement, grid and macros pass. Routing that
net again from its guides cleared the marker but left the net open, so that was not kept, and the
marker is still to be mended.

Not checked
-----------

The clocks check of sign-off, the DRC and LVS decks on the GDS, power and IR drop, and the logic
checks (equivalence of the final netlist, gate-level simulation) were not run. The fakeram macros
have no layout in the platform, so the GDS carries them as black boxes with their LEF pins. The
``scan_en`` net is buffered for slew and fanout by repair (1,336 buffers, 15 levels deep), not as a
balanced tree, which neither mode needs because both hold it constant.
