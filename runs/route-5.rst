Run route-5
===========

Run ``route-5`` builds the RTL with the late restart that passes open fragments (commit 794e26e, design review
S5a). The RTL change is small, but it moves the placement, and the first build with the
flow of release-1.0b showed at the clock tree stage that the new placement would miss the 350 ps insertion limit.
The cause was the placement of the bank registers, which the run fixes. The build ran with ``make final`` in a
clean clone whose RTL and flow are those of commit 4a94c70, from an empty ``build/``.

Bank registers
--------------

The tree stage lifts every leaf tree (the register tree and each clock gate's tree) to the latest register of the
slowest one. In the first build that was ``u_egress.g_capture[1]``, the capture registers of bank 1. The placer had
left 12 of them beside the bank's read data pins (x = 60 to 66 um) and pulled the rest toward the egress logic, up
to 100 um east, so the gate's tree spanned 102 um (``Tree balance: 35 leaf trees, latest registers 294.0 to 357.4
ps at slow``). A probe of the tree stage's database, which reads the latest register of each leaf tree at SS on
placement parasitics, put that tree at 357.4 ps and the next, the write data registers of bank 6 (x = 160 to 214
um), at 346.5 ps.

The same split, 40 um wide, is what left the capture leaves of release-1.0b over the clock slew limit. The
specification's floorplan puts each pair's write and capture registers in its bank channel, so after global
placement the flow now moves each capture register next to the read data pin that drives it and each write data
register next to the write data pin that it drives (through its output inverter and any buffer the placer added),
in one column along the bank's pin edge, with the group's clock gate in the middle of its column. That moves 2,048
registers under 16 gates, and the legalizer moves no cell more than 3.6 um. Moving the capture registers alone
left bank 6's write data registers (x = 160 to 214 um) as the slowest tree, so the write data registers move too.

.. list-table::
   :header-rows: 1

   * - Build
     - Latest register at the tree stage, SS
     - Global route setup at SS, hold at FF
     - Outcome
   * - flow of release-1.0b
     - 357.8 ps (capture gate of bank 1)
     - +26.0 ps, +9.6 ps, no overflow
     - stopped in detailed routing
   * - capture registers moved
     - 355.4 ps (write data gate of bank 6)
     - +30.6 ps, +9.3 ps, no overflow
     - stopped after global route
   * - capture and write data registers moved (route-5)
     - 324.3 ps
     - +24.7 ps, +10.0 ps, no overflow
     - routed clean; the timing ECO was not finished

The capture-to-line paths, now up to 150 um long, had 414 ps of slack at placement, and the write data paths from
the crossbar were repaired with the rest at global route (+24.7 ps at SS).

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-4 (the last run with these stages recorded)
   * - Placed standard cells without taps and fill
     - 60,553
     - 60,780
   * - Utilization outside the keep-out, floorplan and placed
     - 53.0%, 53.0%
     - 52.9%, 53.1%
   * - Latest core_clk register at the tree stage, SS (placement parasitics)
     - 324.3 ps
     - 343.5 ps (release-1.0)
   * - Hold buffers of the tree stage
     - 2,282
     - not recorded
   * - Global route after repair, setup at SS and hold at FF
     - +24.7 ps, +10.0 ps
     - +30.3 ps, +7.0 ps
   * - core_clk registers at global route, SS
     - 298.9 to 398.9 ps
     - 325.7 to 433.2 ps
   * - Global route overflow
     - 0
     - 0

The late restart's count register ``u_resequencer.late_run[5]``, which the new condition feeds, was the worst
endpoint of the first setup repair at global route (+21.8 ps against its 30 ps margin). Hold buffers and
legalization then took setup to -47.9 ps, and the flavour touch-up and the second design repair brought it back to
+24.7 ps.

Detailed route
--------------

Detailed route ran at 12 threads and ended clean after 2 h 0 min (peak 29.7 GB), in nine passes::

   [INFO DRT-0199]   Number of violations = 28462.
   [INFO DRT-0199]   Number of violations = 4914.
   [INFO DRT-0199]   Number of violations = 3545.
   [INFO DRT-0199]   Number of violations = 161.
   ...
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics, before the timing ECO::

   Routed slow: setup WNS -2.0 ps TNS -2.6 ps, hold WNS 26.1 ps TNS 0.0 ps
   Routed fast: setup WNS 198.2 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -15.2 ps

