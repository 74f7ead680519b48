Mutants of the inbound FIFO and the lane-bus arbiter
====================================================

The last whole sign-off caught 28 of the 30 mutants drawn over all modules and 20 of 20 in control
logic. Two survived the testbench:

* Mutant 24 reads ``stage[0]`` instead of ``stage[STAGES-1]`` in the synchronizer that brings the
  inbound FIFO's write pointer to ``clk_main`` (``u_inbound_fifo.u_write_to_read``). The
  synchronizer is one stage short, so every packet reaches the parser a ``clk_main`` cycle early.
* Mutant 31 inverts bit 1 of the arbiter's ``last_owner`` where it is read. After a parser or read
  engine transfer the order becomes parser, read engine, fit engine, and after a fit lane read engine,
  fit engine, parser.

Neither changed an answer in any run, because the bench checked what packets do but never when. The
fix is a stated latency and a bench check of it. The RTL is unchanged.

Specification
-------------

The interface document (Kazbek-ED interface, Packets) has a new subsection, Packet latency. Latency
counts from the ``clk_fabric`` edge that takes a packet's last beat into an idle block. It is given
in cycles of the clock whose port shows the effect:

.. list-table::
   :header-rows: 1

   * - Packet
     - Effect at the ports
     - Latency
   * - ``START_SWEEP``
     - ``phy_eye_phase`` and ``phy_eye_threshold`` of a ``LOCKED`` lane change to the first point
     - 22 or 23 ``clk_main`` cycles for lanes 3 and 4, one more for each lane further from the
       middle (25 or 26 for lanes 0 and 7)
   * - ``READ`` of the global target
     - ``m_axis_tvalid`` rises with the header beat
     - 10 to 12 ``clk_fabric`` cycles at the nominal clocks

The minimum is what the RTL gives. A simulation resolves every edge, so it shows the minimum. The
extra cycle for each crossing covers a synchronizer that misses the pointer's change by a hair, and
the bench also sees it when a ``clk_main`` edge falls at the same instant as the taking edge. Before
those numbers were set, 1,000 global reads spread over every phase of the two clocks were measured,
and the sweep starts of three runs. Every read took 10 cycles and every sweep start took 22 cycles
for lanes 3 and 4. The checks pass in Verilator, in the simulator, on the RTL as the sign-off's
mutant flow reads it and on the synthesized netlist. Under mutant 24 the sweep starts took
21 cycles every time, and a quarter of the reads took 9.

Checks
------

Both checks report through the bench's ``fail``, like every other check in it, so a violation
prints ``BENCH FAIL`` and the run never reaches ``BENCH PASS``.

* ``start_sweep_tracked`` (``tb/kazbek_ed_tb.sv``) waits for an idle block before each tracked
  ``START_SWEEP``. It then checks that every enabled lane with a live PHY moves to the first point
  in the stated cycle (the test at line 1174, the bound ``SWEEP_START_CYCLES`` at line 38). Eight
  of the twelve runs start sweeps this way.
* ``check_read_latency`` (``tb/kazbek_ed_tests.svh``, line 407) sends 24 global reads into an idle
  block at the end of ``bad_requests`` and checks each header's fabric cycle (line 417). It stands at
  the end so that the earlier random draws of that run stay as they were. At the start it shifted
  them, and then mutant 2 (a ``MASK_HIGH`` bit stuck at 1) survived, most likely because lane 3's
  random ``MASK_HIGH`` writes of that draw all had the bit set.

Edges are counted as they rise on each clock (``main_rises``, ``fabric_rises``). The first version
counted the change with ``main_cycle``, which counts falling edges. Depending on the build, that
counter does or does not see the change of ``clk_main`` from unknown to 0 at time 0. It was one
ahead in the project's Verilator builds and in the simulator, and level in the mutant flow's build. That run
failed with no mutant on: ``lane 0: outputs at 0184 in cycle 25 after START_SWEEP, expected 0184 in
cycle 26 or 27``.

Demonstration on patched copies
-------------------------------

