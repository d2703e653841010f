Hawaiite-BGD integration notes
==============================

``hawaiite_bgd`` is one flat ASAP7 block with 16 SRAM macros, closed at 1.0625 GHz on ``core_clk``. These notes give
what the chip needs in order to place, power, clock and time it. The figures below come from run ``route-10``, one
``make signoff`` from a clean checkout of commit ``edaed76`` with an empty build folder, and its final database,
unless a section names run ``release-1.0b``. Run ``route-10`` lays out the current RTL, which mends the late restart
and the wait for a slot held by a passed fragment (*Hawaiite-BGD design review*, items S5a and S5b), with the
current flow, and ran the full sign-off on its final database (see the last section). The pin table and the skew
schedule table are generated from ``route-10``. Figures that name run ``release-1.0b`` come from the release
build of commit ``2b336fa``, whose ports, clocks, resets, constraints and pin positions are the same. The
behaviour at the ports is given in the *Hawaiite-BGD interface*.

Views
-----

``make views`` writes every view from the final database into ``build/views/`` and then reads each one back with the
tool that consumes it. The stage fails on an error, on a warning while OpenSTA reads a view, and on a loaded driver
that the SPEF leaves without parasitics. ``make views-bad`` shows that a truncated SPEF, a netlist with an unknown
cell and an abstract with M9 blocked are rejected.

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
     - ``write_abstract_lef``, obstructions written again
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

In run ``route-10`` every read-back passed. The netlist links 69,371 instances (16 of them macros) and 671 ports,
and the abstract gives 671 signal pins on their edges and layers, 26 M9 shapes each for ``VDD`` and ``VSS``, and the
keep-out blocked on 20 layers. The mode SDCs stand alone. Their port budgets are already resolved to reference pins
at the extracted mean clock arrival, so they need none of the sign-off helpers that the source constraints read.
Read back on the netlist and SPEF, they give the following worst slacks (ps).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Mode
     - Setup
     - Hold
   * - SS
     - func
     - +0.5
     - +24.3
   * - SS
     - shift
     - +4,458.9
     - +26.7
   * - FF
     - func
     - +205.6
     - +1.5
   * - FF
     - shift
     - +4,603.4
     - +4.2

The timing models are written from the functional constraints without the fabric's driving cells, so that the chip
applies its own. ``bb_clk``, ``core_clk`` and ``hclk`` carry their insertion delay as a clock-tree-path arc. In run
``route-10`` each model has 1,106 arcs on 666 of the 671 ports. The five ports without an arc are ``scan_clk``,
``scan_en`` and ``scan_test_mode``, which func holds, ``ahb_htrans[0]``, which the logic never reads, and
``eg_tkeep[0]``, which is tied high.

The SPEF annotates every net that has a load. In run ``route-10`` each corner leaves 465 drivers without
parasitics, and none of them drives anything, so there is no wire to extract. They are 462 dummy loads
(``clkload*``) that the tree builder adds to balance its leaves, whose inputs load the tree and are annotated, two
buffers of the placement repair (``place12853`` and ``place13055``) whose outputs are left unloaded, and the unread
input ``ahb_htrans[0]``.

Outline and keep-out
--------------------

The block is a rectangle of 280 x 187 um. Its northeast corner, 70 x 62.333 um from (210, 124.667) to the corner, is
kept out for the loop filter of the fabric PLL. Nothing of the block is inside it, and nothing of the chip may cross
it. In the final database of run ``route-10`` the floorplan check finds no cell, row, wire or strap in the
keep-out. The abstract blocks every routing and cut layer from V0 to Pad over the keep-out, and M1 to M8 over the
whole outline, since the block routes its signals on M1 to M7 and its own grid on M8. Outside the keep-out M9 carries
only the block's supply pins, so the chip's grid can land on them.

Pins
----

Signal pins sit on the outline, on M4 on the west and east edges and on M5 on the south and north edges. The carriers
are stacked from ``car0`` at the top of the west edge down to ``car3``, the egress pins sit on the east edge below the
keep-out, and ``core_clk`` enters on the north edge next to the keep-out, toward the PLL. ``ahb_htrans[0]`` is not
read and stands apart from the other AHB pins, beside ``scan_in``. The table is generated from the final database by
``make pin-table``, which fails on a port without a placed pin, a pin off the die edge and a port of no interface.

.. include:: pin_table.rst

Supply
------

``VDD`` and ``VSS`` are the block's vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, with each ``VDD`` strap
2 um east of its ``VSS`` strap. The straps beneath the keep-out stop about 1 um short of it (see the pin table).
Beneath them the block has its own M8 mesh at 10.8 um, M5 stitches, M5 straps over the macros and the M1 and M2
followpins, as derived in the *Hawaiite-BGD specification*, Power grid and IR drop.

