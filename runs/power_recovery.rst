Power recovery after release 1.0
================================

Release 1.0 signed off both revisions at 233.2 mW on the workload, against a limit of 150 mW that the
specification now sets. Of that, 106.5 mW was the SRAM macros' clock-pin energy and leakage. Every macro
was clocked every cycle, and its view charges 1.345 pJ an edge whatever its chip enable, while the chip
enables are active in 0.44% to 19.1% of the workload's cycles. The RTL freeze was lifted for two changes:
each SRAM is clocked through a gate of its own, and idle units are gated by the enables their registers
already had. Both revisions were then laid out again at the same outline, pins and pin order, and the late
change was made again on the new routed base.

Every power figure here rests on the SRAM macros' typical-only views, which charge energy per clock edge,
and on the SRAM figures of the specification that sign-off adds. The figures are estimates.

Power
-----

.. list-table:: Sign-off power on the workload, base revision (mW, estimates)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
     - Change
   * - Total (``power_mw``)
     - 233.2
     - 123.1
     - -110.1
   * - Internal
     - 146.5
     - 38.5
     - -107.9
   * - Switching
     - 15.7
     - 13.6
     - -2.0
   * - Leakage
     - 3.6
     - 3.5
     - -0.1
   * - Clock network
     - 15.8
     - 13.1
     - -2.7
   * - Sequential
     - 32.9
     - 27.8
     - -5.1
   * - Combinational
     - 10.4
     - 9.5
     - -0.9
   * - Macros
     - 174.0
     - 72.7
     - -101.3

