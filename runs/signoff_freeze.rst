Whole sign-off of the frozen base
=================================

The frozen base (commit ``c0f5727``: the RTL of the first passing run, with the scan enable tree and the
lane clock trim) was built with ``make gds`` at 4 threads and judged by ``make signoff-base
SIGNOFF_FLAGS="-j 4 --record"``, that is ``signoff run signoff/kazbek_ed.toml -D layout=build/flow -j 4
--record``. It took 60 minutes and wrote ``runs/signoff.csv``. An earlier run on the layout without the
trim was stopped after 24 minutes, with every check so far passed, once the trim changed the layout.

::

    PASS  crossings    7 of 7 items passed, 384 s
    PASS  slack        36 of 36 items passed, 791 s
    PASS  coverage     3 of 3 items passed, 1636 s
    PASS  ir           2 of 2 items passed, 1773 s
    PASS  clocks       16 of 16 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3144 s
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  mutants      5 of 5 items passed, 3553 s
    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First passing run
     - Frozen base
   * - Setup slack, ``func`` at SS, TT, FF
     - +44.0, +216.3, +258.0 ps
     - +58.6, +213.7, +258.3 ps
   * - Setup slack, ``shift`` at SS
     - +328.5 ps
     - +339.0 ps
   * - Hold slack at FF, SS (both modes)
     - +7.8, +25.7 ps
     - +7.9, +21.8 ps
   * - Clock latency, skew, port skew, clock-pin slew
     - 326, 20.4, 9.8, 31.3 ps
     - 349, 24.5, 12.4, 32.9 ps
   * - Power on the workload, estimate
     - 232.2 mW
     - 232.5 mW
   * - Static IR drop, estimate
     - 2.79% (19.5 mV)
     - 2.80% (19.6 mV)
   * - Cells in the routed layout (sign-off's count)
     - \-
     - 100,590, 16,007 um2 besides 14,837 um2 of macros
   * - Coverage, lines and branches
     - 98.3%, 96.8%
     - 98.3%, 96.8%
   * - Mutants killed, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Setup gained 14.6 ps at SS. Latency rose by 23 ps, because the trim slows the early lanes' gated
branches. Hold at FF is unchanged within 0.1 ps. The figures through the SRAMs, the power and the IR drop
rest on the macros' typical-only views and are estimates.

The same notes as in the first passing run stand: the RTL comparison leaves 13 of 69,514 compare points to
20,000 random cycles, ASAP7 has no antenna rules and no LVS deck beyond the metal trace, the DRC deck ran
on 96 of the die's 480 windows, and the reset pins are timed by their maximum delay alone. The two
surviving mutants are those of before (a one-stage FIFO pointer synchronizer, and the arbiter's
round-robin order, which the specification leaves free). The late change was judged in a run of its own.
