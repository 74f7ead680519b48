Clock targets on the repaired RTL: a balance by buffer sizes
============================================================

The layouts of the repaired RTL (``runs/fault_repair.rst``) missed the lanes' arrival target, which the
layouts of release 1.2 met, and the released grade's ``clk_main`` skew came out past release 1.2's figures.
This record finds the cause in the clock tree stage, mends it in both grades, and gives the trials and the
runs that sign the result off. The RTL and every other stage are unchanged. Figures are ``clk_main`` at SS /
TT / FF in ps; "estimate" is the tree stage's own timing on estimated wires at SS, "routed" is ``make
clock-report`` (both modes give the same figures) on the routed base layout, built with ``THREADS=4``.

The plan's targets are a skew of at most 30 ps at each corner and mode and the lanes' mean PHY register
arrivals within 10 ps. Release 1.2 (commit ``17bb17d``) reached 38.3 / 30.0 / 26.0 ps of skew and 7.2 / 5.3 /
5.3 ps of lanes on the released grade; the repaired RTL's first layouts (commit ``78894a3``) gave 41.6 / 34.5
/ 31.0 and 12.3 / 10.5 / 9.2, and the 112 Gb/s grade 35.6 / 25.2 / 22.0 and 8.9 / 7.2 / 10.2.

Cause
-----

The builder's tree on the repaired netlist is more even than on release 1.2's (37.9 ps between the
earliest and latest register by the estimate, against 58.3), but its latest subtree at the leaf buffers'
depth is an outlier: the 224 counter snapshot registers of lane 7, behind their clock gate at the east edge
of the die, which the builder feeds through a ``BUFx8``, arrive 24 ps after the median register (388.2
against 364.0 ps). That subtree sets the balance's aim (378.7 ps). The balance then had to slow the rest of
the tree by 12 to 17 ps, but a whole delay buffer adds 15 to 28 ps at SS, so the branches at depths 2 and 3
took none, and the balance went down the tree and put 16 ``BUFx2`` to ``BUFx8`` into subtrees at depths 6
and 7. The register spread rose from 37.9 to 46.8 ps by the estimate, and lane 5's PHY registers, below
one of those subtrees, came 20 ps late. The lane trim only slows early lanes, by making the buffers behind
their gates smaller; it took lanes 0, 1, 2, 4, 6 and 7 toward lane 5, and lane 3 not at all.

On release 1.2's netlist the same balance had a 25 ps gap at depth 3, where a ``BUFx8`` fits, and added
three buffers in all (``runs/clock_balance.rst``).

The mend
--------

``flow/clock_balance.tcl``:

* Before the aim is taken, a subtree of 50 or more registers that arrives 8 ps or more after the median
  register, and is fed through buffers that drive nothing else, has those buffers made a size larger,
  while each size makes it a ps or more earlier and keeps it after the median. On the released grade this
  made the ``BUFx8`` of lanes 0 and 7's counter snapshots ``BUFx12f`` (378.9 to 369.5 and 388.2 to 377.8
  ps); on the 112 Gb/s grade nothing qualified.
* A subtree a step ahead of the aim may now be slowed by its own buffer made one or more sizes smaller, a
  few ps a size, as long as the clock slew at its loads stays within 45 ps, as well as by a buffer ahead
  of it; whichever lands closest below the aim is taken. Subtrees behind clock gates are balanced too. On
  the released grade this made 19 tree buffers smaller (two of them at depth 2, ``BUFx16f`` and
  ``BUFx12f`` to ``BUFx8``) and added no buffer; on the grade 23 smaller and 4 added.

``flow/lane_clock_trim.tcl``: a trim step is kept only while the branches behind the lane's gate stay
within 8 ps of each other (``lane_branch_spread``), or no further apart than before the trim. With the new
balance, two one-buffer steps on the grade had left lane 5's branches 25 ps apart (``BUFx12f`` to ``BUFx4``
on one, to ``BUFx8`` on another), and their leaves, 400 ps against 375 by the estimate, set the grade's
skew.

Trials
------

Routed, on the base layouts:

