Overflow change
===============

Both revisions of Kazbek-ED ship. The base RTL in ``rtl/`` stays as it is, and the later revision is
the base with the patches in this folder. They are made for the routed base layout, which is changed
by a script rather than laid out again.

The change
----------

A bin that counts past 2^48 is flagged instead of wrapping silently. The carry out of the 48-bit
count sets bit 63 of the bin word, and from then on the accumulator leaves the bin alone. Its later
dwells in the sweep set are not written, so the bank cycle stays free for a bus read. The first
counted dwell of the next sweep set replaces the word as before, bit 63 included, because a memory
that powers up as all ones would otherwise never be written. The fit engine skips flagged bins, and
each lane keeps a sticky overflow bit in ``LANE_STATE``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``overflow.patch``
     - ``kazbek_bin_accumulator``, ``kazbek_lane_stop``, ``kazbek_lane``, ``kazbek_fit_engine``
   * - ``overflow_bench.patch``
     - Reference model, testbench and the refill hook of the bank model

In the accumulator the add grows a carry bit, which goes into the existing ``sum_flag`` register,
and ``old_flag`` now holds back ``write_stage``. The write of a flagged bin pulses ``bin_overflow``
to the lane stop, which holds it in the new register ``overflow``. That is one register a lane and
about ten gates a lane, plus one gate in the fit's admission test.

Interface of the revision
-------------------------

These replace the matching text of "Kazbek-ED interface" for the later revision.

Sweep, each counted dwell writes its bin:

* The first counted dwell of a bin in a sweep set writes the bin word {1'b0, 15'b0, errors},
  clearing it whatever it held before.
* Every later counted dwell adds its errors to bits [47:0] of a bin whose bit 63 is clear. A carry
  out of bit 47 sets bit 63, and bits [47:0] keep the count modulo 2^48. A bin with bit 63 set is
  not written again until the next sweep set. Bits [62:48] stay zero.

Fit, step 2: a bin with error count e takes part when its bit 63 is clear, e is at least 1 and
2 e < N.

.. list-table:: ``LANE_STATE`` bit 7
   :header-rows: 1

   * - Bit
     - Name
     - Content
   * - [7]
     - overflow
     - Set when a counted dwell sets bit 63 of one of the lane's bins. Cleared by a main reset and by
       ``START_SWEEP``, on every lane whether enabled or not. An overflow in the cycle of
       ``START_SWEEP`` is kept.

The bit cannot be set in normal use: 255 passes of 15 repeats of 65,535 words with 72 errors each
count to about 1.8 x 10^10, far below 2^48. Only a bin word that was never replaced, or a
corrupted one, reaches it.

Testbench
---------

The ``long_count`` run gains the overflow checks, so the bench keeps its twelve runs. Two sweep
sets of two passes each have the bank models refilled near the top of 48 bits halfway through the
first pass (``fill_mode`` 3 of ``fakeram_trace_pkg``). The refill gives every fourth bank word a
flagged count, one the top value, one 24 below it and one a small count. The bins written before the
refill take their second dwell on the refilled word, and the model predicts the flag, the wrapped
count and the untouched flagged words. A fit then shows that flagged bins are skipped. The run reads
``LANE_STATE`` after ``START_SWEEP`` (0), after each set (1 on the swept lanes), after a main reset (0),
and after a last ordinary set, which replaces every flagged bin. With the base RTL the run fails on
the first ``LANE_STATE`` read after an overflow, and with the fit's skip taken out it fails on the
contours.

Building
--------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-rtl``
     - Copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to ``build/eco/src``, applies both
       patches, runs every bench run on the copy, synthesizes the patched and the base sources side
       by side and compares the two netlists (``build/eco/cells_changed.txt``)
   * - ``make eco ECO_BASE=DB.odb``
     - Writes the target netlist with the base's scan chains, runs ``flow/eco.tcl`` on the routed
       base and streams the GDS, all in ``build/eco/layout``
   * - ``make eco-frozen ECO_BASE=DB.odb``
     - Runs the ``frozen`` and ``equiv`` checks of ``signoff/kazbek_ed_eco.toml``

``ECO_BASE`` defaults to the last stage's database under ``build/flow``. The sign-off configuration
takes the base folder as ``-D base=FOLDER``. The run record ``runs/eco_trial.rst`` gives the figures.
