Release 1.2: make signoff from a clean checkout
===============================================

This run signs off both revisions of the balanced clock tree for release 1.2 (``runs/clock_balance.rst``),
with the testbench whose clocks each run at their own period (``runs/bench_periods.rst``). It is one
``make signoff`` on a fresh clone of commit ``5f353f9``, with an empty build folder and an empty home, at 4
threads, and with the release bars::

    git clone main kz_release && cd kz_release && ln -s EMPTY_FOLDER build
    env -i PATH="$PATH" HOME=$(mktemp -d) make signoff THREADS=4 SIGNOFF_FLAGS=--release

It built the netlist, the base layout, the late change and both revisions' views from the committed
files, and ran every step in 232 minutes, beside a CI run for its first 39 minutes. No ``--record``
was given: the record checks compared the figures with the rows committed from the recorded runs of the
balanced base (commit ``25cdd05``) and of its late change (commit ``600b485``).

Steps
-----

.. code-block:: text

   signoff signoff-base: passed in 6097 s
   signoff check-floorplan: passed in 22 s
   signoff check-targets: passed in 650 s
   signoff check-targets-fail: passed in 304 s
   signoff final-checks-fail: passed in 51 s
   signoff scan-flush: passed in 15 s
   signoff reset-x: passed in 3 s
   signoff snapshot-reset: passed in 3 s
   signoff bench-periods: passed in 109 s
   signoff bench-periods-fail: passed in 3 s
   signoff equiv-final: passed in 33 s
   signoff equiv-gating: passed in 46 s
   signoff equiv-gating-fail: passed in 12 s
   signoff fill-trace: passed in 11 s
   signoff fill-trace-fail: passed in 6 s
   signoff eco-grid: passed in 69 s
   signoff signoff-eco: passed in 5915 s
   signoff handoff-check: passed in 543 s
   18 passed, 0 failed

Both whole runs passed with the release bars::

    SIGNOFF PASS kazbek_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kazbek_ed_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (17 of 17 figures of the base and 18 of 18 of the late change within
their tolerance of the committed rows). The power came out at 123.27 and 123.29 mW against the recorded
123.23 and 123.25: the recorded runs' bench clocked ``clk_main`` at 0.678 ns, this one at exactly 0.6776 ns.

``signoff/pending`` lists one of the project's own clock targets, which the sign-off command does not
judge. ``make clock-report`` reported it as open within the figure its row gives, and every other clock
target passed::

    OPEN func clk_main SS skew: 38.3 ps, at most 30.0 (listed as clock-report:clk_main:skew, 38.3 ps)
    OPEN shift clk_main SS skew: 38.3 ps, at most 30.0 (listed as clock-report:clk_main:skew, 38.3 ps)
    clock targets: 42 passed, 2 open (listed in the pending list), 0 failed, 0 stale rows

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack, ``func`` at SS
     - +27.0 ps (the fit engine's divider)
     - +27.0 ps (the base's divider path)
   * - Hold slack, ``func`` and ``shift`` at FF; at SS
     - +9.5, +9.5 ps; +11.1 ps
     - +9.5, +9.5 ps; +11.1 ps
   * - Power on the workload, ``power_mw`` (estimate, limit 150)
     - 123.3 mW
     - 123.3 mW
   * - Static IR drop (estimate)
     - 1.45% (10.2 mV)
     - 1.45% (10.2 mV)
   * - Cells placed, cell area
     - 93,368, 15,458 um2
     - 93,435, 15,467 um2
   * - Mutants caught, all and control; coverage
     - 29 of 30, 20 of 20; 97.9% lines, 94.9% branches
     - 29 of 30, 20 of 20; 97.9% lines, 94.9% branches
   * - Late change: added, removed, moved, resized
     - \-
     - 78, 11, 0, 0; ``frozen`` found 0 changes beyond the except list
   * - Bench runs at ``clk_main`` 0.6776, 0.6429 and 0.6207 ns (``make bench-periods``)
     - 36 of 36, ``compared_pct`` 100, ``bin_update_cycles`` 8
     - 36 of 36, the same figures

Power by part, base (``report.json``, estimates): internal 38.6, switching 13.7, leakage 3.5 mW; clock
13.2, sequential 27.8, combinational 9.6 mW; the SRAM macros 72.7 mW. All runs of the bench took 15.5 s of
simulation in the sign-off's count.

Worst paths
-----------

Base (``scripts/signoff_paths.py`` on the run's reports):

.. code-block:: text

   func   SS  setup  27.0  register to register  u_fit_engine.job_numerator[0]          u_fit_engine.u_divider.shifter[35]
   func   SS  setup  34.9  register to register  u_fit_engine.job_numerator[0]          u_fit_engine.u_divider.shifter[30]
   func   SS  setup  36.6  register to register  u_fit_engine.job_numerator[0]          u_fit_engine.u_divider.shifter[33]
   func   SS  setup  39.9  register to register  u_fit_engine.back_state[0]             u_fit_engine.u_divider.shifter[9]
   func   SS  setup  42.9  register to register  g_lane[4]...u_counters.link_errors[0]  g_lane[4]...u_counters.link_errors[41]
   func   FF  hold    9.5  register to register  u_fit_engine.response_data[1]         u_fit_engine.lanes_remaining[2]
   func   FF  hold    9.9  register to register  g_lane[5]...u_stop.g_entry[3].entry[11]  g_lane[5]...u_stop.mask_high[4]
   func   FF  hold   10.2  register to register  g_lane[6]...u_stop.pattern[1]         g_lane[6]...u_stop.pattern[2]
   func   FF  hold   10.3  register to register  u_fabric_port.m_axis_tdata[46]        u_fabric_port.m_axis_tdata[20]
   func   FF  hold   10.5  register to register  g_lane[0]...u_sequencer.phase_step[0]  g_lane[0]...u_sequencer.phase_step[5]
   shift  FF  hold   (the same five paths and slacks)

The worst setup path has 63 ps of clock skew against it: it is launched behind the fit engine's job gate
on the middle branch of the tree at 386.9 ps and captured behind the divider's run gate on the east
branch at 323.8 ps (``runs/clock_balance.rst``).

Not checked
-----------

The figures through the SRAMs, the power and the IR drop rest on typical-only macro views that charge
energy per clock edge, and are estimates. ASAP7 has no antenna rules and no LVS deck beyond the metal
trace. The RTL comparison leaves a dozen compare points to random cycles. The arbiter's round-robin order
(mutant 31) is not seen at the ports (``runs/mutants.rst``). The ``clk_main`` skew at SS stays open as
listed above. Timing is signed off at the nominal ``clk_main`` period only; the bench runs at 0.6429 and
0.6207 ns are RTL simulations. The lane trim's weakness stays as listed in the README.
