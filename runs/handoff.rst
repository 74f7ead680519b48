Hand-off views
==============

This run wrote the integration views of the routed block into ``build/handoff`` and read them back. The
views are described in "Kazbek-ED integration notes". The routed design was the one in ``build/flow``
at the time (setup +39.06 ps at SS, hold +9.07 ps at FF in its own finish report).

Writing
-------

The views were made with ``make handoff -o build/flow/finish.odb -o build/flow/finish.def`` in 55 s on 4
threads. The ``-o`` options kept make from redoing synthesis and layout, because the command include had
changed in the working tree while a sign-off run was reading ``build/flow``. The GDS is therefore the
one streamed by the ``gds`` target before this run, from a DEF of the same size that the stages wrote
again four minutes later.

Every Liberty view was written in a session of its own with one corner loaded, from the delivered
functional constraints without the ``set_driving_cell`` line. As a test, the SS view was also written
with that line kept, and the router's model came out byte for byte the same. Removing the derates, on
the other hand, moved the input checks, and removing the clock uncertainty moved the minimum period
only. Both stay in the views, and the integration notes say so.

.. list-table:: SS view of ``clk_main``, by what the model was written from (ps, sharp input edge)
   :header-rows: 1

   * - Constraints
     - Setup at ``phy_main_data``
     - Hold at ``phy_main_data``
     - Minimum period
   * - Delivered, without the driving cell (the view)
     - -192.3 to -110.0
     - 208.2 to 278.1
     - 638.5
   * - Also with the driving cell
     - -192.3 to -110.0
     - 208.2 to 278.1
     - 638.5
   * - Also without the uncertainty
     - -192.3 to -110.0
     - 208.2 to 278.1
     - 618.5
   * - Also without derates and uncertainty
     - -216.8 to -138.0
     - 179.5 to 253.0
     - 587.8

Each view holds clock-to-output arcs from ``clk_main`` for the 104 PHY outputs, setup and hold on the
1,160 PHY inputs, and ``clk_fabric`` arcs on the 134 packet ports. The FF view has its own fast figures
(``clk_main`` to ``phy_eye_phase`` from 306 ps against 484 at SS), so no slow delay went into it.

Reading back
------------

``make handoff-check`` runs openroad once for each corner on the LEF, that corner's Liberty and a
small top (``tests/handoff_top.v``) with registers on seven of the block's ports, and once for each mode
on the netlist with the SS parasitics and that mode's delivered constraints.

.. code-block:: text

   SS: 25 passed, 0 failed
   TT: 25 passed, 0 failed
   FF: 25 passed, 0 failed
   func: Found 162 unannotated drivers.
   func: worst slack max 39.13
   func: worst slack min 25.23
   shift: worst slack max 398.77
   shift: worst slack min 27.54

The LEF, every Liberty view and the netlist list the same 1,442 signal pins with the same directions.
The LEF has 1,264 pins on the south edge, 172 on the north and 6 on the west, half on M5 and half on
M7, and ``VDD`` and ``VSS`` on M8 and M9. Through every tested port the top met setup and hold at every
corner, with ideal clocks, which take the block's insertion off. The netlist with the SPEF and the
delivered functional constraints gave 39.13 and 25.23 ps at SS, against 39.06 and 25.20 in the router's
session that wrote the SS view. The 162 drivers without parasitics have no load: 146 carry outputs
of full adders and 16 unused read bits of the Q-table SRAM. The three SPEF files are the same file.

A first version of the top check loaded all three views in one session and failed hold at FF by 61.6
ps through ``phy_eye_phase[0]`` and by 13.0 and 13.8 ps through ``s_axis_tready`` and ``m_axis_tvalid``. OpenSTA
had taken the SS insertion (350 ps) off the FF arcs. With one corner a session the same paths met
with 55.0, 59.7 and 58.8 ps.

Not checked
-----------

The LEF was not used in a place-and-route run of a top, and the GDS was neither re-streamed nor
checked against the LEF. The abstract's supply pins also carry edge pieces on M1, M2, M5 and M6 from
the grid stage, which the notes tell the chip team to ignore. The shift-mode constraints were read on
the netlist, but no shift-mode Liberty was written.

Frozen base
-----------

The views were written again from the frozen base (``runs/freeze_targets.rst``) with ``make handoff
handoff-check`` at 4 threads, in 2 minutes, and read back the same way.

.. code-block:: text

   SS: 25 passed, 0 failed
   TT: 25 passed, 0 failed
   FF: 25 passed, 0 failed
   func: Found 162 unannotated drivers.
   func: worst slack max 54.72
   func: worst slack min 23.02
   shift: worst slack max 331.77
   shift: worst slack min 23.02

