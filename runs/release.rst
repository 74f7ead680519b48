Release 1.0: make signoff from a clean checkout
===============================================

This run signs off both revisions for release 1.0. It is one ``make signoff`` on a fresh clone of commit
``4337b0f``, with an empty build folder and an empty home, at 4 threads, and with the release bars::

    git clone main kz_release && cd kz_release && ln -s EMPTY_FOLDER build
    env -i PATH="$PATH" HOME=$(mktemp -d) make signoff THREADS=4 SIGNOFF_FLAGS=--release

It built the netlist, the base layout, the late change and both revisions' views from the committed
files, and ran every step of the whole sign-off in 174 minutes. No ``--record`` was given: the record
checks compared the figures with the rows committed from the recorded runs of ``runs/closure.rst``.

The same command on commit ``6741286``, on an earlier machine of the same kind, had passed every step in
122 minutes with the same figures. Commit ``4337b0f`` adds only the check of the timing views' order by
corner to ``make handoff-check`` (``runs/handoff.rst``, Views by corner), and was signed off again so that
the released commit is the one that ran. The machine had been replaced between the two runs, and every
figure below came out the same on both.

Steps
-----

.. code-block:: text

   signoff signoff-base: passed in 4577 s
   signoff check-floorplan: passed in 16 s
   signoff check-targets: passed in 595 s
   signoff check-targets-fail: passed in 266 s
   signoff final-checks-fail: passed in 54 s
   signoff scan-flush: passed in 13 s
   signoff reset-x: passed in 2 s
   signoff equiv-final: passed in 30 s
   signoff eco-grid: passed in 55 s
   signoff signoff-eco: passed in 4482 s
   signoff handoff-check: passed in 344 s
   11 passed, 0 failed

Both whole runs passed with the release bars, so nothing is open and ``signoff/pending`` lists nothing::

    SIGNOFF PASS kazbek_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kazbek_ed_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (17 of 17 figures of the base and 18 of 18 of the late change within 2%
of the committed rows). The slack,
area, cell and IR figures came out as in the recorded runs, and power within 0.01 mW, so the layout
repeats from the committed files at a fixed thread count. The bench and mutant checks here include the
latency checks of ``runs/mutants.rst``, which the recorded runs did not.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack, ``func`` at SS
     - +62.4 ps
     - +42.4 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +9.6, +9.6 ps
     - +9.6, +9.6 ps
   * - Static IR drop, power on the workload (estimates)
     - 2.73%, 233.2 mW
     - 2.73%, 233.2 mW
   * - Cells in the routed layout, cell area
     - 99,078, 16,009 um2
     - 99,141, 16,017 um2
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Late change: added, removed, moved, resized, nets rerouted
     - \-
     - 71, 8, 0, 0, 243

Own checks in the same run: utilisation 59.7% (netlist), 60.8% (placed), 67.8% (routed, printed only);
``clk_main`` insertion at most 342.0 ps and skew 22.3 ps at SS, lanes within 5.2 ps, port registers within
12.3 ps of the mean, in both modes over all 21,245 registers; every target check and every final check
failed on its faulty copy; 19 chains flushed; the routed netlist was proved equal to the RTL; the late
change's supply wiring equalled the base's; both revisions' views read back, got faster from SS to TT to FF on all 388 arcs (and failed with the SS
view given as the FF one), and the PHY black box abutted both.

Worst paths
-----------

Base:

.. code-block:: text

   Mode   Corner  Check  Slack (ps)  Kind                  Start point -> end point
   func   SS      setup  62.4        register to register  g_lane[5]...u_counters.eye_errors[1] -> eye_errors[46]
   func   SS      setup  62.9        register to register  g_lane[2]...u_counters.eye_error_step[0] -> eye_errors[47]
   func   SS      setup  63.0        register to register  g_lane[4]...u_accumulator.old_count[0] -> sum_count[45]
   func   SS      setup  63.6        register to register  g_lane[0]...u_accumulator.final_sum[0] -> sum_count[41]
   func   SS      setup  63.9        register to register  g_lane[1]...u_popcount.group_count[10] -> count[6]
   func   FF      hold   9.6         register to register  u_outbound_fifo.g_entry[14].entry[20] -> g_entry[15].entry[24]
   func   FF      hold   10.0        register to register  g_lane[0]...u_stop.g_entry[3].entry[62] -> u_sequencer.phase_origin[0]
   func   FF      hold   10.2        register to register  g_lane[5]...u_accumulator.sum_count[28] -> sum_count[26]
   func   FF      hold   10.3        register to register  u_packet_parser.timestamp_snapshot[23] -> fit_finished
   func   FF      hold   10.3        register to register  u_outbound_fifo.g_entry[5].entry[39] -> g_entry[4].entry[49]
   shift  FF      hold   (the same five paths and slacks)

Late change:

.. code-block:: text

   Mode   Corner  Check  Slack (ps)  Kind                  Start point -> end point
   func   SS      setup  42.4        register to register  u_fit_engine.response_data[0] -> stage_admitted[1]
   func   SS      setup  57.9        register to register  g_lane[7]...u_accumulator.final_sum[0] -> sum_flag
   func   SS      setup  62.4        register to register  g_lane[5]...u_counters.eye_errors[1] -> eye_errors[46]
   func   SS      setup  62.9        register to register  g_lane[4]...u_accumulator.old_count[0] -> sum_count[45]
   func   SS      setup  62.9        register to register  g_lane[2]...u_counters.eye_error_step[0] -> eye_errors[47]
   func   FF      hold   (the base's five paths and slacks, 9.6 to 10.3 ps)
   shift  FF      hold   (the same)

Setup is limited in the base by the 47-bit error counters and the 48-bit bin adders, and in the late
change by its new admission gate in the fit engine; the next steps would be useful skew on those
endpoints, a faster adder map, and larger admission gates in the change's script. Hold sits at the flow's
10 ps repair margin in both, on short register-to-register paths.

Not checked
-----------

The same notes as in the recorded runs stand: the figures through the SRAMs, the power and the IR drop
rest on typical-only macro views and are estimates; ASAP7 has no antenna rules and no LVS deck beyond the
metal trace; the DRC deck ran on a fifth of the die's windows; the RTL comparison leaves a dozen compare
points to random cycles; and the arbiter's round-robin order (mutant 31) is not seen at the ports.
