make signoff from a clean checkout
==================================

``make signoff THREADS=4`` was run in a fresh clone of commit ``245e53c``, with an empty ``HOME``. It
synthesized the design, laid it out to GDS, applied the late change to the routed base and ran every
step, each even after one failed. It took 2 hours.

::

    signoff signoff-base: passed in 3325 s
    signoff check-floorplan: passed in 8 s
    signoff check-targets: passed in 325 s
    signoff check-targets-fail: passed in 165 s
    signoff scan-flush: passed in 10 s
    signoff reset-x: passed in 2 s
    signoff equiv-final: passed in 16 s
    signoff signoff-eco: failed in 3377 s
    7 passed, 1 failed

The base gave ``SIGNOFF PASS kazbek_ed: 28 passed`` with the figures of the working tree's run
(``runs/signoff_freeze.rst``). Its ``lock`` check had nothing to compare with, because the clone's
folder has no lock beside it. It passed in the working tree.

The late change
---------------

The change's whole run passed 28 checks and failed one:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kazbek_ed_eco: run once with --record, and commit it
    SIGNOFF FAIL kazbek_ed_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The configuration had never been run whole, so there was no recorded row to compare with. The fix is a
recorded run, and ``make signoff SIGNOFF_FLAGS=--record`` now passes ``--record`` to both runs. The
change's figures in this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack at SS, ``func`` and ``shift``
     - +58.6, +339.0 ps
     - +53.9, +339.0 ps
   * - Hold slack at FF, SS
     - +7.9, +21.8 ps
     - +4.7, +21.7 ps
   * - Cells added, moved, removed (``frozen``)
     - \-
     - 72, 0, 11 (``eco_cells`` 72, at most 250)
   * - Nets rerouted
     - \-
     - 258
   * - Cells in the routed layout
     - 100,590
     - 100,651
   * - Static IR drop, power, estimates
     - 2.80%, 232.5 mW
     - 2.80%, 232.6 mW
   * - Coverage, lines and branches
     - 98.3%, 96.8%
     - 98.3%, 96.8%
   * - Mutants killed, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The hold slack of the change, 4.7 ps at FF after the 8 ps uncertainty, is on the scan path from a new
``overflow`` register to the next flop of its chain, as in the router's own report (+3.8 ps). The
surviving mutants are the base's two.

Recorded run of the late change
-------------------------------

In the working tree, ``signoff run signoff/kazbek_ed_eco.toml -D base=build/flow -j 4 --record`` on the
same layouts then took 57 minutes and wrote the change's row to ``runs/signoff.csv``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazbek_ed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both configurations have now passed whole, but not yet in one ``make signoff`` from a clean checkout,
which is the next run to make.
