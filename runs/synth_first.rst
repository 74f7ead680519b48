First synthesis
===============

This is the first synthesis of the whole design at full size: eight lanes, the middle units and all 26
SRAM macros, from the RTL as it stood once every module of the plan was present. It was run by ``make
synth`` (``tools/synth.tcl``) at the slow corner against ``constraints/func.sdc``, with LVT and SLVT cells,
on 4 threads. It took 12 s of wall time (21 s of CPU, 0.8 GB).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 80,849
   * - Flops
     - 22,475 (``DFFHQNx1`` 22,427, ``DFFHQNx2`` 37, ``DFFHQNx3`` 11)
   * - Clock gates
     - 120 (``ICGx1``, all from ``kazbek_clock_gate``)
   * - Buffers and inverters
     - 156 and 14,833
   * - SRAM macros
     - 26 (16 ``fakeram_256x64``, 9 ``fakeram7_128x64``, 1 ``fakeram7_256x32``)
   * - SLVT cells
     - 4,176, which is 5.2 % of the cells and 1.4 % of the area (limit 32 %)
   * - Area
     - 26,909 um2, of which 14,447 in macros
   * - Setup slack, the synthesis estimate
     - +31 ps (wires, clock tree and port buffers estimated)
   * - Setup slack, ideal clocks and wires by fan-out
     - -99 ps, TNS -7,106 ps
   * - Setup and hold slack, OpenSTA on the netlist
     - +91 ps and -6 ps (no wires, ideal clocks)

The cell count stands at the plan's estimate of 84,000, well under the ceiling of 168,000. Every flop is
one of the three that have a scan twin, so the scan swap after the floorplan can take all of them.

OpenSTA on the netlist with ``constraints/func.sdc``, ideal clocks and no wires::

    worst slack max 90.76
    worst slack min -6.25
    tns min -6490.35

The excerpts of the synthesis log and reports are kept in ``tools/logs/synth_first.txt``.

Latest paths
------------

By the estimate, the latest paths all meet the clock with about 30 ps to spare:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``g_lane[2].u_lane.u_front.u_counters.bit_step[0]``
     - ``g_lane[2].u_lane.u_front.u_counters.eye_bits[63]``
     - +30.6 ps
   * - ``g_lane[2].u_lane.u_accumulator.final_bin[0]``
     - ``g_lane[2].u_lane.u_stop.fill[2]``
     - +30.6 ps
   * - ``g_lane[3].u_lane.u_stop.pattern[2]``
     - ``g_lane[3].u_lane.u_front.u_generator.reference[35]``
     - +31.4 ps
   * - ``lane_reset[7]``
     - ``g_lane[7].u_lane.u_sequencer.count[1]``
     - +33.8 ps

The first is the 64-bit eye-bit counter (``kazbek_lane_counters``), the second the bin number of the
accumulator into the fill count of the lane stop, and the third the pattern select of the reference
generator, whose register drives 39 loads before the 72 reference bits. None is far from closing.

The -99 ps of the plain timing is ``u_read_engine.state[2]`` to ``u_read_engine.out_data[*]``, through
two nets of 100 and 127 loads that synthesis leaves for the placer to buffer. Once buffered, as the
estimate assumes, it meets. The hold misses (-6 ps at worst, on ``clk_fabric``) run from ``s_axis_tdata``
straight into the entries of ``u_inbound_fifo``, with no clock tree yet, and are left to hold repair.

Constraints
-----------

OpenSTA finds every path between the two clocks inside the crossing exceptions, and ``check_setup`` is
clean in both modes. An early sign-off run on this netlist (``signoff run ... --early``) passed lock, sdc,
constrained and exceptions, with a stand-in ``design.json`` in ``build/synth`` because the project's own
was not written yet. Later ``make signoff-early``, with the project's configuration, passed the same
checks and the tap rule on the placed layout, with the scan chains stitched.

Placement
---------

``make place`` then took a later netlist of the same RTL (80,699 cells, +19 ps by the estimate) through
the floorplan, power grid, scan swap, global placement with scan stitching, repair and detailed placement
in under a minute. The placer's timing estimate after repair was +22.8 ps with no negative slack, at 68 %
utilization::

    Design area 30095 um^2 68% utilization.
    worst slack max 22.83

The latest path of that netlist without buffering runs from the lane reset register ``lane_reset[7]``
in ``kazbek_ed`` through nets of 163 and 68 loads into ``g_lane[7].u_lane.u_front.u_counters.link_bits``.
It meets once buffered, but a copy of the lane reset register in each unit would give it room.

Equivalence
-----------

``make equiv`` proved a netlist of the same size, from the RTL of a few minutes later, equal to that RTL
(mode ``replace``, registers free, 26 boxes compared at their pins) in 34 s. The verdict line is in
``tools/logs/synth_first.txt``.

Not checked
-----------

Registers were not paired one to one, and glitches on clocks and resets were not looked for. The RTL was
still being edited, so this run stands for that snapshot only.
