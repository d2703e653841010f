Runs
====

One row for each run that decided something. WNS and TNS are setup at SS with 5% OCV and the clock uncertainty,
hold is at FF. Before the clock tree both are on ideal clocks, later on propagated clocks with the parasitics of the
stage reached. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``place-first``
     - first complete RTL, depth 8
     - detailed placement
     - +4.4
     - not recorded
     - not recorded
     - not run
     - not run
     - 62,295
     - 9,390 (with taps)
   * - ``place-d8``
     - commit 02f627d, depth 8
     - detailed placement
     - +3.1
     - 0
     - -12.3
     - not run
     - not run
     - 63,825
     - 9,548 (with taps)
   * - ``place-d6``
     - commit f4ed1f7, depth 6
     - detailed placement, scan stitched
     - +2.8
     - 0
     - -12.0
     - not run
     - not run
     - 59,359
     - 8,980 (with taps)
   * - ``cts-r4``
     - commit f4ed1f7, depth 6
     - clock tree and repair; global route only as a probe
     - -0.3
     - -0.3
     - +4.0
     - 0 after 17 min of detours
     - not run
     - 64,601
     - 9,511
   * - ``place-ch30``
     - commit 382687a
     - clock tree; global route stopped in its extra iterations
     - +0.4
     - 0
     - +10.0
     - not reached
     - not run
     - 66,753
     - 9,770
   * - ``place-ch0``
     - commit 382687a
     - detailed placement, scan stitched
     - +1.3
     - 0
     - -12.2 (not repaired)
     - not run
     - not run
     - 60,139
     - 8,828
   * - ``route-1``
     - commit 382687a
     - detailed route, GDS, whole sign-off run (ECO not run)
     - -24.6
     - -536
     - -3.3
     - 0 (adjustment 0.10)
     - 0 (router); sign-off deck 127 in two rules
     - 65,913
     - 9,726
   * - ``route-2``
     - commit 7013a93
     - ECO (third attempt, every net routed again), GDS, whole sign-off run
     - -104.2
     - -2,651
     - 0.0 (func); -268 in shift at SS
     - 0 (adjustment 0.10)
     - 0 (router); 0 (sign-off deck)
     - 66,443
     - 9,771
   * - ``route-3``
     - commit 7013a93
     - threshold-voltage ECO, GDS, whole sign-off run
     - +0.1
     - 0
     - +0.6 (func); -172.6 in shift at SS
     - 0 (adjustment 0.10)
     - 0 (router); 0 (sign-off deck)
     - 66,589
     - 9,801
   * - ``route-4``
     - commit d67ba71 (reset gates at the handshake ports)
     - threshold-voltage ECO, GDS, whole sign-off run
     - -410.2 on the reset gates to the AHB outputs; every other func path met
     - -2,249
     - +0.9 (func); -35.0 in shift at SS
     - 0 (adjustment 0.10)
     - 0 (router); 0 (sign-off deck)
     - 69,511
     - 10,208

   * - ``release-1.0``
     - commit dfe670a (port flags, carrier ports on bb_clk), clean build of c1bc1ca
     - sign-off
     - +4.0
     - 0
     - +0.3
     - not recorded
     - 0 (router); 0 (sign-off deck)
     - 68,359 (placed, with taps and fill counted by sign-off)
     - 10,094
   * - ``release-1.0b``
     - commit dfe670a, clean build, last stages at 2b336fa (fanout bound at global route)
     - sign-off
     - +9.6
     - 0
     - +0.6
     - not recorded
     - 0 (router); 0 (sign-off deck)
     - 68,528 (placed, with taps and fill counted by sign-off)
     - 10,130
   * - ``clock-eco-1``
     - commit dfe670a, release-1.0b's routed database, clock slew ECO trials at a696dc0, 468edf8 and ce8c016
     - detailed route of the changed clock nets (two passes)
     - +9.5 (a696dc0, before the timing ECO)
     - 0
     - -0.8 (a696dc0, before the timing ECO)
     - not run
     - 288 to 293 router markers, most of them in the database as read back; sign-off not run
     - 68,528 (the copy trials add four)
     - 10,130
   * - ``route-5``
     - commit 33bb717 (late restart passes open fragments), flow of 4a94c70 (bank registers beside their banks)
     - detailed route and extraction; the timing ECO was not finished
     - -2.0 (routed, before the ECO); +24.7 at global route
     - -2.6
     - -6.8 (routed, before the ECO); +10.0 at global route
     - 0
     - 0 (router); sign-off not run
     - 68,358 at global route (with taps)
     - not recorded
   * - ``route-6``
     - commit 33bb717, flow of 26518b9 (route-5's flow plus the channel leaves of the clock tree stage)
     - detailed route and extraction; the timing ECO was stopped unfinished after 2 h 13 min
     - -7.1 (routed, before the ECO); +21.9 at global route
     - -10.9
     - +0.2 (routed, before the ECO); +9.6 at global route
     - 0
     - 0 (router); sign-off not run
     - 60,553 placed (no taps or fill)
     - not recorded
   * - ``route-7``
     - commit 5ad1f87 (busy slot for passed holders), flow of 88ca301 (arrival reads by list, second slew repair at
       40%)
     - final database, sign-off and views
     - +2.7 (sign-off, func at SS); +18.8 at global route
     - 0
     - +0.1 (sign-off, func at FF); shift -18.6 at one endpoint; +4.1 at global route
     - 0
     - 0 (router); sign-off drc passes
     - 69,270 at final (no taps or fill); 60,685 placed
     - 10,293
   * - ``route-8``
     - RTL of route-7, flow of 3eecae0 (balance at every node of the leaf trees, memory clock taps aimed 12 ps
       early, scan input margin), from the tree stage on route-7's placement
     - final database, sign-off and views
     - +0.2 (sign-off, func at SS); +20.1 at global route
     - 0
     - +0.7 (sign-off, func and shift at FF); +4.1 at global route
     - 0
     - 0 (router); sign-off drc passes
     - 69,355 at final (no taps or fill); 60,685 placed
     - 10,329
   * - ``route-9``
     - RTL of route-7, route-8's routed database through the ECO of 2808e28 (memory clock re-pick, design routed
       again from its guides)
     - final database, own checks, views; sign-off only in part (slack, clocks, electrical, corners, parasitics)
     - +0.5 (sign-off slack, func at SS); -28.4 before the ECO's swaps
     - 0
     - +1.5 (sign-off slack, func and shift at FF)
     - 0
     - 0 (router); sign-off drc not run
     - 69,355 at final (no taps or fill)
     - 10,329
   * - ``route-10``
     - commit edaed76 (RTL of route-7, flow of route-9), one ``make signoff`` from an empty build folder
     - final database, full sign-off, own checks, views
     - +0.5 (sign-off, func at SS); +20.1 at global route
     - 0
     - +1.5 (sign-off, func and shift at FF); +4.1 at global route
     - 0
     - 0 (router); sign-off drc passes
     - 69,355 at final (no taps or fill); 60,685 placed
     - 10,329

