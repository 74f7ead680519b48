RTL repair: resets, fit, loss of sync and the late change's declaration
=======================================================================

Four faults of the RTL were found by directed tests at the ports of ``kazbek_ed``. They are mended in one
change of the RTL and of the late change's patch, each with a test of the project's testbench that failed
before the mend and passes after it. The repaired RTL is laid out again by the unchanged flow for both
speed grades, and the late change is made again on each new base. Figures are at SS against the grade's
``clk_main`` period (677.6 ps released, 642.8 ps for the 112 Gb/s grade) unless named. "Flow" is the layout
flow's final checks on the extracted routed database.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test (run), before and after
   * - A second reset while a link reset is ending lets ``s_axis_tready`` rise for one or two fabric
       cycles about 6 ``clk_main`` cycles after the later ``rst_main_n`` rise, and the request taken then
       is never answered
     - ``kazbek_reset_control``: the fabric side kept ``main_entered`` from an earlier link reset while
       ``fabric_stop_next`` stayed high, so the handshake counted as done before the new main link reset,
       which follows the pin through the 16-cycle delay line, had crossed
     - The fabric side clears ``main_entered`` while it sees either pin low. The main side does not end a
       link reset while a main reset is still in its delay line, so no gap between two link resets can
       pass for the end of the later one
     - ``reset_min``: a minimum-length main reset swept from 12 ``clk_main`` cycles before to 36 after
       the end of a fabric reset and of another main reset, with a READ waiting. Before: 15 and 16 of 49
       offsets failed (early ``tready``, READ unanswered). After: none
   * - A fabric reset just after ``START_FIT`` leaves fit active set until a main reset, and every later
       sweep, fit or table load gets the busy error
     - ``kazbek_packet_parser``: in the first cycle of the link reset the parser could still accept a
       command, which set ``fit_hold`` (main reset) while the link reset cleared ``fit_start``
     - Nothing is issued on the lane bus in a cycle of link reset, so every register that a command
       sets at its acceptance (fit hold, sweep hold and copy, timestamp snapshot, broadcast) follows one
       acceptance
     - ``fit_bus``: ``rst_fabric_n`` falls 0 to 16 sixteenths of a fabric cycle after the edge that
       takes ``START_FIT``. Before: fit active stuck at 6 of 17 offsets (seed 1; 9 and 7 with seeds 2 and
       3). After: each fit lost or whole, none stuck
   * - A lane with fewer than 9 mask bits never leaves ``LOCKED`` after its pattern slips, and counts
       about half of its masked bits as errors every word
     - ``kazbek_sync_monitor``: a bad word was 9 or more masked errors in one word, whatever the mask
     - Errors are summed over blocks of at least 72 masked bits, and the word at which a block reaches 9
       is bad. A full mask gives one-word blocks, the rule as before
     - ``hunt``: PRBS31 slips under masks of 4 to 72 bits, twice with the sizes moved by four lanes.
       Before: the lanes under 8 and 4 bits stayed ``LOCKED`` for the 256 words checked. After: every
       lane leaves within its bound, at words 1 to 6 of the slip
   * - The late change's RTL reads ``old_flag`` above its declaration, which IEEE 1800 does not allow
     - The overflow patch added the read to the pipeline-stage ``always_ff``
     - The patch declares ``old_flag`` with the stage registers
     - The late change's bench first compiles the patched sources with Yosys' ``read_slang``. Before:
       "identifier 'old_flag' used before its declaration". After: passes

The rule of the third fault and its bound are in "Kazbek-ED interface", Seed, lock and loss of sync. Two
checks needed changes of their own on the repaired RTL. The fit test judged fit done from the read at which
fit active first read clear, which the interface allows to precede fit done by a cycle: at 0.6207 ns
(``make bench-periods``) it failed at offset 1 on both revisions and now reads ``GLOBAL_STATE`` again after
the contours. The parser's gating proof (``make equiv-gating``) compares the gated parser with its RTL
before the gating, which now gets the same link-reset repair, so the proof still shows the gating alone.

The sign-off's mutant check drew a new mutant in the block sums: the reset term of lane 7's block registers
inverted, which gives back the one-word rule. Lane 7 had a full mask in the first slip test, so it survived;
the second slip, with the sizes moved, catches it. The check then caught 29 of 30 mutants and 20 of 20 in
control logic, mutant 31 (``runs/mutants.rst``) the one survivor as before; coverage 3 of 3 items. In
the 112 Gb/s grade's runs of release 1.2 a lane's ``mask_high`` bit 7 stuck at 1 had survived at 642.8 ps,
since the lane configuration test wrote random masks; it now first writes every mask bit of every lane both
ways and reads it back, and a copy of the lane stop with that fault fails the ``bad_requests`` run at
0.6428 ns. The grade's mutant check, with the test and without it, catches 29 of 30.

Layout
------

The flow is unchanged for the released grade. ``make layouts`` built both grades' bases from the repaired
RTL, and ``make eco`` the late change on each (four minutes a layout on 4 threads).

