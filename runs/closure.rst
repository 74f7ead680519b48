Closure at the 5:1 outline
==========================

This run moves the frozen base to the exact 5:1 outline that the specification asks for, and cuts the
hold repair at its causes. The layout was built with ``make gds`` at 4 threads (floorplan to GDS in
1 min 42 s), checked with ``make check-floorplan check-targets check-targets-fail final-checks-fail
scan-flush reset-x equiv-final``, and signed off whole with ``make signoff-base SIGNOFF_FLAGS=--record``
in a clone of commit ``da0f033``. The RTL and the synthesized netlist are the frozen ones.

Outline
-------

The frozen outline, 474.768 x 92.880 um, was 5.11:1: its width came from the area after the height had
been rounded down, and the area carried 8% of planned growth for the tree and repair, which the
specification's definition of utilization does not hold. The floorplan stage now takes, of the exact
5:1 outlines on the 2.16 um height step, the one nearest 62% for the netlist with its scan flops, and
keeps nothing for growth. The locked limits hold ``die_area_um2`` to at most 43,134.

::

    outline for the netlist 464.400 x 92.880 um
    cells 12462.2 um2 (22474 flops, scan adds 1638.4), planned 14100.5 um2
    outline 464.400 x 92.880 um (5.00:1), lanes 50.550 um, planned utilisation 59.7%

The floorplan check now holds the aspect to 5:1 within a site and the outline to the frozen one, and
checks the utilization of the netlist with its scan flops and of the placed design. The routed figure is
printed only. On a copy of the placed design with the old width (``make check-targets-fail``, kind
``outline``) it fails::

    FAIL outline: 474.768 x 92.880 um, 5.1116:1, frozen at 464.400 x 92.880 um

Global route had no overflow after its own extra iterations. The tightest gcell stays at 115% of what
detailed routing can fill, now at lane 1's PHY pins (95.8 um) instead of lane 6's, and the detailed
route ended with no DRC marker and no antenna violation.

Hold buffers by cause
---------------------

``scripts/hold_classes.tcl`` counts the cells that hold repair inserted (named ``hold*``) by the class
of the pin at the end of their chain. With ``HOLD_STRIP=1`` it then takes them out and times the fast
corner on placement wires, giving for each class the endpoints that miss the flow's 10 ps margin, the
mean clock skew of their worst path (capture minus launch arrival, derates included) and the mean
library hold.

.. list-table:: Frozen base at 474.768 um, without its hold buffers (FF, placement wires)
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Below 10 ps
     - Skew (ps)
     - Hold (ps)
   * - Scan data inputs
     - 5,384
     - 5,072
     - 3,844
     - 32.2
     - 5.3
   * - SRAM inputs
     - 844
     - 388
     - 334
     - 40.8
     - 50.0
   * - PHY input registers
     - 3,129
     - 979
     - 979
     - 36.6
     - 6.2
   * - Packet input registers
     - 360
     - 892
     - 892
     - 24.5
     - 2.2
   * - Other input ports
     - 686
     - 238
     - \-
     - \-
     - \-
   * - Register to register
     - 1,992
     - 1,273
     - 104
     - 36.1
     - 5.5
   * - Output ports
     - 6
     - 0
     - \-
     - \-
     - \-
   * - Synchronizers
     - 0
     - 0
     - \-
     - \-
     - \-

The causes, read from the paths:

* Scan data inputs: skew between clock leaves. The chains were stitched by place before the tree
  existed, and only 3 of the 3,844 failing shift pairs shared a leaf buffer, so each pair saw the
  skew between two leaves and the 5% derate on all of the clock path after their common point.
* SRAM inputs: the macros' 50 ps hold (their typical view, derated by 10%), with the SRAMs clocked
  41 ps after their launch registers on average, most of which sit behind clock gates.
* PHY and packet input registers: the zero minimum input delay. The port budgets count from the mean
  register arrival, and these registers are clocked at or after it, so the data must take the whole
  late-derated capture path beyond the mean, the 8 ps uncertainty and the register's hold.
* Register to register: skew and derate between a free-running and a gated branch, on short paths.
* No synchronizer needed a buffer: their first stages have no hold check across the clocks, and their
  second stages are fed by the first within one leaf.

Fixes
-----