.. list-table:: Figures of the views (ps)
   :header-rows: 1

   * - Figure
     - First views
     - Frozen base
   * - ``clk_main`` insertion at SS, sharp edge, shortest to longest
     - 350 to 397
     - 307 to 353
   * - ``clk_main`` minimum period at SS
     - 638.5
     - 623.9
   * - ``clk_main`` mean arrival in the delivered constraints, SS / TT / FF
     - 388 / 303 / 254
     - 336 / 258 / 214

The 162 drivers without parasitics are the same unloaded adder outputs and Q-table read bits.

Both revisions
--------------

The views were written for the base at 464.4 x 92.88 um (``runs/closure.rst``) and for the late change
made on it by ``make eco``, each into its own folder, with ``make handoff handoff-check`` at 4 threads
in 6 minutes. The PHY black box was drawn once from the base and abutted to both.

.. code-block:: text

   base SS: 25 passed, 0 failed
   base TT: 25 passed, 0 failed
   base FF: 25 passed, 0 failed
   base func: worst slack max 54.93
   base func: worst slack min 25.08
   base shift: worst slack max 438.02
   eco SS: 25 passed, 0 failed
   eco func: worst slack max 36.79
   eco func: worst slack min 25.08
   base abutment: 17 passed, 0 failed
   eco abutment: 17 passed, 0 failed
   base top with the PHY black box: elaborated
   two pins swapped: FAIL same order along x, no crossing (position 0: block phy_main_data[0], PHY phy_main_data[1])

.. list-table:: Figures of the views (ps)
   :header-rows: 1

   * - Figure
     - Frozen base at 474.768 um
     - Base at 464.4 um
     - Late change
   * - ``clk_main`` insertion at SS, sharp edge, shortest to longest
     - 307 to 353
     - 263 to 329
     - 263 to 329
   * - ``clk_main`` minimum period at SS
     - 623.9
     - 622.7
     - 641.2
   * - ``clk_main`` mean arrival in the delivered constraints, SS / TT / FF
     - 336 / 258 / 214
     - 318 / 244 / 202
     - 318 / 244 / 202

The shortest insertion fell by 44 ps because the SRAMs now hang one tree level higher, and the clock
tree path arcs include their clock pins. The 148 drivers without parasitics are unloaded adder outputs
and unused Q-table read bits, as before. The late change's minimum period is 18.5 ps longer than the
base's, from the paths through its new gates; its setup slack stays positive.

The abutment check placed the PHY abstract below each revision's LEF, found 1,264 pin pairs on the same
layer touching at the shared edge in the same order along x, no pin left over, and the Verilog ports of
both views equal to their LEF pins. A copy of the PHY LEF with ``phy_main_data[0]`` and ``[1]`` swapped
failed three checks. The abstracts were not used in a place-and-route run of a top.

Views by corner
---------------

A timing view written with several corners loaded can carry the slow corner's clock-to-output into the
fast view, which hides hold misses at the top. The views are written one corner a session, and
``make handoff-check`` now also checks the result: ``scripts/check_view_corners.py`` reads each
revision's SS, TT and FF Liberty and requires every delay arc to be present at each corner and strictly
faster at each faster corner, by the largest value of its table. Given the SS view in place of the FF
one, it must fail. The views were written by ``make handoff`` at 4 threads from commit ``4503623`` (6
minutes, with synthesis and both layouts in an empty build folder) and checked by ``make handoff-check``
of commit ``4337b0f``, which added the check:

.. code-block:: text

   base views by corner: 388 arcs ordered from slowest to fastest, 0 failed
   eco views by corner: 388 arcs ordered from slowest to fastest, 0 failed
   slow view as the fast one: 0 arcs ordered from slowest to fastest, 388 failed

.. list-table:: Clock-to-output arcs of the base's views (ps, largest table value of each arc)
   :header-rows: 1

   * - View
     - Arcs
     - Median
     - Largest
   * - SS
     - 380
     - 589.9
     - 700.8
   * - TT
     - 380
     - 441.4
     - 505.6
   * - FF
     - 380
     - 351.1
     - 392.8

The release run (``runs/release.rst``), on commit ``4337b0f`` from an empty build folder, printed the
same three lines. The late change's views differ by at most 0.1 ps on these figures. The other 8 arcs are combinational.
Setup and hold checks at the inputs were not compared by corner.

After the power recovery
------------------------

The views of both revisions were written again on commit ``d9c7b2d`` (``make handoff``, then ``make
handoff-check``, at 4 threads), after the SRAM clock gates and the register gating of
``runs/power_recovery.rst``. Each revision's hand-off now also holds its scan chain description
(``kazbek_ed_scan_chains.txt``), which the check reads back against a flush of the same layout.

