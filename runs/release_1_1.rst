Release 1.1: make signoff from a clean checkout
===============================================

This run signs off both revisions for release 1.1, the power recovery of ``runs/power_recovery.rst``. It
is one ``make signoff`` on a fresh clone of commit ``76a766f``, with an empty build folder and an empty
home, at 4 threads, and with the release bars::

    git clone main kz_release && cd kz_release && ln -s EMPTY_FOLDER build
    env -i PATH="$PATH" HOME=$(mktemp -d) make signoff THREADS=4 SIGNOFF_FLAGS=--release

It built the netlist, the base layout, the late change and both revisions' views from the committed
files, and ran every step of the whole sign-off in 203 minutes, beside a CI run and trials of the tree
stage on the same machine. No ``--record`` was given: the
record checks compared the figures with the rows committed from the recorded runs of commit ``d9c7b2d``
(``runs/power_recovery.rst``), whose layout flow is the one released.

Steps
-----

.. code-block:: text

   signoff signoff-base: passed in 5175 s
   signoff check-floorplan: passed in 17 s
   signoff check-targets: passed in 531 s
   signoff check-targets-fail: passed in 260 s
   signoff final-checks-fail: passed in 41 s
   signoff scan-flush: passed in 13 s
   signoff reset-x: passed in 3 s
   signoff equiv-final: passed in 28 s
   signoff equiv-gating: passed in 40 s
   signoff equiv-gating-fail: passed in 11 s
   signoff fill-trace: passed in 51 s
   signoff fill-trace-fail: passed in 5 s
   signoff eco-grid: passed in 57 s
   signoff signoff-eco: passed in 5418 s
   signoff handoff-check: passed in 517 s
   15 passed, 0 failed

Both whole runs passed with the release bars::

    SIGNOFF PASS kazbek_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kazbek_ed_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (17 of 17 figures of the base and 18 of 18 of the late change within
2% of the committed rows), so the layout repeats from the committed files at a fixed thread count.

``signoff/pending`` lists two of the project's own clock targets, which the sign-off command does not
judge. ``make clock-report`` reported them as open, each within the figure its row gives, and every other
clock target passed::

    OPEN func clk_main SS skew: 56.2 ps, at most 30.0 (listed as clock-report:clk_main:skew, 56.2 ps)
    OPEN func clk_main TT skew: 51.8 ps, at most 30.0 (listed as clock-report:clk_main:skew, 51.8 ps)
    OPEN func clk_main FF skew: 51.5 ps, at most 30.0 (listed as clock-report:clk_main:skew, 51.5 ps)
    OPEN func clk_main FF lanes: 8 lanes, PHY register means within 11.9 ps, at most 10.0 (listed as clock-report:clk_main:lanes:FF, 11.9 ps)
    (the same four in shift)
    clock targets: 36 passed, 8 open (listed in the pending list), 0 failed, 0 stale rows

``make check-targets-fail`` showed that nine unlisted misses on the faulty clock layout fail that
judgement, and that a pending row which no target fails (a stale row) fails it too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack, ``func`` at SS
     - +39.9 ps
     - +19.5 ps
   * - Hold slack, ``func`` and ``shift`` at FF; at SS
     - +9.6, +9.6 ps; +19.7 ps
     - +9.6, +9.6 ps; +19.7 ps
   * - Power on the workload, ``power_mw`` (estimate, limit 150)
     - 123.1 mW
     - 123.2 mW
   * - Static IR drop (estimate)
     - 1.51% (10.6 mV)
     - 1.51% (10.6 mV)
   * - Cells placed, cell area
     - 93,186, 15,451 um2
     - 93,253, 15,459 um2
   * - Mutants caught, all and control; coverage
     - 29 of 30, 19 of 20; 97.9% lines, 94.7% branches
     - 29 of 30, 19 of 20; 97.9% lines, 94.7% branches
   * - Late change: added, removed, moved, resized
     - \-
     - 79, 12, 0, 0 (275 nets rerouted); ``frozen`` found 0 changes

Power by part, base (``report.json``, estimates): internal 38.5, switching 13.6, leakage 3.5 mW; clock
13.1, sequential 27.8, combinational 9.5 mW; the SRAM macros 72.7 mW.

Own checks in the same run: utilisation 59.5% (netlist), 61.4% (placed), 65.4% (routed, printed only);
``clk_main`` insertion 377.0 ps at SS; port registers within 27.7 ps of the mean; SRAM clock-pin slew 37.6
ps at TT; every target check and every final check failed on its faulty copy; 19 chains flushed; no
unknown output after the shortest resets; the routed netlist and each gated unit were proved equal to
their RTL, and a wrong enable failed the gating proof; all 26 SRAM models took every fill of both benches,
and clock-refilled models failed the trace; the late change left every supply shape as it was; the
hand-off views of both revisions read back, with the PHY black box abutted and the scan chain descriptions
equal to each revision's flush.

Worst paths
-----------

Base (``scripts/signoff_paths.py`` on the run's reports):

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
   shift  FF  hold   (the same five paths and slacks)

Late change: its worst setup path is the fit's admission test (+19.5 ps at SS,
``u_fit_engine.response_data[0]`` to ``u_fit_engine.stage_admitted[1]``), followed by the base's first
four; its hold paths are the base's five, in both modes.

Not checked
-----------

The figures through the SRAMs, the power and the IR drop rest on typical-only macro views that charge
energy per clock edge, and are estimates. ASAP7 has no antenna rules and no LVS deck beyond the metal
trace, and the DRC deck ran on a fifth of the die's windows. The RTL comparison leaves a dozen compare
points to random cycles. The arbiter's round-robin order (mutant 31) is not seen at the ports, and mutant
90 survives the locked bench (``runs/mutants.rst``). The ``clk_main`` skew and the lanes' spread at FF
stay open as listed above; the clock balance that followed the release is in ``runs/clock_balance.rst``.