The static IR analysis takes the specification's macro power at full rate, 3 mW for each 256x128 macro and 1.5 mW for
each other macro. The logic's power comes from the activity of the testbench's workload run, which carries 99.4 Gb/s
of carrier traffic at the three functional clock rates. In run ``route-10`` the power check gives 125.6 mW at TT on
that run, and the analysis, taken at 0.7 V from the block's own M9 pins, gives a drop of 2.12% (14.8 mV) on ``VDD``
and 2.49% (17.5 mV) on ``VSS``, against the specification's 3%. The worst tile on both rails is at the supply pins of
the register file ``g_context[1]``. The chip must budget the drop of its own grid down to these pins separately,
because the two drops add.

Clocks
------

Each functional clock enters at its own pin and passes a clock mux (``bgd_clock_mux``) that selects ``scan_clk``
when ``scan_test_mode`` is high. ``bb_clk`` enters on the west edge between carriers 1 and 2, ``hclk`` and
``scan_clk`` on the south edge among the AHB and scan pins, and ``core_clk`` on the north edge. The chip's tree must
balance its registers against the latencies below, which the Liberty views also carry as insertion delay. The
``core_clk`` memory clock pins are scheduled early, to give the macro reads more of the cycle, and each offset is
listed with the path that it serves.

.. include:: clock_schedule.rst

In shift, OpenSTA gives no arrival to the registers behind clock gates (the note in the last table), because it
passes no edge through a gate whose test enable is held high, so the ``scan_clk`` figures cover the other registers.

Resets
------

The three reset ports are active low and asserted asynchronously. ``core_rst_n`` and ``bb_rst_n`` are synchronized
inside the block, so their release need not meet a clock edge. ``hresetn`` must be released on an ``hclk`` edge,
because the AHB subordinate takes it as a synchronous reset. Each reset must be held low for its minimum length with
every clock that it reaches running. The lengths are derived in the *Hawaiite-BGD specification*, Resets, and the
effects of each reset in the *Hawaiite-BGD interface*, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 42

   * - Port
     - Minimum
     - In cycles
     - Handshake outputs at the fall
   * - ``core_rst_n``
     - 64 ns
     - 68 ``core_clk``, 31 ``bb_clk``, 25 ``hclk``
     - ``eg_tvalid`` low at once, through the egress port flag, and ``carN_ready`` low 2 to 3 ``bb_clk`` edges later
   * - ``bb_rst_n``
     - 40 ns
     - 20 ``bb_clk``, 42 ``core_clk``
     - ``carN_ready`` low 2 to 3 ``bb_clk`` edges later
   * - ``hresetn``
     - 20 ns
     - 8 ``hclk``
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low at once, through the AHB port flag

The port flags (``bgd_port_flag``, a flop with asynchronous set and reset) hold the egress and AHB handshakes idle
from the instant their reset port is low, at power-up too, before any clock has run. A flag's set and reset pins are
timed by recovery checks, which run ``route-10`` meets with 840.9 ps to spare at SS. The timing tools do not time
a path through a flop's asynchronous set to its output, so the fall of a reset port reaches ``eg_tvalid``,
``ahb_hreadyout`` and ``ahb_hresp`` as an untimed event, within the flop's set-to-output delay and one gate. The
carrier ports have no flag and close on ``bb_clk`` edges, so at power-up ``carN_ready`` is defined from the third
``bb_clk`` edge with ``bb_rst_n`` low. The data outputs are undefined until the reset of their domain has acted.

The block assumes the following of its neighbours:

- The demodulators are reset by ``bb_rst_n`` and drive the carrier ports synchronously to ``bb_clk`` at all times,
  in their own reset too.
- The egress neighbour shares ``core_rst_n`` and treats it as a reset of the stream, so a beat that was offered when
  ``core_rst_n`` fell is withdrawn and never sent.
- The AHB manager is reset by ``hresetn`` and releases it on an ``hclk`` edge.
- The neighbour that shares a reset ignores the port while it is itself in reset.

Port timing
-----------

Budgets are counted from the mean clock arrival at the registers of the port's clock (ps). In run ``route-10``
every port register lies within 11.6 ps (``bb_clk``), 2.2 ps (``hclk``) and 12.9 ps (``core_clk``) of that mean
at SS. The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input, a ``BUFx4_ASAP7_75t_R`` driving every
clock port and 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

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
   * - ``scan_in[*]``, ``scan_out[*]``
     - func
     - 941 bound
     - 941 bound
     - none
   * - Reset ports
     - func
     - 941 bound
     -
     - none (asynchronous)
   * - Every functional port and ``scan_in[*]``, ``scan_out[*]``
     - shift
     - 0 to 4,000
     - 0 to 4,000
     - ``scan_clk``