.. list-table:: The same runs split by part (``scripts/power_split.py`` on the power check's instance list, mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Now
   * - SRAM figures of the specification, which sign-off adds
     - 67.5
     - 67.5
   * - SRAM clock pins and leakage (the views)
     - 106.5
     - 5.2
   * - Flip-flops (22,474)
     - 32.9
     - 27.8
   * - Clock buffers
     - 15.6 (1,318)
     - 12.7 (1,416)
   * - Logic
     - 7.6
     - 6.8
   * - Hold buffers
     - 2.9 (6,295)
     - 2.7 (5,832)
   * - Clock gates
     - 0.3 (120)
     - 0.4 (185)

.. list-table:: Sign-off power on the workload, late change (mW, estimates)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
     - Change
   * - Total (``power_mw``)
     - 233.2
     - 123.2
     - -110.1
   * - Internal
     - 146.5
     - 38.6
     - -107.9
   * - Switching
     - 15.7
     - 13.6
     - -2.1
   * - Leakage
     - 3.6
     - 3.5
     - -0.1
   * - Clock network
     - 15.9
     - 13.1
     - -2.7
   * - Sequential
     - 32.9
     - 27.8
     - -5.1
   * - Combinational
     - 10.4
     - 9.5
     - -0.9
   * - Macros
     - 174.0
     - 72.7
     - -101.3

The figures come from the recorded whole sign-off runs on the layouts of commit ``d9c7b2d`` (``make
signoff-base`` and ``make signoff-eco`` with ``SIGNOFF_FLAGS=--record``; the base's run was started on
``044b37a``, whose RTL and flow are the same), those of release 1.0 from ``runs/release.rst``. The SRAM row
fell by 101.3 mW to the floor of leakage and enabled edges that the plan expected (5.2 mW). The flip-flops
saved 5.1 mW more, from the register gates, and the clock buffers 2.9 mW, although the tree has 98 more of
them, since buffers behind a closed gate do not switch.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through ``kazbek_clock_gate`` at drive 5 (ICGx5), opened by the request
that drives the chip enable and held open by ``test_mode``. The tree stage finds a gated SRAM by the clock
gate on its clock net, takes the gate's clock pin off before the tree is built, puts the gate at the
macro's clock pin and feeds it from the net two levels above the nearest leaf. One level, as for the
buffers of release 1.0, left the macros about 30 ps later at FF than before, because the gate's own delay is
longer than a buffer's, and 276 buffers on SRAM inputs. Two levels gave 141.

Enable slack of all 26 gates after the tree stage (``build/flow/cts.log``, placement wires):

.. code-block:: text

   SRAM gate enables, 26 gates, worst setup slack at SS: +27.4 ps
   SRAM gate enables, 26 gates, worst hold slack at FF: +123.6 ps
   SRAM gate g_lane[6].u_lane.u_stop.u_contours.u_clock_gate.g_x5.u_icg/ENA setup at SS: +27.4 ps
   SRAM gate g_lane[3].u_lane.u_stop.u_contours.u_clock_gate.g_x5.u_icg/ENA setup at SS: +28.9 ps
   SRAM gate u_fit_engine.u_table.u_clock_gate.g_x5.u_icg/ENA setup at SS: +152.5 ps

The contour buffers' enables are the tightest: they are decoded from the head of the lane stop's queue.

SRAM clock-pin slew on the routed base (``make clock-report``), against 60 ps at TT:

.. list-table:: Worst SRAM clock-pin slew of the 26 macros, ``make clock-report`` on the routed base (ps)
   :header-rows: 1

   * - Mode
     - SS
     - TT (at most 60)
     - FF
   * - ``func``
     - 55.5
     - 37.6
     - 28.5
   * - ``shift``
     - 55.5
     - 37.6
     - 28.5

The worst pins are the contour buffers of lanes 6 and 7. The whole sign-off's clock check holds the
22,474 register clock pins to 60 ps at TT (worst 34.0 ps, ``clock_slew_ps``) and leaves the SRAMs out;
its electrical check, which holds every pin to the Liberty and SDC slew limits, passed.

Memory fills
------------

The macro models refill their arrays on the testbench's fill event, not on their clock. ``make fill-trace``
runs the base and late-change benches with a probe bound into the unchanged testbench, which prints every
fill and the number of models that refilled within 2.5 ns (the testbench counts them after 4 cycles, 2.71
ns):

.. code-block:: text

   base memory_start: fill 1 (mode 1) at 317.8 ns: 26 of 26 SRAM models
   base memory_start: fill 2 (mode 2) at 10232.8 ns: 26 of 26 SRAM models
   base memory_start: fill 3 (mode 1) at 34165.3 ns: 26 of 26 SRAM models
   eco long_count: fill 2 (mode 3) at 2166.7 ns: 26 of 26 SRAM models
   eco long_count: fill 3 (mode 3) at 36203.6 ns: 26 of 26 SRAM models

``make fill-trace-fail`` runs ``memory_start`` with models that refill on their clock, as before. Only the
macros that happened to be clocked refilled (0, 12 and 14 of 26), the testbench forgot its memories, and
the run still ended ``BENCH PASS``. That is the silent loss of checks that the models now avoid.

Register gating by unit
-----------------------

``make gating-table`` counts the flops of each unit in the netlists before and after, as free-running or
behind a gate, and measures each unit's share of active cycles in the workload with a probe bound into the
testbench. The lane data path compares every cycle and stays on the free clock.

.. list-table:: Flops by unit before and after the register gating (``make gating-table``; before is the netlist of commit ``c1ad703``)
   :header-rows: 1

   * - Unit
     - Free, gated before
     - Free, gated after
     - Gates
     - Active in the workload
     - Decision
   * - top level
     - 8, 0
     - 8, 0
     - 0 to 0
     - 0.00%
     - free: the lane reset copies follow main_reset every cycle
   * - ``g_lane[*].u_lane``
     - 32, 0
     - 32, 0
     - 0 to 0
     - 0.01%
     - free: 4 status flops a lane, too few for a gate
   * - ``g_lane[*].u_lane.u_accumulator``
     - 1,280, 0
     - 1,280, 0
     - 0 to 0
     - 5.30%, dwell end to bin add 2.65%
     - free: the dwell sum adds every dwell word; the per-dwell registers (132 a lane) have enables and are left for a later change
   * - ``g_lane[*].u_lane.u_front``
     - 0, 0
     - 0, 0
     - 8 to 8
     - input stage to detectors 98.67%
     - lane front gate, open while the lane is enabled
   * - ``g_lane[*].u_lane.u_front.u_counters``
     - 2,304, 1,792
     - 2,304, 1,792
     - 8 to 8
     - 98.65%, snapshots 0.00%
     - live counters free, they add every compared word; snapshots already gated
   * - ``g_lane[*].u_lane.u_front.u_eye_detector``
     - 0, 920
     - 0, 920
     - 0 to 0
     - input stage to detectors 98.67%
     - lane data path, behind the front gate
   * - ``g_lane[*].u_lane.u_front.u_generator``
     - 0, 824
     - 0, 824
     - 0 to 0
     - input stage to detectors 98.67%
     - lane data path, behind the front gate
   * - ``g_lane[*].u_lane.u_front.u_input_stage``
     - 0, 2,320
     - 0, 2,320
     - 0 to 0
     - input stage to detectors 98.67%
     - lane data path, behind the front gate
   * - ``g_lane[*].u_lane.u_front.u_main_detector``
     - 0, 920
     - 0, 920
     - 0 to 0
     - input stage to detectors 98.67%
     - lane data path, behind the front gate
   * - ``g_lane[*].u_lane.u_front.u_sync_monitor``
     - 72, 0
     - 72, 0
     - 0 to 0
     - 98.67%
     - free: lane data path, lock state checked every word
   * - ``g_lane[*].u_lane.u_sequencer``
     - 1,896, 496
     - 1,728, 664
     - 16 to 24
     - 7.09%, rewind point 0.88%
     - rewind point now gated; walk, tag line and move registers change every sweep cycle without an enable; sweep copies already gated
   * - ``g_lane[*].u_lane.u_stop``
     - 1,864, 3,080
     - 1,352, 3,592
     - 56 to 64
     - read register 2.24%, request and response path 14.26%
     - read register now gated on select_valid; request and response registers load every cycle without an enable; queue and lane configuration already gated
   * - ``u_fabric_port``
     - 71, 0
     - 71, 0
     - 0 to 0
     - fabric 22.92%
     - free: port registers, kept on the free clock for the port timing spread
   * - ``u_fit_engine``
     - 1,189, 0
     - 250, 939
     - 0 to 13
     - 47.29%
     - now gated in 13 groups by their own enables; the response register, bin pipeline, log unit and state registers load every cycle
   * - ``u_inbound_fifo``
     - 108, 1,040
     - 43, 1,105
     - 16 to 17
     - write side 1.76%, read side 0.95%
     - output register now gated on read_load, entries already gated; pointers and synchronizers free, so sampling is unchanged
   * - ``u_lane_bus_arbiter``
     - 241, 0
     - 241, 0
     - 0 to 0
     - 25.45%
     - free: first hop and response merge load every cycle without an enable
   * - ``u_outbound_fifo``
     - 108, 1,040
     - 43, 1,105
     - 16 to 17
     - write side 10.26%, read side 18.91%
     - output register now gated on read_load, entries already gated; pointers and synchronizers free, so sampling is unchanged
   * - ``u_packet_parser``
     - 650, 0
     - 98, 552
     - 0 to 6
     - 19.16%, global registers 0.01%
     - sequence and five register groups now gated; lane status samples and the timestamp change every cycle
   * - ``u_read_engine``
     - 182, 0
     - 1, 181
     - 0 to 2
     - 45.30%
     - now gated (sequence and output beat); out_valid stays free
   * - ``u_reset_control``
     - 37, 0
     - 37, 0
     - 0 to 0
     - 0.00%
     - free: reset synchronizers and delay must see every edge
   * - Total
     - 10,042, 12,432
     - 7,560, 14,914
     - 120 to 159
     - \-
     - \-

Every gated unit was proved equal to its RTL before the gating (``make equiv-gating``: the old RTL against
the unit's new netlist, with a clock gate standing for the enable it replaced, and the new RTL against the
same netlist), and a lane stop with a read gate that misses state reads fails that proof (``make
equiv-gating-fail``). ``make equiv`` and ``make equiv-final`` prove the whole netlists equal to the RTL.

The per-dwell registers of the bin accumulators (1,056 flops, active in 2.65% of cycles) have enables but
were left free, because the late change edits the same lines.

Clock tree
----------

The gated netlist came out of the tree builder with 400 to 420 ps of latency at SS, against 349 to 361 ps
for release 1.0, and its trunk wires ran up to 144 um between buffers. The netlist with the SRAM gates
alone gave 391 to 411 ps, and the release 1.0 netlist through the same flow scripts gave its old tree
again, so the tree follows the netlist's placement and not the scripts. With tree cells at most 100 um
apart, the latency is 346 to 366 ps and the routed insertion 377 ps (400 ps target). The east lanes were
left 20 to 30 ps behind the west ones, because one branch point of the builder drives 13 branches over 150
um. The lane trim now feeds the front gate of a lane that is more than 12 ps behind the earliest from the
net one level up (lanes 6 and 7), and then steps buffers one at a time. The lanes' PHY registers are
within 7.2 ps at SS and 7.1 ps at TT, but 11.9 ps at FF, where the trim does not look.

The skew target of 30 ps is missed (56.2 ps at SS, 51.8 ps at TT and 51.5 ps at FF, both modes). The
new gated branches in the middle column arrive 15 to 25 ps ahead of the free registers, and the east
lanes' free registers 20 to 30 ps behind. None of five attempts brought the skew down. The first stays
in the flow for the insertion it gained, the others do not:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result (tree stage, placement wires, SS)
   * - Tree cells at most 100 um apart
     - latency 401-421 to 346-366 ps (kept), routed skew 48.0 to 56.2 ps
   * - The router's own tree repair, by skew alone
     - skew by its estimate 40.3 to 40.2 ps
   * - Late subtrees fed one level higher where that brings them nearer the mean
     - RMS spread 15.1 to 14.9 ps, latest register 440.3 to 449.5 ps
   * - Early leaf buffers made smaller toward the latest leaf
     - 544 leaves changed, earliest and latest leaf unchanged (slew aim of 45 ps)
   * - The router's high effort for the tree stage
     - the same tree (latency 346-366 ps, 74.9 ps between registers by the timer)

Sign-off's clock check holds the registers on port paths within 5% of the period of the mean (33.9 ps);
they came out within 31.7 ps at FF, 29.7 at TT and 27.1 at SS. Its timing checks pass.

Hold classes
------------

``scripts/hold_classes.tcl`` on the routed base:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Now
   * - Scan data inputs
     - 766
     - 632
   * - SRAM inputs
     - 207
     - 141
   * - PHY input registers
     - 3,549
     - 3,596
   * - Packet and other input registers
     - 413, 534
     - 35, 258
   * - Register to register, synchronizers
     - 826 (with synchronizers)
     - 1,165, 5
   * - Total
     - 6,295
     - 5,832

Margins, uncertainties and derates are those of release 1.0 (10 ps of setup and hold margin in repair,
20 and 8 ps of uncertainty, the sign-off derates).

Sign-off
--------

The base's recorded whole run (``make signoff-base SIGNOFF_FLAGS=--record``, 4 jobs, 71 minutes)::

    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst paths (``scripts/signoff_paths.py``):

.. code-block:: text

   func   SS  setup  39.9  register to register  u_fit_engine.job_numerator[0]           u_fit_engine.u_divider.shifter[35]
   func   SS  setup  41.3  register to register  g_lane[5]...u_mask_bits.group_count[22]  g_lane[5]...u_mask_bits.count[6]
   func   SS  setup  43.5  register to register  g_lane[4]...u_popcount.group_count[2]    g_lane[4]...u_popcount.count[6]
   func   SS  setup  43.5  register to register  g_lane[0]...u_mask_bits.group_count[22]  g_lane[0]...u_mask_bits.count[6]
   func   SS  setup  43.8  register to register  g_lane[7]...u_mask_bits.group_count[1]   g_lane[7]...u_mask_bits.count[6]
   func   FF  hold    9.6  register to register  u_outbound_fifo.read_data[13]           u_fabric_port.m_axis_tdata[0]
   func   FF  hold    9.8  register to register  g_lane[6]...u_sequencer.move_point[3]   g_lane[6]...u_sequencer.move_point[8]
   func   FF  hold   10.5  register to register  u_fabric_port.m_axis_tdata[46]          u_fabric_port.m_axis_tdata[20]
   func   FF  hold   10.5  register to register  g_lane[7]...u_stop.request_out[82]     g_lane[7]...u_stop.request_out[83]
   func   FF  hold   10.6  register to register  g_lane[1]...fanout_eye[36]             g_lane[1]...u_generator.reference[37]

``shift`` has the same five hold paths. Setup is now limited by the fit engine's divider: the path is
launched behind the new job gate, whose clock arrives at 357 ps at SS, and captured behind the divider's
new run gate, at 312 ps, so 45 ps of clock skew count against it (``timing/func/SS/setup.rpt`` of the
run). Next come the popcount adders that limited release 1.0. Hold sits at the repair's 10 ps margin, as before.
Against release 1.0 setup fell from +62.4 to +39.9 ps and hold stayed at +9.6 ps; the IR drop fell from
2.73% to 1.51% (10.6 mV) with the power.

The late change was made again on the new base by ``make eco``: 79 cells added, 12 removed (11 logic
cells and one hold buffer on rewired nets), none moved or resized, 275 nets rerouted,
against at most 250 cells added or moved. Its eight new registers hang on existing free leaves of
``clk_main``. In release 1.0 each joined its lane's chain behind ``read_data[7]``. That register is now
behind the new read gate, and its late clock made the scan hop from the new register to the next gated
register miss hold by 8.7 ps at FF, so each new register now follows a register of its own leaf whose
follower is on that leaf too (``ECO_NEIGHBOURS`` in the Makefile). The stage also runs the layout flow's
final checks now, so that a miss like it stops the change. The ``[frozen] except`` list was
regenerated from the removed cells; ``make eco`` stopped on the stale one first, as it must.

Its recorded whole run (``make signoff-eco SIGNOFF_FLAGS=--record``, 4 jobs, 75 minutes)::

    PASS  frozen       11 of 11 items passed, 260 s
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in ports, pins, pin order, outline, clock tree, placement and V7 to M9, and
``make eco-grid`` found every supply shape equal and failed on a copy with one strap moved. The late
change's worst setup path is the fit's admission test again (+19.5 ps at SS, ``u_fit_engine.response_data[0]``
to ``u_fit_engine.stage_admitted[1]``, +42.4 ps in release 1.0), followed by the base's five. Its hold
paths are the base's.

Not covered
-----------

* The ``clk_main`` skew target of 30 ps is missed at every corner (51.5 to 56.2 ps), and the lanes'
  spread at FF (11.9 ps against 10). Both stood in ``signoff/pending`` for release 1.1; the clock balance
  that followed is in ``runs/clock_balance.rst``.
* Mutant 90 survives, and coverage fell to 97.9% of lines and 94.7% of branches
  (``runs/mutants.rst``, After the register gating).
* The accumulators' per-dwell registers are not gated.
* The gating table's active shares are measured on enables or register changes in the RTL workload run,
  not on the netlist's toggles; the fit engine's 47.3% is an upper bound (any part of it busy).
* The power figures rest on the macros' typical views and the SRAM figures of the specification.
* Release 1.1 was declared later, on commit ``76a766f``, whose layout flow is the one recorded here
  (``runs/release_1_1.rst``).
