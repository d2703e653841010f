# Hawaiite-BGD

Hawaiite-BGD is the header-decompressing bonded-group demapper of a four-carrier E-band backhaul modem. Four
demodulators deliver bonding fragments of 32 to 64 bytes on 64-bit valid/ready ports at 491.52 MHz. The block puts
the fragments back into group sequence order, rebuilds each packet's IPv4 and UDP header from per-flow context, and
sends the packets out on one 128-bit AXI4-Stream port at 1.0625 GHz. Flows are set up over AHB-Lite. It is one flat
ASAP7 block (`hawaiite_bgd`) with 16 SRAM macros.

![Routed design](runs/route-10.png)

The picture shows the final database of run `route-10`, with power nets hidden: the eight fragment banks along the
south edge as four facing pairs, the static-chain pair and the descriptor and context macros in the northwest, and
the northeast keep-out. The buses cross the bank row on M6 (light blue). The final database of release 1.0 is in
`runs/route.png`, those of runs `route-7`, `route-8` and `route-9` in `runs/route-7.png`, `runs/route-8.png` and
`runs/route-9.png`, the routed databases of runs `route-5` and `route-6`, before their timing ECOs, in
`runs/route-5.png` and `runs/route-6.png`, and the placed design of release 1.0 in `runs/place.png`.

