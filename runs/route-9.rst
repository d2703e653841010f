Run route-9
===========

Run ``route-9`` takes route-8's routed database through the timing ECO of commit 2808e28, which adds the memory
clock re-pick, and on to the final database. It ran in a clean clone at 8 threads and 12 for detailed routing. The
clone's build folder started with route-8's databases up to detailed routing, whose stamps are the same on this
commit, so make ran the ECO stage and the final stage only. Placement, the clock tree, global and detailed routing
are route-8's (``runs/route-8.rst``).

Memory clock re-pick
--------------------

On route-8's routed database ``g_bank[1]``'s clock was 15.5 ps late at SS with its BUFx12f and its BUFx6f tap
both SLVT. The ECO stage now tries each memory's buffer and tap at both ends of the trim's range before the trim::

   Memory clock re-pick: 819 nets below the clock gates
   Memory clock re-pick: 524 free-running tree nets
   Memory clock re-pick: memory_clock_2_tap from clknet_leaf_0_core_clock to clknet_1_0_0_core_clock (pin 1.5 um from the tap), +15.5 to +50.5 ps over its flavours, predicted -12.7 to +22.3 ps

The tap stood beside ``clkbuf_leaf_0_core_clock``, whose output reached the tap's input at 210.2 ps at SS. The net
above, ``clknet_1_0_0_core_clock``, reaches that buffer's input, 1.5 um from the tap, 28.2 ps earlier. No other memory
was outside the window at both ends of its range.

The first form of the step rewired the tap, took the wires off the two nets and ran the detailed route around the old
wires of the other nets. The router found 273 violations in its first pass, mostly metal spacing on M1 (78) and M2
(169), on a database that route-8's own detailed route had left clean, and 260 were left nine-tenths into the second
pass (about 20 minutes a pass). That run was stopped, and the step now takes the wires off every signal net and
routes the design again from its guides, as the metal ECO does.

The second form routed clean, but the ECO extracted the database in the same session before writing it, and
extraction drops the router's patches from the database in memory: the database that it wrote held 2,053 patch
shapes, where route-8's routed database holds 15,059, and its final DEF had 700 RECT entries against 118,352 in
route-8's. Its
own clock check already passed at both corners (``g_bank[1]`` -8.8 ps at SS and -3.1 ps at FF). The database was
not kept. Since commit 2808e28 the ECO writes the database first and extracts it in a child session
(``flow/extract.tcl``). The figures below are those of the run with that change.

Routing again
-------------

The step took the wires off all 70,944 routed signal nets and ran the detailed route from the guides at 12 threads.
It ended clean after 1 h 32 min (peak 32.4 GB), in eight passes (27,775, 4,544, 3,597, 172, 25, 5, 5 and 0
violations), and the antenna check found no violation. The ECO stage took 1 h 55 min in all. The wire length is
626,057 um with 787,733 vias, against 626,082 um and 788,004 vias in route-8, and the final DEF has 118,562 RECT
entries, against 118,352 in route-8's. On the extracted parasitics, before the trim::

   After memory clock re-pick slow: setup WNS -28.4 ps TNS -66.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   After memory clock re-pick fast: setup WNS 204.7 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

The setup misses that the ECO then mended end at the bank write data registers (``bank_wdata[811]`` and
neighbours), as route-8's one routed miss did, and none ends at a memory.

Timing ECO
----------

``g_bank[1]`` was within the 10 ps window after the re-pick and was not trimmed. Nine other memories were trimmed
as in route-8, for example::

   Memory clock trim: memory_clock_11 and memory_clock_11_tap from BUFx12f_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_R and BUFx6f_ASAP7_75t_L, worst miss -27.0 to -4.4 ps (nominal 311.8 ps)
   Routed: -28.3 ps setup, 1.5 ps hold, 3 slew and 0 capacitance violations
   Setup flavour swaps: 12
   Slew flavour swaps: 3 on 3 pins over the limit
   Threshold-voltage ECO: 13 cells swapped, no wire changed
   After ECO slow: setup WNS 0.5 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   After ECO fast: setup WNS 204.8 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

The final stage wrote the database and the DEF, and the GDS was streamed from it.

Checks on the final database
----------------------------

