Run route-10
============

Run ``route-10`` is ``make signoff SIGNOFF_FLAGS=--record SCHEDULE_RUN=route-10`` in a clean clone of main at commit
edaed76, with the build folder empty at the start: synthesis, floorplan, power grid, placement, scan stitching, the
clock tree, global and detailed routing, the timing ECO, the final database and GDS, the whole ``signoff`` run and the
project's own checks, in one make. The RTL is the function of commit 5ad1f87 (the busy slot of design review S5b and
the late restart of S5a), changed since only in a comment, and the flow and constraints are those of commit 2808e28.
It ran at 8 threads and 12 for detailed routing.

Stages
------

Synthesis gave the netlist of the CI clone of commit a158f81 (same ``synth.v`` md5), and every stage up to detailed routing gave the figures of runs ``route-7`` (placement) and
``route-8`` (tree, global and detailed route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 57 s
     - 11,850 registers: 11,847 that scan stitching makes scan flops, and the 3 port flags
   * - floorplan, power grid
     - 42 s
     -
   * - global placement, scan stitching
     - 14 min 58 s
     - 8 chains of 1,480 and 1,481 flops, 2 lockup latches
   * - placement
     - 3 min 40 s
     - 60,685 standard cells without taps and fill; +4.3 ps setup, -12.0 ps hold (ideal clocks)
   * - clock tree, shift hold
     - 13 min 51 s
     - ``core_clk`` registers at 316.3 to 341.0 ps at SS (skew 24.8 ps), 216.9 to 242.3 ps at FF; shift hold +24.5 ps
       at SS and +10.0 ps at FF after 809 port delay cells and 578 hold cells
   * - global route and repair
     - 31 min 8 s
     - no overflow (16.11% of the resources, 752,610 um); +20.1 ps setup at SS, +4.1 ps hold at FF
   * - detailed route
     - 1 h 9 min 49 s
     - clean in nine passes (28,387, 4,511, 3,505, 177, 29, 5, 5, 1 and 0 violations), 788,004 vias, peak 29.6 GB;
       routed -16.4 ps setup at SS, +0.7 ps hold at FF
   * - timing ECO
     - 1 h 17 min 35 s
     - memory clock re-pick, the design routed again from its guides, trim and flavour swaps (below)
   * - final database, GDS
     - 41 s
     - 118,562 RECT entries in the final DEF; the GDS merge found every cell's layout

The ECO stage, the final database and the GDS gave every figure of run ``route-9`` (``runs/route-9.rst``), which
took route-8's routed database through the same ECO; this run's routed database gave route-8's figures.
The layout picture of this run, ``runs/route-10.png``, is byte-identical to ``runs/route-9.png``.

Timing ECO
----------

On the routed database ``g_bank[1]``'s clock was outside the window at both ends of its flavours, and the ECO moved
its tap to an earlier tree net::

   Memory clock re-pick: memory_clock_2_tap from clknet_leaf_0_core_clock to clknet_1_0_0_core_clock (pin 1.5 um from the tap), +15.5 to +50.5 ps over its flavours, predicted -12.7 to +22.3 ps

It then took the wires off every signal net and ran the detailed route from the guides at 12 threads, which ended
clean after 59 min 58 s (peak 31.8 GB) in eight passes (27,775, 4,544, 3,597, 172, 25, 5, 5 and 0 violations), with
no antenna violation, 626,057 um of wire and 787,733 vias. On the extracted parasitics, and after the trim of nine
memory clocks and the flavour swaps::

   After memory clock re-pick slow: setup WNS -28.4 ps TNS -66.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   After memory clock re-pick fast: setup WNS 204.7 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps
   Routed: -28.3 ps setup, 1.5 ps hold, 3 slew and 0 capacitance violations
   Setup flavour swaps: 12
   Slew flavour swaps: 3 on 3 pins over the limit
   Threshold-voltage ECO: 13 cells swapped, no wire changed
   After ECO slow: setup WNS 0.5 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   After ECO fast: setup WNS 204.8 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

Sign-off
--------

``signoff run signoff/hawaiite_bgd.toml --out build/signoff/full --record`` ran on the final database in 26.5
minutes::

   PASS  equiv        6 of 6 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  bench        18 of 18 items passed, 468 s
   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        39 of 39 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 1034 s
   PASS  power        5 of 5 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1347 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 42817 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1411 s
           note: survivor 106 (control): rtl/bgd_egress.sv:78: u_decompressor.stage2_valid stuck at 1 as the condition of 'if (stage2_valid) begin', in the logic of u_egress.read_slot
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  clocks       16 of 16 items passed, 1588 s
   SIGNOFF PASS hawaiite_bgd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Excerpt; the other 16 checks passed too: size, structure, design, crossings, placement, grid, parasitics, corners,
macros, gatesim, rtl, routing, exceptions, constrained, sdc and goals.) The lock comparison had no lock to compare
in the clone. ``signoff run --only lock`` in the project checkout passed (2 of 2 items). The run renewed
``runs/signoff.csv``.