A bound is a maximum delay of one ``core_clk`` period that ignores clock latency and has no hold check, and every
crossing between the three functional clocks takes the same bound. In shift the tester drives and strobes the
functional ports on ``scan_clk`` in the same window as the chains, and holds the three reset ports high. Setup
uncertainty is 3% of each period and hold uncertainty 8 ps, with 5% of on-chip variation on cells and wires.

Scan
----

Scan mode has two settings. ``scan_test_mode`` high selects ``scan_clk`` at every clock mux and blocks every memory
write, and ``scan_en`` high then shifts the eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by location after global placement, by clock tree, with the small ``hclk`` and ``bb_clk`` trees first. A
DLLx1 lockup latch (``scan_lockup_*``) joins the segments of two trees, and a synchronizer is kept whole within one
chain and never at its end. In run ``route-10`` the chains hold 11,847 of the 11,850 registers. The three flops
of the port flags are the only registers off the chains, because they have an asynchronous set and reset.

Every scan flop (SDFH) passes its bit on through its inverting output, so a chain of odd length delivers
``scan_in`` inverted at ``scan_out``. The order of every chain is in ``build/flow/scan_chains.rpt``, which the scan
stage writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 18 24

   * - Chain
     - Flops
     - Clock trees
     - Lockup latches
     - At ``scan_out``
   * - 0
     - 1,480
     - ``hclk``, ``bb_clk``
     - 1
     - as shifted in
   * - 1
     - 1,481
     - ``bb_clk``, ``core_clk``
     - 1
     - inverted
   * - 2
     - 1,481
     - ``core_clk``
     - 0
     - inverted
   * - 3
     - 1,481
     - ``core_clk``
     - 0
     - inverted
   * - 4
     - 1,481
     - ``core_clk``
     - 0
     - inverted
   * - 5
     - 1,481
     - ``core_clk``
     - 0
     - inverted
   * - 6
     - 1,481
     - ``core_clk``
     - 0
     - inverted
   * - 7
     - 1,481
     - ``core_clk``
     - 0
     - inverted

The shift simulation passed all eight chains on the final netlist of run ``route-10``, with no mismatch and no
unknown bit in 3,026 shift cycles.

Estimates
---------

The SRAM macros have only a typical-corner Liberty, so at SS and FF they are timed with that view derated by 10%.
Every figure that involves a macro's access, setup or hold time is therefore an estimate. These are the timing
models' arcs through the banks, descriptors, static chain and context register files, the memory clock schedule and
its reason, and the slack of every path that starts or ends at a macro. The macro power of the IR analysis is
assumed rather than taken from the macros, so the power and the IR drop are estimates too.

Sign-off and what was not run
-----------------------------

The full sign-off ran on the final database of run ``route-10`` and ended in SIGNOFF PASS: 27 checks passed, and
lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge there. The lock comparison, which
finds nothing to compare in a clone, passes on its own in the project checkout. Setup and hold are met in both modes
at SS, TT and FF (func +0.5 ps setup at SS and +1.5 ps hold at FF, shift +1.5 ps hold at FF), the worst clock pin
reads 24.3 ps of slew at TT against the limit of 60 ps, and the worst signal pin 299.3 ps at SS against 320 ps. The
project's own clock check passes at both corners: insertion 339.5 ps at SS, skew 48.7 ps at SS and 41.9 ps at FF,
and all 20 scheduled memory clock pins within 15 ps of the schedule (worst -8.8 ps at SS, at ``g_bank[1]``, and
-13.3 ps at FF). The latencies of the skew schedule table are that run's.

Release 1.0 (run ``release-1.0b``) is not signed off: it missed the clock slew limit, with 103.2 ps at TT at
``u_egress.capture[479]`` and 8 of 11,848 clock pins over, on four leaves of the capture clocks
``u_egress.g_capture[2]`` and ``[3]``. Its views were made from that database, and its RTL lacks the mends of design
review items S5a and S5b.

The views have not been used at the chip level. No chip-level placement, routing, flat timing or IR analysis has
read them, so the abstract's pin access and the timing models' accuracy against flat timing are unchecked. The kit
has no antenna rules, so no antenna check was run and the abstract carries no antenna figures. The kit has no LVS
deck either. Sign-off LVS traced the metal and vias of the GDS to the cells' pins without extracting devices, and
took the macros as their LEF pins. Sign-off DRC ran on 107 of the die's 532 windows, and its 42,817 markers in 19
rules that stock blocks also break are not judged. The activity for power comes from a run without cell delays, so
glitch power is left out. The equivalence checks compare the netlist with ``scan_en`` and ``scan_test_mode`` held at
0 and leave the scan outputs out, and in the RTL comparison 12 of the 37,822 compare points (bits of
``u_decompressor.stage4_sum``) rest on 20,000 random cycles rather than a proof. The crossing check takes the two
``hresetn`` crossings as listed with their reason, without verifying them.