.. code-block:: text

   base scan chains: 19 chains read back against the scan flush: 19 passed, 0 failed
   eco scan chains: 19 chains read back against the scan flush: 19 passed, 0 failed
   wrong length: 19 chains read back against the scan flush: 18 passed, 1 failed
   wrong ports: 19 chains read back against the scan flush: 17 passed, 2 failed
   base SS: 25 passed, 0 failed
   base func: worst slack max 34.17
   base func: worst slack min 18.04
   eco func: worst slack max 16.07
   base abutment: 17 passed, 0 failed
   eco abutment: 17 passed, 0 failed

.. list-table:: Figures of the views (ps)
   :header-rows: 1

   * - Figure
     - Base, release 1.0
     - Base now
     - Late change now
   * - ``clk_main`` insertion at SS, sharp edge, shortest to longest
     - 263 to 329
     - 223 to 357
     - 223 to 357
   * - ``clk_main`` minimum period at SS, TT, FF
     - 622.7, 452.6, 375.0
     - 643.5, 462.7, 384.9
     - 665.8, 483.7, 395.5

The shortest insertion is that of the SRAM clock gates, fed two levels above the register leaves, and the
longest that of the east lanes. The minimum periods grew with the tighter setup slack of the gated
netlist and stay below 677.6 ps at SS. The netlist check now finds 183 drivers without parasitics, against
148 before.

The netlist check now also looks at each of them: a driver without parasitics passes only when its net
has no input pin and no output port. All 183 pass in both revisions and modes: 167 outputs of full
adders (130 on nets with no load, 37 unconnected) and the 16 unused read bits of the Q-table SRAM.
Read without its SPEF, the same netlist has 97,996 such drivers with loads, and the check fails on it, as
``make handoff-check`` shows each time::

    base func: Found 183 unannotated drivers.
    base func: unannotated drivers: 183, none with a load
    netlist without parasitics: FAIL unannotated drivers: 97996 of 98179 have loads, first {clk_fabric (1 loads)} ...

Balanced clock tree
-------------------

The views of both revisions were written again from the balanced layouts (``runs/clock_balance.rst``) by
``make handoff handoff-check`` on commit ``600b485``, at 4 threads in 10 minutes, which include the late
change's synthesis and layout made again from the patched copy of the new bench sources (the same layout,
78 cells added). Every check passed:

.. code-block:: text

   base scan chains: 19 chains read back against the scan flush: 19 passed, 0 failed
   eco scan chains: 19 chains read back against the scan flush: 19 passed, 0 failed
   base SS: 25 passed, 0 failed
   base views by corner: 388 arcs ordered from slowest to fastest, 0 failed
   base func: unannotated drivers: 183, none with a load
   base func: worst slack max 20.10
   base func: worst slack min 11.09
   eco func: worst slack max 20.10
   base abutment: 17 passed, 0 failed
   eco abutment: 17 passed, 0 failed

.. list-table:: Figures of the views (ps, sharp input edge)
   :header-rows: 1

   * - Figure
     - Release 1.1, base
     - Release 1.1, late change
     - Balanced, base
     - Balanced, late change
   * - ``clk_main`` insertion at SS, shortest to longest
     - 223 to 357
     - 223 to 357
     - 234 to 353
     - 234 to 353
   * - ``clk_main`` minimum period at SS, TT, FF
     - 643.5, 462.7, 384.9
     - 665.8, 483.7, 395.5
     - 657.7, 462.2, 383.7
     - 657.7, 469.2, 388.3
   * - ``clk_main`` mean arrival in the delivered constraints, SS / TT / FF
     - \-
     - \-
     - 347.4 / 263.0 / 215.5
     - 347.4 / 263.0 / 215.5
   * - ``clk_fabric`` insertion at SS, minimum period at SS
     - \-
     - \-
     - 186 to 209, 925.6
     - 186 to 209, 925.6
   * - Scan chains, flops
     - 19, 1,021 to 1,934
     - 19, 8 more
     - 19, 1,021 to 1,934 (22,474)
     - 19, 1,021 to 1,934 (22,482)

The figures were read from the Liberty views (the first entry of each clock tree path and minimum period
table), the delivered ``func`` constraints and the scan chain descriptions. The balance lifted the
earliest leaves, so the shortest insertion grew by 11 ps and the longest fell by 4 ps. At SS the
base's minimum period grew by 14.2 ps, because its worst setup path (the fit engine's divider) now has
63 ps of skew against it; the late change's fell by 8.1 ps, because its own worst path no longer
binds. Both stay below 677.6 ps. Release 1.1's mean arrivals were not read from its constraints for this
table.
