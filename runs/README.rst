Runs
====

Each row is one run of the flow, with the stage that it reached. Slack is at the slow corner (SS, 0.63 V,
100 C) against ``clk_main`` at 677.6 ps, in ps. Area is the cell area in um2, macros included. A dash marks
a figure that the stage does not give yet. Each run has a record of its own beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `First synthesis <synth_first.rst>`_
     - synthesis
     - +31 (estimate), -99 (ideal wires, no repair)
     - 0 (estimate), -7106
     - -6 (ideal clocks)
     - \-
     - \-
     - 26,909
   * - `First placement <synth_first.rst#placement>`_
     - placement, scan stitched
     - +23 (estimate after repair)
     - 0
     - \-
     - 0.099 (placer density)
     - \-
     - 30,095
   * - `First route <route_first.rst>`_
     - routed, filled, GDS
     - +37.5 (extracted), +42.9 (sign-off)
     - 0
     - +5.7 at FF (extracted and sign-off)
     - 0 (global route)
     - 0
     - 31,209
   * - `Routing layers <route_layers.rst>`_
     - routed, filled, GDS (signals on M2 to M7)
     - +39.1 (extracted)
     - 0
     - +9.1 at FF (extracted)
     - 0 (global route)
     - 0
     - 31,165
   * - `First whole sign-off <signoff_first.rst>`_
     - whole sign-off: FAIL (crossings, drc, record)
     - +44.1 (sign-off)
     - 0
     - +9.0 at FF
     - 0
     - 300 M4.S.2 (deck)
     - 31,165
   * - `Whole sign-off, pass <signoff_pass.rst>`_
     - whole sign-off: PASS
     - +44.0 (sign-off)
     - 0
     - +7.8 at FF
     - 0
     - 0
     - 30,701
   * - `Own targets, scan enable tree, lane trim <freeze_targets.rst>`_
     - routed, filled, GDS; own target checks pass
     - +53.7 (extracted)
     - 0
     - +8.75 at FF (extracted)
     - 0 (global route)
     - 0
     - 31,112
   * - `Whole sign-off, frozen base <signoff_freeze.rst>`_
     - whole sign-off: PASS
     - +58.6 (sign-off)
     - 0
     - +7.9 at FF
     - 0
     - 0
     - 30,844
   * - `make signoff, clean checkout <make_signoff.rst>`_
     - base PASS, own checks pass; late change FAIL (record row missing)
     - +58.6 base, +53.9 change (sign-off)
     - 0
     - +7.9 base, +4.7 change at FF
     - 0
     - 0
     - 30,844 base
   * - `Closure at 464.4 x 92.88 um <closure.rst>`_
     - whole sign-off of the base: PASS
     - +62.4 (sign-off)
     - 0
     - +9.6 at FF
     - 0 (global route)
     - 0
     - 30,846
   * - `Mutants of the FIFO and the arbiter <mutants.rst>`_
     - bench and mutant checks: 29 of 30 mutants caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Late change on the 464.4 um base <closure.rst#late-change>`_
     - whole sign-off of the late change: PASS
     - +42.4 (sign-off)
     - 0
     - +9.6 at FF
     - 0
     - 0
     - 30,854
   * - `Release 1.0, make signoff from a clean checkout <release.rst>`_
     - whole sign-off of both revisions with the release bars: PASS; own checks pass
     - +62.4 base, +42.4 change (sign-off)
     - 0
     - +9.6 at FF, both
     - 0
     - 0
     - 30,846 base
   * - `Power recovery: SRAM clock gates, register gating <power_recovery.rst>`_
     - recorded whole sign-off of both revisions: PASS, 123.1 and 123.2 mW; own clock skew and FF lane
       targets missed
     - +39.9 base, +19.5 change (sign-off)
     - 0
     - +9.6 at FF, both
     - 0 (global route)
     - 0
     - 30,288 base
   * - `Release 1.1, make signoff from a clean checkout <release_1_1.rst>`_
     - whole sign-off of both revisions with the release bars: PASS, 123.1 and 123.2 mW; own checks pass,
       the clock skew and the lanes at FF open as listed
     - +39.9 base, +19.5 change (sign-off)
     - 0
     - +9.6 at FF, both
     - 0 (global route)
     - 0
     - 30,288 base
   * - `Clock balance after release 1.1 <clock_balance.rst>`_
     - recorded whole sign-off of the base: PASS, 123.2 mW; late change: frozen, equivalence and slack
       checks; clock skew 38.3 ps at SS, lanes met
     - +27.0 base (sign-off)
     - 0
     - +9.5 at FF
     - 0 (global route)
     - 0
     - 30,296 base
   * - `Testbench at the speed grades' clock periods <bench_periods.rst>`_
     - both benches at ``clk_main`` 0.6776, 0.6429 and 0.6207 ns, ``clk_fabric`` 1.25 ns: 72 of 72 runs
       pass; function checks: 29 of 30 and 20 of 20 mutants caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Release 1.2, make signoff from a clean checkout <release_1_2.rst>`_
     - whole sign-off of both revisions with the release bars: PASS, 123.3 mW each; own checks pass, the
       clock skew at SS open as listed
     - +27.0 base, +27.0 change (sign-off)
     - 0
     - +9.5 at FF, both
     - 0 (global route)
     - 0
     - 30,296 base
   * - `112 Gb/s grade, closure at 642.8 ps <grade_112g.rst>`_
     - the base laid out again at 642.8 ps as a drop-in: recorded whole sign-off of the grade's base and
       late change: PASS at 127.8 mW each; lanes met, clock skew at SS and TT open as listed; views pass
       the hand-off check against the released ones. Slack in this row is against 642.8 ps
     - +48.2 base, +35.0 change (sign-off)
     - 0
     - +9.2 at FF (sign-off)
     - 0 (global route)
     - 0
     - 30,604 base
   * - `RTL repair: resets, fit, loss of sync, declaration <fault_repair.rst>`_
     - four RTL faults mended, each with a test that failed before; both grades laid out again by the same
       flow (the grade with an RVT root buffer), the late change made again on each; recorded whole runs
       of all four configurations: PASS; own checks of make signoff pass from a clean checkout; more clock
       targets open as listed. Slack in this row is the released grade's, against 677.6 ps
     - +48.8 base, +47.6 change (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0 (global route)
     - 0
     - 30,683 base
   * - `Clock targets on the repaired RTL <clock_targets.rst>`_
     - clock tree stage's balance by buffer sizes and lane trim with even branches; both grades laid out
       again, the late change made again on each; lanes within 10 ps at every corner in both grades,
       released skew within release 1.2's figures, skew at SS open as listed; recorded whole runs of all
       four configurations: PASS. Slack in this row is the released grade's, against 677.6 ps
     - +43.0 base, +43.0 change (sign-off)
     - 0
     - +9.1 at FF (sign-off)
     - 0 (global route)
     - 0
     - 30,697 base
   * - `The fit's count of mask bits <mask_count.rst>`_
     - testbench only: a fit of all lanes under masks of 31 and 32 bits at the edges of the fit's
       logarithm steps, in ``fit_bus``; a fault of the sum of mask bits that passed every test now fails
       it; function checks: 29 of 30 and 20 of 20 mutants caught; layouts unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
