# Hawaiite-BGD

Hawaiite-BGD is the header-decompressing bonded-group demapper of a four-carrier E-band backhaul modem. Four
demodulators deliver bonding fragments of 32 to 64 bytes on 64-bit valid/ready ports at 491.52 MHz. The block puts
the fragments back into group sequence order, rebuilds each packet's IPv4 and UDP header from per-flow context, and
sends the packets out on one 128-bit AXI4-Stream port at 1.0625 GHz. Flows are set up over AHB-Lite. It is one flat
ASAP7 block (`hawaiite_bgd`) with 16 SRAM macros.

![Routed design](runs/route.png)

The picture shows the final database of run `release-1.0b`, with power nets hidden: the eight fragment banks along the
south edge as four facing pairs, the static-chain pair and the descriptor and context macros in the northwest, and
the northeast keep-out. The buses cross the bank row on M6 (light blue). The routed databases of runs `route-5` and `route-6`, before their timing ECOs, are in `runs/route-5.png` and `runs/route-6.png`. The placed design of release 1.0 is in `runs/place.png`.

**Status.** The design is not signed off. The current RTL with the flow of commit 4a94c70 (the late restart that
passes open fragments of design review S5a, and the bank registers placed beside their banks) was built in run
`route-5` (`runs/route-5.rst`) from an empty build folder through placement, the clock tree and global route: +24.7
ps setup at SS and +10.0 ps hold at FF on global-route parasitics, no overflow, and the latest core_clk register at
324.3 ps at the tree stage (343.5 ps in release-1.0). Detailed routing ended with no violation. Before the timing
ECO, the routed database reads -2.0 ps setup at SS and -6.8 ps hold at FF. The clock check fails on insertion
(366.8 ps) and skew (105.2 ps), because two gated trees in the westmost bank channel hang on a tree leaf across two
macros. Commit 6fb38f1 gives those gates a leaf in their own channel. Run `route-6` (`runs/route-6.rst`) routed it
clean: before its timing ECO the clock check passes insertion (322.4 ps) and skew (54.8 ps) and misses only the
schedule of bank 4's memory clock (22.4 ps late at SS, 21.3 ps at FF), whose buffer hangs on a tree leaf 86 um away.
Route-6's timing ECO was stopped unfinished after 2 h 13 min, in the clock arrival measurement of its scan clock
trim, so route-6 has no final database, sign-off or views. A diagnostic probe reads the
clock slew of route-5 at 35.7 ps at worst, so the capture leaves' slew miss is gone there. Route-5's ECO was stopped
unfinished too, so neither run has been signed off, and the picture above and the routed and sign-off rows of the
table still come from run `release-1.0b` (`runs/release-1.0b.rst`), whose RTL predates the late restart change. That run passes every sign-off check but one: clock slew at 8 clock pins on four
leaves of the egress capture trees (103.2 ps at TT against 60 ps), which stays open in `signoff/pending` with its
attempts. Its capture registers of one gated clock sat in two columns 40 um apart, the split that route-5's
placement removes. In release-1.0b setup and hold pass in both modes at every corner (+9.6 ps setup at SS, +0.6 ps
hold at FF), signal slew and capacitance pass, and the project's own checks pass: the clock check at SS and FF
(latest sink 342.6 ps, skew 76.3 ps, every scheduled pin within 15 ps), cells, scan shift, the four-state reset
check and the formal proof. On the current RTL the bench catches 30 of 30 mutants and 19 of 20 in control logic, and
the one survivor is proved equivalent (function checks at commit 33bb717, `make formal`). Every figure in the table
below names its run.

