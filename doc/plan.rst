Kazbek-ED plan
==============

Kazbek-ED measures the bit-error ratio of eight PAM4 receive lanes at
106.25 Gb/s and bins the errors of each lane's eye-monitor slicer over a
grid of 32 sampling phases by 16 thresholds. A shared fit engine turns the
bins into eye contours at two target error ratios. The block is one flat
level, ``kazbek_ed``, in ASAP7, clocked at 1.476 GHz (677.6 ps) on
``clk_main`` and 800 MHz on ``clk_fabric``. What is seen at its ports and
registers is specified in "Kazbek-ED interface"; this page explains how
the block is built.

Sizes
-----

``LANES`` sets the number of lanes, 5 to 8. The first synthesis at eight
lanes gave 80,849 cells (22,475 flops) and placement with scan flops and
port buffers 84,250, against a plan of about 84,000, so ``LANES`` stays at
8. Each lane holds two 256x64 bin banks and one 128x64 contour buffer, and
the middle a 128x64 read buffer and the 256x32 Q table: 3 x 8 + 2 = 26
SRAM macros. On the frozen base, placement holds 84,084 logic cells, and
the clock trees, the scan enable tree and hold repair bring the routed
design to 100,590, fill and taps aside. The SLVT share is 5.0% after
synthesis and 8.8% routed, against a limit of 32%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lanes
     - 8
   * - Words per lane and cycle
     - 72 bits main slicer, 72 bits eye slicer
   * - Grid
     - 32 phases x 16 thresholds = 512 bins a lane
   * - Bin word
     - 64 bits: count [47:0], [62:48] zero, bit 63 carried
   * - Cells after synthesis, placement, routing (frozen base)
     - 80,820, 84,084, 100,590
   * - SRAM macros
     - 26

Units
-----

Everything but the packet port runs on ``clk_main``. Each lane is one
``kazbek_lane``, placed as a column in the PHY's lane order. The shared
units sit in a middle column between lane ``LANES/2 - 1`` and lane
``LANES/2``.

.. list-table::
   :header-rows: 1

   * - Module
     - Where
     - Function
   * - ``kazbek_ed``
     - top
     - Lanes, middle units, scan ports
   * - ``kazbek_lane``
     - lane
     - Front, sequencer, accumulator and stop of one lane
   * - ``kazbek_lane_front``
     - lane
     - Input stage, reference generator, detectors, sync and counters
   * - ``kazbek_input_stage``
     - lane
     - Two register stages on both words and ``phy_lane_ready``
   * - ``kazbek_prbs_generator``
     - lane
     - 31-bit state, 72 steps a cycle, seed load, reference word
   * - ``kazbek_error_detector``
     - lane
     - Masked xor and 72-bit popcount (main and eye instances)
   * - ``kazbek_sync_monitor``
     - lane
     - ``HUNT`` and ``LOCKED``, seed choice, bad-word check
   * - ``kazbek_lane_counters``
     - lane
     - Link and eye counters with their snapshots
   * - ``kazbek_sweep_sequencer``
     - lane
     - Grid walk, settle, dwell, repeat, rewind
   * - ``kazbek_bin_accumulator``
     - lane
     - Dwell sum, bank read and write, bin add
   * - ``kazbek_lane_stop``
     - lane
     - Lane-bus stop, lane registers, status, contour buffer
   * - ``kazbek_reset_control``
     - middle
     - Reset synchronizers, delayed main reset, link reset handshake
   * - ``kazbek_fabric_port``
     - middle
     - AXI4-Stream slave and master, drop and abort rules
   * - ``kazbek_async_fifo``
     - middle
     - Gray-pointer FIFO, one inbound and one outbound
   * - ``kazbek_packet_parser``
     - middle
     - Packet decode and checks, global registers, commands, table load
   * - ``kazbek_read_engine``
     - middle
     - Read packets through the read buffer, error packets
   * - ``kazbek_lane_bus_arbiter``
     - middle
     - Transfer grant, outstanding count, west and east chains
   * - ``kazbek_fit_engine``
     - middle
     - Q lookup, least-squares fit, crossings
   * - ``kazbek_ram_256x64``, ``kazbek_ram_128x64``, ``kazbek_ram_256x32``
     - both
     - SRAM wrappers
   * - ``kazbek_clock_gate``, ``kazbek_synchronizer``
     - both
     - Clock gate and synchronizer wrappers

Lane pipeline
-------------

The word at the pins in cycle t moves through the lane as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - Word at the pins
   * - t+1
     - Pin register
   * - t+2
     - Fan-out register, reference word register aligned with it
   * - t+3
     - (word xor reference) and mask, main and eye
   * - t+4
     - Popcount of nine 8-bit groups
   * - t+5
     - Word error counts; compared flag and lock decision (front outputs)
   * - t+6
     - Counters and dwell sum
   * - t+5 to t+7
     - Bank read issued in t+5, read data at the macro in t+6, read register
       in t+7, bin add in t+7
   * - t+8
     - Sum register drives the bank write