.. list-table:: Flow final checks (ps)
   :header-rows: 1

   * - Configuration
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
   * - Released base
     - +19.9
     - +42.1
     - +9.0
     - +8.5
   * - Released late change
     - \-
     - +42.1
     - \-
     - +8.5
   * - 112 Gb/s base
     - +35.3
     - +41.0
     - +9.7
     - +9.3
   * - 112 Gb/s late change
     - +27.5
     - +29.3
     - \-
     - +9.3

"Before" is the same flow on the unrepaired RTL (commit ``17bb17d``), rebuilt on this machine; the grade's
figures equal those of its record (``runs/grade_112g.rst``). The released grade's synthesized netlist has
80,414 cells (80,406 before), and ``clk_main`` clocks 21,333 registers (21,245 before), 88 more in the lanes'
lock checks.

The late change removes other cells of the new bases, so both ``[frozen] except`` lists were regenerated
(six gates on the released grade, six gates and two hold buffers on the grade); ``make eco`` stopped on the
stale lists first, as it must. Its new registers hang on other clock nets of the new trees. On the grade,
lane 5's register hung on a net of the tree's fifth level, 80 ps early, and its scan hop missed hold by
35.1 ps at FF; the hops of lanes 3 and 2 kept -2.4 and +5.0 ps. Since a neighbour moves the new register
and with it the net the router hangs it on, neighbours were found by trial changes on the routed base, each
on the leaf where the register then lands (lanes 0, 2, 3 and 5 of the grade, lane 6 of the released
grade). Every hop into and out of a new register then keeps 14.5 ps or more of hold at FF, and each late
change's worst hold is its base's.

Clock targets and the grade's hand-off
--------------------------------------

The new trees miss more of the plan's clock targets (``make clock-report``, both modes):

.. list-table:: ``clk_main`` at SS / TT / FF (ps)
   :header-rows: 1

   * - Target
     - Released, before
     - Released, after
     - 112 Gb/s, before
     - 112 Gb/s, after
   * - Skew, at most 30
     - 38.3 / 30.0 / 26.0
     - 41.6 / 34.5 / 31.0
     - 41.8 / 31.1 / 29.4
     - 35.6 / 25.2 / 22.0
   * - Lanes' PHY register means, within 10
     - 7.2 / 5.3 / 5.3
     - 12.3 / 10.5 / 9.2
     - 9.2 / 4.4 / 9.6
     - 8.9 / 7.2 / 10.2
   * - Insertion at SS, at most 400
     - 375.7
     - 344.4
     - 371.8
     - 340.9

The misses are listed as open in ``signoff/pending`` with their causes. Two trials did not help: the
grade's lane delay step on the released grade gave 40.8 / 34.1 / 30.4 ps of skew and 11.1 ps of lane spread
at SS, with lane 3 overshooting, and a leaf-trim margin of 4 or 1 ps in place of 8 on the grade moved the
skew to 36.1 and 36.2 ps, since the trim stops at the slew aim.

With the released root buffer the grade's hand-off check failed at SS (``make GRADE=112 handoff-grade``):
the mean ``clk_main`` arrival that the delivered constraints count from came 5.9 ps (all registers) and
8.1 ps (PHY registers) before the released grade's, against 5 ps, while TT and FF lay within 2.7 ps. The
grade's tree is the more even one, and its late leaves come earlier at SS. A last clock step of the grade
(``flow/g112/root_delay.tcl``) gives the root buffer another cell. Trials on the grade's base (mean
shift at SS / TT / FF, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Root cell
     - Shift (ps)
     - Outcome
   * - ``BUFx16f`` LVT
     - -4.2 / -3.3 / -2.7
     - earlier, since a smaller root loads the clock port less
   * - ``BUFx12f`` LVT
     - -6.6 / -5.5 / -4.9
     - earlier still
   * - ``BUFx24`` RVT
     - +9.2 / +5.4 / +3.1
     - FF mean 5.1 ps after the released grade's
   * - ``BUFx16f`` RVT
     - +3.9 / +1.4 / -0.1
     - taken

With ``BUFx16f`` RVT the check passes 18 of 18 on both revisions: all registers -1.8 / +0.2 / +1.9 ps and
PHY registers -3.7 / -1.1 / +1.1 ps against the released grade. The lanes' spread at FF rose from 9.5 to
10.2 ps with it and is listed as open. Moving the released grade instead does not serve: a ``BUFx16f`` LVT
root there moved its means by -5.8 / -4.8 / -3.8 ps, which breaks the check at FF.

Sign-off
--------

