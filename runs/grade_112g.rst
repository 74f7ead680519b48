112 Gb/s grade: closure at 642.8 ps
===================================

The 112 Gb/s grade runs ``clk_main`` at 642.8 ps (72 bits at 112 Gb/s, rounded down), 5.1% shorter than the
released 677.6 ps, with everything else as released: the same RTL, both revisions, outline, pins, pin order,
budgets in ps at the PHY and packet ports, and limits but for the ``clk_main`` period and the crossing bound
(``signoff/kazbek_ed_112g.limits.toml``). ``make GRADE=112`` builds it in ``build/g112``:

* ``design_112g.json``, the design file with ``clk_main`` at 0.6428 ns, which the workload, power and clock
  checks read;
* ``constraints/g112``, the grade's mode files, which read the shared body (``constraints/kazbek_ed.sdc``);
  the crossing and reset bound is now a mode setting, 677.6 ps in the released files;
* ``flow/g112``, the grade's layout settings and steps, read after ``flow/settings.tcl``. The shared stage
  scripts run two step lists, empty for the released grade: clock steps after the lane trim and late-change
  steps after its detailed routing;
* ``signoff/kazbek_ed_112g.toml`` (the base, with the released base's ports, pins, pin order and outline
  frozen) and ``signoff/kazbek_ed_112g_eco.toml`` (the late change, with the released change's frozen items
  and its own list of removed gates).

All figures below are at SS against 642.8 ps unless named. "Flow" is the layout flow's own timer on the
extracted routed database (its final checks); "sign-off" is the sign-off command's timing, or the same
netlist, parasitics and constraints read by ``scripts/path_classes.tcl``. Paths into and out of the SRAMs
rest on their typical-only views and are estimates.

Released grade unchanged
------------------------

The released configurations were rebuilt from a clean worktree at commit ``02b40ec`` (the grade's files
and settings in place) and again at ``4fcdc6a`` (the grade's steps in the shared stage scripts), with
``make THREADS=4 gds eco``. Both times the synthesized netlist, the routed base (DEF and netlist), the late
change's netlist and its routed DEF came out byte for byte equal to those of the release 1.2 run
(``runs/release_1_2.rst``). The record check of the released rows is left to the next whole run of all four
configurations.

Where the time went
-------------------

The released balanced base, read at 642.8 ps on its own layout (``signoff run
signoff/kazbek_ed_112g.toml -D layout=build/flow --only slack``), misses by 7.8 ps by sign-off and 14.9 ps
by the flow, as the plan expected. The grade's netlist is synthesized at 642.8 ps (80,187 cells against
80,406, and the synthesis estimate misses by 1 ps at a PHY output where the released one met 677.6 ps
with 26 ps to spare), and its first layout with the released flow met the period with room: +43.5 ps by
sign-off, +35.9 ps by the flow, and an SS view with a minimum period of 606.9 ps. Each class of the plan's
table, before (the released layout at 642.8 ps) and after (the grade's final base and late change):

.. list-table:: Worst setup slack by path class at SS, 642.8 ps (ps)
   :header-rows: 1

   * - Path class
     - Released base, sign-off
     - Released base, flow
     - Grade base, sign-off
     - Grade base, flow
     - Grade late change, sign-off
     - Grade late change, flow
   * - fit divider, ``job_numerator`` to ``shifter``
     - -7.8
     - -14.9
     - +66.2
     - +64.0
     - +66.2
     - +64.0
   * - fit divider, ``back_state`` to ``shifter``
     - +5.1
     - -4.9
     - +119.1
     - +113.4
     - +119.1
     - +113.3
   * - lane link error counters, 48-bit add
     - +8.1
     - +3.0
     - +49.7
     - +44.2
     - +49.7
     - +44.2
   * - contour buffer clock-gate enables
     - +42.2
     - +34.9
     - +78.7
     - +77.9
     - +78.2
     - +77.4
   * - other SRAM clock-gate enables (18)
     - +46.6
     - +43.5
     - +95.2
     - +92.3
     - +94.6
     - +92.3
   * - PRBS state loop (one cycle)
     - +33.9
     - +21.5
     - +78.7
     - +71.8
     - +78.7
     - +71.8
   * - bin add, ``old_count`` to ``sum_count`` (one cycle)
     - +24.9
     - +21.0
     - +52.2
     - +46.0
     - +49.7
     - +41.5
   * - dwell sum loop
     - +49.5
     - +45.1
     - +83.1
     - +78.4
     - +83.0
     - +78.2
   * - late change: admission test, ``response_data`` to ``stage_admitted``
     - +30.0 (base)
     - -5.7 (released late change)
     - +75.1 (base)
     - +62.4 (base)
     - +56.1
     - +44.1
   * - late change: carry into ``sum_flag``
     - +159.3 (base)
     - -5.7 (released late change)
     - +206.3 (base)
     - +199.4 (base)
     - +35.0
     - +27.5
   * - worst of all
     - -7.8
     - -14.9
     - +48.2
     - +35.3
     - +35.0
     - +27.5

Base columns come from ``make GRADE=112 path-classes`` on commit ``4fcdc6a``'s layouts (the sign-off column
from the whole run below); the released columns from the same script on release 1.2's layouts with the
grade's constraints; the late change's sign-off column from its whole run below. In the base the late change's
``sum_flag`` has no carry yet, so that row gives the base's margin at the endpoint.