A dwell whose last word is at the pins in cycle E is therefore written to
its bank in cycle E+8, inside the bound of 10 cycles. The read of the bin
is issued three cycles before its write. Dwells are at least 4 words
long, so the next update of the same bin issues its read no earlier than
E+9, after the write, and no forwarding is needed. The bin-add loop is the
read register, the 48-bit add and the sum register. Two dwells in a row on
one bank (repeats) use it in E+5 and E+8, then E+9 and E+12, and a lane-bus
read of the bank takes any other cycle.

The PRBS loop is the 31-bit state with its polynomial select and seed
load. The 72 reference bits are computed from the state and registered,
outside the loop.

Front outputs
~~~~~~~~~~~~~

``kazbek_lane_front`` presents, in cycle t + ``FRONT_LATENCY`` (5) for the
word at the pins in cycle t:

* ``word_compared``: the word is compared (locked, ready, not bad);
* ``eye_errors`` (7 bits): masked errors of the eye word;
* ``locked``: the lane is ``LOCKED``.

Its inputs from the stop are the lane's ``LANE_CONTROL`` fields, the mask,
and one-cycle pulses for ``resync``, ``snapshot``, ``clear_counters`` and
``link_bits_load`` (with its value). It returns the four counter
snapshots.

Sequencer and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer works in port time: it changes the phase and threshold
outputs and counts settle and dwell words as the interface defines them.
Each dwell gets a tag (bin, first dwell of the bin, epoch) that a delay
line of ``FRONT_LATENCY`` cycles brings level with the front's outputs.
The accumulator sums ``eye_errors`` over the dwell and ANDs
``word_compared``. A dwell with a word not compared is not written; the
accumulator reports it, and the sequencer rewinds to that point, flips
the epoch so that dwells already in flight are dropped, waits for
``locked`` and dwells again.

Lane bus
--------

A request pipeline and a response pipeline run west and east from the
middle. Each lane stop registers the request it passes on and the
response it passes back, so no path spans more than one lane's width.
Lanes 0 to ``LANES/2 - 1`` are on the west chain, the rest on the east
chain. The request (``lane_request_t``) carries valid, broadcast, lane,
write, target, a 9-bit address and 64 bits of data; the response
(``lane_response_t``) carries valid and 64 bits of data.

* A stop acts on a request for its lane, and on every broadcast.
* Every request that is not a broadcast gets exactly one response, in
  request order; a write answers 0. Broadcasts get none.
* Broadcasts carry ``SWEEP_GRID`` and ``SWEEP_TIMING`` (target 4, address
  2 and 3) and commands (target 15, address = command code).
* A stop holds up to ``STOP_DEPTH`` (4) requests. Bin reads wait for a
  bank cycle that the accumulator leaves free.
* The end stops (lane 0 and lane ``LANES - 1``) answer 0 to any request
  that reaches them for a lane beyond them.
* A stop asserts that it never loads its response register in a cycle
  when a response from further out is passing through it.

Masters (the parser for lane writes, broadcasts and configuration reads,
the read engine and the fit engine) reach the bus through the arbiter.
A master raises ``bus_request`` and keeps it high for its whole transfer.
The arbiter grants one master at a time, round robin, takes a request in
a cycle with ``req.valid`` and ``req_ready``, and keeps at most
``STOP_DEPTH`` requests outstanding. Responses go to the owner in order.
The master drops ``bus_request`` once it has all its responses, and the
next master is granted after that. A read packet and each lane of a fit
are one transfer each, so responses from different lanes never meet.

Packet path
-----------

``kazbek_fabric_port`` runs on ``clk_fabric``. It passes inbound beats
(64 bits and ``tlast``) into an asynchronous FIFO to the parser, and
outbound beats from a second FIFO to ``m_axis``. Both FIFOs are 16 entries
of 65 bits with Gray-coded pointers and two-stage synchronizers.

The parser takes packets in order. Global registers and the timestamp
live in the parser. Lane configuration writes and reads go over the lane
bus. ``START_SWEEP`` broadcasts ``SWEEP_GRID``, ``SWEEP_TIMING`` and then
the command; the parser keeps its own copy of the timing for the fit.
Read packets and error answers go to the read engine, which copies the
words into the 128x64 read buffer and then drains the header and words
into the outbound FIFO.

Resets
------