The planned size was first estimated at 49,000 placed standard cells. No allowed ingress FIFO depth reaches it
(59,359 cells at depth 6, 63,825 at depth 8), so the specification corrects it to about 61,000; run `route-5` placed
60,553, and sign-off counts 68,528 placed cells in `release-1.0b` with taps and fill.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Egress beats while a backlog drains | at least 1000 per mille | 1000 per mille | bench `drain` |
| Carrier traffic taken, 33-byte fragments in the mix | the rate offered, at most one fragment per carrier left waiting | 99.38 Gb/s taken of 99.43 Gb/s offered over the same window, 5 beats waiting | bench `workload` (function checks at 33bb717) |
| Traffic after a fade with one carrier stopped in mid-fragment | at most the late limit plus three fragments lost, the rest delivered | 18 of 60 late, 42 delivered in order | bench `loss` (function checks at 33bb717) |
| Placed standard cells (no taps or fill) | first estimated at 49,000, corrected to about 61,000 | 60,553 | `route-5` placement (`make count-cells`) |
| Die area | at most 52,400 um2 (locked goal) | 52,360 um2 (280 x 187 um) | `release-1.0b` `signoff` size |
| Utilization outside the keep-out | 53% at the start | 53.0% at the floorplan, 53.0% placed (`route-5`, `check_floorplan.tcl`); 55.8% routed (`release-1.0b`, `check_cells.tcl`) | as named |
| Setup at SS and hold at FF after global route and repair | met | +21.9 ps, +9.6 ps (global-route parasitics) | `route-6` global route |
| Setup and hold in both modes, SS and FF, routed and extracted | met | +9.6 ps setup at SS, +0.6 ps hold at FF, shift hold +11.2 ps at SS (closed) | `release-1.0b` `signoff` slack |
| core_clk insertion delay at every sink | at most 350 ps | 342.6 ps at SS, 243.0 ps at FF (closed) | `release-1.0b` final (`check_clock.tcl`) |
| Skew among unscheduled sinks | at most 80 ps | 76.3 ps at SS, 59.6 ps at FF (closed) | `release-1.0b` final |
| Scheduled offsets within 100 ps of nominal | met | largest 60.1 ps at SS | `release-1.0b` final |
| Latencies within 15 ps of the schedule, at SS and at FF | routed | 20 of 20 at SS (worst +12.3 ps), 20 of 20 at FF (worst +13.9 ps) (closed) | `release-1.0b` final |
| Hold buffers | under 10% of cell area after routing | 4.98% | `release-1.0b` final (`check_cells.tcl`) |
| SLVT share of cells | at most 32% | 3.32% | `release-1.0b` final |
| Static IR drop per rail | at most 3% | 2.12% VDD (14.8 mV), 2.49% VSS (17.5 mV), worst at the pins of register file g_context[1]; 124.3 mW at TT on the workload | `release-1.0b` `signoff` ir |
| DRC | no marker beyond a stock block's | 0 in 107 of 532 windows; router 0 | `release-1.0b` `signoff` drc |
| Clock slew | at most 60 ps | 103.2 ps at TT, 8 pins on four leaves (open; clock slew ECO trials in `runs/clock-eco-1.rst`) | `release-1.0b` `signoff` clocks |
| Signal slew | at most 320 ps | 0 pins over, worst 316.4 ps at SS (closed) | `release-1.0b` `signoff` electrical |
| Scan shift through every chain | all 8 chains | 8 chains pass on the final netlist | `release-1.0b` final (`scan_shift_sim.sh`) |
| RTL coverage (lines, branches) | 90% | 99.2%, 98.0% (959 of 967 lines, 395 of 403 branches) | function checks at 33bb717 (`signoff run --only lock,design,bench,coverage,mutants`); `release-1.0b`: 98.1%, 97.3% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30, 19 of 20 in control logic; the one survivor, `bgd_egress.sv:78`, is proved equivalent by `make formal` | function checks at 33bb717; `release-1.0b`: 29 of 30, 17 of 20 |