Causes and fixes:

* **Fit divider.** In the released tree the divider's launch sat behind the fit engine's job gate on the
  middle branch and its capture behind the run gate on the east branch, 63 ps of skew against it. In the
  grade's tree both gates hang below the same depth-5 buffer (``clkbuf_5_0__f_clk_main``, 290.8 ps at SS):
  the capture still arrives 50 ps before the launch (64 ps in the released tree), but the common path
  returns 37.7 ps of pessimism instead of 15.4, and the grade's netlist gives a data path 45 ps shorter
  (524.1 against 569.4 ps from the launch clock to ``D``). No step of
  the grade puts the gates on one branch: the tree builder did so at this placement. A later layout of the
  grade that splits them again would lose this, and the run record of such a layout must read the class
  again (``make GRADE=112 path-classes``).
* **Link error counters, SRAM gate enables, the two loops.** The grade's synthesis at 642.8 ps built them
  faster; each has 41 ps or more by the flow. The loops stay one cycle (no RTL change).
* **Late change.** A trial of the change on the grade's routed base (with its first lane-delay step) left
  the carry into ``sum_flag`` at +2.8 ps and the admission test at +12.8 ps by the flow. Both run through the
  base's frozen cells into a few cells of the change (``INVx1`` RVT, ``OR4x1``, ``AO21x1`` LVT). The grade's
  late-change step (``flow/g112/eco_vt_swap.tcl``) gives the change's own cells on paths with under 25 ps of
  setup slack the SLVT cell of the same function and size after routing; the flavours share their layout,
  so nothing moves. Six cells changed in the final change: +27.5 ps (``sum_flag``) and +44.1 ps (admission
  test) by the flow. The base keeps +62.4 and +199.4 ps at those endpoints.
* **Late change, scan hop.** With the released grade's scan neighbours, lane 0's new flop hung on the net
  above its read gate and the hop to the next flop kept 1.4 ps of hold at FF (a 56 ps clock difference on a
  direct ``QN`` to ``SI`` wire). The grade takes its own neighbours, each on the leaf the router hangs the new
  flop on (``ECO_NEIGHBOURS`` of ``GRADE=112`` in the Makefile): hold +9.7 ps at FF, the base's own worst.

Clock targets
-------------

The plan's clock targets apply to the grade. With the released flow the grade's tree left the lanes' mean
PHY register arrivals 20.9 ps apart at SS: the lane trim can only slow an early lane by making the buffers
behind its front gate smaller, and for lanes 0, 5 and 6 every such step broke the 45 ps slew aim. Each trial
below is a full layout from the same netlist, with the clock figures of ``scripts/clock_report.tcl``
(``func``, 21,245 registers) on the routed layout:

.. list-table:: clk_main skew and lane spread at SS / TT / FF (ps)
   :header-rows: 1

   * - Layout
     - Skew
     - Lanes
     - Flow setup / hold (FF)
   * - released flow at 642.8 ps (commit ``02b40ec``)
     - 40.6 / 33.2 / 31.4
     - 20.9 / 11.8 / 10.1
     - +35.9 / +10.0
   * - delay buffer ahead of each early lane's front gate, chosen at SS
     - 40.4 / 32.7 / 30.9
     - 6.5 / 7.2 / 11.8
     - +40.1 / +10.5
   * - the buffer chosen for each early lane against the others' mean at SS and FF
     - 42.2 / 32.5 / 30.7
     - 6.8 / 6.1 / 11.2
     - +39.1 / +9.7
   * - the same, and a leaf trim of every clock's leaf buffers 8 ps ahead of the median
     - 43.6 / 31.3 / 29.6
     - 9.1 / 4.9 / 9.9
     - +45.9 / +9.2
   * - final (commit ``4fcdc6a``): buffer per lane for the least scatter at SS and FF, leaf trim of
       ``clk_main`` only
     - 41.8 / 31.1 / 29.4
     - 9.2 / 4.4 / 9.6
     - +35.3 / +9.7

