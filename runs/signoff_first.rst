First whole sign-off
====================

The first whole run of ``signoff run signoff/kazbek_ed.toml -j 4`` took the routed layout of the
current RTL (signals on M2 to M7, 8 threads) and ran for 59 minutes. 26 checks passed; three
failed:

::

    FAIL  crossings    2 of 3 items passed, 1097 s
            fail unlisted/func: 2103 crossings with no [[crossing]] entry: u_inbound_fifo.g_entry[9].entry[9]
            (clk_fabric) to u_inbound_fifo.read_data[9] (clk_main), ...
    FAIL  drc          3 of 4 items passed, 3336 s
            fail rule/M4.S.2: 300 of 'Min. horizontal spacing between M4 : 40nm' at (454.89, 54.40) ...
    SIGNOFF FAIL kazbek_ed (not signed off): 26 passed; failed: crossings, drc, record

Timing passed at every corner and mode (setup +44.1 ps, hold +9.0 ps), as did clocks, electrical,
gate-level simulation, coverage, mutants, equivalence with the RTL, LVS, the grid, power (231.7 mW
on the workload, an estimate because the SRAM views are typical only) and static IR drop.

Causes and fixes
----------------

* **Crossings.** The configuration named only the reset pins. The link-reset levels, the Gray
  pointers and the FIFO entries now have entries of their own (synchronizer, reset and qualified
  schemes). The crossing check then found chain 16 ending on a first synchronizer stage of the
  inbound FIFO: the stitch stage's name test missed the escaped brackets of the layout's flop names,
  and a hold buffer hid the foreign clock. The test now reads both forms, and the crossing check
  passes (7 of 7).
* **DRC.** Every marker lay at a bank's pin edge, between a 24 nm signal pin and a supply pin of
  the same SRAM abstract, 24 nm apart on M4. The GDS merge drew the abstracts of the SRAMs, which
  have no layout in the platform, as metal. They are now empty black boxes, as the platform's own
  flow leaves them; DRC and LVS then pass (checked on that layout with ``--only drc,lvs``).
* **Record.** No ``runs/signoff.csv`` existed yet; the next whole run writes it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fixes
   * - crossings
     - 2 of 3 (2,103 crossings unlisted)
     - 7 of 7 (``--only crossings``)
   * - drc
     - 3 of 4 (300 M4.S.2 markers in 96 windows)
     - 3 of 3 (``--only drc,lvs``)