The placement rows come from run `route-5` and the global-route row from run `route-6`, both built from the current RTL (route-6 with the flow on main, whose stages to placement are route-5's); the size and every routed row come from run `release-1.0b`, whose RTL predates the late restart change; the bench figures come from `make test` and sign-off at the commit that carries this table. Earlier runs are recorded in `runs/` (table in `runs/README.rst`).

## Release 1.0

Release 1.0 is the block as built by run `release-1.0b` (`runs/release-1.0b.rst`) from commit 2b336fa. It is not
signed off: the clock slew limit is missed at 8 pins on four clock leaves (103.2 ps at TT against 60 ps), listed in
`signoff/pending`. Its RTL has the late restart fault of design review S5a (a carrier stopped in mid-fragment holds
the restart back), which the RTL on main mends, and no release has been made of the mended RTL. Built from main, the
items below come from the current RTL and flow. The release delivers:

| Item | Where | Made by |
|---|---|---|
| Routed database, DEF and GDS | `build/flow/final.odb`, `final.def`, `final.gds` | `make final` |
| Abstract (LEF) and netlist | `build/views/hawaiite_bgd.lef`, `hawaiite_bgd.v` | `make views` |
| Timing models at SS and FF | `build/views/hawaiite_bgd_slow.lib`, `_fast.lib` | `make views`, one session a corner |
| Parasitics at SS and FF | `build/views/hawaiite_bgd_slow.spef`, `_fast.spef` | `make views`, one session a corner |
| Constraints for `func` and `shift` | `build/views/hawaiite_bgd_func.sdc`, `_shift.sdc` | `make views` |
| Skew schedule with measured latencies | `doc/clock_schedule.rst` | `make signoff SCHEDULE_RUN=release-1.0b` |
| Integration notes and pin table | `doc/integration.rst`, `doc/pin_table.rst` | written; `make pin-table PIN_TABLE_RUN=release-1.0b` |

`make signoff` builds everything from an empty `build/` and runs sign-off and the project's own checks, and `make
views` then writes the views and reads each one back. The build folder is not committed.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. `make model` also needs `rumur` (Debian package). `make formal` needs SymbiYosys (`sby`) with the Yices solver.

## Test

```
make test
```

runs what CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint and floorplan checks, `signoff run --early` on the placed database, and the checks' own failure cases.

Sign-off's bench runs start from all zeros, except `resets`, `reset_sweep` and `random`, which start from a random
state (`+verilator+rand+reset+2`, seeds 5, 6 and 7) with every reset at its minimum length. `make bench-bad` shows
each reset gate's check, the workload's rate check, the register wait, the timeout and spacing of a skipped gap, the
ERROR ending of a register write cut by a core reset, the late restart behind a fragment left open
(`restart_open`) and the wait of a first line for a slot that only a passed fragment holds (`overrun_slot`) failing
on patched RTL copies (tests/cases/), outside CI.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation model of the context register file macro |
| `tb/` | testbench; `tb/scan` and `tb/xprop` hold the benches of the scan and reset checks |
| `model/` | reference model of the testbench, and the Murphi models (`make model`) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` with the settings by stage |
| `scripts/` | floorplan, clock and cell checks, scan shift simulation, four-state reset check, view read-back, cell count per unit, clock latency and the schedule table generator |
| `signoff/` | sign-off configuration, locked limits, open items |
| `formal/` | SymbiYosys proof of the surviving egress mutant and of its environment rules (`make formal`) |
| `doc/` | specification, interface, design review, integration notes, generated skew schedule table |
| `runs/` | run table, run records, layout pictures |

## Make targets

| Target | What it does |
|---|---|
| `synth`, `floorplan`, `pdn`, `global_place`, `scan`, `place` | the flow stages to placement; each saves its database under `build/flow/` |
| `cts`, `global_route`, `route`, `eco` | clock tree with the memory schedule, global route with repair, detailed route with fill and extraction, and the timing ECO on the routed database |
| `final` | final database, DEF, the checked GDS (`build/flow/final.gds`) and the layout picture |
| `views` | hand-off views in `build/views/`: GDS, LEF, netlist, Liberty and SPEF per corner (one session each), SDC per mode, each read back by the tool that takes it |
| `views-bad` | a truncated SPEF, a netlist with an unknown cell and an abstract with M9 blocked must each fail the read-back |
| `clock-latency`, `schedule-table` | latency from each clock port to its registers per corner and mode, and the generated skew schedule table (`doc/clock_schedule.rst`, with `SCHEDULE_RUN`) |
| `pin-table`, `pin-table-bad` | the generated pin table of the integration notes (`doc/pin_table.rst`, with `PIN_TABLE_RUN`), and its failure case |
| `count-cells`, `count-cells-bad` | placed standard cells per RTL unit on the placed database, and the count's failure cases |
| `bench-bad` | the testbench on RTL copies patched from `tests/cases/` (each reset gate removed, one carrier throttled, the late restart waiting for open fragments, and others), each of which must fail |
| `signoff` | the flow to GDS, the whole `signoff` run and the project's own checks on the final database |
| `test` | the CI checks |
| `check-floorplan`, `check-floorplan-bad` | floorplan and scan targets, and the check's own failure case |
| `check-clock`, `check-clock-bad` | core_clk insertion, skew and the schedule at each corner, and the check's failure case |
| `check-cells`, `check-cells-bad` | hold-buffer share, SLVT share and utilization, and the check's failure case |
| `gds-bad` | a GDS merge with cell layouts missing must fail |
| `scan-sim`, `scan-sim-bad` | shift simulation through every chain, and its failure case |
| `xprop`, `xprop-bad` | four-state reset check, and its failure case |
| `model` | the Murphi model checks, outside CI |
| `formal` | k-induction proof that the surviving egress mutant is equivalent at the ports, with its environment rules proved on the resequencer and decompressor and three cases that must fail (SymbiYosys) |

A stage reruns when the content of its inputs or settings changes. `build/` may be a link to a cache folder.
