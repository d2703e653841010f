Run route-8
===========

Run ``route-8`` lays out the current RTL (commit 5ad1f87's function, unchanged since) with the tree stage of commit
7143959 and the ECO of commit 3eecae0. It ran in a clean clone at 8 threads and 12 for detailed routing. The clone's
build folder started with route-7's databases up to placement, whose stamps (md5 of every input and the settings)
are the same on this commit, so make kept the floorplan, power grid, scan and placement and rebuilt everything from
the tree stage on. Placement is therefore route-7's::

   Design area 24969 um^2 49% utilization.
   worst slack max 4.3
   worst slack min -12.0
   Standard cells without taps and fillers: 60685

Clock tree
----------

The tree stage changed in three places (commit 7143959):

- The balance puts a chain of BUFx16f ahead of every node of a leaf tree, from its entry down to the leaf buffers,
  where it put one chain ahead of each tree's entry. A chain counts the chains above it, and the target, the
  latest register of the clock, is read once.
- Each memory clock buffer is fed by a BUFx6f tap at the driver of its tree net, so the tree net no longer
  carries the wire to the memory.
- The memory clocks aim 12 ps early of the schedule, and the scan inputs get a shift hold margin of 60 ps.

The stage now logs the register spread after each step. On route-7's placement, at SS with placement parasitics::

   Tree balance before: core_clk registers at slow 285.9 to 341.7 ps, mean 310.9 ps
   Tree balance round 0, 137 buffers, target 341.7 ps: core_clk registers at slow 319.2 to 341.7 ps, mean 330.6 ps
   Tree balance round 1, 162 buffers, target 341.7 ps: core_clk registers at slow 320.5 to 341.7 ps, mean 331.4 ps
   After legalization: core_clk registers at slow 317.6 to 342.3 ps, mean 330.4 ps
   After design repair: core_clk registers at slow 316.4 to 341.1 ps, mean 329.2 ps
   core_clk registers at slow: 9358 sinks, insertion 316.3 to 341.0 ps, mean 329.1 ps, skew 24.8 ps
   core_clk registers at fast: 9358 sinks, insertion 216.9 to 242.3 ps, mean 226.7 ps, skew 25.3 ps

Route-7's tree stage ended at 286.4 to 362.4 ps (76.1 ps of skew). Two trials on the way found the causes:

- A first form of the node balance looked the registers' arrivals up by pin name, found few of them, and read its
  target again in each round. It inserted 15 buffers and left the registers at 285.9 to 352.2 ps, and it was
  stopped during the memory picks. The lookup by instance name and a target read once gave the figures above.
- The second trial had the node balance but hung each memory clock buffer's input directly on its tree net, as
  before. Legalization then read 321.3 to 359.6 ps. On its final tree-stage database the registers read 320.0 to
  358.3 ps with the memory clock buffers connected and 313.0 to 338.7 ps with their inputs disconnected, so the
  memory wires on the upper tree nets (up to 122 um, on ``clknet_1_0_0_core_clock`` and
  ``clknet_1_0_0_core_clock_regs`` among others) had delayed the latest registers by 20 ps. The taps followed.

The memory picks ended at 0.2 to 21.5 ps from their aim, six memories outside the 6 ps window after six rounds, and
at the end of the stage the memory offsets read -48.3 to -72.7 ps at SS (aim -62 ps, schedule -50 ps). Hold
buffers took 2.64% of the cell area at this stage. The shift hold stage added 809 port delay cells and 578 hold
cells and ended at +24.5 ps (SS) and +10.0 ps (FF).

Global route
------------

::

   Global route before repair slow: setup WNS -60.2 ps TNS -4097.6 ps, hold WNS 17.9 ps TNS 0.0 ps
   Global route before repair, core_clk registers at slow: 326.6 to 365.9 ps, mean 343.8 ps
   Slew and capacitance misses after legalization: 1968, 0
   Global route after repair slow: setup WNS 20.1 ps TNS 0.0 ps, hold WNS 27.9 ps TNS 0.0 ps
   Global route after repair fast: setup WNS 199.5 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   Global route after repair, core_clk registers at slow: 326.6 to 363.4 ps, mean 342.9 ps

Route-7 read 297.1 to 379.4 ps at the same point. There was no overflow (16.11% of the resources, 752,610 um of
wire). Three pins stayed over the slew limit on the global-route estimate (up to 357.8 ps, limit 320 ps).

Detailed route
--------------

Detailed route ran at 12 threads and ended clean after 1 h 59 min (peak 29.4 GB), in nine passes (28,387, 4,511,
3,505, 177, 29, 5, 5, 1 and 0 violations; ``Found 0 net violations``). On the extracted parasitics::

   Routed slow: setup WNS -16.4 ps TNS -16.4 ps, hold WNS 23.2 ps TNS 0.0 ps
   Routed fast: setup WNS 201.7 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps

The one setup miss runs from a carrier 2 packer register, clocked at 344.8 ps, to ``bank_wdata[811]``, clocked at
280.7 ps. ``make check-clock`` on the routed database, before the timing ECO::

   insertion  235.3 to 344.3 ps, mean 312.0 ps
   unscheduled 9358 sinks, 290.6 to 344.3 ps, skew 53.7 ps
   PASS skew: 53.7 ps among 9358 unscheduled sinks, limit 80 ps
   FAIL schedule_miss: 10 of 20 scheduled pins more than 15 ps off at the slow corner, worst -26.8 ps at g_descriptor[0].u_descriptor.u_macro/clk
   unscheduled 9358 sinks, 198.1 to 244.0 ps, skew 46.0 ps
   FAIL schedule_miss: 7 of 20 scheduled pins more than 15 ps off at the fast corner, worst -21.2 ps at g_context[1].u_context.u_macro/wclk

Route-7 read 85.0 ps of skew at the same point. Nine of the ten misses at SS were early, which the trim can mend.
The tenth was ``g_bank[1]`` at +15.5 ps. Against the end of the tree stage, the memory offsets moved by -13.7 to
+19.1 ps in routing, and ``g_bank[1]``, already 8.4 ps behind its aim after the picks, moved by the most.

Timing ECO
----------

The timing ECO took 14 min, most of it in the memory clock trim, which now tries nine flavour pairs of each memory's
buffer and tap::

   Memory clock trim: memory_clock_2 and memory_clock_2_tap from BUFx12f_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL, worst miss +15.5 to +15.5 ps (nominal 312.1 ps)
   Memory clock trim: memory_clock_11 and memory_clock_11_tap from BUFx12f_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_R and BUFx6f_ASAP7_75t_L, worst miss -26.9 to -4.2 ps (nominal 312.1 ps)
   Routed: -16.3 ps setup, 0.7 ps hold, 2 slew and 0 capacitance violations
   Setup flavour swaps: 2
   Slew flavour swaps: 2 on 2 pins over the limit
   After flavour swaps: 0.2 ps setup, 0.7 ps hold, 0 slew and 0 capacitance violations

Nine memories were trimmed, each to within 4.2 ps of its schedule. ``g_bank[1]`` stayed at +15.5 ps, since its
tap and buffer are SLVT and the trim cannot make them faster.

While the final stage ran, a second make started in the same clone for ``check-clock`` raced the first on the stamp
files, and both ran synthesis and the floorplan again. Their outputs came out byte-identical (the md5 stamps of the
later stages did not change), so the routed databases stood.

A trial of the memory pick
~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the trim can only slow a memory, a trial ran the tree stage again on the same placement with a pick that
keeps, for a memory left outside the window, the nearest net that is not late by more than the window. It moved
``g_bank[1]`` from +8.4 to -9.9 ps from its aim (offset -71.0 ps at the end of the stage, against -53.6 ps), but it
also moved ``g_context[2]`` from +21.5 to -24.6 ps (offset -87.2 ps), and with that memory's routed move in this
run (-13.7 ps) the trim could not have brought it back within 15 ps. The rule was not kept. The picks themselves
are not the main error: routing moved the memory offsets by -13.7 to +19.1 ps against the tree stage's estimate,
and the window left for it is the 15 ps limit less the pick's miss on the late side.

Sign-off
--------

The parts of ``make signoff`` ran on the final database (``signoff run --record -j 5`` side by side with one make at
a time for ``check-clock``, ``clock-latency``, ``schedule-table``, ``check-cells``, ``scan-sim``, ``pin-table`` and
``views``, with ``CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/eco.spef``). ``make xprop`` and ``make formal``
ran on the same RTL in a clone at commit 3eecae0 (XPROP PASS, FORMAL PASS). ``signoff`` took 75 minutes::

   FAIL  slack        39 of 40 items passed, 1787 s
           fail pending/*: nothing fails under the pending row hawaiite_bgd:slack: remove the row
   PASS  clocks       16 of 16 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 4468 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 43036 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4524 s
           note: survivor 106 (control): rtl/bgd_egress.sv:78: u_decompressor.stage2_valid stuck at 1 as the condition of 'if (stage2_valid) begin', in the logic of u_egress.read_slot
   SIGNOFF FAIL hawaiite_bgd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack failed only on the pending row of route-7's shift hold miss, which this run no longer has, so the row was taken
out. ``signoff run --only slack`` then passed on the same database (39 of 39 items, 629 s). The lock comparison did
not apply in the run's clone. Run on its own in the project checkout, it passes.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-8``
     - ``route-7``
   * - Setup, func, SS
     - +0.2 ps
     - +2.7 ps
   * - Hold, func, FF
     - +0.7 ps
     - +0.1 ps
   * - Hold, shift
     - +0.7 ps at FF
     - -18.6 ps at FF, -5.5 ps at SS, one endpoint (failed)
   * - Clock slew at TT, register and memory clock pins
     - 23.3 ps, 42.5 ps
     - 23.7 ps, 42.7 ps
   * - Signal slew
     - 309.0 ps at SS
     - 272.6 ps at SS
   * - IR drop
     - 2.12% VDD, 2.49% VSS
     - 2.12% VDD, 2.49% VSS
   * - Power at TT, workload
     - 125.6 mW
     - 124.2 mW
   * - DRC
     - pass, 107 of 532 windows, 43,036 markers in rules not judged
     - pass, 258 rules on 107 of 532 windows
   * - Insertion at SS (own check)
     - 344.3 ps
     - 347.1 ps
   * - Skew at SS and FF (own check)
     - 53.9 ps, 46.0 ps
     - 84.9 ps (failed), 57.7 ps
   * - Schedule misses over 15 ps (own check)
     - 1 of 20 at SS (``g_bank[1]`` +15.6 ps, failed), none at FF
     - 4 of 20 at SS, 2 of 20 at FF (failed)
   * - Hold buffers, SLVT share, utilization
     - 4.11%, 3.99%, 56.1%
     - 4.18%, 4.14%, 56.0%

Every view was written and read back (``make views``). The netlist links 69,371 instances (16 macros) and 671 ports,
each timing model has 1,106 arcs on 666 of the 671 ports, and both modes read back at both corners with the netlist,
SPEF and SDC. The scan shift simulation passed all eight chains in 3,026 shift cycles, the cell check passed, and the
pin table came out with the positions of release 1.0.

What did not pass: the schedule of ``g_bank[1]``'s clock at SS, 0.6 ps over the limit, which stands in
``signoff/pending``. Setup at SS and hold at FF are met by under 1 ps. No ECO was tried for the late memory, since
the trim has no faster flavour and a metal ECO on the clock nets did not fit here. ``runs/route-8.png`` shows the
final database.