**Status.** The design is signed off. Run `route-10` (`runs/route-10.rst`) is one `make signoff
SIGNOFF_FLAGS=--record SCHEDULE_RUN=route-10` in a clean checkout of commit edaed76 with an empty build folder: the
flow to GDS with its timing ECO, the whole `signoff` run and the project's own checks, on the current RTL (the busy
slot of design review S5b and the late restart of S5a) and the current flow. The `signoff` run ended in SIGNOFF PASS
(27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and the lock
comparison, which has nothing to compare in a clone, passes on its own in the project checkout. The project's own
checks passed on the same final database: the clock check at SS and FF with the skew schedule, the cell check with
the hold-buffer share, scan shift, the four-state reset check and the formal proof. Every figure in the table below
names its run.

The planned size was first estimated at 49,000 placed standard cells. No allowed ingress FIFO depth reaches it
(59,359 cells at depth 6, 63,825 at depth 8), so the specification corrects it to about 61,000; run `route-10`
placed 60,685, and its final database holds 69,355 standard cells without taps and fill.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Egress beats while a backlog drains | at least 1000 per mille | 1000 per mille | `route-10` `signoff` bench `drain` |
| Carrier traffic taken, 33-byte fragments in the mix | the rate offered, at most one fragment per carrier left waiting | 99.38 Gb/s taken of 99.43 Gb/s offered over the same window, 5 beats waiting | `route-10` `signoff` bench `workload` |
| Traffic after a fade with one carrier stopped in mid-fragment | at most the late limit plus three fragments lost, the rest delivered | 18 of 60 late, 42 delivered in order | `route-10` `signoff` bench `loss` |
| A first line whose slot only a passed fragment holds | delivered, not dropped as a duplicate | 1 of 1 after an overrun skip, 9 of 9 after a late restart | `route-10` `signoff` bench `overrun`, `loss` (`overrun_slot`, `restart_slot`) |
| Placed standard cells (no taps or fill) | first estimated at 49,000, corrected to about 61,000 | 60,685 | `route-10` placement (`place.log`) |
| Die area | at most 52,400 um2 (locked goal) | 52,360 um2 (280 x 187 um) | `route-10` `signoff` size |
| Utilization outside the keep-out | 53% at the start | 52.9% at the floorplan, 53.0% placed (`check_floorplan.tcl`); 56.1% routed (`check_cells.tcl`) | `route-10` |
| Setup at SS and hold at FF after global route and repair | met | +20.1 ps, +4.1 ps (global-route parasitics) | `route-10` global route |
| Setup and hold in both modes, SS and FF, routed and extracted | met | func: +0.5 ps setup at SS, +1.5 ps hold at FF; shift: +4,458.9 ps setup at SS, +1.5 ps hold at FF | `route-10` `signoff` slack |
| core_clk insertion delay at every sink | at most 350 ps | 339.5 ps at SS, 240.2 ps at FF | `route-10` final (`check_clock.tcl`) |
| Skew among unscheduled sinks | at most 80 ps | 48.7 ps at SS, 41.9 ps at FF | `route-10` final |
| Scheduled offsets within 100 ps of nominal | met | largest 58.8 ps at SS | `route-10` final |
| Latencies within 15 ps of the schedule, at SS and at FF | routed | 20 of 20 at SS (worst -8.8 ps, `g_bank[1]`), 20 of 20 at FF (worst -13.3 ps) | `route-10` final |
| Hold buffers | under 10% of cell area after routing | 4.11% | `route-10` final (`check_cells.tcl`) |
| SLVT share of cells | at most 32% | 4.00% | `route-10` final |
| Static IR drop per rail | at most 3% | 2.12% VDD (14.8 mV), 2.49% VSS (17.5 mV); 125.6 mW at TT on the workload | `route-10` `signoff` ir, power |
| DRC | no marker beyond a stock block's | pass, 258 rules on 107 of the 532 windows, 42,817 markers in 19 rules that stock blocks also break, which are not judged; router 0 | `route-10` `signoff` drc |
| Clock slew | at most 60 ps | 24.3 ps at TT, 0 of 11,852 clock pins over (release-1.0b missed it at 103.2 ps) | `route-10` `signoff` clocks |
| Signal slew | at most 320 ps | 0 pins over, worst 299.3 ps at SS | `route-10` `signoff` electrical |
| Scan shift through every chain | all 8 chains | 8 chains pass on the final netlist (3,026 shift cycles) | `route-10` final (`scan_shift_sim.sh`) |
| RTL coverage (lines, branches) | 90% | 99.2%, 98.0% (964 of 972 lines, 399 of 407 branches) | `route-10` `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30, 19 of 20 in control logic; the one survivor, `bgd_egress.sv:78`, is proved equivalent by `make formal` (FORMAL PASS in `route-10`) | `route-10` `signoff` mutants |

Every row comes from run `route-10`, built from commit edaed76, whose RTL is the function of commit 5ad1f87 and whose
flow is that of commit 2808e28. Every row meets its target; `signoff/pending` holds only the project's own note on the
surviving mutant. Earlier runs are recorded in `runs/` (table in `runs/README.rst`).

## Release 1.0

Release 1.0 is the block as built by run `release-1.0b` (`runs/release-1.0b.rst`) from commit 2b336fa. It is not
signed off: it missed the clock slew limit at 8 pins on four clock leaves (103.2 ps at TT against 60 ps). Its RTL
has the late restart fault of design review S5a (a carrier stopped in mid-fragment holds the restart back) and the
duplicate drop of S5b (a first line whose slot only a passed fragment holds), which the RTL on main mends. No release
has been made of the mended RTL; run `route-10` laid it out and signed it off (see the status above). Built from
main, the items below come from the current RTL and flow. The release delivers:

| Item | Where | Made by |
|---|---|---|
| Routed database, DEF and GDS | `build/flow/final.odb`, `final.def`, `final.gds` | `make final` |
| Abstract (LEF) and netlist | `build/views/hawaiite_bgd.lef`, `hawaiite_bgd.v` | `make views` |
| Timing models at SS and FF | `build/views/hawaiite_bgd_slow.lib`, `_fast.lib` | `make views`, one session a corner |
| Parasitics at SS and FF | `build/views/hawaiite_bgd_slow.spef`, `_fast.spef` | `make views`, one session a corner |
| Constraints for `func` and `shift` | `build/views/hawaiite_bgd_func.sdc`, `_shift.sdc` | `make views` |
| Skew schedule with measured latencies | `doc/clock_schedule.rst` | `make signoff SCHEDULE_RUN=route-10` (generated from run `route-10`) |
| Integration notes and pin table | `doc/integration.rst`, `doc/pin_table.rst` | written; `make pin-table PIN_TABLE_RUN=route-10` (generated from run `route-10`) |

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
(`restart_open`), the wait of a first line for a slot that only a passed fragment holds (`overrun_slot`) and the
serial order's boundary, where a fragment exactly 32768 numbers ahead of `expected` is late (`errors`), failing on
patched RTL copies (tests/cases/), outside CI.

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
| `eco/` | ECO scripts that the current layout does not use, outside the build and CI (see below) |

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

## ECO scripts outside the flow

`eco/clock_slew/` holds the clock slew ECO of the trials in `runs/clock-eco-1.rst`, which ran on release-1.0b's routed
database and did not close the limit. It runs at commit ce8c016, where `clock_eco.tcl` is the flow stage
`flow/clock_eco.tcl`; `stage.patch` adds the stage to the flow of commit 7e9c40e. The current flow runs no ECO
beyond its own timing ECO.