Both resets are asynchronous at the pins. ``rst_main_n`` is synchronized
in both domains, ``rst_fabric_n`` only in the fabric domain: the main side
follows the fabric side's own link-reset register, synchronized into
``clk_main``, so that it never starts its link reset while
``s_axis_tready`` is still high. Flops have synchronous resets, because
ASAP7's scan flop has no reset pin.

* The main domain asserts its core reset 16 cycles after its synchronizer
  sees ``rst_main_n`` low. The fabric port sees ``rst_main_n`` through its
  own synchronizer and has dropped ``s_axis_tready`` well before.
* Either reset starts a link reset on both sides: both FIFOs and the
  packet framing. The fabric side holds its link reset until it has seen
  the main side enter and leave its own. The main side holds its link
  reset for at least 8 cycles and until it has seen the fabric side in
  link reset. So neither side runs while the other side's pointers are
  stale.
* The fabric port keeps its inbound packet-open flag through a main
  reset, and drops beats to ``tlast`` only if that flag was set. It keeps
  its outbound packet-open flag too, and ends a cut packet with the
  aborted beat.

Clocking, scan and clock gating
-------------------------------

Clock gates are ``kazbek_clock_gate`` (an ICG cell with its test enable on
``test_mode``, of drive 1 unless its ``DRIVE`` parameter picks another). A
lane's input stage, generator and detectors stop when the lane is
disabled; configuration, snapshot and FIFO storage registers are gated by
their load enables. The fit engine, read engine, packet parser, the FIFO
output registers, each lane's read register and its sweep rewind point
are gated in groups by the enables their registers already had. The lane
data path compares every cycle and stays on the free clock.

Every SRAM macro is clocked through a gate of its own in its wrapper, at
drive 5 so that it can drive the macro's 25 fF clock pin. The gate opens
for the request that drives the macro's chip enable, so an idle macro
takes no clock edge, and ``test_mode`` holds it open. Its read data stays
as it was while the clock is stopped, as with the chip enable low. The
requests are decoded from sequencer, accumulator, stop, read-engine and
fit-engine state, so each gate enable is a timed path. Scan flops are swapped in after the
floorplan and stitched by location after a first global placement; the
RTL carries the scan ports with ``scan_out`` tied low.

Both clocks enter on the west edge. The tree builder runs a trunk from
the ``clk_main`` pin to the middle of the die and splits it from there
over the lane columns, so every lane's PHY registers sit at about the
same depth. Gated branches are balanced with the free ones by the same
builder. The SRAM clock gates are taken off before the tree is built and
hung on the register tree afterwards, each placed at its macro's clock
pin and fed from the net two levels above the leaf buffer nearest to the
pin. The lift makes up for the gate's own delay, which is about 30 ps at
FF longer than that of a leaf buffer, and keeps the macros clocked ahead
of the registers that drive their inputs, whose 50 ps of macro hold would
otherwise take hold buffers. The launch registers stay on their own
leaves. ``clk_fabric`` has its own tree in the middle column.

The builder balances the tree by its own estimate only. In the gated
netlist one of its branch points drives 11 tree cells spread over 157 um,
so the east end of the die came out 30 to 45 ps late, and the small middle
branch about 20 ps early. The clock tree stage therefore balances
``clk_main`` after the SRAM gates are hung (``flow/clock_balance.tcl``).
A branch point with 10 or more tree cells over more than 100 um is split
in two by x, each half driven from the centre of its loads. A subtree of
50 or more registers that arrives 8 ps or more after the median register
and is fed through buffers of its own then has those buffers made a size
larger, while each size makes it a ps or more earlier. Then, from the
root down to depth 7, every subtree of 50 or more registers (behind a
tree buffer or a clock gate) that is 8 ps or more ahead of the latest
subtree at the leaf buffers' depth is slowed by whichever brings its mean
arrival closest to that aim without passing it by more than 3 ps: its own
buffer made one or more sizes smaller, while the clock slew at its loads
stays within 45 ps, or one more buffer ahead of it (BUFx2, x4 or x8, up
to three). A whole buffer adds 15 to 28 ps at SS and a size step a few.
In the base layout of the repaired RTL this made two feed buffers larger
and 19 tree buffers smaller, and added no buffer.

A lane's PHY input registers all sit behind its front clock gate, and the
builder leaves the eight gated branches up to 30 ps apart. The clock tree
stage therefore trims them after the balance (``flow/lane_clock_trim.tcl``).
A lane more than 20 ps behind the earliest, a whole tree stage, has its
gate fed from the tree net one level up, which makes it 35 to 55 ps
earlier. Then the buffers right
behind an early lane's gate are stepped down in size, all together and
then one at a time, until its mean arrival at the slow corner is within
2 ps of the latest lane, as long as the clock slew aim of 45 ps holds and
the branches behind the gate stay within 8 ps of each other (or no
further apart than before the trim): a step of one buffer alone slows
only its branch, and two such steps once left a lane's branches 25 ps
apart.
Tree cells are at most 100 um apart: left free, the builder drew trunk
wires of up to 144 um with 55 to 65 ps stages at SS.