.. list-table:: Skew and lanes, SS / TT / FF (ps)
   :header-rows: 1

   * - Tree
     - Released skew
     - Released lanes
     - 112 Gb/s skew
     - 112 Gb/s lanes
   * - Flow of release 1.2 (commit ``78894a3``)
     - 41.6 / 34.5 / 31.0
     - 12.3 / 10.5 / 9.2
     - 35.6 / 25.2 / 22.0
     - 8.9 / 7.2 / 10.2
   * - The grade's lane delay step on the released grade (``runs/fault_repair.rst``)
     - 40.8 / 34.1 / 30.4
     - 11.1 at SS
     - \-
     - \-
   * - Balance by smaller own buffers
     - 33.7 / 30.7 / 28.8
     - 6.6 / 4.5 / 6.1
     - 45.1 / 32.4 / 25.5
     - 7.7 / 4.0 / 7.5
   * - and larger feed buffers for late subtrees
     - 36.5 / 27.9 / 25.2
     - 8.2 / 5.4 / 6.7
     - the same
     - the same
   * - and the lane trim with even branches
     - 36.4 / 27.6 / 24.9
     - 8.6 / 4.5 / 4.7
     - 38.9 / 29.9 / 26.5
     - 9.9 / 5.7 / 7.5
   * - and clock-gate subtrees in the balance (taken)
     - 36.4 / 27.6 / 24.9
     - 8.6 / 4.5 / 4.7
     - 37.9 / 28.6 / 25.4
     - 9.8 / 5.3 / 7.2

The balance by smaller buffers alone gave the released grade its lowest skew at SS, but 30.7 ps at TT
and 28.8 at FF, past release 1.2's 30.0 and 26.0; the larger feed buffers take lane 7's counter snapshots
in, which were the latest registers at TT and FF (without them the spread at TT and FF was 26.8 and 24.1
ps), and move the latest at SS to the packet parser's and lane 7's other gated registers.

Judged by the estimate and not taken (register spread after all clock steps, released grade unless named):

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimate
     - Why not
   * - Flow as before
     - 46.8
     - \-
   * - Tree builder with a looser skew bound (55 ps), as its own report advises
       (``tools/logs/cts_balance.txt``)
     - 52.2 from the builder, 57.5 after the steps
     - wider
   * - Tree builder without regard to timing
     - 29.1
     - 90 ps more insertion (452 against 364 ps median), past the 400 ps limit once routed, and the
       grade's mean arrival would no longer match the released grade's
   * - The router's own tree repair after the steps, or before the balance
     - 53.3; 40.3 before the balance and 48.9 after it
     - 40 to 90 ps more insertion
   * - Every clock gate more than 12 ps after the median fed from one tree level up
     - 62.7
     - the lifted gates came up to 36 ps before the median, more than the balance took back
   * - Clock gates made smaller as a balance step
     - 42.6 (112 Gb/s grade: 38.9 against 41.7)
     - wider on the released grade
   * - Clock gates of late subtrees made larger
     - 36.9
     - no change
   * - The loads of an early subtree made smaller together
     - 38.5
     - its late tail rose from 393.0 to 398.7 ps
   * - 112 Gb/s grade without its leaf trim
     - 40.2 against 41.7
     - less than 2 ps; the trim stays

Result
------

.. list-table:: ``make clock-report`` on the new bases, both modes (ps)
   :header-rows: 1

   * - Figure
     - Released grade
     - 112 Gb/s grade
   * - ``clk_main`` insertion at SS (at most 400)
     - 347.3
     - 343.1
   * - Skew, SS / TT / FF (at most 30)
     - 36.4 / 27.6 / 24.9
     - 37.9 / 28.6 / 25.4
   * - Lanes' mean PHY register arrivals, SS / TT / FF (within 10)
     - 8.6 / 4.5 / 4.7
     - 9.8 / 5.3 / 7.2
   * - Registers farthest from the mean on port paths, SS (within 5% of the period, at most 30)
     - 12.9
     - 15.0
   * - SRAM clock-pin slew at TT (at most 60)
     - 37.0
     - 36.8
   * - Flow final checks: setup at SS, hold at FF
     - +38.1, +9.6
     - +37.4, +9.1

The lanes' target is met at every corner in both grades, and the released grade's skew lies within
release 1.2's 38.3 / 30.0 / 26.0 ps. Skew at SS stays over 30 ps in both grades and is listed in
``signoff/pending``: on the released grade the earliest registers are lane 7's stop entry 3 and lane 1's
counters (311 to 316 ps) and the latest the packet parser's and lane 7's gated registers (344 to 347 ps);
on the 112 Gb/s grade the earliest are those of lane 6's stop entry 3 and lane 5's stop entries 1 and 2
(305 to 312 ps), behind clock gates of 77 registers each, for which a buffer ahead of the gate adds 25 to 37
ps, past the aim. The grade's skew at SS is 2.3 ps over the 35.6 ps of its first layout on the repaired
RTL, whose lanes missed at FF; its row before the RTL repair stood at 41.8 / 31.1 ps.