The four configurations were signed off on the repaired RTL's layouts by whole runs with ``--record``
(``make signoff-base`` and ``make signoff-eco`` with ``SIGNOFF_FLAGS=--record``, 4 or 5 jobs, on the working
build of commit ``7a1e22b``, whose layouts a clean checkout rebuilt byte for byte), which renewed their rows
in ``runs/signoff.csv``::

    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_112g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_112g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Whole runs (SS unless named; power and IR drop are estimates)
   :header-rows: 1

   * - Figure
     - Released base
     - Released late change
     - 112 Gb/s base
     - 112 Gb/s late change
   * - Setup slack, ``func``
     - +48.8 ps (lane 4's eye bit counter)
     - +47.6 ps (lane 3's bin add)
     - +44.4 ps (lane 2's bin add)
     - +38.7 ps (lane 2's bin add)
   * - Hold slack at FF; at SS
     - +7.8; +22.6 ps
     - +7.8; +22.6 ps
     - +9.2; +25.2 ps
     - +9.2; +25.2 ps
   * - Power on the workload
     - 125.6 mW
     - 125.6 mW
     - 127.4 mW
     - 127.5 mW
   * - IR drop, worst rail
     - 1.82%
     - 1.82%
     - 1.65%
     - 1.65%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Late change
     - \-
     - 68 cells added, 6 removed, frozen items unchanged
     - \-
     - 71 cells added, 8 removed, frozen items unchanged

On the grade's layouts, ``make GRADE=112 path-classes`` reads each path class of the plan by sign-off and
by the flow: the fit divider keeps +61.4 ps (+59.5 by the flow), the link error counters +60.1, the bin add
+44.4 (+38.7 on the late change), the admission test +61.8 (+40.7 on the late change) and the carry into
``sum_flag`` +61.0 (+56.8 by the flow) on the late change.

Before the first of these, a whole run of the released base (``make signoff-base``, 5 jobs, 60 minutes)
passed every check but the record, whose setup figure had moved with the new layout (+48.8 ps against the
recorded +27.0)::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.048756, recorded as 0.027003 (within 0.0136)

``make signoff`` on a fresh clone of ``7a1e22b`` with an empty build folder and an empty home (``env -i
PATH="$PATH" HOME=$(mktemp -d) make signoff THREADS=4 SIGNOFF_FLAGS="--release --record"``) built every
layout byte for byte as in the working build and passed every own check of both grades, the grade's
hand-off check included, in 30 minutes. Its four whole runs stopped at once, since the sign-off command
takes no record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

.. code-block:: text

   106 | signoff check-floorplan: passed in 18 s
   106 | signoff check-targets: passed in 521 s
   106 | signoff check-targets-fail: passed in 204 s
   106 | signoff final-checks-fail: passed in 50 s
   106 | signoff scan-flush: passed in 11 s
   106 | signoff reset-x: passed in 3 s
   106 | signoff snapshot-reset: passed in 2 s
   106 | signoff bench-periods: passed in 115 s
   106 | signoff bench-periods-fail: passed in 2 s
   106 | signoff equiv-final: passed in 28 s
   106 | signoff equiv-gating: passed in 37 s
   106 | signoff equiv-gating-fail: passed in 9 s
   106 | signoff fill-trace: passed in 9 s
   106 | signoff fill-trace-fail: passed in 3 s
   106 | signoff eco-grid: passed in 47 s
   106 | signoff handoff-check: passed in 487 s
   112 | signoff check-floorplan: passed in 17 s
   112 | signoff check-targets: passed in 526 s
   112 | signoff scan-flush: passed in 12 s
   112 | signoff reset-x: passed in 2 s
   112 | signoff equiv-final: passed in 22 s
   112 | signoff eco-grid: passed in 46 s
   112 | signoff handoff-check: passed in 456 s
   signoff handoff-grade: passed in 8 s

Release 1.3, the same ``make signoff`` with ``SIGNOFF_FLAGS=--release`` against the recorded rows, has not
been run. ``make ci`` passed through ``.ci/run`` on another fresh clone of ``7a1e22b`` in 29 minutes (13 of
13 steps of the released grade, 6 of 6 of the grade), and on one of ``09064ac``, which adds the mask check
to the testbench, in 26 minutes.

The first record run of the grade's base was killed by the kernel for lack of memory 9 minutes in, when
two whole runs, CI and the clean checkout's hand-off checks ran side by side and the machine reached 46 of
47 GB; each whole run's own process held 8 to 11 GB. It was run again alone beside one other whole run.

Not covered
-----------

* The bench builds the block at 8 lanes only; the new tests were run at 5 lanes only in throwaway copies
  of the bench (reset overlap), not in the project's runs.
* The slip test finds the word at which a lane left ``LOCKED`` from its link errors, and accepts any block
  phase, so the worst case of the bound (2 ceil(72/m) - 1 words) is not exercised; real slips left at
  words 1 to 6.
* Under a partial mask the slipped words ahead of the bad word are compared, up to 2 ceil(72/m) - 2 words:
  fewer than 9 link errors a block, but up to about 72 eye errors, which can land in bins of dwells that
  do not hold the bad word.
* Blocks hold 72 to 142 masked bits (142 for a mask of 71 bits), so at a main-slicer error ratio near
  1e-2 a partial mask loses sync up to about 200 times more often than a full one; at 1e-3 and below the
  difference is negligible.
* A mask write while ``LOCKED`` does not restart a block, and for one word the bit and error sums use
  different masks; the 16-cycle rule of a mask write covers it, and no test aims at it.
* ``sweep_hold`` is cleared by the link reset while a ``START_SWEEP`` broadcast sent just before may still
  be on its way to the lanes; the lanes' sweep status reaches the parser within about 13 cycles and a link
  reset lasts at least about 22, so nothing shows at the ports, but no test aims at that cycle.
