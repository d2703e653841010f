Hawaiite-BGD integration notes
==============================

``hawaiite_bgd`` is one flat ASAP7 block with 16 SRAM macros, closed at 1.0625 GHz on ``core_clk``. These notes
give what the chip needs in order to place, power, clock and time it. Every figure below comes from the final
database of run ``route-4``, which is not signed off (see the last section), except where a section names ``route-3``. The behaviour at the ports is given in the *Hawaiite-BGD interface*.

Views
-----

``make views`` writes every view from the final database into ``build/views/`` and then reads each one back with
the tool that consumes it. The stage fails on an error, on a warning while OpenSTA reads a view, and on a loaded
driver that the SPEF leaves without parasitics. ``make views-bad`` shows a truncated SPEF, a netlist with an unknown cell and an
abstract with M9 blocked being rejected.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Made by
     - Read back by
   * - ``hawaiite_bgd.gds``
     - the final GDS merge, copied
     - (checked by sign-off DRC and LVS)
   * - ``hawaiite_bgd.lef``
     - ``write_abstract_lef``, obstructions rewritten
     - OpenROAD, as a macro in a wrapper of the netlist's ports
   * - ``hawaiite_bgd.v``
     - ``write_verilog`` without fill, tap and supply pins
     - OpenROAD against the kit's LEF and Liberty, and OpenSTA
   * - ``hawaiite_bgd_slow.lib``, ``_fast.lib``
     - ``write_timing_model``, one session a corner
     - OpenSTA, in the same wrapper
   * - ``hawaiite_bgd_slow.spef``, ``_fast.spef``
     - OpenRCX on the final layout, one session a corner
     - OpenSTA on the netlist
   * - ``hawaiite_bgd_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` after the SPEF of both corners is read
     - OpenSTA on the netlist and SPEF, at each corner

The mode SDCs stand alone. Their port budgets are already resolved to reference pins at the extracted mean clock
arrival, so they need none of the sign-off helpers that the source constraints read. Read back on the netlist and
SPEF of run ``route-4``, they give setup -410.2 ps (the reset gates to the AHB outputs, see the last section) and
hold +26.2 ps at SS, and setup -361.2 ps and hold +0.9 ps at FF in func.

The timing models are written from the functional constraints without the fabric's driving cells, so that the chip
applies its own. Each clock port carries its insertion delay as a clock-tree-path arc. Five ports have no arc:
``scan_clk``, ``scan_en`` and ``scan_test_mode``, which func holds, ``ahb_htrans[0]``, which the logic never reads,
and ``eg_tkeep[0]``, which is tied high.

The SPEF annotates every net that has a load. Each corner leaves 555 drivers without parasitics, and none of them
drives anything, so there is no wire to extract:

* 553 dummy loads (``clkload*``) that the tree builder adds to balance its leaves. Their inputs load the tree and
  are annotated, and their outputs are left open.
* The input port ``ahb_htrans[0]``, which has no load.
* ``place12886/Y``, a BUFx2 left by placement repair whose output drives nothing. It costs only its input pin on
  net ``_009228_``.

Outline and keep-out
--------------------

From run ``route-4`` the block is a rectangle of 280 x 187 um. Its northeast corner, 70 x 62.33 um from
(210, 124.667) to the corner, is kept out for the PLL loop filter. Nothing of the block is inside it, and nothing of the chip may cross it.
The abstract blocks every routing and cut layer from V0 to Pad over the keep-out, and M1 to M8 over the whole
outline, since the block routes its signals on M1 to M7 and its own grid on M8. M9 outside the keep-out carries only
the block's supply pins, so the chip's grid can land on them.

Pins
----

Signal pins sit on the outline on M4 (west and east edges) and M5 (south and north edges). The positions below are
read from the database of ``route-3`` (282 x 188 um), in um from the southwest corner. The floorplan places the pins
by the same rules on the outline of ``route-4``, so the order and sides hold, while the positions move with the
outline and are to be read again from the release database.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Interface
     - Pins
     - Edge
     - Layer
     - Position
   * - ``car0_*``
     - 96
     - West
     - M4
     - y 142.1 to 151.2
   * - ``car1_*``
     - 96
     - West
     - M4
     - y 97.1 to 106.2
   * - ``car2_*``
     - 96
     - West
     - M4
     - y 82.9 to 92.0
   * - ``car3_*``
     - 96
     - West
     - M4
     - y 37.8 to 47.0
   * - ``bb_clk``, ``bb_rst_n``
     - 2
     - West
     - M4
     - y 94.1 and 94.0
   * - ``eg_*``
     - 172
     - East
     - M4
     - y 81.5 to 97.9
   * - ``ahb_*``
     - 90
     - South
     - M5
     - x 60.3 to 70.0, ``ahb_htrans[0]`` at x 2.0
   * - ``hclk``, ``hresetn``
     - 2
     - South
     - M5
     - x 61.5
   * - ``scan_in[7:0]``
     - 8
     - South
     - M5
     - x 2.1 to 2.8
   * - ``scan_out[7:0]``, ``scan_clk``, ``scan_en``, ``scan_test_mode``
     - 11
     - South
     - M5
     - x 60.4 to 61.4
   * - ``core_clk``, ``core_rst_n``
     - 2
     - North
     - M5
     - x 201.6 and 201.5, next to the keep-out

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 26 of each, 1.6 um wide and vertical, at a pitch of 10.8 um. They run from y 1.071 to 186.849, and those below the keep-out end at y 124.333. Beneath them the block
has its own M8 mesh at 10.8 um, M5 stitches and the M1 and M2 followpins.

The static IR analysis of ``route-4`` takes 3 mW for each 256x128 macro and 1.5 mW for each other macro (39 mW in
all) and the logic's power from the activity of the testbench's workload run, at 0.7 V, measured from the block's
own M9 pins (124.3 mW in all at TT). It gives 2.12% on VDD and 2.49% on VSS, against the specification's 3%, at the
supply pins of the register file ``g_context[1]``. Every rail end beside a macro has an M5 stitch pair just outside
the halo, which took route-3's worst tile (3.17%, a clock buffer at a rail end) off. The chip
must budget the drop of its own grid down to these pins separately, since the two add.

Clocks
------

Each clock enters at its own pin and passes a clock mux that selects ``scan_clk`` in scan mode. The chip's tree must
balance its registers against the latencies below, which the Liberty views also carry as insertion delay. The
``core_clk`` memory clock pins are scheduled early to give the macro reads more of the cycle.

.. include:: clock_schedule.rst

In shift, OpenSTA gives no arrival to the 4,396 registers behind clock gates, because it passes no edge through a
gate whose test enable is held high, so the ``scan_clk`` figures cover the other registers.

Resets
------

``core_rst_n``, ``bb_rst_n`` and ``hresetn`` are active low and asserted asynchronously. ``core_rst_n`` and
``bb_rst_n`` are synchronized inside the block, and ``hresetn`` must be released on an ``hclk`` edge, because the AHB
subordinate takes it as a synchronous reset. They must be held low for at least 64, 40 and 20 ns with every clock
that they reach running. Their effects, what the block assumes of its neighbours' resets, and when each port is
defined after power-up are in the Resets section of the *Hawaiite-BGD interface*. ``eg_tvalid``, ``ahb_hreadyout``
and ``ahb_hresp`` are idle from the instant their reset port falls. ``carN_ready`` closes on ``bb_clk`` edges, and
the demodulators must drive the carrier ports synchronously to ``bb_clk`` in reset too.

Port timing
-----------

Budgets are counted from the mean clock arrival at the registers of the port's clock (ps).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Mode
     - Input
     - Output
     - Clock
   * - ``car*`` inputs, ``car*_ready``
     - func
     - 100 to 920
     - 0 to 920
     - ``bb_clk``
   * - ``eg_tready``, ``eg_*`` outputs
     - func
     - 0 to 470
     - 0 to 380
     - ``core_clk``
   * - ``ahb_*``
     - func
     - 0 to 1,250
     - 0 to 1,250
     - ``hclk``
   * - Every functional and scan port
     - shift
     - 0 to 4,000
     - 0 to 4,000
     - ``scan_clk``
   * - Reset ports
     - both
     - 941 bound
     -
     - none (asynchronous)

In shift the tester drives and strobes the functional ports on ``scan_clk`` in the same window as the chains. The
scan ports in func, and every crossing between the three functional clocks, are bounded by one ``core_clk`` period
without a hold check.

Scan
----

Scan mode has two settings. ``scan_test_mode`` high selects ``scan_clk`` at every clock mux and blocks every memory
write, and ``scan_en`` high then shifts the eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by location after global placement, eight of 1,481 flops in ``route-3``, and two DLLx1 lockup latches
(``scan_lockup_*``) join the segments of different clock trees. The chain order is in the flow's scan report of the
run. The shift simulation passed all eight chains on the final netlist of ``route-3``.

Estimates
---------

The SRAM macros have only a typical-corner Liberty, so at SS and FF they are timed with that view derated by 10%.
Every figure that involves a macro's access, setup or hold time is therefore an estimate: the timing models' arcs
through the banks, descriptors, static chain and context register files, the memory clock schedule and its reason,
and the macro power of the IR analysis, which is assumed rather than taken from the macros.

Not run
-------

The views have not been used at the chip level. No chip-level placement, routing, flat timing or IR analysis has read
them, so the abstract's pin access and the timing models' accuracy against flat timing are unchecked. The abstract
carries no antenna figures. Run ``route-4`` misses the one-period bound on the reset gates to ``ahb_hreadyout``,
``ahb_hresp`` and ``carN_ready`` (-410.2 ps at SS), shift hold (-35.0 ps at SS), ten slew limits, one register's
clock slew at TT, and the core_clk insertion, skew and schedule targets, as listed in the project's open items, and
its views were made from that database. Each view session reports 514 drivers without a load: 508 tree dummy loads,
the unread input ``ahb_htrans[0]``, two placement buffers and three leaf buffers of the egress capture trees that
lost all their registers to a nearer leaf in the clock tree stage, which the flow does not yet remove.