The routed trees are held to the targets below at SS, TT and FF in both
modes, measured on the register clock pins (SRAMs and clock gates are not
sinks). Insertion is the latest arrival at a register. The skew limit is
4.4% of the ``clk_main`` period, and the lane limit keeps the PHY
interface's budget the same for every lane. Port budgets count from the mean
clock arrival, so every register on a port path must stay within 5% of
the period or 30 ps of that mean, whichever is less.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Limit
   * - Insertion, each clock
     - 400 ps
   * - Skew, each clock
     - 30 ps
   * - Spread of port registers about the clock's mean arrival
     - 30 ps (``clk_main``, ``clk_fabric`` in ``func``)
   * - Spread of the lanes' mean PHY register arrivals
     - 10 ps (``clk_main``)

``scan_en`` has a buffer tree of equal depth, built in the placement
stage by halving the spread of its loads until each leaf buffer drives at
most 32 scan flops and each branch buffer at most 16 buffers. A trunk of
buffers at most 120 um apart runs from the pin to its top. Every scan
flop is then the same number of buffers from the pin, so the enable
switches at about the same time across the die. There are 19 chains, two
a lane and three in the middle column (the last on ``clk_fabric``), and
none may exceed 2,000 flops, which keeps a full load under 10 us at
200 MHz.

Timing is signed off on the block as one flat level. No partition is
hardened, so timing across a hierarchy of views does not arise.

RTL freeze
----------

The RTL is frozen at this revision. The outline is the exact 5:1
rectangle nearest 62% utilization of the free core for the netlist with
its scan flops: 464.4 x 92.88 um (43,133.5 um2), at which the netlist
fills 59.7% and the placed design 60.8%. It was first frozen at 474.768 x
92.880 um, which took its width from the area after rounding the height
and planned 8% of growth into the area, and came out 5.11:1. The floorplan
stage now keeps the outline whatever the netlist asks for, and warns when
they differ. From here on an RTL change needs a reason from a
report, a review or a failing test, and later functional changes are made
as ECOs on the routed base, with the RTL and tests changed by patches.

The freeze was lifted once after release 1.0, for the power recovery
alone. The sign-off power report of that release gave 233.2 mW on the
workload, against the limit of 150 mW, and 106.5 mW of it was the SRAM
macros' clock-pin energy and leakage, with every macro clocked every
cycle. The changes are
the SRAM clock gates and the register gates by unit of the clocking
section. Outline, pins and pin order stay as frozen, and the late change
is made again on the new routed base.

The 112 Gb/s speed grade
------------------------

The analyzer's next product runs its lanes at 112 Gb/s PAM4 with the same
72-bit words, so ``clk_main`` runs at 642.8 ps (72 / 112 GHz, rounded down
as 677.65 ps was to 677.6 ps), 5.1% shorter. The grade is a drop-in: the
same RTL in both revisions, the same outline, pins, pin order, macros and
abstract, and the PHY and packet budgets in ps as before (383 ps from a
PHY pin to its first register, 353 ps from the last register to a PHY
pin). Its mean ``clk_main`` arrival at the PHY registers must stay within
5 ps of the released grade's at SS, TT and FF, so that the top's PHY timing
holds. The clock tree targets above apply to it unchanged; the skew limit
is then 4.7% of the period.

The grade is laid out again from the base RTL at its period, with its own
design file, mode constraints, limits and sign-off configurations
(``design_112g.json``, ``constraints/g112``,
``signoff/kazbek_ed_112g.limits.toml``, ``signoff/kazbek_ed_112g.toml``
and ``signoff/kazbek_ed_112g_eco.toml``), and with layout settings and
steps of its own (``flow/g112``), so that the released grade builds the
same netlists and layouts as with the released settings. Its clock tree
stage adds three steps after the lane trim. A lane's front gate may be fed
through one more buffer (BUFx2 to BUFx12f, or none), chosen lane by lane
for the least scatter of the lanes' mean arrivals at SS and FF together;
then the ``clk_main`` leaf buffers more than 8 ps ahead of the median leaf
at SS are made a size smaller while they stay ahead of it and within the
slew aim; then the root buffer becomes a ``BUFx16f`` RVT, which delays the
whole tree by about 4 ps at SS and nothing at FF, so that the grade's mean
arrivals meet the released grade's at every corner. Its late change is made by the same ECO script on the grade's routed
base, with scan neighbours from the grade's own tree, and the change's own
cells on paths with under 25 ps of setup slack take the SLVT cell of the
same function and size after routing.
