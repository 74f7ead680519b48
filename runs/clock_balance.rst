Clock balance after release 1.1
===============================

Release 1.1 left the ``clk_main`` skew at 56.2 ps at SS, 51.8 at TT and 51.5 at FF, against the plan's
30 ps, and the lanes' PHY registers 11.9 ps apart at FF, against 10 (``runs/power_recovery.rst``, Clock
tree). This run finds where the skew comes from, balances the tree after it is built
(``flow/clock_balance.tcl``), and lays both revisions out again at the same outline and pins. The
RTL, the constraints and every margin are unchanged.

Cause
-----

``make clock-report`` now also writes every register's arrival with the tree cell that drives it, and
``scripts/clock_leaves.py`` groups them by that leaf and by bands of 40 um from the west edge. On the
routed base of release 1.1 (func, SS):

.. code-block:: text

   clk_main at SS: 21245 registers on 1067 tree cells, 998 of them with 8 or more; arrivals 320.8 to 376.9 ps (skew 56.2)
   leaf means, percentiles 0 1 5 50 95 99 100: 321.5 322.6 328.2 340.8 370.1 375.5 376.7
   spread inside a leaf, percentiles 50 90 99 100: 0.7 1.5 2.9 4.8
   mean arrival in bands of 40 um from the west edge: 340.7 338.6 337.9 339.6 343.1 333.2 335.1 339.2 350.0 351.9 358.6 363.0

The registers of one leaf lie within 5 ps, so the skew is all between leaves. The east third of the die
is 10 to 23 ps later than the west, and the middle column 5 ps earlier. In the tree the builder's branch
point ``clkbuf_4_2__f_clk_main`` drives 11 tree cells over 157 um, so the leaves at its far end are fed
over long wires. The middle branch ``clkbuf_3_1_0_clk_main`` (3,369 registers) is driven by a BUFx4 with
three loads, and by the tree stage's estimate its registers arrive at 377.2 ps on average, against 392.1
ps for the west branch's 9,422.

Change
------

The tree stage now balances ``clk_main`` after the SRAM gates are hung and before the lane trim:

* A branch point with 10 or more tree cells spread over more than 100 um is split in two by x, each half
  driven from the centre of its loads. In the base this split ``clkbuf_4_2__f_clk_main`` (6 of its 11
  tree cells went to the new ``clkbuf_4_2__f_clk_main_east``).
* From the root down to depth 7, every buffer subtree of 50 or more registers that is 8 ps or more ahead
  of the latest subtree at the leaf buffers' depth (the aim, 416.1 ps by the placement estimate) is fed
  through one more buffer, BUFx2, x4 or x8, whichever brings its mean arrival closest to the aim without
  passing it by more than 3 ps. Three buffers were added (``build/flow/cts.log``)::

     clkbuf_3_0_0_clk_main at depth 3, 9422 registers: 392.1 -> 417.1 ps through BUFx8_ASAP7_75t_L
     clkbuf_3_1_0_clk_main at depth 3, 3369 registers: 377.2 -> 404.9 ps through BUFx4_ASAP7_75t_L
     clkbuf_leaf_69_clk_main at depth 6, 64 registers: 399.4 -> 417.4 ps through BUFx2_ASAP7_75t_L

* The lane trim lifts a front gate only for a lane more than 20 ps behind the earliest (12 ps before).
  After the balance the lanes lie within 15 ps, and a lift makes a lane 35 to 55 ps earlier, which the
  buffer steps cannot take back. No lane is lifted now, and the steps bring them within 4.7 ps by the
  estimate (410.5 to 415.2 ps, ``build/flow/cts.log``).

Result
------

``make clock-report`` on the routed base, both modes equal:

.. list-table:: ``clk_main`` (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Balanced
     - Target
   * - Skew at SS, TT, FF
     - 56.2, 51.8, 51.5
     - 38.3, 30.0, 26.0
     - 30
   * - Insertion at SS
     - 377.0
     - 375.7
     - 400
   * - Lanes' mean PHY arrivals at SS, TT, FF
     - 7.2, 7.1, 11.9
     - 7.2, 5.3, 5.3
     - 10
   * - Port registers from the mean at SS, TT, FF
     - 27.1, 27.7, 27.4
     - 17.5, 14.7, 13.4
     - 30
   * - SRAM clock-pin slew at TT
     - 37.6
     - 37.6
     - 60

.. code-block:: text

   clk_main at SS: 21245 registers on 1067 tree cells, 998 of them with 8 or more; arrivals 337.4 to 375.7 ps (skew 38.3)
   leaf means, percentiles 0 1 5 50 95 99 100: 338.0 340.1 342.9 358.0 367.7 373.7 375.0
   spread inside a leaf, percentiles 50 90 99 100: 0.7 1.4 2.7 3.7
   mean arrival in bands of 40 um from the west edge: 362.2 360.4 359.2 360.4 364.8 359.1 357.2 352.7 353.2 348.8 351.4 347.8

The lanes' target is now met at every corner, and the skew target at TT and FF. At SS the skew is 38.3
ps. The west branch took the one buffer that brought it to the aim, while the east half, less than one
buffer ahead, kept its lead, so the bands now fall from 362 ps in the west to 348 ps in the east. A
buffer costs 15 to 28 ps at SS, which is the granularity of the balance. ``clk_fabric`` is unchanged
(at most 10.7 ps).

The layout flow's final checks pass with setup +19.9 ps at SS and hold +11.0 ps at SS and +9.0 ps at FF
on the extracted wires (release 1.1: +34.1, +18.0 and +9.9). The late change was made again on the new
base: 78 cells added, 11 gates removed, none moved or resized, and its final checks pass (setup +19.9 ps,
hold +9.0 ps at FF). The ``[frozen] except`` list lost the hold buffer that release 1.1's change removed.

Sign-off
--------

The balanced base's recorded whole run (``make signoff-base SIGNOFF_FLAGS=--record``, 4 jobs, 77 minutes, on
commit ``4a77269``, whose layout flow is that of ``5422192``)::

    PASS  clocks       16 of 16 items passed, 3841 s
    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Base, recorded whole runs (``power_mw`` and IR drop are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Balanced
   * - Setup slack, ``func`` at SS
     - +39.9 ps
     - +27.0 ps
   * - Hold slack at FF, at SS
     - +9.6, +19.7 ps
     - +9.5, +11.1 ps
   * - ``power_mw``, of which clock
     - 123.1, 13.1 mW
     - 123.2, 13.2 mW
   * - Static IR drop
     - 1.51% (10.6 mV)
     - 1.45% (10.2 mV)
   * - Cells placed, cell area
     - 93,186, 15,451 um2
     - 93,368, 15,458 um2

Its worst setup paths all start at the fit engine's ``job_numerator[0]`` or ``back_state[0]`` and end in
the divider's shifter (+27.0, +34.9, +36.6, +39.9 ps), then the lane 4 link error counter (+42.9 ps). The
worst is launched behind the fit engine's job gate on the middle branch, which the balance fed through one
more buffer, so its clock arrives at 386.9 ps at SS; it is captured behind the divider's run gate on the
east branch, at 323.8 ps (``timing/func/SS/setup.rpt`` of the run). 63 ps of clock skew count against
it, against 45 ps in release 1.1. The worst hold paths are register to register at the repair's 10 ps margin (+9.5 ps,
``u_fit_engine.response_data[1]`` to ``lanes_remaining[2]``), the same in both modes.

The late change on the balanced base was not run through a whole sign-off. Its frozen and equivalence
checks and its slack are in the next paragraph; its row of ``runs/signoff.csv`` is still the one of release
1.1, so the record check of a whole run of the late change compares it with those figures.

``signoff run signoff/kazbek_ed_eco.toml --only frozen,equiv,slack`` on the late change of the balanced
base (4 jobs, 10 minutes)::

    PASS  frozen       11 of 11 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  slack        36 of 36 items passed, 610 s
    figures: period_ns=0.6776 setup_slack_ns=0.027037 hold_slack_ns=0.009479
    SIGNOFF PARTIAL kazbek_ed_eco (not signed off): 3 passed; not run: ...

