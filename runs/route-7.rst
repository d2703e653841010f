Run route-7
===========

Run ``route-7`` builds the RTL in which a first line whose slot only a passed fragment holds waits for the slot
(design review S5b, commit 5ad1f87, with the late restart of S5a before it) from an empty build folder. It ran in a
clean clone with ``make place`` at commit 5ad1f87 and ``make final`` at commit 88ca301, at 8 threads and 12 for
detailed routing. Between the two, only a comment of the RTL changed (commit dd0d852), and synthesis gave the same
netlist (same ``synth.v`` md5), so the stamps kept the floorplan, the power grid and placement. The flow differs from
route-6's in two places: clock arrivals are read with one timing search for a list of pins (commit 389326b), and the
second design repair at global route aims 40% below the slew limit (commit 218ca79). The memory clock buffers stayed
SLVT after a trial with LVT buffers (below).

Placement
---------

::

   Design area 24969 um^2 49% utilization.
   worst slack max 4.3
   worst slack min -12.0
   Standard cells without taps and fillers: 60685

Clock tree
----------

The busy slot logic moved the placement, and the register tree came out wider than route-6's. Before the memory
clocks, the latest registers of the 35 leaf trees stood at 288.1 to 341.7 ps at SS (route-6: 285.6 to 324.3 ps), and
the balance took 37 buffers (route-6: 17). After repair the tree stage reads::

   core_clk registers at slow: 9358 sinks, insertion 286.4 to 362.4 ps, mean 323.4 ps, skew 76.1 ps

against 295.5 to 340.7 ps and 45.1 ps of skew in route-6. A measurement on the tree stage's database (placement
parasitics, SS) puts most of the spread inside the ungated register tree itself, whose 4,962 registers span 286.4 to
355.7 ps, while the latest sinks are the carrier packers' gated line and half trees (``g_carrier[0]`` line tree 358.5
to 362.4 ps, ``g_carrier[1]`` half tree 359.9 to 361.9 ps). The tree stage's balance works on the latest register of
each leaf tree, so it does not narrow the spread inside the register tree.

Memory clocks
~~~~~~~~~~~~~

The first tree stage of this run gave the memory clock buffers the LVT flavour, so that the ECO's trim could make
each one faster as well as slower, and took the nearest of the tree nets whose estimate lay within the window. It
left five memories outside the window after six rounds, and ``g_static[0]``, ``g_static[1]`` and ``g_context[0]``
24.6 to 34.4 ps late. The run was stopped at global route, and the tree stage was run twice more on the same
placement, side by side:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Buffer
     - Pick
     - Outside the window after six rounds
     - Worst memories (ps from the schedule)
   * - first
     - LVT
     - nearest net within the window
     - 5 of 16
     - ``g_context[0]`` +34.4, ``g_static[1]`` +30.1, ``g_static[0]`` +24.6, ``g_context[2]`` -16.6
   * - trial e1
     - LVT
     - nearest estimate
     - 6 of 16
     - ``g_context[0]`` +35.6, ``g_context[2]`` -30.5, ``g_static[1]`` +16.7, ``g_context[1]`` -16.0
   * - trial e2
     - SLVT
     - nearest estimate (route-6)
     - 3 of 16
     - every memory within 8.2 ps (``g_bank[7]`` -8.2)

The flow went back to trial e2's settings (commit 88ca301). The tree stage reran in this run's clone with that
commit and wrote a database with the same md5 as trial e2's, so trial e2's global route, whose stamp was then the
same as the clone's, was taken over rather than run again. The nearest-net rule was not tried with SLVT buffers.

Global route
------------

::

   Global route before repair slow: setup WNS -69.8 ps TNS -8800.0 ps, hold WNS 24.4 ps TNS 0.0 ps
   Slew and capacitance misses after legalization: 2024, 0
   Global route after repair slow: setup WNS 18.8 ps TNS 0.0 ps, hold WNS 22.6 ps TNS 0.0 ps
   Global route after repair fast: setup WNS 191.4 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   Global route after repair, core_clk registers at slow: 297.1 to 379.4 ps, mean 336.7 ps

The second design repair, aiming 40% below the slew limit, found 568 pins to mend (route-6, at 20%: 68) and inserted
888 buffers in 465 nets (route-6: 123). The stage ended with no pin over the slew or capacitance limit (route-6: 21
pins, up to 356 ps), for 171 um2 more cell area (26,389 against 26,218 um2). There was no overflow (16.1% of the
resources used, 751,830 um of wire).

Detailed route
--------------

Detailed route ran at 12 threads and ended clean after 1 h 54 min (peak 29.6 GB), in ten passes (28,331, 4,280,
3,149, 170, 53, 9, 9, 1, 1 and 0 violations; ``Found 0 net violations``). On the extracted parasitics::

   Routed slow: setup WNS 2.6 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
   Routed fast: setup WNS 193.8 ps TNS 0.0 ps, hold WNS -5.8 ps TNS -46.5 ps

``make check-clock`` on the routed database, before the timing ECO::

   insertion  225.4 to 347.2 ps, mean 302.8 ps
   unscheduled 9358 sinks, 262.2 to 347.2 ps, skew 85.0 ps
   PASS insertion: latest sink 347.2 ps, limit 350 ps
   FAIL skew: 85.0 ps among 9358 unscheduled sinks, limit 80 ps
   FAIL schedule_miss: 13 of 20 scheduled pins more than 15 ps off at the slow corner, worst -27.5 ps at g_descriptor[0].u_descriptor.u_macro/clk
   FAIL schedule_miss: 4 of 20 scheduled pins more than 15 ps off at the fast corner, worst +23.1 ps at g_static[1].u_static.u_macro/clk