The project's own checks ran on the final database, one make at a time (``check-clock``, ``clock-latency``,
``schedule-table``, ``check-cells``, ``scan-sim``, ``pin-table`` and ``views``, with
``CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/eco.spef``). ``make check-clock``::

   insertion  252.9 to 339.5 ps, mean 311.6 ps
   g_bank[1].u_bank.u_macro/clk                      1    252.9    -58.8      -50     -8.8
   unscheduled 9358 sinks, 290.7 to 339.5 ps, skew 48.7 ps
   PASS insertion: latest sink 339.5 ps, limit 350 ps
   PASS skew: 48.7 ps among 9358 unscheduled sinks, limit 80 ps
   PASS offset: largest measured offset 58.8 ps from nominal, limit 100 ps
   PASS schedule_miss: 0 of 20 scheduled pins more than 15 ps off at the slow corner, worst -8.8 ps at g_bank[1].u_bank.u_macro/clk
   CLOCK CHECK PASSED at the slow corner
   g_bank[1].u_bank.u_macro/clk                      1    178.1    -37.1      -34     -3.1
   unscheduled 9358 sinks, 198.4 to 240.2 ps, skew 41.9 ps
   PASS schedule_miss: 0 of 20 scheduled pins more than 15 ps off at the fast corner, worst -13.3 ps at g_context[1].u_context.u_macro/wclk
   CLOCK CHECK PASSED at the fast corner

The cell check passed (4,162 hold buffers, 4.11% of the standard-cell area; 4.00% of cells SLVT; 56.1% utilization
outside the keep-out; 69,355 standard cells, 10,328.6 um2), the scan shift simulation passed all eight chains in 3,026
shift cycles on the final netlist, and the pin table came out with route-8's pin positions. Every view was written and read back (``make views``): the netlist links 69,371
instances (16 macros) and 671 ports, each timing model has 1,106 arcs on 666 of the 671 ports, and both modes read
back at both corners with the netlist, SPEF and SDC.

Sign-off
--------

The full sign-off (``signoff run --record``, 75 minutes in route-8) did not fit into this session after the ECO, so
only the checks that the re-pick and the new routing bear on most ran, with ``--only``, which is no sign-off::

   signoff run signoff/hawaiite_bgd.toml --out build/signoff/partial --only slack,clocks,electrical,corners,parasitics -j 5
   PASS  electrical   13 of 13 items passed, 611 s
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  slack        39 of 39 items passed, 617 s
   PASS  corners      11 of 11 items passed, 617 s
   PASS  clocks       16 of 16 items passed, 1746 s
   SIGNOFF PARTIAL hawaiite_bgd (not signed off): 5 passed

Worst slack, from the timing reports of that run (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.5
     - +153.4
     - +205.5
     - +24.3
     - +9.4
     - +1.5
   * - shift
     - +4458.9
     - +4552.4
     - +4603.4
     - +24.3
     - +9.4
     - +1.5

The worst clock pin reads 24.3 ps of slew at TT (limit 60 ps, none of 11,852 over) and the worst signal pin 299.3 ps
at SS (limit 320 ps). Not run on route-9: DRC, LVS, equivalence, IR drop, power and the RTL checks, and therefore no
sign-off verdict; xprop and formal were not run again, as the RTL has not changed since they passed at 3eecae0.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-9``
     - ``route-8``
   * - Setup, func, SS
     - +0.5 ps
     - +0.2 ps
   * - Hold, func and shift, FF
     - +1.5 ps
     - +0.7 ps
   * - Clock slew at TT
     - 24.3 ps
     - 23.3 ps
   * - Signal slew
     - 299.3 ps at SS
     - 309.0 ps at SS
   * - Insertion at SS (own check)
     - 339.5 ps
     - 344.3 ps
   * - Skew at SS and FF (own check)
     - 48.7 ps, 41.9 ps
     - 53.9 ps, 46.0 ps
   * - Schedule misses over 15 ps (own check)
     - none at SS (worst -8.8 ps) or FF (worst -13.3 ps)
     - 1 of 20 at SS (``g_bank[1]`` +15.6 ps, failed)
   * - Hold buffers, SLVT share, utilization
     - 4.11%, 4.00%, 56.1%
     - 4.11%, 3.99%, 56.1%
   * - DRC, LVS, equivalence, IR drop, power
     - not run
     - pass

What is open: the full sign-off of this database. ``runs/route-9.png`` shows the final database.