Worst slack from the sign-off's slack check (ps):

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

The worst setup path runs from ``g_carrier[0].u_packer.line_valid`` to ``bank_wdata[132]``, and the worst hold path
from ``g_carrier[2].u_packer.line_data[71]`` to the scan input of ``g_carrier[0].u_packer.half[14]``. Recovery at the
port flags has 840.9 ps at SS. The worst clock pin reads 24.3 ps of slew at TT (none of 11,852 over 60 ps) and the
worst signal pin 299.3 ps at SS (limit 320 ps). The IR check reads 2.12% (14.8 mV) on VDD and 2.49% (17.5 mV) on VSS,
both at ``g_context[1]``, and power 125.6 mW at TT on the workload run.

Own checks
----------

After the sign-off run the same make ran the project's own checks on the final database (``check-clock``,
``clock-latency``, ``schedule-table``, ``check-cells``, ``scan-sim``, ``xprop`` and ``formal``). Every one passed,
and the make ended with exit 0 after 4 h 37 min 54 s in all.

``make check-clock``::

   insertion  252.9 to 339.5 ps, mean 311.6 ps
   unscheduled 9358 sinks, 290.7 to 339.5 ps, skew 48.7 ps
   PASS insertion: latest sink 339.5 ps, limit 350 ps
   PASS skew: 48.7 ps among 9358 unscheduled sinks, limit 80 ps
   PASS offset: largest measured offset 58.8 ps from nominal, limit 100 ps
   PASS schedule_miss: 0 of 20 scheduled pins more than 15 ps off at the slow corner, worst -8.8 ps at g_bank[1].u_bank.u_macro/clk
   CLOCK CHECK PASSED at the slow corner
   unscheduled 9358 sinks, 198.4 to 240.2 ps, skew 41.9 ps
   PASS schedule_miss: 0 of 20 scheduled pins more than 15 ps off at the fast corner, worst -13.3 ps at g_context[1].u_context.u_macro/wclk
   CLOCK CHECK PASSED at the fast corner

``make check-cells``::

   standard cells 69355, 10328.6 um2
   hold buffers 4162, 424.7 um2
   PASS hold_buffers: 4.11% of standard-cell area, limit under 10%
   PASS slvt: 4.00% of cells, limit 32%
   PASS utilization: 56.1% of 47100 um2 outside the keep-out, fillers and decaps removed, limit 65%
   CELL CHECK PASSED

The scan shift simulation passed all eight chains on the final netlist (``SCAN PASS: 8 chains, 3026 shift cycles``),
the four-state reset check passed (``XPROP PASS``), and ``make formal`` passed (``FORMAL PASS``).

Views, pin table and floorplan check
------------------------------------

To save time, a second clone at the same commit took a copy of this run's ``build/flow`` while the sign-off ran.
Its stamps matched, so make rebuilt nothing, and it ran ``make views``, ``make pin-table PIN_TABLE_RUN=route-10``
and ``make check-floorplan`` on the placed and the final databases, one make at a time. That clone also ran the own
checks above before this run did.

- Every view was written and read back. The netlist links 69,371 instances (16 macros) and 671 ports, each timing
  model has 1,106 arcs on 666 of the 671 ports, and both modes read back at both corners with the netlist, SPEF and
  SDC (func +0.5 ps setup at SS and +1.5 ps hold at FF). Each SPEF leaves 465 drivers without parasitics, none with
  a load: 462 tree dummy loads, the unread input ``ahb_htrans[0]`` and two placement-repair buffers, ``place12853``
  and ``place13055``, whose outputs drive nothing.
- The pin table came out with route-9's pin positions (``doc/pin_table.rst``).
- On the placed database the floorplan check passed: 52.9% utilization outside the keep-out at the floorplan, 53.0%
  after placement, 11,847 scan flops and the 3 port flags off the chains.
- On the final database its keep-out, macro, pin, layer, supply and scan items passed, and its placement
  utilization item failed (93.2%). That item counts every instance's area, the filler cells too, so it serves only
  an unfilled database. The cell check, which leaves fill out, reads 56.1% on the same database.

What is open: nothing of sign-off. ``runs/route-10.png`` shows the final database.