Route-6 read 322.4 ps of insertion and 54.8 ps of skew at the same point. The wider register tree of the tree stage
(above) carried through to the routed database.

Timing ECO
----------

The timing ECO took 6 min 27 s. Its memory clock trim gave seven memory clock buffers a slower flavour and brought
their memories within 8.9 ps of the schedule, but five memories were late on buffers already at the fastest flavour, where the trim cannot
act (``memory_clock_12`` +23.2 ps, ``memory_clock_10`` +22.5 ps, ``memory_clock_1`` +17.5 ps, ``memory_clock_5``
+15.3 ps and ``memory_clock_4`` +11.3 ps at SS)::

   Memory clock trim: memory_clock_11 BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_R, worst miss -27.5 to -4.0 ps (nominal 302.9 ps)
   Memory clock trim: memory_clock_12 BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, worst miss +23.2 to +23.2 ps (nominal 302.9 ps)
   Scan clock trim hclk: 25 cells, 23 swaps, mean of both corners 511.3 to 465.1 ps against 464.3 ps
   Scan clock trim bb_clk: 16 cells, 16 swaps, mean of both corners 501.1 to 466.3 ps against 464.3 ps
   Routed: 2.7 ps setup, -5.8 ps hold, 0 slew and 0 capacitance violations
   Hold flavour swaps: 25
   After flavour swaps: 2.7 ps setup, 0.1 ps hold, 0 slew and 0 capacitance violations

Route-6's ECO, which read the arrivals one pin at a time, was stopped in its scan clock trim after 2 h 13 min. Route-6's
routed database had 13 pins over the slew limit before its ECO, and route-7's had none.

Sign-off
--------

The parts of ``make signoff`` ran side by side on the final database (``signoff run --record -j 5``, and
``check-clock``, ``clock-latency``, ``schedule-table``, ``check-cells``, ``scan-sim``, ``pin-table`` and ``views`` with
``CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/eco.spef``). ``make xprop`` and ``make formal`` ran on the same
RTL in a clone at commit 263e855 (XPROP PASS, FORMAL PASS). ``signoff`` took 64 minutes::

   FAIL  slack        36 of 39 items passed, 1585 s
           fail hold/shift/FF: -0.018588 ns (at least 0), scan_in[7] to bank_wdata[413]$_DFF_P_/SI; 1 of 25479 endpoints miss, by 0.01859 ns in all
   FAIL  clocks       16 of 17 items passed, 2862 s
           fail pending/*: nothing fails under the pending row hawaiite_bgd:clocks: remove the row
   SIGNOFF FAIL hawaiite_bgd (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clocks failure is the stale pending row of release-1.0b's clock slew miss, which this run no longer has: the
worst clock pin reads 23.7 ps at TT (limit 60 ps, release-1.0b 103.2 ps), so the row was taken out. The lock
comparison did not apply in the run's clone. Run on its own in the project checkout, it passes.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-7``
     - ``release-1.0b``
   * - Setup, func, SS
     - +2.7 ps
     - +9.6 ps
   * - Hold, func, FF
     - +0.1 ps
     - +0.6 ps
   * - Hold, shift
     - -18.6 ps at FF, -5.5 ps at SS, one endpoint
     - +11.2 ps at SS
   * - Clock slew
     - 23.7 ps at TT
     - 103.2 ps at TT (failed)
   * - Signal slew
     - 272.6 ps at SS
     - 316.4 ps at SS
   * - IR drop
     - 2.12% VDD, 2.49% VSS
     - 2.12% VDD, 2.49% VSS
   * - Power at TT, workload
     - 124.2 mW
     - 124.3 mW
   * - DRC
     - pass, 258 rules on 107 of 532 windows
     - pass, 107 of 532 windows
   * - Coverage, lines and branches
     - 99.2%, 98.0%
     - 98.1%, 97.3%
   * - Mutants
     - 30 of 30, 19 of 20 in control logic
     - 29 of 30, 17 of 20
   * - Insertion at SS (own check)
     - 347.1 ps
     - 342.6 ps
   * - Skew at SS (own check)
     - 84.9 ps (failed)
     - 76.3 ps
   * - Schedule misses over 15 ps (own check)
     - 4 of 20 at SS, 2 of 20 at FF (failed)
     - none
   * - Hold buffers, SLVT share, utilization
     - 4.18%, 4.14%, 56.0%
     - 4.98%, 3.32%, 55.8%

The shift hold miss comes from the same tree spread. The input delay of ``scan_in[7]`` counts from the scan_clk
arrival at its reference register, a carrier 3 write-pointer synchronizer on the register tree (336.7 ps at FF),
while the capturing register sits on bank 3's write data tree at 420.8 ps. The four late memory clocks after the ECO
are ``g_descriptor[1]`` (+23.2 ps), ``g_static[1]`` (+22.4 ps), ``g_bank[0]`` (+17.4 ps) and ``g_bank[4]`` (+15.3 ps) at
SS, each on an SLVT buffer.

Every view was written and read back (``make views``). The netlist links 69,286 instances (16 macros) and 671 ports,
each timing model has 1,106 arcs on 666 of the 671 ports, and both modes read back at both corners with the netlist,
SPEF and SDC. The scan shift simulation passed all eight chains in 3,026 shift cycles, and the pin table came out with
the positions of release 1.0.

What did not pass or was not run: the shift hold endpoint and the clock check's skew and schedule above, which stand
in ``signoff/pending``; no ECO was tried for them. The nearest-net memory clock rule was not tried with SLVT buffers.
``runs/route-7.png`` shows the final database.
