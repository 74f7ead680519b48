Own targets, scan enable tree, lane clock trim and RTL freeze
=============================================================

This run closes the items that the whole sign-off does not measure and freezes the RTL. The layout was
built with ``make gds`` at 4 threads on commit ``c0f5727`` (floorplan to GDS in 2 minutes), and the
checks below were run on it with ``make check-floorplan check-targets check-targets-fail scan-flush
reset-x equiv-final``. The RTL and the synthesized netlist are those of the passing whole run
(``runs/signoff_pass.rst``); only the layout scripts changed.

Scan enable tree
----------------

The placer's timing repair had built a buffer tree on ``scan_en`` of 1,297 buffers and inverters, 15
levels deep at the most, with up to 46 loads a buffer. Scan flops sat anywhere from 0 to 15 buffers from
the pin, and with ``scan_en`` released from its case analysis about 30 flops saw a slew over the kit's
320 ps. ``flow/scan_enable_tree.tcl`` now takes those buffers out after timing-driven placement and
builds the tree again by halving the loads' spread.

::

    scan enable level 1: 1024 x BUFx4_ASAP7_75t_L, fanout up to 22
    scan enable level 2:   64 x BUFx8_ASAP7_75t_L, fanout up to 16
    scan enable level 3:    4 x BUFx8_ASAP7_75t_L, fanout up to 16
    scan enable level 4:    2 x BUFx8_ASAP7_75t_L, fanout up to 2
    scan enable level 5:    1 x BUFx12f_ASAP7_75t_L, fanout up to 2
    scan enable trunk: 3 x BUFx12f_ASAP7_75t_L from the port
    scan enable tree: 22474 loads, 8 levels, 1297 earlier buffers removed

Every scan flop is 8 buffers from the pin. The worst slew on the tree is 172 ps (level 3), repair added
no buffer to it, and placement slack and area were unchanged (+25.9 ps, 29,476 um2 against 29,463).

Lane clock trim
---------------

The new clock report (below) measured the lanes' mean PHY register arrival on the routed layout with
the scan enable tree alone, and the lane target of 10 ps failed at FF::

    FAIL func clk_main FF lanes: 8 lanes, PHY register means within 10.1 ps, at most 10.0

The clock paths of lanes 0, 3 and 6 showed the cause. Every PHY input register of a lane is behind the
lane's front clock gate. The leaves that feed the gates of lanes 0, 3 and 6 arrive at 275, 269 and 291 ps
at SS, and the gated branches behind them made up only part of the difference. Lanes 0 and 6 came out latest.
Bounding the builder's skew harder (15 and 10 ps instead of 25) gave the same tree, because its own
reserve for routing (42 ps) already exceeds any such bound. ``flow/lane_clock_trim.tcl`` now steps down
the buffers behind the early lanes' gates after the tree is built, until each lane is within 2 ps of the
latest at the slow corner or the clock slew aim of 45 ps would break.

::

    lane clock arrivals before the trim: 403.9 396.2 397.6 395.0 395.6 394.8 403.1 398.4
    lane clock arrivals after the trim: 403.9 400.7 403.7 401.7 403.2 400.6 403.1 404.6

.. list-table:: Routed layout, ``func``, ps
   :header-rows: 1

   * - Figure
     - Before the trim
     - After the trim
   * - Lanes' mean PHY register arrivals, SS / TT / FF
     - 9.4 / 9.8 / 10.1
     - 4.0 / 5.5 / 6.8
   * - ``clk_main`` skew at SS
     - 23.0
     - 24.5
   * - Setup WNS at SS, router's extraction
     - +46.0
     - +53.7
   * - Hold WNS at FF, router's extraction
     - +8.62
     - +8.75

Target checks
-------------

``make check-targets`` runs ``scripts/check_floorplan.tcl`` on the routed DEF and
``scripts/clock_report.tcl`` in both modes. All passed (45 and 2 x 21 checks).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Routed design
   * - Utilisation of the free core
     - 62% within 5 points (58.5% placed)
     - 65.1%, 100,326 logic cells
   * - Outline
     - frozen at 474.768 x 92.880 um
     - 474.768 x 92.880 um
   * - SLVT share
     - at most 32%
     - 8.8% (8,839 cells; 5.7% placed)
   * - Pins
     - edge, column, M5 or M7
     - 1,442 pins, none off
   * - Scan chains
     - 19, each on one clock, at most 2,000 flops
     - 19, 1,010 to 1,787 flops, all 22,474 scan flops
   * - ``clk_main`` insertion, SS / TT / FF
     - 400 ps
     - 361.1 / 275.6 / 224.2
   * - ``clk_main`` skew, SS / TT / FF
     - 30 ps
     - 24.5 / 18.7 / 17.2
   * - ``clk_main`` port registers about the mean, SS
     - 30 ps
     - 12.4 (1,301 registers)
   * - ``clk_fabric`` insertion and skew, SS
     - 400 and 30 ps
     - 236.2 and 6.3

The scan flush passed on all 19 chains (``19 passed, 0 failed``), the four-state reset check passed on
the RTL and the netlist, and the routed netlist was proved equal to the RTL::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Deliberate failures
-------------------

``make check-targets-fail`` writes a faulty copy of the layout for each kind of target
(``scripts/bad_layout.tcl``) and requires the matching check to fail. Every one did.

.. list-table::
   :header-rows: 1

   * - Copy
     - Failed as required
   * - Placed design with every other gate taken out
     - ``utilisation: 48.0%``
   * - Placed design with 40% of the cells turned SLVT
     - ``SLVT share: 45.7%``
   * - ``phy_main_data[0]`` moved north, ``phy_main_data[1]`` onto M4
     - ``pin places``, ``pin layers``
   * - Chain 17 hung behind chain 16
     - ``scan chains``, ``scan chain lengths: longest 3574``
   * - Tree stage with lane 3's 144 PHY input registers behind eight more buffers
     - insertion 643.3 ps, skew 248.4 ps, port registers 235.4 ps, lanes 197.2 ps (SS)

RTL freeze
----------

The RTL is frozen at this revision with the outline above, which is 62% of the free core for the
netlist of the trial synthesis and of this one (the floorplan stage derives the same figure and gives no
warning). ``flow/settings.tcl`` holds it as ``frozen_outline``.

Not checked
-----------

* In ``shift`` the open timer passes no clock through a clock gate whose test enable is held at 1, so
  the clock report sees 9,853 of the 21,245 ``clk_main`` registers there. The gated registers are timed
  in ``shift`` by the sign-off command alone.
* The trim works on estimated wires. The routed spread (6.8 ps at FF) is measured, not predicted.
* The clock targets (400, 30 and 10 ps) are the plan's own. The specification gives none.