The trials ran in ``build/g112/trials`` from the working tree before commit ``30148da``, which committed the
final steps; the final row is ``make GRADE=112 clock-report`` on the committed layout. A buffer chosen at SS
alone put the delayed lanes 7 ps late at FF, since a buffer's delay grows from FF to SS more than the wires'
do. Choosing each lane against the spread itself never moved it, as the spread only falls when every early
lane moves; the final step takes, lane by lane and in two rounds, the cell (or none) with the least sum of
squared distances from each corner's mean lane. The lanes meet 10 ps at every corner, and the lane buffers
are three ``BUFx6f`` cells ahead of the front gates of lanes 0, 5 and 6.

The skew stays open at SS (41.8 ps) and TT (31.1 ps) and is listed in ``signoff/pending``
(``clock-report-112g:clk_main:skew``). The leaf means spread from 330.2 to 371.6 ps at SS around a median of
355.7: the earliest are six leaf buffers of one subtree under lanes 0 and 1 (x 63 to 75 um) and the clock
gates of lane 1's stop and lanes 0 and 5's sequencers, which drive their registers directly, 20 to 25 ps
ahead; the latest are the gated read-data and queue leaves of lane 4's stop, 16 ps behind. The leaf trim
(``flow/g112/clock_leaf_trim.tcl``) stepped 209 leaf buffers down a size, but the earliest ones broke the
slew aim a size smaller and were taken back, and it does not size clock gates; it lowered the 5th
percentile leaf from 338.6 to 341.9 ps, not the extremes. Trimming ``clk_fabric`` leaves with the same
median (the fourth row) only moved that tree and was dropped. The three attempts are the first, second and
final rows. Insertion (371.8 ps at SS), the SRAM clock-pin slew (36.9 ps at TT) and ``clk_fabric`` meet
their targets.

Hold, routing and power
-----------------------

.. list-table:: Hold buffers by endpoint class (``scripts/hold_classes.tcl``)
   :header-rows: 1

   * - Class
     - Released grade (release 1.2 layout)
     - 112 Gb/s grade (commit ``4fcdc6a``)
   * - scan data inputs
     - 533
     - 985
   * - SRAM inputs
     - 129
     - 37
   * - PHY input registers
     - 3,902
     - 3,753
   * - packet input registers
     - 32
     - 255
   * - other input ports
     - 229
     - 647
   * - synchronizers
     - 4
     - 0
   * - register to register
     - 1,215
     - 755
   * - total
     - 6,044
     - 6,432

``scripts/hold_places.py`` puts 4,130 of the grade's hold buffers (64.2%) in the lowest 10 um above the
south edge, the PHY channels, against 3,896 (64.5%) in the released layout; the late change adds none. The
scan hops grew with the grade's leaf trim and lane buffers, which change leaf arrivals after the scan chains
were ordered by leaf, and the packet inputs with the grade's ``clk_fabric`` tree, whose mean arrival is 8.8
ps later at SS. Global routing of the grade's base ended with no overflow on any layer; its tightest gcell
was 113% of what detailed routing can fill (0.1% of the die above 100%, at the PHY pins 45 um from the west
corner), as in the released layout (113%, 0.0%). Detailed routing left no DRC marker.

The grade's routed base has 10,205 SLVT cells of 93,514 (10.9%, ``make GRADE=112 check-targets``), against
7.2% in the released layout; synthesis gave 5.3% and placement 6.0%, and the rest came from the flow's
timing repair after the tree. Their leakage at TT, the sign-off's power corner, is 0.135 mW of the 3.58 mW
of leakage (0.083 of 3.47 mW in release 1.2), from the sign-off's instance list.

Whole sign-off of the base
--------------------------

