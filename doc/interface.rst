Kazbek-ED interface
===================

This page gives what is seen at the ports and registers of ``kazbek_ed``. A
testbench can be written from it alone. Sizes are for the parameter ``LANES``
(5 to 8, 8 in this revision). Cycle counts are in ``clk_main`` cycles unless a
fabric cycle is named.

A word "at the pins in cycle t" is the value on the input port during cycle
t, captured by the rising edge that ends cycle t. An output "changes in cycle
c" when its new value is first on the port during cycle c.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk_main``
     - 1
     - in
     -
     - Main clock, 1.476 GHz
   * - ``clk_fabric``
     - 1
     - in
     -
     - Packet clock, 800 MHz, asynchronous to ``clk_main``, with no fixed
       ratio to it
   * - ``rst_main_n``
     - 1
     - in
     - async
     - Reset of the main domain, active low
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - Reset of the fabric domain, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - Opens every clock gate; 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable; 0 in functional use
   * - ``scan_in``
     - 2 x LANES + 3
     - in
     - both
     - Scan chain inputs
   * - ``scan_out``
     - 2 x LANES + 3
     - out
     - both
     - Scan chain outputs
   * - ``phy_main_data``
     - 72 x LANES
     - in
     - main
     - Main-slicer word of each lane, lane n in bits [72n+71:72n]
   * - ``phy_eye_data``
     - 72 x LANES
     - in
     - main
     - Eye-monitor-slicer word of each lane
   * - ``phy_lane_ready``
     - LANES
     - in
     - main
     - The PHY's words of this lane are valid
   * - ``phy_eye_phase``
     - 6 x LANES
     - out
     - main
     - Eye-monitor phase code of each lane
   * - ``phy_eye_threshold``
     - 7 x LANES
     - out
     - main
     - Eye-monitor threshold code of each lane
   * - ``s_axis_tdata``
     - 64
     - in
     - fabric
     - Inbound packet beat
   * - ``s_axis_tvalid``
     - 1
     - in
     - fabric
     - Inbound beat valid
   * - ``s_axis_tlast``
     - 1
     - in
     - fabric
     - Last beat of an inbound packet
   * - ``s_axis_tready``
     - 1
     - out
     - fabric
     - Inbound beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - 64
     - out
     - fabric
     - Outbound packet beat
   * - ``m_axis_tvalid``
     - 1
     - out
     - fabric
     - Outbound beat valid
   * - ``m_axis_tlast``
     - 1
     - out
     - fabric
     - Last beat of an outbound packet
   * - ``m_axis_tready``
     - 1
     - in
     - fabric
     - The sink takes the beat

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high, and an asserted ``m_axis_tvalid`` stays high with its
beat unchanged until it moves. All outputs are driven from registers.

PHY words
---------

Bit 0 of a 72-bit word is the earliest bit in time. Every cycle each lane
compares both of its words with the reference, without stall. A word with
``phy_lane_ready`` low is never compared.

Reference patterns
------------------

Each lane generates one of five ITU-T O.150 patterns, chosen by its
``LANE_CONTROL`` register. The bit sequence obeys b[k] = b[k-n] xor b[k-m]
for the polynomial x^n + x^m + 1. The sent pattern is the sequence xor the
lane's ``invert`` bit (O.150 sends PRBS15, PRBS23 and PRBS31 inverted).

.. list-table::
   :header-rows: 1

   * - Code
     - Pattern
     - Polynomial
   * - 0
     - PRBS7
     - x^7 + x^6 + 1
   * - 1
     - PRBS9
     - x^9 + x^5 + 1
   * - 2
     - PRBS15
     - x^15 + x^14 + 1
   * - 3
     - PRBS23
     - x^23 + x^18 + 1
   * - 4
     - PRBS31
     - x^31 + x^28 + 1

Seed, lock and loss of sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enabled lane is in one of two states, ``HUNT`` and ``LOCKED``.

#. In ``HUNT`` the lane takes a seed from one main-slicer word: its last n
   bits (bits 71-n+1 to 71), xor the invert bit. A word with
   ``phy_lane_ready`` low, or whose seed bits are all zero, is never taken as
   a seed, because an all-zero state predicts all-zero words and a dead lane
   would lock on them.
#. The next four words are predicted from the seed and checked. Each must
   have ``phy_lane_ready`` high and no masked bit in error.
#. If all four match, the lane is ``LOCKED``, and every later word is
   compared. If one fails, the lane seeds again from a later word (which
   later word is free).