``flow/scan_leaf_order.tcl`` reorders each chain once the tree is built. A chain keeps its flops and its
first and last flop (so no chain ends on a synchronizer's first stage), and the flops between are
grouped by the net that clocks them, the groups in the order of their mean place in the old chain.
Shift pairs on one leaf rose from 11,760 to 20,495 of 22,474::

    scan chains by leaf: 150 chains, 22474 flops, shift pairs on one leaf 11760 before and 20495 after

(The 150 pieces are the 19 chains cut wherever placement repair had put a buffer into a scan path; the
buffer stays, and each piece is ordered alone.)

``flow/macro_clock_lift.tcl`` feeds each SRAM's own clock buffer from the tree net one level above the
one the tree builder chose, so the SRAMs are clocked about one buffer earlier. The paths into the SRAMs
had 96 ps of setup slack at SS and those out of them 170 ps.

Two more fixes were tried on the input registers and dropped, because each broke a clock target:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Why it was dropped
   * - The inbound FIFO's entry gates fed two levels higher
     - 5,987 (with the two fixes above)
     - ``clk_fabric`` skew 68.4 ps at SS and its port registers 47.4 ps from the mean, against 30 ps
   * - The lanes' front gates fed two levels higher, evened out by buffers behind the gates
     - 3,918
     - ``clk_main`` skew 93.0 ps at SS, port registers 48.9 ps from the mean, lanes 11.6 ps apart
   * - The lanes' front gates two levels higher, trimmed by sizes alone
     - 3,733
     - the lanes 43 ps apart after the trim, against 10 ps

The PHY input registers are port registers, and the port-register target keeps them within 30 ps of the
mean arrival, while the skew target keeps every register within 30 ps of every other. Clocking them far
enough ahead of the mean to meet hold by structure breaks one or the other, so their class is repaired
by buffers, one to four a bit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen base, 474.768 um
     - Base, 464.4 um
   * - Hold buffers
     - 12,401
     - 6,295
   * - of which scan data inputs, SRAM inputs
     - 5,384, 844
     - 766, 207
   * - of which PHY, packet and other input registers
     - 3,129, 360, 686
     - 3,549, 413, 534
   * - of which register to register, output ports
     - 1,992, 6
     - 826, 0
   * - Cells, routed (fill and taps aside, tie cells in)
     - 100,590
     - 99,078
   * - Utilization: netlist, placed, routed
     - 57.4%, 58.5%, 65.1%
     - 59.7%, 60.8%, 67.8%
   * - Setup WNS, ``func`` at SS (sign-off)
     - +58.6 ps
     - +62.4 ps
   * - Hold WNS at FF, ``func`` and ``shift`` (sign-off)
     - +7.9, +7.9 ps
     - +9.6, +9.6 ps
   * - Tightest gcell at global route
     - 115%
     - 115%
   * - Static IR drop, worst rail (estimate)
     - 2.80%
     - 2.73% (19.1 mV)
   * - Power on the workload (estimate)
     - 232.5 mW
     - 233.2 mW

The old base's utilizations are those of its own free core (24,565 um2). Routed cells fell by
1,512 rather than by the 6,106 hold buffers, because the cell mix of the routed netlist also changed
(17,051 inverters before and 21,559 after, 8,246 AO32 gates before and 5,191 after). Setup gained 3.8 ps.

The cause is the setup repair after the clock tree. Both bases were built again with ``make gds`` at 4
threads (the old one from commit ``6003616``), and their cell counts, read from the DEF of each stage,
equalled the recorded ones. Both had 16,089 to 16,091 inverters and 8,270 to 8,271 AO32 gates after
placement; the change comes in the tree stage. There the repair tries a pass that rebuilds cones of logic. At the old
outline that pass made the worst slack worse (17.0 to 15.7 ps) and was taken back. At the new outline
it improved it (16.3 to 18.2 ps, TNS -30.2 to -4.2 ps) and was kept, rebuilding 7,888 cones (the
layout tool's log excerpts are in ``tools/logs/cts_rebuild.txt``). In the new base's tree stage 3,244 AO32
and 1,562 AND3 gates went out and about 3,000 AO22, 1,400 NAND3 and 6,300 inverters came in, for 1.5%
of cell area. The routed netlist with them is proved equal to the RTL (``make equiv-final``). An earlier version of
this table gave 98,814 routed cells for the new base, a count without its 264 tie cells, and a fall of
1,776; both bases have 264.

Whole sign-off
--------------

``make signoff-base SIGNOFF_FLAGS=--record`` at 4 jobs, in 55 minutes::

    PASS  slack        36 of 36 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1755 s
    PASS  drc          3 of 3 items passed, 2950 s
    PASS  mutants      5 of 5 items passed, 3173 s
    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen base, 474.768 um
     - Base, 464.4 um
   * - Setup slack, ``func`` at SS, TT, FF
     - +58.6, +213.7, +258.3 ps
     - +62.4, +179.9, +239.0 ps
   * - Setup slack, ``shift`` at SS
     - +339.0 ps
     - +325.3 ps
   * - Hold slack at FF, SS (both modes)
     - +7.9, +21.8 ps
     - +9.6, +25.3 ps
   * - Clock latency, skew, port skew, clock-pin slew
     - 349, 24.5, 12.4, 32.9 ps
     - 329, 23.7, 13.8, 33.1 ps
   * - Power on the workload, estimate
     - 232.5 mW
     - 233.2 mW
   * - Static IR drop, worst rail, estimate
     - 2.80% (19.6 mV)
     - 2.73% (19.1 mV, VSS)
   * - Cells in the routed layout (sign-off's count), cell area
     - 100,590, 16,007 um2
     - 99,078, 16,009 um2
   * - Wire length
     - 554,749 um
     - 577,122 um

The static IR drop stayed under the 3% budget (2.73% against the 2.94% that the smaller outline was
expected to reach at most), so the grid was left as it is before the late change freezes it. The figures through the
SRAMs, the power and the IR drop rest on the macros' typical-only views and are estimates. The bench and
the mutant check of this run are those of commit ``da0f033``, before the latency checks of
``runs/mutants.rst``.

Worst paths
-----------

From ``scripts/signoff_paths.py`` on the whole run:

.. code-block:: text

   Mode   Corner  Check  Slack (ps)  Kind                  Start point -> end point
   func   SS      setup  62.4        register to register  g_lane[5]...u_counters.eye_errors[1] -> eye_errors[46]
   func   SS      setup  62.9        register to register  g_lane[2]...u_counters.eye_error_step[0] -> eye_errors[47]
   func   SS      setup  63.0        register to register  g_lane[4]...u_accumulator.old_count[0] -> sum_count[45]
   func   SS      setup  63.6        register to register  g_lane[0]...u_accumulator.final_sum[0] -> sum_count[41]
   func   SS      setup  63.9        register to register  g_lane[1]...u_main_detector.u_popcount.group_count[10] -> count[6]
   func   FF      hold   9.6         register to register  u_outbound_fifo.g_entry[14].entry[20] -> g_entry[15].entry[24]
   func   FF      hold   10.0        register to register  g_lane[0]...u_stop.g_entry[3].entry[62] -> u_sequencer.phase_origin[0]
   func   FF      hold   10.2        register to register  g_lane[5]...u_accumulator.sum_count[28] -> sum_count[26]
   func   FF      hold   10.3        register to register  u_packet_parser.timestamp_snapshot[23] -> fit_finished
   func   FF      hold   10.3        register to register  u_outbound_fifo.g_entry[5].entry[39] -> g_entry[4].entry[49]
   shift  FF      hold   (the same five paths and slacks)

Setup is limited by the 47-bit error counters of the lane fronts and the 48-bit bin adder of the
accumulators, all carry chains of about 62 ps of slack. The next step would be useful skew on those
endpoints, which the tree builder can give, or a faster adder map in synthesis; the RTL stays frozen.
Hold is limited by where repair stopped: every worst path sits at the flow's 10 ps hold margin, on short
paths between neighbouring registers, so the sign-off figure follows the margin rather than a cause.

Late change
-----------

``make eco`` on the new base first stopped on the configuration's stale except list, as it now must::

    8 cells removed, 12 entries excepted
      removed but not excepted: remap13418
      excepted but not removed: hold34996
    FAIL the [frozen] except list of signoff/kazbek_ed_eco.toml does not match the cells the change removed

With the list regenerated, and V7 to M9 added to what ``[frozen]`` compares, ``make eco
signoff-eco SIGNOFF_FLAGS=--record`` in the same clone took 54 minutes::

    PASS  mutants      5 of 5 items passed, 3190 s
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Late change on the frozen base
     - Late change on the 464.4 um base
   * - Cells added, removed, moved, resized
     - 72, 11, 0, 0
     - 71, 8, 0, 0
   * - Nets rerouted
     - 258
     - 243
   * - Setup slack, ``func`` at SS
     - +53.9 ps
     - +42.4 ps
   * - Hold slack at FF
     - +4.7 ps
     - +9.6 ps
   * - IR drop, power (estimates)
     - 2.80%, 232.6 mW
     - 2.73%, 233.2 mW

The eight new registers hang on existing leaf nets of ``clk_main`` and follow ``read_data[7]`` in their
lane's chain. ``make eco-grid`` found every supply shape and via of the change equal to the base's, and
failed on a copy with one M5 strap moved 1 um. The late change's worst setup path is new::

    func   SS   setup   42.4   register to register   u_fit_engine.response_data[0] -> u_fit_engine.stage_admitted[1]
    func   SS   setup   57.9   register to register   g_lane[7]...u_accumulator.final_sum[0] -> sum_flag

Both run through the gates that the change added (the fit's admission test of bit 63 and the carry into
``sum_flag``), placed among locked cells. Resizing the admission gates in the change's script would be
the next step; the change still meets timing by 42 ps. Its hold paths are the base's.

Not checked
-----------

The strip analysis times placement wires, not the routed ones, and counts a buffer once for the class
of the first pin at the end of its chain; a chain that feeds pins of two classes is counted for one. The
three dropped trials were judged by the flow's clock report and estimates, not by a whole sign-off.
