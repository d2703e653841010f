Run release-1.0
===============

A clean clone of commit c1bc1ca (RTL of dfe670a with the port flags, the clock tree balance, LVT scan clock
chains and the second slew repair at global route), built from an empty ``build/`` with ``make signoff
SCHEDULE_RUN=release-1.0 SIGNOFF_FLAGS=--record``. Crossings and slack were run again on the same database after
commit f35b1ad changed only the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - release-1.0
   * - Setup at SS, func (ps)
     - -410.2 (reset gates)
     - +4.0
   * - Hold at FF, func and shift (ps)
     - -26.6 (shift)
     - +0.3
   * - Hold at SS, shift (ps)
     - -35.0
     - +11.5
   * - Latest core_clk sink at SS (ps)
     - 384.9
     - 342.1
   * - Skew among unscheduled sinks at SS (ps)
     - 80.6
     - 76.2
   * - Schedule pins off by more than 15 ps (SS, FF)
     - 2, 6
     - 0, 0
   * - Clock slew at TT (ps)
     - 64.6
     - 109.8 (11 pins)
   * - Signal slew pins over 320 ps (SS, FF)
     - 10, 12
     - 8, 39
   * - IR drop, worst rail
     - 2.49%
     - 2.49%
   * - Hold buffers, SLVT
     - 5.58%, 3.70%
     - 4.99%, 3.06%

The clock tree now removes the builder's delay buffers, puts every clock gate on the top tree and balances the
leaf trees on measured arrivals (CTS log: ``Tree balance: 37 buffers, latest registers 325.3 to 343.5 ps at
slow``). The scan clock trim had LVT cells to work with and brought the host tree to within 1 ps of the core mean
(``Scan clock trim hclk: 25 cells, 18 swaps, mean of both corners 501.1 to 465.6 ps against 464.6 ps``), and shift
hold passes. The port flags removed the reset-gate paths, so func setup passes.

Still open: clock slew at 11 register clock pins (109.8 ps at ``u_egress.capture[479]``), most likely from
flip-flops that the new move step took from branch buffers to a distant register leaf when nearer leaves were full
(not traced), and 8 slew pins at SS and 39 at FF on long repeater nets. ``make views`` was started on this
database but its result was not read before the session ended, so the views are not delivered from this run.
Own checks: clock check PASS at SS and FF, cell check PASS, scan shift PASS (8 chains), four-state reset check
PASS, formal PASS.