#. In ``LOCKED``, the masked errors of the main slicer are added up over
   blocks of words. A block ends with the first word at which it holds 72
   or more masked bits, so with m = popcount(mask) a block is ceil(72/m)
   words, and one word under a full mask. Blocks follow each other without
   a gap, the first starting with the first word in ``LOCKED``. The word at
   which a block's errors reach 9 (a bad word), or a word with
   ``phy_lane_ready`` low, returns the lane to ``HUNT``. Under a zero mask
   no word is bad.

   A slipped pattern puts about half of the masked bits in error, and the
   lane returns to ``HUNT`` within 2 ceil(72/m) - 1 words of the slip. It
   stays longer only if the first whole block after the slip has 8 or
   fewer errors, which has a probability of 2.9e-12 for 72 bits, below
   1e-11 a block. At the error ratios the analyzer measures, 9 errors in a
   block are far from any real count, and the lane stays ``LOCKED``. Under
   a partial mask the slipped words ahead of the bad word are compared.

After ``phy_lane_ready`` has been low for at least 8 cycles, the first word
at the pins with ``phy_lane_ready`` high and a nonzero seed is the seed.

A word is *compared* when the lane is ``LOCKED`` at that word, its
``phy_lane_ready`` is high and it is not a bad word. The four checked
words and the bad word itself are not compared. Only compared words count,
for both slicers. The mask of a lane applies to both slicers and to the
lock check. The errors of a slicer word are popcount((word xor reference)
and mask).

Writing ``LANE_CONTROL``, the ``RESYNC`` command, disabling a lane and a main
reset all put the lane in ``HUNT``. After a ``LANE_CONTROL`` write or a
``RESYNC`` the lane seeds from a later word (which later word is free).

Counters
~~~~~~~~

Each lane counts, over its compared words:

.. list-table::
   :header-rows: 1

   * - Counter
     - Bits
     - Adds each compared word
   * - link errors
     - 48
     - the main word's errors
   * - link bits
     - 64
     - popcount(mask)
   * - eye errors
     - 48
     - the eye word's errors
   * - eye bits
     - 64
     - popcount(mask)

Counters wrap. ``CLEAR_COUNTERS`` sets all four to zero. Writing
``LINK_BITS_LOAD`` sets the link-bit counter to the written value (a test
aid for long runs). The ``SNAPSHOT`` command copies the four counters of
every lane, and the timestamp, into snapshot registers, which the host
reads. The timestamp counts ``clk_main`` cycles from the main reset. Each
lane takes its snapshot a fixed number of cycles after the timestamp's, the
same for every snapshot, so differences between two snapshots of a lane and
of the timestamp cover the same number of cycles. With the lane locked, an
all-ones mask and no bad word, link bits grow by exactly 72 per cycle.

Sweep
-----

A sweep set measures the eye of every enabled lane over a grid of 32 phase
steps by 16 threshold steps. It is configured by ``SWEEP_GRID`` and
``SWEEP_TIMING`` and started by ``START_SWEEP``, which takes a copy of both
registers. Writing them during a sweep set changes only the next one.

Grid point (i, j), with i the phase index (0 to 31) and j the threshold
index (0 to 15), drives

* ``phy_eye_phase`` = (phase origin + i x phase step) mod 64
* ``phy_eye_threshold`` = (threshold origin + j x threshold step) mod 128

and its bin is number g = 16 i + j. The sweep visits the points in the order
of g, and repeats the whole grid ``passes`` times. At each point it makes
``repeats`` dwells in a row, each of ``dwell`` words (values below 4 are
taken as 4, a repeat or pass count of 0 as 1).

Timing at the ports: when the outputs change to a point in cycle c, the
words at the pins in cycles c+1 to c+settle are ignored, dwell r (r = 0 to
repeats-1) takes the eye words at the pins in cycles c+settle+r x dwell+1 to
c+settle+(r+1) x dwell, and the outputs change to the next point in the
cycle of the last word of the last dwell. A PHY whose slicer follows the
outputs within ``settle`` cycles therefore gives every dwell word at the
new setting.

A dwell counts only if all its words were compared. Otherwise its bin is
not written: the sequencer returns the outputs to that point (a move, with
its settle), waits until the lane is ``LOCKED``, and dwells again. The
outputs may first move on to later points, and which ones they visit is
free. Every bin of a completed sweep set therefore holds exactly passes x
repeats counted dwells.

Each counted dwell writes its bin:

* The first counted dwell of a bin in a sweep set writes the bin word
  {1'b0, 15'b0, errors}, clearing it whatever it held before.
* Every later counted dwell adds its errors to bits [47:0] and keeps bit 63.
  Bits [62:48] stay zero and the count wraps at 2^48.

A bin's write reaches its memory at most 10 cycles after the last word of
its dwell was at the pins. ``STOP_SWEEP`` ends the sweep set of every lane
after the dwell in progress; bins not reached keep their old words. A lane
that ``STOP_SWEEP`` ends holds its outputs and leaves ``sweep done`` clear.
When a lane finishes its passes it holds the outputs at the last point and
sets its ``sweep done`` bit. A disabled lane takes no part in a sweep set
and is reported done at once. A lane disabled during a sweep set leaves it
and is reported done.

Fit
---

The fit runs on every lane enabled at ``START_FIT``, in lane order, and
writes each lane's 128 contour words. The contour word of phase column i,
side s and target t is at address 4 i + 2 s + t. Side 0 fits thresholds
j = 0 to 7 and side 1 thresholds j = 8 to 15. For each side, with
x = j - 8 s:

#. Compared bits of a bin: N = passes x repeats x dwell x popcount(mask),
   with the values of the last ``START_SWEEP`` (after a main reset with no
   ``START_SWEEP``, those of the reset ``SWEEP_TIMING``) and the mask at the
   time of that lane's fit.
#. A bin with error count e takes part when e is at least 1 and 2 e < N.
   For such a bin the table index is k = L4(N) - L4(e), limited to 0 to
   255, where L4(v) = 4 p + f for v with its leading one at bit p and the
   next two bits below it forming f (missing bits read 0). The bin's y is
   bits [15:0] of Q-table entry k (Q x 256, unsigned).
#. Over the n bins that take part: S1 = sum x, S2 = sum x^2, T0 = sum y,
   T1 = sum x y, D = n S2 - S1^2 and B = n T1 - S1 T0.
#. If n < 2 or B = 0, both words of the side are written 0 (no crossing).
#. Otherwise, for target q (Q x 256 from ``FIT_TARGETS``), X =
   trunc(256 ((n q - T0) D + S1 B) / (n B)), the quotient rounded towards
   zero, and the crossing is X + 2048 s, in 1/256 threshold steps,
   saturated to a signed 32-bit value.

Contour word: bit 63 set when valid, bits [59:56] hold n, bits [31:0] hold
the crossing. A word without a crossing is all zero.

Packets
-------

Every packet starts with a header beat. Unused header bits are zero.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - opcode
   * - [55:52]
     - lane
   * - [51:48]
     - target
   * - [47:32]
     - zero
   * - [31:16]
     - address (register, first word, first table entry or command)
   * - [15:0]
     - count (``READ``; zero for the other opcodes)

.. list-table:: Inbound packets
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Action
   * - 0x10
     - ``WRITE_CONFIG``
     - 2
     - Writes the second beat to register ``address`` of ``target``
       (lane configuration of ``lane``, or global)
   * - 0x20
     - ``LOAD_TABLE``
     - 2 or more
     - Writes Q-table entries from ``address`` (even): each beat after the
       header holds entry a in [31:0] and a+1 in [63:32]
   * - 0x30
     - ``COMMAND``
     - 1
     - Runs command ``address`` (see Commands)
   * - 0x40
     - ``READ``
     - 1
     - Returns ``count`` words (1 to 128) of ``target`` from ``address``

.. list-table:: Outbound packets
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Content
   * - 0xD0
     - read data
     - count + 1
     - The request's header with opcode 0xD0, then the words in address
       order
   * - 0xE0
     - error
     - 1
     - [47:40] error code, [39:32] the request's opcode, and the request's
       lane, target, address and count fields
   * - 0xAB
     - aborted
     - 1
     - Ends an outbound packet that a main reset cut; all other bits zero

Packets are taken strictly in order, and answers leave in the same order.
Only ``READ`` and faulty packets are answered.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0x01
     - opcode
     - Unknown opcode
   * - 0x02
     - length
     - A packet of other length than its opcode takes
   * - 0x03
     - lane
     - A lane at or above ``LANES`` for a lane target
   * - 0x04
     - range
     - Unknown target, count of 0 or over 128, a read past the end of the
       target, an odd table address or a table load past entry 255
   * - 0x05
     - busy
     - ``START_SWEEP`` during a sweep set or fit, ``START_FIT`` during
       either, ``LOAD_TABLE`` during a fit
   * - 0x06
     - register
     - Write to an address that holds no writable register, or a pattern
       code over 4
   * - 0x07
     - command
     - Unknown command

