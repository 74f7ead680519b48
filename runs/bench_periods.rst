Testbench at the speed grades' clock periods
=============================================

The testbench took ``+period_ns`` for ``clk_main`` and derived ``clk_fabric`` from it at the nominal ratio
(``period_ns * 1.25 / 0.6776``). With ``clk_main`` at 0.6429 ns the fabric clock ran at 1.186 ns, so the
bench would not run at a faster speed grade with the fabric at its own 1.25 ns, and the sign-off's clock
check on ``clk_fabric`` would fail there.

Cause
-----

The bench and the model were read for every place that takes one clock's timing from the other's period.
The model holds no timing. The bench had these:

* ``clk_fabric``'s period followed ``+period_ns``.
* Each half period was one delay after the last, rounded to the time unit. ``clk_main`` ran at 0.678 ns
  for the nominal 0.6776 (338.8 ps rounded to 339), and at 0.620 ns for 0.6207.
* The global read's header was expected 10 to 12 ``clk_fabric`` cycles after the request. The path crosses
  into ``clk_main`` and back, so the count holds at the nominal ratio only.
* The power-up reset lasted 16 to 23 ``clk_main`` cycles, and the reset runs held a main or fabric reset
  for 16 ``clk_main`` cycles. Below a 0.625 ns main period that is shorter than the specification's
  8 ``clk_fabric`` cycles.
* ``s_axis_tready`` had to rise within 160 ``clk_main`` cycles of a reset's end, although the link reset
  runs a handshake through both domains.
* The time-outs of the waits for an answer, an idle block, a lock, a sweep and a fit counted ``clk_main``
  cycles while the bench polled over the packet port.
* The reset runs placed their resets at ``clk_main`` offsets across a long answer and a table load, which
  move at the fabric's pace, and the shortest-reset run covered a transfer between the clocks with 24
  ``clk_main`` offsets. The fit read waited ``clk_fabric`` cycles to meet a fit that runs on ``clk_main``.

Run at 0.6207 ns with the fabric at 1.25 ns and nothing else changed, only the read latency check
failed, in 4 of 24 reads: the header came 9 ``clk_fabric`` cycles after the request.

Change
------

``clk_fabric`` runs at 1.25 ns unless ``+fabric_period_ns`` sets it. Both clocks place their edges from
time zero, so a half period that 1 ps cannot hold gives at most a picosecond of jitter and no drift. Every
reset lasts at least the longer of 16 ``clk_main`` and 8 ``clk_fabric`` cycles. The time-outs, the
watchdog and the reset recovery bound are sums of cycles of both clocks (``s_axis_tready`` within 32
``clk_main`` plus 8 ``clk_fabric`` cycles of the later reset pin). The reset runs' offsets count the
clock of what they aim at, and the shortest-reset run sweeps every ``clk_main`` cycle of the read and its
answer at the clocks given.

The read latency is now checked against both clocks. From the RTL, the header reaches ``m_axis`` 5
``clk_fabric`` cycles after the 11th ``clk_main`` cycle that follows the edge taking the request: two
synchronizer stages, the empty flag and the FIFO's output register on each side, plus the parser and the
read engine. A synchronizer that just misses a pointer can add a cycle of its clock. Reads run at
``clk_main`` periods from 0.5 to 0.70 ns fitted that rule in all 188 reads (0.6207 ns: 19 reads after 10
fabric cycles, 5 after 9). Those reads were of one word: a read of count words sends its header after
``clk_main`` cycle 10 + count, as "Kazbek-ED interface", Packet latency, gives it.

``make bench-periods`` runs every run of the base bench and of the late change's bench at ``clk_main``
periods of 0.6776, 0.6429 and 0.6207 ns with ``clk_fabric`` at 1.25 ns, and
``scripts/check_bench_periods.py`` requires BENCH PASS in each and the workload's figures within the goals
of the limits file. ``make bench-periods-fail`` gives it a set of logs with one run cut short and one
``bin_update_cycles`` of 11, and requires both to fail. Both targets are in ``make signoff`` and in CI.