``make GRADE=112 THREADS=4 WHOLE_JOBS=4 signoff-base SIGNOFF_FLAGS=--record`` on the layout of commit
``4fcdc6a``, in 103 minutes beside the grade's hand-off and clock-report runs, wrote its 15 figures to
``runs/signoff.csv``::

    figures: bench_compared_pct=100 bench_bin_update_cycles=8 synth_cells=80161 die_area_um2=43133
      core_area_um2=43133 cell_area_um2=15498 wire_length_um=5.7552e+05 power_mw=127.78 period_ns=0.6428
      setup_slack_ns=0.048168 hold_slack_ns=0.009188 timed_endpoints=93884 exceptions=8 excepted_endpoints=624
      max_delays_ns=0.6428
    SIGNOFF PASS kazbek_ed_112g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed on all four items against the released base's routed DEF (ports, pins, pin order,
outline). The static IR drop is 1.66% (11.65 mV) and the power on the workload 127.8 mW, 3.7% above
release 1.2's 123.3 mW at the longer period (estimates, since the SRAM views are typical only and charge
energy per edge). Line and branch coverage are 97.9% and 95.0%. The mutant check caught 28 of 30 mutants
and 20 of 20 in control logic: besides mutant 31 (the arbiter's order, which no port shows), mutant 3 (bit 7
of lane 3's ``mask_high`` stuck at 1) survived, which the released grade's run catches in ``+test=bad_requests``
at 677.6 ps. The testbench is locked as it stands at release 1.2, so the miss stays listed as a weakness
of the locked bench at the grade's period.

Worst paths, five setup at SS and five hold at FF (``func``; ``shift`` gives the same hold paths):

.. code-block:: text

   Mode Corner Check Slack  Start point -> end point
   func SS     setup  48.2  g_lane[3]...u_eye_detector.u_popcount.group_count[14] -> ...count[6]
   func SS     setup  48.9  g_lane[7]...u_counters.link_bits[0] -> ...link_bits[63]
   func SS     setup  49.0  g_lane[6]...u_main_detector.u_popcount.group_count[14] -> ...count[6]
   func SS     setup  49.2  g_lane[2]...u_eye_detector.u_popcount.group_count[22] -> ...count[6]
   func SS     setup  49.4  g_lane[1]...u_eye_detector.u_popcount.group_count[14] -> ...count[6]
   func FF     hold    9.2  u_outbound_fifo.g_entry[8].entry[36] -> u_outbound_fifo.g_entry[10].entry[25]
   func FF     hold    9.3  u_inbound_fifo.g_entry[11].entry[25] -> u_inbound_fifo.g_entry[10].entry[4]
   func FF     hold    9.3  g_lane[1].u_lane.u_stop.select_kind[3] -> g_lane[1]...u_counters.eye_bits[50]
   func FF     hold    9.5  u_outbound_fifo.g_entry[7].entry[35] -> u_outbound_fifo.g_entry[3].entry[13]
   func FF     hold    9.7  u_outbound_fifo.g_entry[13].entry[34] -> u_outbound_fifo.g_entry[1].entry[21]

The worst setup paths are the lanes' popcount adders and the 64-bit link bit counters, all register to
register inside one lane; none of the plan's table binds any more. Hold is the repair's margin (10 ps aim,
8 ps uncertainty) on short register-to-register hops.

The three closure figures of the base: sign-off +48.2 ps, the flow's final checks +35.3 ps at SS (hold
+9.7 ps at FF), and the SS view's minimum period 607.5 ps, all within 642.8 ps.

Hand-off
--------

``make GRADE=112 handoff-check`` read both revisions' views back (25 of 25 checks a corner, 388 arcs ordered
from SS to FF, 19 chains each against their scan flush, 17 of 17 abutment checks with the PHY black box),
and ``make GRADE=112 handoff-grade`` passed 18 of 18 against the released views:

.. code-block:: text

   PASS base LEF equals the released one: 13149 lines
   PASS base SS minimum period: 607.5 ps, at most 642.8
   PASS base mean arrival SS: 347.4 ps, released 347.4, +0.0 (within 5.0)
   PASS base mean arrival TT: 262.7 ps, released 263.0, -0.3 (within 5.0)
   PASS base mean arrival FF: 215.4 ps, released 215.5, -0.1 (within 5.0)
   PASS base PHY register arrival SS: 351.2 ps, released 348.1, +3.1 (within 5.0)
   PASS base PHY register arrival TT: 266.2 ps, released 263.9, +2.3 (within 5.0)
   PASS base PHY register arrival FF: 218.9 ps, released 216.8, +2.1 (within 5.0)
   PASS eco SS minimum period: 615.3 ps, at most 642.8
   18 passed, 0 failed
   faulty views: FAIL base LEF equals the released one: 1 lines differ, first at line 18
   faulty views: FAIL base SS minimum period: 999.0 ps, at most 642.8
   faulty views: FAIL base mean arrival SS: 999.0 ps, released 347.4, +651.6 (within 5.0)

