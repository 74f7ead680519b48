Equivalence of the routed netlist
=================================

``make equiv-final`` proves the last netlist of the flow, ``build/flow/finish.v``, equal to the RTL. It is the
netlist that the finishing stage writes, with the scan chains stitched, the clock tree built and the buffers of
the repair steps in place. The check runs like ``make equiv``: a reference of the RTL is written at word level
with the SRAMs as boxes, and the netlist is compared with it in replacement mode, both clocks listed and the
pulse rule off. The SRAM macros are compared at their pins.

The chains exist in the layout alone, since the RTL ties ``scan_out`` low. The job therefore holds ``scan_en``
at 0, and ``scan_out`` is taken off the reference and off a copy of the netlist (``scripts/remove_ports.py``
turns the port into an inner wire). ``test_mode`` did not need to be held, because the layout leaves its
only use, the test enable of the clock gates, as the RTL has it. The layout resizes some cells into RVT, so
the job reads the RVT libraries beside LVT and SLVT. The 302,223 fill and tap cells carry no logic and are
dropped by the checker.

Results
-------

All runs were made on 4 threads on the routed layout of the same day, with the synthesis stages as hints
unless the table says otherwise. The checker's lines are in ``tools/logs/equiv_final.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - ``finish.v``
     - equivalent (exit 0), certificate accepted
     - 19 s (whole target)
   * - ``finish.v``, without the synthesis hints
     - no answer (exit 2)
     - 13 min 0 s
   * - copy with the output buffer of ``m_axis_tvalid`` made an inverter
     - not equivalent (exit 1)
     - 1 min 39 s
   * - copy with one AND2 gate (``_096662_``) made an OR2
     - no answer (exit 2)
     - 13 min 16 s

The passing line reads::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins
    alone: 26; instances dropped: 0 in the golden, 302223 in the candidate

Both faulty copies stop the target with a non-zero exit. The inverted output was found as a difference at
once. The changed AND2 feeds registers only, and the checker saw their values differ but could not relate the
registers of the two designs within the run, so it ended without an answer. Only exit 0 passes, so that also
fails CI, though it costs 13 minutes instead of 2. The hints matter for the same reason: without them even
the correct netlist ended without an answer.

Not checked
-----------

With the pulse rule off, glitches on clocks and resets and the clock domain crossings are not judged here.
The shift path of the chains is left out by holding ``scan_en`` at 0, and the scan flush simulation covers it
instead (``runs/scan_and_reset_checks.rst``).
