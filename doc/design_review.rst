Kazbek-ED design review
=======================

The plan was reviewed against the requirements by working concrete cases
through it: traffic, limits and errors, mode changes, and the budgets. The
table keeps every fault that was shown with a failing case, the fix that
the plan took, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rst_main_n`` alone, the main logic was in reset two cycles
       after the pin while ``s_axis_tready`` fell 3 to 4 fabric cycles
       later, so beats were taken into logic in reset and lost. The
       unreset parser then took a middle beat of a table load as a header,
       and an open outbound packet ran into the next one. A fabric reset
       alone failed the same way the other way round.
     - blocks function
     - The fabric port sees ``rst_main_n`` through its own synchronizer and
       closes ``s_axis_tready`` before the main core reset, which asserts
       16 cycles after main's synchronizer. Either reset resets both FIFOs
       and the framing on both sides. A cut inbound packet is dropped to
       its ``tlast``; a cut outbound packet ends with an aborted beat.
     - ``reset_main``, ``reset_fabric``, ``reset_min``
   * - R2
     - No path cleared a bin. Gate simulation starts memories at all ones,
       so a first dwell of 5 errors wrote 4, and a second sweep set added
       to the first set's counts.
     - blocks sign-off
     - The first counted dwell of a bin in a sweep set writes the dwell
       count alone, with bit 63 cleared.
     - ``memory_start``; gate-level runs of sign-off from all ones and
       random starts
   * - R3
     - A loss of sync was seen only after the dwell that it spoiled had
       been written, so out-of-sync words added about 108 false errors to a
       bin that should hold none.
     - corrupts data
     - A word counts only when the lane is locked, ready and the word is
       not bad (the word at which its block's errors reach 9), all known at
       the same pipeline stage as the dwell sum. A dwell with any word not
       compared is not written, and its point is dwelled again after the
       lane locks.
     - ``sync_loss``
   * - R4
     - The overflow change did not fit its cell limit: 80 gates and a flop
       in each of 8 lanes is 648 cells against 250, and a bit 63 written as
       a constant lets synthesis remove the flops the change needs.
     - blocks the change's sign-off
     - Bit 63 is a live bit in the base: read, registered and written back
       on every add. The change then adds about ten cells a lane and the
       fit's skip.
     - The trial change on the first routed base and again on the frozen
       base (``make eco``, recorded in the runs as the overflow change on
       the routed base): 72 cells added and none moved both times, with
       equivalence and the frozen check passing. The base
       netlist keeps the bit-63 read and sum registers of every lane (16
       flops, ``old_flag`` and ``sum_flag``)
   * - R5
     - A read packet naming a lane that does not exist passed every stop
       unanswered, a range past the end wrapped, and a count of 0 left no
       beat for ``tlast``.
     - blocks function
     - The parser checks lane, target, count (1 to 128) and range and
       answers a bad request with one error beat. The end stops answer any
       request that reaches them.
     - ``bad_requests``
   * - R6
     - A bin read and a bin write met on one single-port bank when the read
       was issued at the dwell's start, and lane-bus reads that shared the
       accumulator's read register corrupted the add.
     - blocks function
     - The read is issued three cycles before the write, so with dwells of
       4 or more the banks never see two accumulator requests in a cycle
       and a bin is always written before its next read. Lane-bus reads
       take free bank cycles and have their own read register. The bank
       wrapper asserts one request a cycle.
     - ``bank_share``
   * - R7
     - Responses from two lanes met in one response register when a request
       to lane 1 followed one to lane 0 by two cycles.
     - blocks function
     - One transfer (a read packet, or one lane of a fit) holds the lane bus
       at a time, and the next is granted after its last response. Each
       stop answers in order and asserts that it never loads an occupied
       response register.
     - ``fit_bus``
   * - R8
     - Reloading the PRBS state every cycle until the detector reported a
       match left the state seeded from a word that was never compared,
       which added about 9,200 false errors after 0.74% of locks on PRBS31.
     - wrong results
     - The state is seeded once and runs free; the lane locks only after
       four predicted words match.
     - ``hunt``
   * - R9
     - A 48-bit compared-bit counter wraps after 2,649 s at 106.25 Gb/s,
       so a one-hour run reported a BER 3.8 times too high.
     - minor
     - Compared-bit counters are 64 bits and are read from one snapshot
       with the error counters.
     - ``long_count``
   * - R10
     - The outline counted halos of edge macros that lie outside the core,
       so a 460 x 92 um outline gave 59%, not 62%.
     - minor
     - Only halo area inside the core is counted.
     - The floorplan check in CI, on the placed design
   * - S1
     - A dead lane with constant data locked: 31 zero seed bits predict
       all-zero words, which match.
     - wrong results
     - A seed whose bits are all zero after removing the inversion is never
       taken, so the lane stays in ``HUNT``.
     - ``dead_lane``
   * - S2
     - With several dwells a point in the first pass, each dwell replaced
       the bin, so only the last dwell was kept.
     - wrong results
     - Only the first counted dwell of a bin in a sweep set replaces it;
       every later one adds, repeats in the first pass included.
     - ``dead_lane``, ``bank_share``
   * - S3
     - Bins with no errors entered the Q fit at the table's end value and
       moved the contour by a whole step; a closed column had no defined
       result.
     - wrong results
     - Only bins with at least one error and a BER below 0.5 are fitted.
       With fewer than two, or a zero slope, the contour word is 0 (no
       crossing, valid bit clear).
     - ``dead_lane``, ``workload``
   * - S4
     - The first packet after a reset was dropped whole, because beats were
       dropped up to the next ``tlast`` after any reset.
     - blocks function
     - The fabric port keeps its inbound packet-open flag through a main
       reset and drops beats only when it was set. A fabric reset resets
       the stream source as well, so the next beat is a header.
     - ``reset_main``, ``reset_fabric``, ``reset_min``
   * - C1
     - The frozen outline, 474.768 x 92.880 um, was 5.11:1. Its width came
       from the area after the height was rounded down, and the area held
       8% of planned growth that the definition of utilization leaves out.
     - blocks sign-off
     - The outline is the exact 5:1 nearest 62% for the netlist with its
       scan flops, 464.4 x 92.88 um (59.7%, 60.8% placed). The floorplan
       check holds 5:1 within a site and fails on the old width.
     - ``make check-floorplan``, ``make check-targets-fail`` (``outline``);
       ``runs/closure.rst``
   * - C2
     - About 12,400 hold buffers, 12% of the routed cells, and hold chains
       that took setup on paths into the banks.
     - costs area and timing
     - Scan chains are reordered by clock leaf after the tree and the SRAMs
       are clocked one tree level higher: 6,295 hold buffers. The PHY input
       registers keep theirs, because clocking them ahead of the mean
       breaks the skew and port-register targets.
     - ``scripts/hold_classes.tcl``; ``runs/closure.rst``
   * - C3
     - No run record showed what limits setup and hold.
     - hides the cause
     - Each whole run of ``make signoff`` ends with the five worst setup
       paths at SS in ``func`` and the five worst hold paths at FF in each
       mode, with their kind.
     - ``scripts/signoff_paths.py``; ``runs/closure.rst``,
       ``runs/release.rst``
   * - C4
     - Two mutants survived: a one-stage inbound pointer synchronizer and a
       changed round-robin order of the lane-bus arbiter.
     - hides a fault
     - The specification states the guarantees that the bench can see and
       the bench checks them; what cannot be seen at the ports is listed.
     - ``runs/mutants.rst``
   * - C5
     - The shift clock report saw 9,853 of 21,245 ``clk_main`` registers;
       the README named a missing ``tests/cases/``; CI took 46 to 53 min,
       35 of them in a constraint audit the specification does not list
       for CI; the late change's except list named one build's cells and
       only failed after an hour of sign-off.
     - slows or hides checks
     - The shift report leaves ``test_mode`` free, so clocks pass the gates
       (21,245 registers). The README is corrected. CI takes the constraint
       checks from the early run and the flow's own final checks. ``make
       eco`` stops when the removed cells differ from the except list.
     - ``make clock-report``, ``make final-checks-fail``, ``make eco``;
       ``runs/closure.rst``, ``runs/release.rst``
   * - C6
     - A fit engine that summed the wrong bytes of the mask (byte 3's
       count in place of byte 2's) passed every test: each fit of the
       bench ran under the full mask, whose bytes all hold 8 bits.
     - hides a fault
     - The bench fits every lane under masks of 31 and 32 bits whose low
       bytes hold 0 to 7 bits, at the edges of the steps of the fit's
       logarithm, and checks that a mask one bit off would change the
       lane's contours.
     - ``fit_bus``; ``runs/mask_count.rst``
   * - R13
     - With idle SRAMs gated, macro models that refill on their clock
       missed the testbench's fill event: ``memory_start`` counted 0, 12
       and 14 of 26 refills, forgot the memories and still ended
       ``BENCH PASS`` with far fewer bins checked.
     - hides a fault
     - The models refill on the fill event itself, with no clock edge
       needed, and the late change's bench patch follows them. A probe
       bound into the unchanged testbench prints every fill.
     - ``make fill-trace`` (base ``memory_start``, late change
       ``memory_start`` and ``long_count``, 26 of 26 each time), ``make
       fill-trace-fail``; ``runs/power_recovery.rst``
   * - R14
     - Each SRAM request is decoded from state, so a gate enable has
       one leaf buffer less time than the chip enable it mirrors.
     - risk
     - Every gate enable is timed as a clock-gating check and its slack
       is reported after the tree stage.
     - Tree stage report of all 26 gates at SS and FF;
       ``runs/power_recovery.rst``
   * - R15
     - An ICGx1 gives about 150 ps of slew at SS on a 25 fF macro clock
       pin, against 60 ps at TT for every clock pin.
     - blocks sign-off
     - ``kazbek_clock_gate`` takes a drive parameter, and the SRAM
       wrappers use drive 5.
     - ``make clock-report`` (SRAM clock-pin slew at SS, TT and FF in
       both modes, held to 60 ps at TT, with a faulty copy that must
       fail); the whole sign-off's clock and slew checks;
       ``runs/power_recovery.rst``
   * - R16
     - The tree stage hung each SRAM beside its nearest register leaf,
       which a gated SRAM's net does not have, and the lift moved only
       the SRAM leaf buffers.
     - blocks sign-off
     - The tree stage finds gated SRAMs by the clock gate on their net,
       puts the gate where the leaf buffer went and lifts it, two levels
       for its longer delay. Launch registers stay on their own leaves.
     - ``make equiv-final``; SRAM-input hold buffers 141 against 207;
       ``make clock-report``; ``runs/power_recovery.rst``
   * - R17
     - The power split put SRAM leakage under the clock pins, so the
       floor left after gating was understated.
     - minor
     - The part is SRAM clock pins and leakage, 5.2 mW after gating.
     - The whole sign-off's power figures of both revisions, split by
       part (``scripts/power_split.py``); ``runs/power_recovery.rst``
   * - R18
     - The 112 Gb/s grade's table left out the late change's own paths:
       the fit engine's admission test (``response_data`` to
       ``stage_admitted``) and the carry into ``sum_flag``, which lose 35
       ps each at 642.8 ps. Once the grade's base is frozen, only the
       change's own cells can change.
     - blocks sign-off of the grade's late change
     - The change is tried on the grade's routed base before that base is
       signed off, with both paths reported at SS; the change's own cells
       on paths with under 25 ps of setup slack take SLVT after its
       routing, and its scan neighbours follow the grade's own tree.
     - ``make GRADE=112 path-classes`` (both paths by the flow and by
       sign-off, base and late change); the whole sign-off of
       ``kazbek_ed_112g_eco``; ``runs/grade_112g.rst``
   * - R19
     - The grade's deficit was read from sign-off alone, which reads 7 ps
       more slack than the flow's final checks on the same layout; a view
       whose minimum period exceeds 642.8 ps would be rejected by the top.
     - wrong basis for closure
     - The grade is closed when sign-off, the flow's final checks and the
       SS view's minimum period all meet 642.8 ps.
     - The run record with all three figures; ``make GRADE=112
       handoff-grade`` holds the SS views' minimum period to 642.8 ps,
       with a faulty copy that must fail; ``runs/grade_112g.rst``
   * - R20
     - The grade's drop-in was never checked against its own layout: a
       rebuilt tree moves the mean ``clk_main`` arrival at the PHY
       registers, and the top's PHY inputs have a minimum input delay of
       zero.
     - wrong hand-off
     - The grade writes its own views. Its LEF must equal the released one,
       and the mean arrivals of all registers and of the PHY registers
       must lie within 5 ps of the released ones at SS, TT and FF.
     - ``make GRADE=112 handoff-grade`` (LEF, minimum period, both means
       at each corner, and a faulty copy that must fail on exactly the
       LEF, the period and the SS mean); ``doc/integration.rst``
   * - R21
     - A change made for the grade would reopen the released grade:
       changed shared settings or RTL re-synthesize ``kazbek_ed``, so the
       late change's list of removed gates and the recorded rows no longer
       match.
     - breaks the released build
     - The grade's constraints, settings and steps live in files of their
       own (``constraints/g112``, ``flow/g112``); the shared stage scripts
       only run step lists that are empty for the released grade. The RTL
       is shared, so a repair of it renews both grades' layouts, removed-gate
       lists and recorded rows together.
     - The released configurations' netlists and layouts rebuilt byte for
       byte equal to release 1.2's while only the grade's files changed
       (``runs/grade_112g.rst``, Released grade unchanged); after the RTL
       repair, the recorded whole runs of all four configurations
       (``runs/fault_repair.rst``) and the record check of the next
       ``make signoff``