The change's own worst setup path, the fit's admission test, was +19.5 ps in release 1.1 and is no longer
the worst (+27.0 ps is the base's divider path). ``make handoff handoff-check`` wrote and read back the
views of both balanced revisions: every check passed, with the scan chain descriptions equal to the
flushes (19 of 19 chains each) and the netlist with its SS parasitics at +20.10 and +11.09 ps in ``func``.
The integration notes' figures of insertion and minimum period are those of release 1.1 and were not
measured again on these views.

Later, ``make signoff-eco SIGNOFF_FLAGS=--record`` (4 jobs, 98 minutes with the late change laid out again
first) ran the whole sign-off of the late change on commit ``25cdd05`` and wrote its row of
``runs/signoff.csv``. The late change's layout came out the same as before (78 cells added, 11 removed,
the except list matched). Its bench was still the one of release 1.1, whose ``clk_main`` ran at 0.678 ns
(``runs/bench_periods.rst``)::

    PASS  frozen       11 of 11 items passed
    figures: ... cell_area_um2=15467 wire_length_um=5.709e+05 power_mw=123.25 period_ns=0.6776
      setup_slack_ns=0.027037 hold_slack_ns=0.009479 ... eco_cells=78
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Late change, whole sign-off (ps, mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Balanced base
   * - Setup slack, ``func`` at SS
     - +19.5 (the fit's admission test)
     - +27.0 (the base's divider path)
   * - Hold slack, FF
     - +9.6
     - +9.5
   * - Power on the workload (estimate)
     - 123.2
     - 123.3
   * - Static IR drop, VSS (estimate)
     - 1.51%
     - 1.45%
   * - Cells added by the change
     - 79
     - 78
   * - Mutants, all and control (release 1.1's bench)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Trials not kept
---------------

The tree stage and the router were run on copies of the flow outside the repository, from the same
placed database, and read with ``make clock-report``'s script (func). None is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew at SS, TT, FF
     - Lanes at SS, TT, FF
   * - Balance with every subtree's latest inner subtree held to the aim, buffers and clock gates of 8 or more
       registers down to depth 10
     - 41.9, 30.3, 24.8
     - 12.1, 8.8, 8.9
   * - The same without the lanes' front gates, which the lane trim evens
     - 38.2, 28.3, 23.5
     - 12.3, 10.2, 10.3

Both balanced the subtrees more finely, but the lanes came into the trim up to 14 ps apart, and up to
three of them could not be slowed: a buffer ahead of a front gate adds 31 to 40 ps at SS, and the buffers
behind the gates were already the smallest of the ladder. Adding BUFx3 and BUFx2 to the ladder made those
lanes earlier, not later. A first version of the balance, in which every depth aimed at its own latest
subtree, fed nearly every subtree through a buffer while the aim rose from 407 to 450 ps over the depths,
and was not routed.

Lane trim steps that leave a lane earlier
-----------------------------------------

The lane trim steps the buffers behind an early lane's front gate down the ladder, and it kept every step
that stayed within 2 ps past the latest lane and met the slew aim. A smaller buffer also loads the gate
less, and the gate's speed-up can outweigh the buffer's own slow-down, so a kept step could leave the lane
earlier. In the change tried here a step is kept only if it makes the lane later, and every kept step is
written to the tree stage's log with the lane, the cells, their old and new masters and the lane's arrival
before and after.

The tree stage was run by hand on copies of the flow outside the repository, from the placed database of
commit ``25cdd05``, with the command line of ``make cts`` (4 threads, seed 1). Each run took 68 to 82 s.
The unchanged flow gave the recorded tree stage again, with the same master and location for every
instance and the same DEF byte for byte. With the kept steps written out, 5 of the base's 16 steps made a
lane earlier, so the note under Not covered that no such step was taken in the base is wrong. On lanes 0,
1 and 3 the first step cost 1.5 to 1.8 ps and opened the way to a second step that gained 5.0 to 6.2 ps:

.. code-block:: text

   lane clock arrivals before the trim: 411.2 408.2 413.9 409.5 405.2 412.7 398.8 404.5
   lane 0: clkbuf_2_1__f__024263_ BUFx12f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 411.2 -> 409.7 ps
   lane 0: clkbuf_2_0__f__024263_ BUFx12f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 409.7 -> 414.7 ps

With the change those first steps are refused. Lane 0 takes no step. Lanes 1 and 3 take one step that makes
them less than 0.05 ps later, after which no remaining step makes them later. Lanes 6 and 7 are each spared
a step that made them 0.3 ps earlier, and end 0.3 ps later. The lanes leave the trim 7.3 ps apart instead of
4.7 ps, so the change does not fix the trim on its own. The trim takes one step at a time, and the base's
lanes 0, 1 and 3 reach the latest lane only through a step that first makes them earlier.

With BUFx3 and BUFx2 below BUFx4 on the trim's ladder (the tree builder's list unchanged), the unchanged
trim kept three BUFx3 steps, two of which made their lane earlier, and lane 6 ended 0.8 ps earlier than on
the flow's ladder. With the change, the four steps of a single buffer to BUFx3 all left their lane no later
and were refused, for example ``clkbuf_2_0__f__024262_`` of lane 6 from 409.0 to 408.3 ps. That run equals
the change on the flow's ladder, instance for instance. No step to BUFx2 was kept in either run.

.. list-table:: Lanes' mean PHY clock arrival after the trim, tree stage estimate at SS (ps)
   :header-rows: 1

   * - Lane
     - Before the trim
     - Flow's ladder
     - Flow's ladder, changed trim
     - With BUFx3 and BUFx2
     - With BUFx3 and BUFx2, changed trim
   * - 0
     - 411.2
     - 414.7
     - 411.2
     - 414.7
     - 411.2
   * - 1
     - 408.2
     - 412.6
     - 408.2
     - 412.6
     - 408.2
   * - 2
     - 413.9
     - 413.9
     - 413.9
     - 413.9
     - 413.9
   * - 3
     - 409.5
     - 413.9
     - 409.5
     - 413.9
     - 409.5
   * - 4
     - 405.2
     - 412.7
     - 412.7
     - 412.7
     - 412.7
   * - 5
     - 412.7
     - 412.7
     - 412.7
     - 412.7
     - 412.7
   * - 6
     - 398.8
     - 410.5
     - 410.8
     - 409.7
     - 410.8
   * - 7
     - 404.5
     - 415.2
     - 415.5
     - 415.1
     - 415.5
   * - Spread
     - 15.1
     - 4.7
     - 7.3
     - 5.4
     - 7.3
   * - Steps kept, of them earlier
     -
     - 16, 5
     - 10, 0
     - 19, 7
     - 10, 0

Repair behind the tree then takes another course. At the end of the tree stage, on the flow's ladder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded trim
     - Changed trim
   * - Instances
     - 100,110
     - 100,933
   * - Hold buffers inserted
     - 3,564
     - 4,118
   * - Cell area
     - 30,312 um2
     - 30,403 um2
   * - Worst setup and hold slack (placement estimate)
     - +15.34, +9.56 ps
     - +18.41, +9.32 ps

The changed trim was not routed, and the lanes were read only by the tree stage's placement estimate, not
by ``make clock-report``.

The flow keeps the recorded trim. The change alone leaves the lanes further apart, and it would move the
whole layout from the tree onwards. A trim that weighs a pair of steps together (the first making the lane
earlier, the second later) would be needed, and was not written. The routed base meets the lanes' 10 ps
at every corner with the recorded trim (7.2, 5.3 and 5.3 ps above).

Not covered
-----------

* The skew at SS (38.3 ps) still misses 30 ps and stays in ``signoff/pending``. A finer balance would need
  delays smaller than a buffer, or the leaves' own sizes stepped as the lane trim does.
* The balance judges by the placement estimate, which differs from the routed arrivals by region.
* The lane trim keeps a step down the ladder that does not pass the latest lane, even when the step makes
  the lane earlier. The base takes 5 such steps of 16, and the trial with BUFx3 and BUFx2 on the ladder
  takes 7 of 19 (Lane trim steps that leave a lane earlier, above). An earlier version of this note said
  that the base took none; it had only compared each lane's arrival before and after the whole trim.