``runs/route-5.png`` shows the routed database before the ECO, made with the picture command of ``flow/final.tcl``
(power nets hidden). The bank register columns stand in the bank channels.

The clock check on the routed database (``make check-clock``, before the ECO) fails at both corners::

   FAIL insertion: latest sink 366.8 ps, limit 350 ps
   FAIL skew: 105.2 ps among 9358 unscheduled sinks, limit 80 ps
   FAIL schedule_miss: 12 of 20 scheduled pins more than 15 ps off at the slow corner, worst +43.5 ps at g_bank[0].u_bank.u_macro/clk
   FAIL skew: 85.8 ps among 9358 unscheduled sinks, limit 80 ps
   FAIL schedule_miss: 5 of 20 scheduled pins more than 15 ps off at the fast corner, worst +42.3 ps at g_bank[0].u_bank.u_macro/clk

The columns did what they were for. A probe of the routed database at SS reads each bank register group within 3 ps
(for example the capture registers of bank 0 at 294.3 to 297.1 ps). Clock slew, read at TT on the routed database
and its SPEF the way sign-off reads it (register and memory clock pins only, TT Liberty, one corner), is 35.7 ps at
worst, at ``g_context[3].u_context.u_macro/rclk``, with no pin over 60 ps. ``u_egress.capture[479]``, the worst pin
of release-1.0b at 103.2 ps, reads 8.9 ps. This reading is a diagnostic probe, not sign-off's ``clocks`` check, which
has not run on route-5.

The groups no longer agree with each other, though. Most come out earlier than the 324.3 ps that the tree stage
balanced them to (274 to 313 ps), and the write data registers of banks 0 and 1 come out later, at 363.6 to 366.8 ps.
Those two gates sit in the channel between banks 0 and 1 (x = 53 and 65 um), and the tree builder hung them, through
their balance buffers, on the top-tree leaf ``clkbuf_leaf_0_core_clock`` at x = 107 um in the channel of banks 2 and
3. That net has to reach across the two macros in between, where M1 to M4 are blocked and M6 carries the bank-row
buses. The placement estimate on which the tree stage balanced does not see that, and these two groups came out about
40 ps later than the balance aimed while the others came out earlier. The capture gates of the same channel hang on a
leaf inside it and came out at 294 to 297 ps.

The timing ECO was stopped unfinished when the session that ran it ended, and the final stage, sign-off and the views
never ran on route-5. The ECO's memory clock trim swaps flavours and does not move a gate to another leaf, so it will not
mend the two late groups. The mend is at the tree stage, and commit 6fb38f1 makes it. A first trial on route-5's
placement hung each capture and write data gate on the nearest top-tree leaf that stands in the gate's own channel.
Ten of the sixteen gates already hung on such a leaf and two moved, but at that point of the tree stage no top leaf
stands in the westmost channel, so the four gates of banks 0 and 1 stayed where they were, and the trial was stopped
(``Bank register gates moved to a leaf in their own channel: 2``). The second trial, which is the commit, gives a
channel without a top leaf a leaf buffer of its own at its mouth above the bank row, fed from the net that fed the
gates' old leaf, so that no clock net of these gates crosses a macro. From the tree stage to global route on route-5's
placement it gave:

::

   Bank register gates moved to a leaf in their own channel: 6, new channel leaves: 1
   Tree balance: 17 buffers, latest registers 307.1 to 324.3 ps at slow
   Global route before repair, core_clk registers at slow: 309.2 to 360.4 ps, mean 332.2 ps
   Global route before repair, core_clk registers at fast: 214.1 to 263.3 ps, mean 235.9 ps

Route-5 read 298.9 to 398.8 ps and 211.6 to 294.2 ps at the same point, so the spread at SS fell from 100 to 51 ps on
the same estimate. After repair the trial read +21.9 ps setup at SS and +9.6 ps hold at FF with no overflow (route-5:
+24.7 ps and +10.0 ps). Global-route estimates read the latest register high (route-5 read 398.8 ps there and 366.8 ps
routed), so only a routed run can give the insertion and skew against their limits. Run route-6
(``route-6.rst``) took the change through detailed routing.
