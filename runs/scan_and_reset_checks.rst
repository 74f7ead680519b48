Scan flush and reset checks
===========================

Two short simulations guard the scan chains and the reset values. ``make scan-flush`` writes the
netlist of the latest layout with the router (``scripts/write_scan_netlist.tcl``), shifts a pattern
through all 19 chains in the simulator and compares each chain's length with the stitched one.
``make reset-x`` starts the RTL and the synthesized netlist from an unknown state, holds both resets
for their minimum and checks that the control outputs are known afterwards. Each prints a line of
passes and failures and stops make on a failure. Both runs below were made on the placed layout
(``build/flow/place.odb``) and the synthesized netlist of the same day, on 4 threads.

Cell models
-----------

The netlists use LVT, RVT and SLVT cells, and the kit's Verilog models cover RVT alone, so the
models are made at build time in ``build/cells``. ``scripts/cell_models.tcl`` has Yosys read the
SS Liberty files of the three flavours with ``read_liberty``, which turns each cell's function into
logic, and write them out. ``read_liberty`` leaves out the integrated clock gates, so the script
adds a latch model for each cell marked ``latch_posedge_precontrol``, on the pins that its clock
gate attributes name (30 cells). The SRAMs use the models in ``rtl/macros``. This takes about 5 s.

Scan flush
----------

The testbench (``tests/scan_flush_tb.sv``) holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 200 MHz. Each chain gets 0011 repeated, a quarter period later on each chain, with a single
bit flipped as a marker at cycle 16 + 3k on chain k. The length is the delay at which the marker
leaves ``scan_out[k]``. Every bit behind it must then come out after exactly that many cycles, in the
polarity that the chain's length gives (SDFH has only QN, so a chain of odd length inverts), and
never unknown. The expected length and polarity come from the router script, which walks each chain
from ``scan_in[k]`` along SI and QN, through any buffers, to ``scan_out[k]``. These match the
stitching's own report in ``build/flow/place.log``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Chain
     - Flops
   * - 0
     - 1,006
     - 10
     - 1,135
   * - 1
     - 1,007
     - 11
     - 1,136
   * - 2
     - 1,140
     - 12
     - 1,139
   * - 3
     - 1,141
     - 13
     - 1,139
   * - 4
     - 1,111
     - 14
     - 1,040
   * - 5
     - 1,111
     - 15
     - 1,041
   * - 6
     - 1,130
     - 16
     - 1,784
   * - 7
     - 1,130
     - 17
     - 1,785
   * - 8
     - 1,135
     - 18 (``clk_fabric``)
     - 1,229
   * - 9
     - 1,135
     -
     -

The 19 chains hold 22,474 flops, all of the scan flops. Every chain was measured at its stitched
length and passed, with no wrong or unknown bit::

    chain  0:  1006 flops, stitched  1006, not inverting, 0 wrong and 0 unknown of 916 bits: pass
    chain 17:  1785 flops, stitched  1785, inverting, 0 wrong and 0 unknown of 137 bits: pass
    chain 18:  1229 flops, stitched  1229, inverting, 0 wrong and 0 unknown of 693 bits: pass
    19 passed, 0 failed

The whole target took 3.5 s once the cell models were there: 0.4 s to write the netlist of about
101,000 cells and 2 s for the 1,922 shift cycles. As a trial of a later layout, the same check was
run on a copy of the placement taken through ``flow/cts.tcl`` in a scratch folder, with about 1,100
clock buffers and clock gates resized to other drives and flavours. It passed with the same 19
lengths in 12 s, the cell models included.

Reset check
-----------

The testbench (``tests/reset_x_tb.sv``) runs ``clk_main`` at 677.6 ps and ``clk_fabric`` at 1.25 ns,
holds both resets low from time 0 for 16 main and 8 fabric cycles and releases them at 10.848 ns. All
inputs stay idle (no lane ready, no inbound beat, ``m_axis_tready`` high). The outputs are sampled on
their own clock, and from 16 main cycles after release on they must never be unknown. The
assertions of the RTL are off until then, because before the delayed core reset they see the
unknown start.

.. list-table::
   :header-rows: 1

   * - Output
     - Known from (main cycles after release)
     - Unknown samples, RTL
     - Unknown samples, netlist
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 0
     - 0 of 217
     - 0 of 217
   * - ``m_axis_tdata``
     - no beat was sent
     - \-
     - \-
   * - ``phy_eye_phase``, ``phy_eye_threshold``
     - 4
     - 0 of 400
     - 0 of 400

::

    reset-x rtl: passed
    reset-x netlist: passed
    2 passed, 0 failed

The RTL run took 0.1 s and the netlist run 0.8 s. Note that after a reset of minimum length the
phase and threshold outputs are unknown for the first 4 main cycles after release. The core reset
follows the synchronized pin by 16 cycles, so it is only asserted once the pin is already high
again, and this is expected from an unknown start.

Deliberate failures
-------------------

Each check was run once on a bad input, made in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scan-flush``
     - Layout copy with the SI pin of the 400th flop of chain 5 on a floating net, and the SE pin of
       the 700th flop of chain 12 on a tie-low net
     - 17 passed, 2 failed
   * - ``reset-x``
     - Copy of ``rtl/`` with the reset of ``phy_eye_threshold`` taken out of
       ``kazbek_sweep_sequencer``
     - RTL run 5 passed, 1 failed; netlist run (of the good RTL) passed

For the scan flush, ``make scan-flush SCAN_LAYOUT=...`` gave::

    chain  5: marker never seen in 1922 cycles, stitched -1 flops: FAIL
    chain 12: marker never seen in 1922 cycles, stitched 1139 flops: FAIL
    17 passed, 2 failed

The walk along the chains finds the cut of chain 5 as well, but not chain 12, whose SI and QN are
still connected. Only the simulation shows that its flop no longer shifts. For the reset check,
``make reset-x RESET_RTL=...`` gave::

    phy_eye_threshold: never known, 400 of 400 samples unknown: FAIL
    5 passed, 1 failed

Not checked
-----------

* Only shift mode is simulated, without timing and with both clocks in phase. Capture and hold
  on the scan paths are left to the timing checks.
* ``m_axis_tdata`` is checked only while ``m_axis_tvalid`` is 1, which it never is with idle inputs.
* The routed layout does not exist yet. ``SCAN_LAYOUT`` defaults to the last stage of the flow, so the
  check follows the layout as stages are added.
* Neither testbench is part of the sign-off testbench, and neither was run in Verilator.