The released views were written again for this check with the PHY register line in their constraints;
their other figures are release 1.2's. ``doc/integration.rst`` gives the grade's figures.

Whole sign-off of the late change
---------------------------------

``make GRADE=112 THREADS=4 WHOLE_JOBS=4 signoff-eco SIGNOFF_FLAGS=--record`` on the late change of commit
``4fcdc6a``'s base (its removed-gate list from commit ``b36b506``), in 89 minutes, wrote its 16 figures to
``runs/signoff.csv``::

    figures: bench_compared_pct=100 bench_bin_update_cycles=8 synth_cells=80236 die_area_um2=43133
      core_area_um2=43133 cell_area_um2=15507 wire_length_um=5.7686e+05 power_mw=127.8 period_ns=0.6428
      setup_slack_ns=0.035027 hold_slack_ns=0.009188 timed_endpoints=93916 exceptions=8 excepted_endpoints=624
      max_delays_ns=0.6428 eco_cells=75
    SIGNOFF PASS kazbek_ed_112g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed on all ten items against the grade's routed base (ports, pins, pin order, outline, clock
tree, placement, V7 to M9): 75 cells added, 12 removed, 0 moved, 0 resized, 277 nets rerouted. IR drop 1.66%,
power 127.8 mW (estimates), coverage 97.9% and 95.0%, mutants 28 of 30 and 20 of 20 in control logic (the same
two survivors as the base). The three closure figures of the late change: sign-off +35.0 ps, the flow's
final checks +27.5 ps, and the SS view's minimum period 615.3 ps.

.. code-block:: text

   Mode Corner Check Slack  Start point -> end point
   func SS     setup  35.0  g_lane[7]...u_accumulator.old_count[20] -> g_lane[7]...u_accumulator.sum_flag
   func SS     setup  35.1  g_lane[2]...u_accumulator.old_count[0] -> g_lane[2]...u_accumulator.sum_flag
   func SS     setup  38.8  g_lane[3]...u_accumulator.old_count[1] -> g_lane[3]...u_accumulator.sum_flag
   func SS     setup  39.0  u_fit_engine.compared_bits[0] -> u_fit_engine.stage_admitted[1]
   func SS     setup  44.7  g_lane[0]...u_accumulator.old_count[4] -> g_lane[0]...u_accumulator.sum_flag
   func FF     hold    9.2  u_outbound_fifo.g_entry[8].entry[36] -> u_outbound_fifo.g_entry[10].entry[25]

The change's own paths bind, as the plan expected: the carry into ``sum_flag`` (+35.0 ps) and the admission
test (+39.0 ps from ``compared_bits``, +56.1 ps from ``response_data``). Hold is the base's.

What failed or went unchecked
-----------------------------

* The ``clk_main`` skew misses 30 ps at SS (41.8 ps) and TT (31.1 ps), open in ``signoff/pending`` after
  three attempts (Clock targets above).
* The fit divider's slack rests on where the tree builder hung two clock gates at this placement; no step
  keeps them on one branch.
* The locked testbench at 0.6428 ns misses mutant 3, which it catches at 677.6 ps.
* The trials were judged at the routed stage, since a whole layout takes about four minutes here; the
  clock figures of the trials come from the ``func`` mode alone, those of the final layout from both modes.
* The lane delay and the leaf trim choose from the tree stage's estimate; the routed lanes came out 9.2,
  4.4 and 9.6 ps apart where the estimate gave 16.0 ps at SS and FF together, so the choice is no
  guarantee for another placement.
* One ``make signoff`` of all four configurations from a clean checkout, which would check the released
  rows of ``runs/signoff.csv`` again and declare release 1.3, has not been run.
* ``make signoff`` runs the grades side by side at three sign-off jobs each, the 112 Gb/s grade's whole
  runs starting after its own checks, about a quarter of an hour after the released grade's. Two whole runs
  side by side were not tried; one run of the grade's base at four jobs took the machine to at most 25.5 GB
  (sampled every 15 s), together with the grade's hand-off and clock-report runs.