Where several causes apply, any one of their codes may be given. A faulty
packet has no effect, with one exception: a table load that runs past
entry 255 keeps the entries written up to 255. The remaining beats of any
faulty packet are taken and dropped up to its ``tlast``. The error answer
may leave before the rest of the packet is taken.

Packet latency
~~~~~~~~~~~~~~

A packet's latency is counted from the rising edge of ``clk_fabric`` that
takes its last beat, in cycles of the clock whose port shows the effect. A
latency of L cycles means the effect is first on the port in the Lth cycle
of that clock that begins after the edge. The figures hold for a packet
that finds the block idle, with every packet before it acted on and every
answer taken from ``m_axis``. Each packet FIFO passes its write pointer to
the reading clock through a two-stage synchronizer, and a synchronizer
that just misses a pointer change catches it one cycle of its own clock
later, so each crossing can add one cycle to the minimum.

.. list-table::
   :header-rows: 1

   * - Packet
     - Effect at the ports
     - Latency
   * - ``START_SWEEP``
     - ``phy_eye_phase`` and ``phy_eye_threshold`` of a ``LOCKED`` lane
       change to the first point
     - 22 or 23 ``clk_main`` cycles for lanes ``LANES/2 - 1`` and
       ``LANES/2`` (3 and 4 at 8 lanes), one more for each lane further
       from the middle (25 or 26 at 8 lanes for the end lanes 0 and
       ``LANES - 1``)
   * - ``READ`` of the global target
     - ``m_axis_tvalid`` rises with the header beat
     - 5 ``clk_fabric`` cycles after ``clk_main`` cycle 10 + count, which
       for a count of 1 is 10 to 12 ``clk_fabric`` cycles at the nominal
       clocks and 9 to 11 with ``clk_main`` at 0.6207 ns

Read targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Name
     - Words
     - Lane field
   * - 0
     - bins
     - 512
     - used
   * - 1
     - contours
     - 128
     - used
   * - 2
     - lane status
     - 5
     - used
   * - 3
     - lane configuration
     - 4
     - used
   * - 4
     - global
     - 5
     - ignored

.. list-table:: Lane status (target 2)
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0
     - ``LANE_STATE``
     - [0] locked, [1] enabled, [2] sweep active, [3] sweep done, [7]
       overflow (reserved, reads 0), [24:16] bin of the current point
   * - 1
     - ``LINK_ERRORS``
     - Snapshot, 48 bits
   * - 2
     - ``LINK_BITS``
     - Snapshot, 64 bits
   * - 3
     - ``EYE_ERRORS``
     - Snapshot, 48 bits
   * - 4
     - ``EYE_BITS``
     - Snapshot, 64 bits

.. list-table:: Lane configuration (target 3)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Content
   * - 0
     - ``LANE_CONTROL``
     - 0x08
     - [0] enable, [3:1] pattern code, [4] invert
   * - 1
     - ``MASK_LOW``
     - all ones
     - Mask bits 63:0
   * - 2
     - ``MASK_HIGH``
     - 0xFF
     - Mask bits 71:64 in [7:0]
   * - 3
     - ``LINK_BITS_LOAD``
     - 0
     - Write only: loads the link-bit counter; reads 0

.. list-table:: Global (target 4)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Content
   * - 0
     - ``GLOBAL_STATE``
     - 
     - Read only. [7:0] locked by lane, [15:8] sweep done by lane, [16] sweep
       active, [17] fit active, [18] fit done, [27:24] ``LANES``
   * - 1
     - ``TIMESTAMP``
     - 
     - Read only. Snapshot of the 64-bit cycle count
   * - 2
     - ``SWEEP_GRID``
     - 0
     - [5:0] phase origin, [13:8] phase step, [22:16] threshold origin,
       [30:24] threshold step
   * - 3
     - ``SWEEP_TIMING``
     - 0x1_0100_0004
     - [15:0] dwell, [23:16] settle, [27:24] repeats, [39:32] passes
   * - 4
     - ``FIT_TARGETS``
     - 0
     - [15:0] target 0, [31:16] target 1, each Q x 256, read at
       ``START_FIT``