Records: ``placement.rst`` (the placement runs, the cell count and the outline), ``mutants-baseline.rst`` (the
netlist simulation fault found by the mutants check), ``cts-trial.rst`` (the first clock tree trials),
``cts-schedule.rst`` (the clock tree with the memory schedule, leaf clusters and channel blockages),
``route-1.rst`` (global and detailed route of the final RTL), ``route-2.rst`` (power grid, clock buffer placement,
shift clock balance and the ECO stage), ``route-3.rst`` (baseband balance in shift, global-route margins and the
threshold-voltage ECO) and ``route-4.rst`` (outline of 280 x 187 um, stitches beside the macros, shift hold repair,
and the trials stopped on the way) and ``release-1.0.rst`` (port flags, tree balance on measured arrivals, LVT
scan clock chains) and ``release-1.0b.rst`` (the release run, the fanout bound and the clock leaf trials) and
``clock-eco-1.rst`` (the clock slew ECO trials on the routed database) and ``route-5.rst`` (the late restart RTL
and the bank registers placed beside their banks) and ``route-6.rst`` (the channel leaves of the clock tree, routed,
and the late memory clock of bank 4) and ``route-7.rst`` (the busy slot RTL to sign-off, the memory clock buffer
trials, the wider register tree) and ``route-8.rst`` (the balance at every tree node and the memory clock taps, to
sign-off) and ``route-9.rst`` (the memory clock re-pick in the timing ECO) and ``route-10.rst`` (the current RTL and flow
from an empty build folder to sign-off).