Results
-------

``make bench-periods bench-periods-fail`` on commit ``b3d00c4`` in an empty build folder, 4 threads, in 117 s
with the nominal runs of both benches that it needs first (beside two sign-off runs):

.. code-block:: text

   revision   period ns  runs passed  compared_pct  bin_update_cycles
   base          0.6776     12 of 12            100                  8
   eco           0.6776     12 of 12            100                  8
   base          0.6429     12 of 12            100                  8
   eco           0.6429     12 of 12            100                  8
   base          0.6207     12 of 12            100                  8
   eco           0.6207     12 of 12            100                  8
   72 runs passed, 0 failures
   FAIL eco 0.6429 ns +test=workload: bin_update_cycles 11 above 10
   FAIL base 0.6207 ns +test=reset_main: last line is 'test reset_main: ...', not BENCH PASS
   bench-periods-fail: both faults failed as they must

No run failed at a shorter ``clk_main`` period, so no limit on the ratio of the clocks was found in the
RTL, and ``signoff/pending`` has no row for it. ``s_axis_tready`` came back 31 ``clk_main`` cycles after
the power-up reset in every run at 0.6776 ns, 30 to 32 at 0.6429 ns and 29 to 32 at 0.6207 ns.

At the nominal period the workload now runs 57,963 ``clk_main`` cycles and checks 395 packets, against
58,041 and 396 before, because ``clk_main`` is exactly 0.6776 ns instead of 0.678. Its stimulus is
otherwise the same, so its activity per cycle is too. The power figure of the next recorded sign-off is
compared with the record's 2% by that run.

Snapshots after a main reset
----------------------------

The model now knows that the timestamp and counter snapshots read 0 after a main reset until the next
``SNAPSHOT``, and checks every read of them in that state. Each trial of the main reset run takes a
snapshot before its reset and reads the timestamp and one lane's snapshot words after it, so the case of
``tests/snapshot_reset_tb.sv`` is in the testbench itself. The changed reset offsets no longer met
mutant 96 (the fabric port's packet-open flag following ``tlast`` with no beat taken), which the old
offsets had caught by chance. The main reset run now ends with four main resets between packets while
the stream idles with ``tlast`` low, after which the next packet must be taken whole, and the mutant fails
every trial of it. On copies of ``rtl/`` outside the repository, the parser without the snapshot gate's
reset term failed all 12 runs, and the fabric port with mutant 96 failed the main reset run.

The sign-off's function checks (``signoff run --only lock,design,bench,mutants,coverage``) on commit
``b3d00c4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Now
   * - Mutants over all modules
     - 29 of 30 (31 survives)
     - 29 of 30 (31 survives)
   * - Mutants in control logic
     - 19 of 20 (90 survives)
     - 20 of 20 (90 caught by ``test=long_count``, 96 by ``test=reset_main``)
   * - Line coverage
     - 97.9%
     - 97.9% (1,423 of 1,453)
   * - Branch coverage
     - 94.7%
     - 94.9% (645 of 680)
   * - Simulation time of all runs
     - \-
     - 12.1 s

Mutant 31 (the lane-bus arbiter's order) stays a survivor for the reason in ``runs/mutants.rst``.

Not covered
-----------

* Timing is signed off at the nominal 0.6776 ns only. The runs at 0.6429 and 0.6207 ns are RTL
  simulations. (Later the 112 Gb/s grade was signed off at 0.6428 ns, and ``make bench-periods`` takes
  0.6428 ns in place of 0.6429 ns: 72 of 72 runs passed at 0.6776, 0.6428 and 0.6207 ns on commit
  ``d3d04f6``, and ``bench-periods-fail`` failed on both faults; ``runs/grade_112g.rst``.)
* The sign-off's gate-level and mutant runs use the nominal period alone.
* ``clk_fabric`` was run at 1.25 ns only. The bench takes another period, but none was run.
