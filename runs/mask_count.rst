The fit's count of mask bits
============================

A one-line fault in the fit engine passed every test of CI: the sum of the mask's nine byte counts in the
``FIT_POPCOUNT`` step of ``rtl/kazbek_fit_engine.sv`` took byte 3's count in place of byte 2's. The
contours read at the ports of ``kazbek_ed`` would then follow a wrong number of compared bits. The
testbench gains the check that was missing; the RTL is unchanged.

Why no test saw it
------------------

The compared bits of a bin are N = passes x repeats x dwell x popcount(mask), and a bin's Q-table index is
L4(N) - L4(e), with L4 in quarter steps of a power of two ("Kazbek-ED interface", Fit). A count that takes
one byte's bits in place of another's changes N only when the two bytes hold different numbers of bits,
and changes a contour only when L4(N) moves to another step.

In the bench before this change every fit ran under the full mask, whose bytes all hold 8 bits. A probe,
a copy of the model outside the repository that printed the mask of every lane at its fit (not
committed), counted 100 lane fits in the twelve runs at seed 1 (``workload`` 8, ``memory_start`` 4,
``bad_requests`` 2, ``fit_bus`` 78, ``dead_lane`` 8), all with mask ``ff...ff``. ``bad_requests`` writes
random masks in its lane configuration rounds, but writes the full mask back before its sweep and fit;
``hunt`` and ``long_count`` run partial masks but no fit.

The check
---------

``fit_under_stepped_masks`` (``tb/kazbek_ed_tests.svh``) stands at the end of ``fit_bus``, after the
fabric-reset trials, so that the earlier random draws of that run stay as they were. It gives each lane
one of four masks and runs a sweep set of one pass, one repeat and a dwell of 4 over the grid of the
run's other sweeps, then a fit of all eight lanes, and reads the contours, which must equal the model's.

.. list-table::
   :header-rows: 1

   * - Shape (lanes)
     - Bits in bytes 0 to 7
     - High byte
     - Bits
     - N, L4(N)
     - Leaves its step when the sum takes
   * - 0 (lanes 0, 4)
     - 0, 1, 2, ... 7
     - 3
     - 31
     - 124, 27 (highest count of its step)
     - a higher byte's count in place of a lower one's
   * - 1 (lanes 1, 5)
     - 7, 6, 5, ... 0
     - 4
     - 32
     - 128, 28 (lowest count of its step)
     - a higher byte's count in place of a lower one's
   * - 2 (lanes 2, 6)
     - 0, 1, 2, ... 7
     - 4
     - 32
     - 128, 28 (lowest)
     - a lower byte's count in place of a higher one's
   * - 3 (lanes 3, 7)
     - 7, 6, 5, ... 0
     - 3
     - 31
     - 124, 27 (highest)
     - a lower byte's count in place of a higher one's

The eight low bytes of each shape hold different counts, so a count that takes one low byte's bits in
place of another's differs from the mask's in every shape, and for each such pair two of the shapes (one
of 31 bits, one of 32) leave their step. The fault above, byte 3 in place of byte 2, gives 32 bits under
shape 0 and 31 under shape 1, so lanes 0, 1, 4 and 5 read other contours. A swap that involves the high
byte is caught only where the two counts differ across the step's edge.

So that the check cannot pass by having no contour to compare, the bench asks the model for each lane's
contours with one bit more in a 31-bit mask or one bit fewer in a 32-bit one. The lane fails unless it has
at least 16 valid contour words and at least one of them changes. On the unmodified RTL the lanes have
62, 74, 76, 72, 74, 60, 66 and 68 valid words, of which 62, 74, 76, 72, 74, 59, 66 and 68 change, the same
at seeds 1 to 5.

Runs
----

The fault was applied to a copy of ``rtl/`` outside the repository, with a copy of ``design.json`` that
points at it, as for the earlier mutants (``runs/mutants.rst``, Demonstration on patched copies)::

    cp -r rtl $B/rtl_m
    sed -i "372s/7'(mask_groups\[2\])\$/7'(mask_groups[3])/" $B/rtl_m/kazbek_fit_engine.sv
    make bench DESIGN=$B/design_m.json BUILD=$B/build_m THREADS=4

.. list-table::
   :header-rows: 1

   * - Sources and bench
     - Result
   * - Faulty RTL, bench before the check
     - 12 of 12 runs pass in the simulator
   * - Faulty RTL, bench with the check
     - ``fit_bus`` fails in the simulator and in a Verilator build made from the sign-off's own bench
       command with the faulty file in its place; the other 11 runs pass
   * - Unmodified RTL, bench with the check
     - 12 of 12 pass in the simulator at seed 1, and ``fit_bus`` at seeds 2 to 5; the 112 Gb/s grade's
       bench 12 of 12; ``make bench-periods`` 72 of 72 runs (both revisions, three ``clk_main``
       periods); the late change's bench 12 of 12
   * - Bench with the check, high byte of every shape set to 5 bits (33 bits, no step edge)
     - ``fit_bus`` fails on its guard for every lane: "holds 33 bits, not 31 or 32", and "0 of them moved
       by a bit more"

The faulty RTL's first failures, the same in both simulators::

    BENCH FAIL at 192805.301 ns, main cycle 284542: answer 3097 beat 7: expected 8800000000000ebe (care ffffffffffffffff), got 8800000000001266
    BENCH FAIL at 192806.551 ns, main cycle 284544: answer 3097 beat 8: expected 88000000fffff775 (care ffffffffffffffff), got 88000000fffffa00

The bench stops after 8 failures, all in lane 0's contour answer.

Sign-off
--------

``make signoff-function`` (``--only lock,design,bench,mutants,coverage -j 6``) on the bench with the
check::

    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      5 of 5 items passed, 523 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Coverage stays at 98.0% of lines and 95.0% of branches, and the survivor is mutant 31 as before. The
sign-off's draw holds no mutant of the sum of mask bits, so these figures do not show the new check.
Verilator runs ``fit_bus`` in 5.2 s and the twelve runs in 14 s one after the other, beside the layout runs of both grades.

The sign-off's gate-level runs (``--only gatesim -j 3``, the four configurations side by side on layouts
rebuilt from this commit's sources), every run on the synthesized and the final netlist from three random
starts and from all ones::

    kazbek_ed            PASS  gatesim      24 of 24 items passed, 1631 s
    kazbek_ed_eco        PASS  gatesim      24 of 24 items passed, 1822 s
    kazbek_ed_112g       PASS  gatesim      24 of 24 items passed, 1641 s
    kazbek_ed_112g_eco   PASS  gatesim      24 of 24 items passed, 1752 s

The layouts of both grades rebuilt for these runs draw the README's pictures byte for byte equal to the
committed ones (``make readme-picture``, ``make GRADE=112 readme-picture``).

``make ci`` passed through ``.ci/run`` on a fresh clone of commit ``fa8cd5b`` in 25 minutes, with an empty
home: 13 of 13 steps of the released grade (``signoff-function`` in 479 s) and 6 of 6 of the 112 Gb/s
grade.

Not covered
-----------

* The check fits under four mask shapes at one sweep timing. A count that swaps the high byte with a low
  byte of the same number of bits, or that changes by a multiple that keeps L4(N) in its step, is not
  seen.
* The layouts are unchanged: the RTL, constraints and flow are as in the layouts of the clock targets
  (``runs/clock_targets.rst``), and the whole sign-off runs recorded there were not made again.
