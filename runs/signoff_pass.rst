Whole sign-off, pass
====================

After the fixes of the first whole run (crossing entries, synchronizer first stages kept off chain
ends, SRAMs streamed as empty black boxes), the layout was built again with ``make gds`` at 4 threads
on commit ``80ac8eb`` and judged by ``signoff run signoff/kazbek_ed.toml -j 4 --record``, which took
57 minutes and wrote ``runs/signoff.csv``.

::

    PASS  crossings    7 of 7 items passed, 355 s
    PASS  slack        36 of 36 items passed, 910 s
    PASS  ir           2 of 2 items passed, 1568 s
    PASS  routing      5 of 5 items passed, 1681 s
    PASS  gatesim      24 of 24 items passed, 3045 s
    PASS  clocks       16 of 16 items passed, 3222 s
    PASS  drc          3 of 3 items passed, 3407 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazbek_ed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS, TT, FF
     - +44.0, +216.3, +258.0 ps
   * - Setup slack, ``shift`` at SS
     - +328.5 ps
   * - Hold slack at FF, SS (both modes)
     - +7.8, +25.7 ps
   * - Clock latency, skew, port skew, clock-pin slew
     - 326 ps, 20.4 ps, 9.8 ps, 31.3 ps
   * - Power on the workload (SRAMs 174.0 mW from the specification's figures)
     - 232.2 mW, estimate
   * - Static IR drop
     - 2.79% (19.5 mV), estimate
   * - Cells: synthesized, in the routed layout
     - 80,820, 99,238

Notes the run printed and that stay true: paths through the SRAMs and the power and IR figures rest
on typical-only views, so they are estimates; the RTL comparison rests on 20,000 random cycles for
11 of 69,514 compare points; ASAP7 has no antenna rules and no LVS deck beyond the metal trace; the
DRC deck ran on 96 of the die's 480 windows; the reset pins are timed by their maximum delay alone.
The late change's own configuration was not run.