The mutations were applied by hand to copies of ``rtl/`` outside the repository. For mutant 24 the
FIFO got a parameter for the stages of that one synchronizer, which ``u_inbound_fifo`` sets to 1. For
mutant 31 the arbiter's case statement reads ``{~last_owner[1], last_owner[0]}``. A copy of
``design.json`` points ``files`` at the copy, and the bench runs through the simulator. ``B`` is a
build folder outside the repository::

    cp -r rtl $B/rtl_m24
    sed -i 's/^  parameter int WIDTH = 65$/  parameter int WIDTH = 65,\n  parameter int WRITE_TO_READ_STAGES = 2/' \
      $B/rtl_m24/kazbek_async_fifo.sv
    perl -0pi -e 's/(\.WIDTH \(POINTER_BITS\)\n)(  \) u_write_to_read)/$1    ,.STAGES (WRITE_TO_READ_STAGES)\n$2/' \
      $B/rtl_m24/kazbek_async_fifo.sv
    sed -i 's/^  kazbek_async_fifo u_inbound_fifo (/  kazbek_async_fifo #(.WRITE_TO_READ_STAGES (1)) u_inbound_fifo (/' \
      $B/rtl_m24/kazbek_ed.sv
    cp -r rtl $B/rtl_m31
    sed -i 's/    case (last_owner)/    case ({~last_owner[1], last_owner[0]})/' $B/rtl_m31/kazbek_lane_bus_arbiter.sv
    python3 -c "import json; d = json.load(open('design.json')); \
      d['files'] = [f.replace('rtl/', '$B/rtl_m24/', 1) for f in d['files']]; \
      json.dump(d, open('$B/design_m24.json', 'w'))"
    make bench DESIGN=$B/design_m24.json BUILD=$B/build_m24 THREADS=4

The same was done for mutant 31, and the unmodified RTL ran with ``make bench
BUILD=$B/build THREADS=4``. Verilator gave the same verdicts as the simulator, run by run.

.. list-table::
   :header-rows: 1

   * - Sources
     - Bench before
     - Bench after
   * - Unmodified RTL
     - 12 of 12 pass
     - 12 of 12 pass, also at seeds 2 to 21 (Verilator, the nine runs with a new check) and
       with the late change applied
   * - Mutant 24
     - 12 of 12 pass
     - 7 of 12 fail: ``workload``, ``memory_start``, ``sync_loss``, ``bad_requests``,
       ``bank_share``, ``fit_bus``, ``dead_lane``
   * - Mutant 31
     - 12 of 12 pass
     - 12 of 12 pass

Two of the failures on mutant 24::

    BENCH FAIL at 1063.782 ns, main cycle 1569: lane 0: outputs at 0184 in cycle 24 after START_SWEEP, expected 0184 in cycle 25 or 26
    BENCH FAIL at 18612.801 ns, main cycle 27453: global read answered 9 fabric cycles after its request, expected 10 to 12

Sign-off
--------