The pending rows of release 1.2 (the released grade's skew at 38.3 ps at SS, the grade's at 41.8 / 31.1 ps,
no lanes rows) were put beside both reports with ``scripts/open_targets.py``. On the first layouts of the
repaired RTL they fail: 10 failures on the released grade (skew worse than listed at every corner, lanes
not listed at SS and TT, each in both modes) and 2 on the grade (lanes at FF). On the new layouts they give
42 passed, 2 open and 0 failed in each grade. With the rows of this commit, ``make clock-report`` and ``make
GRADE=112 clock-report`` give the same on the working build and on a clean checkout of commit ``ea9baf9``,
whose four layouts came out with DEF files byte for byte equal to the working build's (the GDS files
differ only in their time stamps).

Late change and hand-off
------------------------

The late change was made again on each new base (``make eco``). The released grade's removes the same six
gates, and its worst hold at FF is the base's (+9.6 ps by the flow's final checks). On the 112 Gb/s grade
lane 1's new register hung on a net above its neighbour's leaf, 15 ps early, and its hop out kept 2.2 ps of
hold at FF, and lane 5's hung on the leaf beside its neighbour's (8.0 ps). Each was tried behind two
registers of the leaf it lands on (lane 1: ``eye_bits[44]``, ``response_out[10]``; lane 5:
``link_errors[34]``, ``fill[2]``); all four gave the base's worst hold (+9.1 ps) and every hop into and out
of a new register 18.4 ps or more, so the first of each is taken. The change now removes ``hold42594``,
and the grade's ``[frozen]`` except list names it.

``make GRADE=112 handoff-grade`` passes 18 of 18: the grade's mean ``clk_main`` arrival comes -0.7 / +0.9 /
+2.0 ps from the released grade's (all registers) and +0.8 / +1.9 / +2.9 ps (PHY registers) at SS / TT /
FF, with the root buffer step unchanged. The views' figures are in "Kazbek-ED integration notes", Timing
views and The 112 Gb/s speed grade.

Sign-off
--------

The four configurations were signed off on the new layouts by whole runs with ``--record`` (``make
signoff-base`` and ``make signoff-eco`` with ``SIGNOFF_FLAGS=--record``, 4 jobs, two runs side by side, on
the working build of commit ``ea9baf9``), which renewed their rows in ``runs/signoff.csv``::

    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_112g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_ed_112g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (ps, mW); the first layouts of the repaired RTL in brackets
   :header-rows: 1

   * - Configuration
     - Setup at SS, ``func``
     - Hold at FF
     - Hold at SS
     - Power
     - IR drop
   * - Released base
     - +43.0 (+48.8)
     - +9.1 (+7.8)
     - +24.0 (+22.6)
     - 125.7 (125.6)
     - 1.73% (1.82%)
   * - Released late change
     - +43.0 (+47.6)
     - +9.2 (+7.8)
     - +24.0 (+22.6)
     - 125.7 (125.6)
     - 1.73% (1.82%)
   * - 112 Gb/s base
     - +41.8 (+44.4)
     - +9.3 (+9.2)
     - +23.5 (+25.2)
     - 127.5 (127.4)
     - 1.68% (1.65%)
   * - 112 Gb/s late change
     - +41.3 (+38.7)
     - +9.3 (+9.2)
     - +23.5 (+25.2)
     - 127.5 (127.5)
     - 1.68% (1.65%)

The worst setup paths at SS are lane counters (released base: lane 1's link bit counter, +43.0 ps) and the
main-slicer popcount (112 Gb/s base: lane 6's, +41.8 ps; its late change: the fit engine's admission
stage, +41.3 ps); the worst hold paths at FF are register to
register (+9.1 and +9.3 ps). Power, IR drop and the paths into and out of the SRAMs rest on the macros'
typical-only views and are estimates.

The project's own checks that the layouts touch passed on the same build for both grades: ``make
check-targets`` (44 of 44 each), ``make clock-report``, ``make scan-flush`` (19 of 19 chains each), ``make
equiv-final`` (equivalent), ``make eco-grid``, ``make handoff-check``, ``make GRADE=112 handoff-grade`` (18
of 18), and ``make check-targets-fail`` and ``make final-checks-fail`` on their faulty copies. The checks on
the RTL and the benches alone were not run again: the RTL, the benches and their scripts are those of
commit ``09064ac``.

``make ci`` passed through ``.ci/run`` on a fresh clone of commit ``c9949c3`` in 26 minutes: 13 of 13 steps
on the released grade and 6 of 6 on the 112 Gb/s grade.