Register bits not listed read 0 and are ignored on write. ``fit done`` is
set when a fit ends and cleared by ``START_FIT``. It can rise one
``clk_main`` cycle after ``fit active`` falls, so a read can see both
clear. ``sweep done`` of a lane is cleared by ``START_SWEEP``.

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0x01
     - ``SNAPSHOT``
     - Copies the counters of every lane and the timestamp
   * - 0x02
     - ``CLEAR_COUNTERS``
     - Sets the four counters of every lane to zero
   * - 0x03
     - ``START_SWEEP``
     - Starts a sweep set
   * - 0x04
     - ``STOP_SWEEP``
     - Ends the sweep set after the dwell in progress
   * - 0x05
     - ``START_FIT``
     - Starts the fit
   * - 0x06
     - ``RESYNC``
     - Puts every enabled lane in ``HUNT``

Requests that meet
------------------

* **Accumulator and a bin read on one bank.** The accumulator has the bank
  first, and the read waits for a free cycle. A bin read during a sweep
  returns the bin either before or after any one update, never a mix.
* **Fit and a read packet on one contour buffer.** The fit of one lane and
  a read packet each hold the lane bus from start to end, so a read packet
  sees a lane's contours either all before or all after that lane's fit.
  Which comes first is free.
* **Lane-bus packet during a fit.** A packet that uses the lane bus during
  a fit (a read of a lane target, a lane write or a command) waits for a
  gap between two lanes, and each gap serves at least one.
* **Configuration written during a sweep.** ``SWEEP_GRID`` and
  ``SWEEP_TIMING`` take effect at the next ``START_SWEEP``. A mask write
  takes effect within 16 cycles, and the bins of a sweep set during which
  a lane's mask or control changed are undefined for that lane. A
  ``LANE_CONTROL`` write puts the lane in ``HUNT``.
* **Table load during a fit.** Refused with the busy error; the table is
  unchanged.
* **Commands during a sweep or fit.** As in the busy error above.
  ``SNAPSHOT``, ``CLEAR_COUNTERS``, ``RESYNC`` and ``STOP_SWEEP`` are taken
  at any time.

Resets
------

``rst_main_n`` and ``rst_fabric_n`` are asynchronous, active low, and must
each stay low for at least 16 ``clk_main`` cycles and 8 ``clk_fabric``
cycles (10.84 ns at the nominal clocks), with both clocks running.

* **Main reset alone.** ``s_axis_tready`` falls within 4 fabric cycles of
  ``rst_main_n`` falling, before any main logic enters reset. The main
  logic enters reset about 20 cycles (at most 24) after the pin falls and
  leaves it as long after the pin rises. So after power-up the phase and
  threshold outputs are unknown until then, even after a reset of the
  minimum length has ended. Every register of the main domain takes its
  reset value: configuration,
  counters, snapshots, timestamp, lock state, sweep and fit. The phase and
  threshold outputs go to 0. Memory contents (bins, contours, Q table) are
  kept. Packets inside the block are lost. If an inbound packet was cut,
  its remaining beats are taken and dropped up to its ``tlast``; a packet
  that starts after the reset is taken whole. If an outbound packet was
  cut, it is ended with one aborted beat.
* **Fabric reset alone.** ``s_axis_tready`` and ``m_axis_tvalid`` are low
  while it lasts. The packet path on both sides is emptied: packets inside
  the block are lost, a read in progress gives no answer, and a table load
  stops where it was. Configuration, counters, sweep and fit go on. The
  stream source and sink in the fabric must be reset by the same reset,
  so the next inbound beat is taken as a header and no aborted beat is
  sent.
* **Both.** As a main reset, with the stream ends reset as for a fabric
  reset.

After either reset ``s_axis_tready`` stays low until both domains have
left reset. It rises at most 32 ``clk_main`` cycles plus 8 ``clk_fabric``
cycles after the later reset pin rises, because the link reset runs a
handshake through both domains. No beat is taken while the logic behind
the port is in reset.

Scan and clock gating
---------------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
200 MHz and every clock gate is open. ``scan_in[k]`` shifts into chain k
and appears at ``scan_out[k]`` after as many cycles as the chain has flops.
Chains are stitched by placement. Chains 2n and 2n+1 take the
``clk_main`` flops placed in lane n's column, chains 2 x LANES and
2 x LANES + 1 the ``clk_main`` flops of the middle column, and chain
2 x LANES + 2 every ``clk_fabric`` flop. Which flops form a chain, and so
its length, follows the layout; the lengths are recorded with each layout. In
functional use ``scan_en`` and ``test_mode`` are held at 0.