``signoff run signoff/kazbek_ed.toml --only mutants -j 4 --out $B/signoff/mutants`` took 365 s and
caught mutant 24 in ``sync_loss``::

    PASS  mutants      5 of 5 items passed, 365 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    note: survivor 31 (all): rtl/kazbek_lane_bus_arbiter.sv:88: u_lane_bus_arbiter.last_owner[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before
     - After
   * - All modules
     - 28 of 30 (24 and 31 survive)
     - 29 of 30 (31 survives)
   * - Control logic
     - 20 of 20
     - 20 of 20

``--only design,bench,coverage`` passed as well. Coverage stands at 98.3% of lines and 96.8% of
branches, and the twelve runs took 100 s with four jobs. The gatesim check was not run through the sign-off
command. Instead the synthesized netlist ran all twelve runs in the simulator, at seeds 1 and 7, and
every run passed.

Mutant 31 stays
---------------

No master ever loses its turn under the changed order. The order only decides between two requests
that rise in the same ``clk_main`` cycle while the bus is free. The parser and the read engine never
ask together, because the parser takes no header while the read engine collects. A master that
waits through a fit lane gets the bus alone, because the fit drops its request at the end of each
lane, and so the fit goes on after any transfer. A tie can only come about when a configuration
write or a read becomes ready in the very cycle the fit asks for its next lane. The original order
gives that cycle to the fit after a parser transfer and to the parser after a fit lane. The mutant
turns both decisions around. The effect at the ports is the same as the write reaching the bus one
cycle earlier or later. The specification fixes neither cycle: it says nothing about when a write
reaches the bus, nor about when the fit starts a lane. A fit and a read on the same contours may
come in either order ("Kazbek-ED interface", Requests that meet).

This was checked outside the repository with a bench that looks inside the design, which is not
committed. It started a fit
of lane 0 and sent a ``MASK_LOW`` write of lane 0 at offsets spread over several cycles, 100 times,
then read the contours. The offset is the cycle in which the parser asks for the bus, less the cycle
in which the fit asks for its first lane:

.. list-table::
   :header-rows: 1

   * - Offset
     - Original: first on the bus
     - Mutant 31: first on the bus
   * - -2, -1
     - write (new mask in the contours)
     - write
   * - 0
     - fit (old mask)
     - write
   * - 1 to 7
     - fit
     - fit

The contours follow the mask that the fit read, and nothing else differs. Ties counted in the twelve
bench runs numbered none. Mutant 31 therefore stays a survivor, and the arbiter's order
is left unchecked.

After the register gating
-------------------------

The recorded whole sign-off of the base after the power recovery (commit ``d9c7b2d``,
``runs/power_recovery.rst``) caught 29 of the 30 mutants over all modules and 19 of the 20 in control
logic, against 29 and 20 in release 1.0. Mutant 31 survives as before. The new survivor is in the
control draw::

    survivor 90 (control): rtl/kazbek_packet_parser.sv:540: u_reset_control.main_reset stuck at 0 in
    'snapshot_take | main_reset', in the logic of u_packet_parser.u_snapshot_gate.enable

The gate of the parser's timestamp snapshot opens on a ``SNAPSHOT`` command and on the main reset, so
that the reset clears the snapshot. With the reset term stuck at 0, the snapshot keeps its value through
a main reset. No bench run reads the snapshot after a main reset before the next ``SNAPSHOT`` command, so
the runs cannot tell. The testbench is locked for the power recovery, so the survivor stays listed, and
the RTL keeps the reset term.

A bench of its own now reads the snapshots right after a main reset (``tests/snapshot_reset_tb.sv``,
``make snapshot-reset``, in ``make signoff`` and in CI). It enables lane 0 on a PRBS7 pattern, takes a
``SNAPSHOT``, holds ``rst_main_n`` low alone for 24 cycles, and then, before any new ``SNAPSHOT``, reads
the timestamp and lane 0's four snapshot words, which must all be 0. On the RTL it passes; on a copy of
the parser without the gate's ``main_reset`` term, made by the target, it fails::

    snapshot-reset rtl: passed
      timestamp before the reset: 1491, window 1475 to 1527
      timestamp after the reset, before a snapshot: 0
    snapshot-reset without the reset term: failed as it must
      BENCH FAIL timestamp snapshot reads 1491 after the main reset, not 0

The sign-off's mutant check still counts mutant 90 as a survivor, because it runs the locked bench alone.
The new bench checks one lane, one reset length and one seed, on the RTL only, and its lane snapshot check
has not been seen to fail on a fault.

Coverage fell from 98.3% to 97.9% of lines and from 96.8% to 94.7% of branches. The gated register groups
that keep their enable inside their ``always_ff`` (the lane read register, the fit engine's progress,
gather, terms and holding groups, the read engine and parser sequences and the divider) have a hold
branch that the gate never lets run.

In the testbench
----------------

The testbench itself now reads the snapshots after a main reset, and the model checks them
(``runs/bench_periods.rst``, Snapshots after a main reset). The sign-off's function checks on commit
``b3d00c4`` caught 29 of the 30 mutants over all modules and all 20 in control logic. Mutant 90 fails
every run, and ``test=long_count`` is the first to fail. Mutant 96 (the fabric port's packet-open flag
following ``tlast`` with no beat taken) is caught by the main reset run's resets between packets, which
were added for it when the resets' offsets changed. Mutant 31 survives as above. Line coverage is 97.9%
and branch coverage 94.9%.
