Run route-6
===========

Run ``route-6`` builds the RTL with the late restart that passes open fragments (design review S5a; the RTL of
commit 33bb717) with the flow of route-5 plus the channel leaves of the clock tree stage (commit 6fb38f1, rewritten
without a change of behaviour in 61e844b). It ran in a clean clone of commit 26518b9 with ``make final
build/flow/eco.spef``, at 8 threads and 12 for detailed routing. The build folder was seeded with route-5's, and the stage
stamps, which hold the content of each stage's inputs, kept synthesis to placement, whose RTL, scripts and settings
are the same in both runs, and reran the clock tree stage and every stage after it. ``runs/route-6.png`` shows the
routed database before the ECO, made with the picture command of ``flow/final.tcl`` (power nets hidden).

Clock tree and global route
---------------------------

The tree stage and global route reproduced the channel leaf trial of the route-5 record line for line::

   Bank register gates moved to a leaf in their own channel: 6, new channel leaves: 1
   Tree balance: 17 buffers, latest registers 307.1 to 324.3 ps at slow
   Global route before repair, core_clk registers at slow: 309.2 to 360.4 ps, mean 332.2 ps
   Global route after repair slow: setup WNS 21.9 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   Global route after repair fast: setup WNS 186.3 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

Global route had no overflow (16.1% of the resources used, 749,432 um of wire).

Detailed route
--------------

Detailed route ran at 12 threads and ended clean after 1 h 47 min (peak 29.1 GB), in eight passes (28,871, 4,793,
3,363, 241, 30, 10, 10 and 0 violations; ``Found 0 net violations``). On the extracted parasitics::

   Routed slow: setup WNS -7.1 ps TNS -10.9 ps, hold WNS 24.5 ps TNS 0.0 ps
   Routed fast: setup WNS 196.0 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps

The clock check on the routed database, before the timing ECO (``make check-clock``), passes insertion and skew
where route-5 failed them::

   insertion  218.8 to 322.4 ps, mean 292.6 ps
   unscheduled 9358 sinks, 267.6 to 322.4 ps, skew 54.8 ps
   PASS insertion: latest sink 322.4 ps, limit 350 ps
   PASS skew: 54.8 ps among 9358 unscheduled sinks, limit 80 ps
   FAIL schedule_miss: 4 of 20 scheduled pins more than 15 ps off at the slow corner, worst -23.9 ps at g_bank[3].u_bank.u_macro/clk
   FAIL schedule_miss: 1 of 20 scheduled pins more than 15 ps off at the fast corner, worst +21.3 ps at g_bank[4].u_bank.u_macro/clk

Route-5 read 366.8 ps and 105.2 ps at the same point. The channel leaf took the write data registers of banks 0 and 1
off the leaf across two macros.

Memory clocks
-------------

Three of the four misses at SS are early (banks 2, 3 and 5, 16.6 to 23.9 ps), which the timing ECO's flavour trim
mends with a slower flavour of the memory's own clock buffer. The fourth, bank 4, is 22.4 ps late at SS and 21.3 ps late at FF, with
its buffer ``memory_clock_5`` already at the fastest flavour, and so is out of the trim's reach. The buffer stands at
x = 159 um beside its bank, and the tree stage hung it on ``clknet_leaf_1_core_clock``, whose driver stands at
x = 79 um, 86 um away (the net has 93 um of routed wire). Its upstream buffers are all at the fastest flavour as
well. The tree stage chose that net because its placement estimate put the pin 0.1 ps from the schedule; the routed
wire came out 22 ps slower.

A trial moved that buffer on the routed database before the timing ECO, with a script outside the flow (not
committed): a memory clock buffer late by more than the ECO's 10 ps window at its fastest flavour moves to the net
with the nearest driver among the nets that feed memory clock buffers and are late for none of them. It chose
``clknet_1_1_0_core_clock_regs``, whose driver stands 53.9 um away and which feeds banks 2 and 3 (23.8 ps early at
SS). The two nets lost their wires and were routed again by an incremental global route and the detailed router.
The detailed router does not route two nets alone on a routed database: it took pin access for every cell (10 min)
and then went over the whole block, reusing the existing wires, and its first pass ended with 336 violations after
57 min at 4 threads. The first repair pass ran at 7.5 min for each tenth, so the trial was stopped. At the 12
threads of the flow the whole move would take about 45 min, and with the final stage, sign-off and the views after
it, more than this run's time allowed. Bank 4's miss therefore stands in this run (see the clock check above).

Timing ECO
----------

The ECO's memory clock trim gave banks 2, 3, 5, 6 and 7 slower flavours (worst misses -23.8 to -1.7, -24.3 to -2.4,
-16.6 to -7.8, -13.9 to +1.8 and -15.2 to +0.2 ps) and left bank 4 at +22.4 ps. The scan clock trim brought the
``hclk`` tree to 459.7 ps against the core_clk mean of 459.3 ps (mean of both corners), and the ``bb_clk`` tree to
471.8 ps, 12.5 ps late, with all 16 of its chain cells swapped. Those lines were in the log 51 minutes after the
stage started. The next line, the trim's closing report of the scan clock at SS, came 77 minutes later::

   Scan clock at slow: hclk registers 587.4 ps, core_clk registers 566.5 ps

A stack sample of the process in that time stood in the worst-slack search (``Search::wnsTnsPreamble``, walking the
endpoints) that the shared ``core_clock_arrival_ps`` runs before it reads each pin, so each of the 9,358 register
pins cost about 0.5 s. The report at FF would have taken as long again, so the stage was stopped after 2 h 13 min,
before the threshold-voltage swaps, and route-6 has no ECO database. Release-1.0b's ECO took 104 minutes, most of it
in the same measurement.

A version of the stage that updated each pin's arrivals with ``vertex_worst_arrival_path`` instead of the search
ran in 7 minutes but was wrong: it found no flavour that moved any memory clock pin (``memory_clock_3
BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, worst miss -23.8 to -23.8 ps``, where the stage above had gone to R
and -1.7 ps) and made one swap on each scan chain. A trial on the routed database confirmed the cause: after a swap
of ``memory_clock_3`` the call returned the arrival from before the swap (218.9 ps at ``g_bank[2]``'s clock pin,
against 241.1 ps from the full search), with ``find_delays`` before it too. That version was taken out, and its
database was not used. The same trial read the full search at 0.2 ms a pin when nothing had changed since the last
one, so something in the ECO leaves the search doing its whole walk at every call. A further trial on the routed
database made the scan probe clock, swapped four ``bb_clk`` chain cells and set the chain's do-not-touch marks back,
as the trim does, and the search still read 200 register pins in 41 to 56 ms after each step. The cause was not
found.

Not run on route-6: the timing ECO to its end, the final stage, sign-off, ``make check-clock`` on a final database,
the views and the pin table. The figures above are of the routed database before the ECO.
