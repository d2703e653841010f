Hawaiite-BGD design review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row
gives the case that failed, its severity, what changed, and the testbench run (``+test=NAME``), model check or flow
run that shows the fix. Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Fragments A and B of one flow released in cycles 0 and 2. A writes its context at the edge that captures B's
       read address, so B reads the old context, and a bypass from loop cycle 2 is empty at that spacing.
     - serious
     - The update written at that edge is held for one cycle and selected when the flow IDs match.
     - ``drain`` (same-flow runs back to back), ``host``, and the context pipeline model
   * - O2
     - The compressed bytes sat in line 0, read in cycle 3 and captured in cycle 4, after the reconstruction.
     - serious
     - The packer copies the SN and IP-ID low bytes into the descriptor, the group number is ``expected``, and line 0
       is never read back.
     - ``workload``, and every run, since each rebuilt header is compared with the reference model
   * - O3
     - A 64-byte fragment released in cycle 0 and a 32-byte one in cycle 2 both drive the read OR in cycles 5 and 6.
     - serious
     - Each release waits for the previous fragment's beat count (2, 3 or 4 cycles).
     - ``drain``, ``mixed`` (mixed sizes at one beat per cycle, no corrupted beat)
   * - O4
     - After an idle gap longer than the limit, fragment 101 completes before 100 and slot 100 is skipped at once.
     - serious
     - The timer restarts whenever the pointer moves or nothing complete is held.
     - ``loss`` (idle gap, then two fragments out of order, no loss counted)
   * - O5
     - Counted in packet bytes, 33-byte packets at 100 Gb/s need 1.07 egress beats per cycle, and the window fills
       and drops.
     - serious
     - The 100 Gb/s is counted in carrier beats (0.88 beats per cycle at 33 bytes). A fragment ahead of the window
       waits at its packer and back-pressures its carrier.
     - ``workload`` (33-byte tail at 100 Gb/s, no drops)
   * - L1
     - A timeout skip of slot S and the re-check of fragment S fall in one cycle. The bit is set as the pointer
       leaves, S+512 is dropped as a duplicate, and the old S is released in its place.
     - serious
     - No skip while a carrier holds the complete fragment at the pointer or its presence bit is on the way.
     - ``loss`` (last line swept across the skip cycle), and the slot model's broken runs
   * - L2
     - ``eg_tready`` low for 5 us at full load, or all carriers stopped for 5 us. Every later arrival is 512 or more
       ahead, and the timeout never runs with nothing held.
     - serious
     - Empty slots are skipped at one per cycle while a fragment waits ahead. With nothing held or in flight,
       ``expected`` and ``oldest`` jump to the waiting fragment and the numbers passed over count as lost.
     - ``overrun`` (both cases), and the slot model's deadlock check
   * - L3
     - A release read and a descriptor write hit macro 0 in one cycle, and the fragment leaves with a stale
       descriptor.
     - serious
     - The release read wins. Each packer holds its descriptor in a one-entry register, and the presence bit is set
       and re-checked when the write is granted.
     - ``mixed`` (descriptor writes during a drain), and the slot model
   * - L4
     - ``bb_rst_n`` falls while packer 1 holds half of fragment S, which then pairs its leftover word with fragment
       T's first word.
     - serious
     - A flush, or a start word inside an open fragment, aborts the open fragment, frees its slot and counts it.
     - ``resets`` (``bb_rst_n`` in each beat of a fragment), ``errors`` (start word inside a fragment)
   * - L5
     - ``core_rst_n`` falls, the core is in reset within about 3 ns, and ``carN_ready`` stays high for the two or
       three ``bb_clk`` cycles that the flag takes to cross.
     - serious
     - The core logic enters reset 16 core cycles after the synchronized reset, after the carrier ports have closed.
       The minimum core reset length includes the delay.
     - ``reset_sweep`` (``core_rst_n`` at every phase of a carrier beat), ``resets``
   * - B1
     - Measured trees of this size ran 260 to 300 ps, and with a 155 um trunk a late offset of 100 ps ends near
       400 ps against the 350 ps limit.
     - serious
     - At most 250 ps of nominal insertion with the trunk on the upper signal layers, early offsets on the macro
       clocks, and late offsets of at most 335 ps less the measured nominal.
     - ``check_clock.tcl`` on the routed run ``route-1`` (``runs/route-1.rst``): every memory scheduled 50 ps early,
       19 of 20 pins within 15 ps (``g_descriptor[0]`` 19.1 ps off). The tree itself misses, at 314.3 ps nominal and
       373.9 ps at the latest sink at SS.
   * - B2
     - Turned by 90 degrees, the north macros need 386 um of edge against 170 um and their M4 pins face an edge that
       M4 cannot enter. Upright in one row, the logic band shrinks to 12 um.
     - serious
     - Macros stay upright or mirrored. The static chain is a facing pair in the northwest with the descriptors and
       register files beside it, the buses cross the bank row on M6, and the logic fills the region west of the
       keep-out.
     - Runs ``place-d8`` and ``place-d6`` (``runs/placement.rst``): every macro upright or mirrored, legal
       placement and the floorplan check in CI. Global route of ``route-1`` reached zero overflow, with M6 over the
       bank row the crowded layer (``runs/route-1.rst``).
   * - B3
     - About 2,040 macro input pins need 50 ps of hold, about five BUFx2 each (744 um2, 9.9% of the cell area), and
       late macro offsets would raise that to 13 to 15%.
     - serious
     - Early macro clock offsets, which add their amount to the input hold margin, HB delay cells for hold, and the
       share measured from the first CTS on.
     - The clock stage reports 3.59% after the tree, and ``check_cells.tcl`` 3.91% on the routed database of run
       ``route-1``.
   * - B4
     - Counted over the whole core, the planned die reads 48% instead of 53%.
     - minor
     - Utilization is counted over the core outside the keep-out, and the whole-core figure is given beside it.
     - The project's floorplan check in CI
   * - B5
     - With the 512 bitmap clear enables driven by the advance in the same cycle, the pointer loop keeps about 70 ps.
     - minor
     - The clear of a released slot is registered and applied one cycle later.
     - ``drain`` (one release every two cycles), and run ``place-d8``, where the pointer loop kept +4 to +11 ps
       at SS after placement

The protocol model check and the testbench found four more faults after the review. The specification's section on
model checking gives the counterexamples of the first three.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Fragment S is granted while a fragment far ahead waits and nothing is held. The resynchronization jumps, and
       the bit of S is then set behind the pointer.
     - serious
     - The jump also waits until no carrier holds an open or completed fragment and no presence set is pending.
     - Slot model, ``overrun``
   * - M2
     - A carrier keeps fragment S open while the pointer moves 32768 numbers. At its grant the serial comparison
       takes S for a current fragment and its bit is set.
     - serious
     - A skip over an open fragment marks it as passed, and a marked fragment is late at its grant.
     - Slot model, ``loss`` (the pointer moves 33,600 numbers past an open fragment, which must then be late)
   * - M4
     - A fragment waits ahead of the window and the overrun skip stops. The skip decision used a waiting flag one
       cycle old, so one number too many was given up, and after a resynchronization the jump target itself was
       skipped and its fragment dropped as late.
     - serious
     - The skip takes a same-cycle waiting test, derived from registered distances and the advance of this cycle.
     - ``overrun`` (exact lost counts after an overrun run and after a jump)
   * - M3
     - A fragment ahead of the window waits while the overrun skip passes an empty slot whose fragment has just been
       granted.
     - serious
     - The skip suppression of L1 applies to the overrun skip too.
     - Slot model, ``overrun``

A second reading of the plan against the requirements found five more cases. Two of them were already covered by
the design as built, and the specification now states the rule for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Carrier 1 lags by 3 us with 64-byte fragments at 100 Gb/s, where 512 slots cover 2.6 us. Fragment
       ``expected + 512`` waits on carrier 0, the overrun skip gives up ``expected`` at once, and its fragment
       arrives 0.4 us later and is dropped as late, as is every later one of carrier 1. The jump had the same fault.
     - serious
     - The timer also runs while a fragment waits ahead of the window. The overrun skip and the jump need it to have
       run out, and a run of empty slots then goes at one per cycle until a release.
     - ``overrun`` (a gap kept for 1200 cycles while 600 ahead waits, its fragment delivered, then the run stops at
       ``base + 89`` with 87 lost; the jump waits for ``TIMEOUT`` and keeps the late-arriving first fragment)
   * - S2
     - Fragment 105 is granted while 700 waits and nothing is held. The jump to 700 in the same cycle leaves bit 105
       set behind the pointer, so 1129 is dropped as a duplicate and the old 105 is released in its place.
     - serious
     - None needed. The jump already waits until no carrier holds an open or completed fragment and no presence set
       is pending (item M1).
     - ``overrun`` (a fragment five ahead of the pointer swept in 13 steps across the start of a far-ahead wait,
       then 540 fragments over every slot), and the slot model
   * - S3
     - Carrier 1 stops in mid-fragment 100. After the timeout skips 100, its open fragment still holds the slot, so
       612, 1124 and every 512th fragment after them are dropped and cost a timeout each while the fade lasts.
     - serious
     - A skip over an open fragment tells its packer, which stops writing, discards the rest as late and frees the
       slot a cycle later.
     - ``loss`` (a 64-byte fragment stopped after three beats for 12 us, its slot's next fragment delivered), and
       the slot model
   * - S4
     - "Sequence number" named both the group number (``expected``) and the flow's own packet number. With the
       group number as SN and 512 flows in turn, flow 5 sees 1000 and 1512 with the same low byte, which an 8-bit
       window cannot tell apart.
     - serious
     - None needed in the RTL, which decodes the flow's own SN. The specification and the interface name the two
       numbers apart.
     - ``reorder`` (600 fragments of 8 flows in turn, each ``eg_tuser`` SN checked against the flow's own count)
   * - S5
     - All carriers fade for 200 us with the buffer empty. The first number back is 26,476 behind ``expected``, so
       every fragment is dropped as late until the numbers wrap, another 136 us.
     - serious
     - After ``TIMEOUT[23:16]`` far-behind late drops in a row with none accepted, the next far-behind fragment
       found with nothing held, in flight, in a descriptor register or on its way to the bitmap sets ``expected``.
     - ``loss`` (40 fragments 26,476 behind, the first 16 late and the rest delivered, and the same with the limit
       at 0), ``host`` (reset value and read-back)
   * - S5a
     - Carrier 3 stops three beats into fragment ``E`` and never sends the rest, and the other carriers come back
       25,536 behind. The restart waited until no fragment was open, and nothing ends carrier 3's fragment, so all
       60 were dropped as late and so would be every later one until carrier 3 sends a start beat.
     - serious
     - An open fragment does not hold the restart back. Every fragment open in the restart cycle is marked passed
       in the next one, as a skip marks it, so its packer discards the rest and counts it as late.
     - ``restart_open`` (at most the limit plus three late, the rest delivered in order); ``make bench-bad`` case
       ``restart_waits_open``; the slot model's broken run without the mark
   * - S5b
     - Carrier 1 stops three beats into fragment ``E`` while ``E + 512`` waits ahead of the window on carrier 0. The
       overrun skip over ``E`` brought ``E + 512`` into the window in the cycle in which ``E`` was marked. ``E``
       still held the slot, so ``E + 512`` was dropped as a duplicate and never delivered. After a late restart at
       ``R`` with ``R[8:0] = E[8:0]``, an open ``E`` that completed in the marking cycle held the slot in its holding
       register, and ``R`` was dropped as a duplicate in the same way.
     - serious
     - A slot held only by passed fragments (an open fragment marked in this cycle or earlier, or a holding register
       that carries the mark) is busy rather than taken. The first line gets no answer, is checked again in the next
       cycle and is accepted once the slot is free.
     - ``overrun_slot`` and ``restart_slot`` (each requires the fragment delivered, no duplicate and the passed
       fragment late); ``make bench-bad`` case ``passed_slot_waits``; the slot model's broken run without the busy
       slot. Not tested: a skipped ``E`` that completes in the skip or marking cycle, which the testbench's model
       cannot predict

A review of the landed design against the requirements found six more cases. The first changes the architecture at
the ports, and its change was reviewed again on its own (R1a and later rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` falls with a packet in flight and ``eg_tready`` high. The core logic enters reset 18 edges
       later, so ``eg_tvalid`` stays high and beats are taken for up to 18 cycles with the reset asserted. At
       power-up ``eg_tvalid``, ``carN_ready`` and ``ahb_hreadyout`` are undefined until each synchronizer has
       acted, although no port may accept a transfer while the logic behind it is in reset.
     - serious
     - First, each reset port gated its interface's handshake outputs through one gate (run route-4). The review of
       that change (R1a to R1f below) and the one-period bound on those port-to-port paths replaced the gates:
       port flags with an asynchronous set hold ``eg_tvalid`` low and ``ahb_hreadyout`` high and ``ahb_hresp`` low
       from the instant ``core_rst_n`` or ``hresetn`` falls, and the egress takes ``eg_tready`` through the same
       flag. The carrier ports close on ``bb_clk`` edges through the synchronized resets (R1g).
     - Every run checks ``eg_tvalid`` and the AHB outputs from the first instant of each reset and ``carN_ready``
       from the third ``bb_clk`` edge, three of them from a random start state (``resets``, ``reset_sweep``,
       ``random``). ``make bench-bad`` fails on the RTL without each flag, and the four-state reset check
       (``make xprop-bad``) without the egress flag.
   * - R2
     - The skew schedule was judged at SS only. At FF, 14 of 20 memory clock pins of run route-3 were more than
       15 ps off the same offsets, although the schedule is handed over for both sign-off corners.
     - moderate
     - Each offset is given at SS and at FF. The FF offset (-34 ps) is the SS offset scaled by the tree's ratio of
       FF to SS insertion, and the clock check judges the 15 ps at both corners.
     - ``make check-clock`` at both corners, ``make check-clock-bad`` (a wrong FF offset fails)
   * - R3
     - No sign-off bench run started from a random state, and under ``+verilator+rand+reset+2`` the resequencer's
       window assertion fired before the reset had reached it.
     - moderate
     - The assertion waits until the core reset has taken effect once (a test change). Three runs start from a
       random state with seeds 5, 6 and 7, with every reset at its minimum length, alone and together.
     - ``resets``, ``reset_sweep``, ``random`` in sign-off and CI
   * - R4
     - The shift constraints said the tester drives and strobes the functional ports on ``scan_clk``, while the
       sign-off configuration said they are held quiet.
     - moderate
     - The specification's scan section settles it: the neighbours shift their own chains, so the functional ports
       change and are strobed on ``scan_clk`` in the same window as the scan ports. Shift mode is constrained and
       repaired to that, input ports included.
     - sign-off ``timing`` in mode ``shift``, and the flow's shift hold stage
   * - R5
     - Each view session reported 555 drivers without parasitics, and nobody had traced them.
     - minor
     - Traced: 553 are the tree builder's dummy loads, whose outputs drive nothing, one is an input port with no
       load and one is a buffer that placement repair left without a load. The SPEF annotates every driven net,
       and the views stage now fails on a loaded driver without parasitics.
     - ``make views`` read-back, ``make views-bad``
   * - R6
     - The workload figure (99.18 Gb/s taken of 100 offered, pass at 98) mixed the generator's pacing with the
       block's intake, so it did not show that the block keeps up.
     - moderate
     - The run reports the offered and the taken rate over the same window and fails when more than one fragment
       per carrier still waits at its end.
     - ``workload``; ``make bench-bad`` (carrier 0 throttled fails)

The port gates of R1 were then reviewed on their own, against the requirements and the changed reset sections
only, and the review found six more cases (R1a to R1f). Their fixes changed the RTL after run route-4, and that
change was reviewed again on its own (R1g to R1i).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1a
     - ``bb_rst_n`` falls 0.3 ns before the ``bb_clk`` edge that takes the last beat of a fragment. Both raw-port
       paths meet their 941 ps bound, but the Gray copy of the write pointer (0.15 ns) sees the old value and the
       slot's write enable (0.45 ns) the new one, so the pointer moves without the word. The core completes the
       fragment with a stale word before the flush request reaches it.
     - serious
     - Fixed. No reset port reaches the carrier write side. The FIFO write, pointers, framing and ``carN_ready``
       take only ``bb_clk``-synchronous terms, and the demodulators must drive the carrier ports synchronously
       to ``bb_clk``, their reset included.
     - ``resets``: ``bb_rst_n`` falls at 12 offsets across the last beat of a fragment, which must arrive whole
       or not at all; ``make bench-bad`` case ``reset_take_split`` (a split beat decision corrupts a byte)
   * - R1b
     - ``core_rst_n`` alone gates ``carN_ready`` while the demodulators run, so the output changes with no
       relation to ``bb_clk``. The interface's margin option leaves about 0.11 ns of each ``bb_clk`` cycle, which
       no reset timed to ``core_clk`` can aim at.
     - moderate
     - Fixed. A core reset closes the carrier ports through its synchronizer on ``bb_clk``. The egress neighbour
       shares ``core_rst_n``, as the interface states.
     - ``resets``, ``reset_sweep``: ``carN_ready`` low from the third ``bb_clk`` edge after ``core_rst_n`` falls;
       ``make bench-bad`` case ``reset_gate_carrier``
   * - R1c
     - ``core_rst_n`` alone for 64 ns. The flush is acknowledged before the core enters reset, and the core then
       holds the acknowledge low, so ``req`` falls about 72 ns after the fall and ``carN_ready`` rises at 72 to
       74 ns, while the core logic leaves reset only at about 81 ns.
     - serious
     - Fixed. The read side holds the flush acknowledge high while the core is in reset, so the write side waits
       in ``PORT_WAIT`` until the running core lets it fall.
     - ``resets``, ``reset_sweep``: ``carN_ready`` stays low until 18 ``core_clk`` edges after ``core_rst_n``
       rises; ``make bench-bad`` case ``reset_flush_wait``
   * - R1d
     - ``hresetn`` rises just after an ``hclk`` edge and the manager puts a write address phase in the next
       cycle, which AHB-Lite allows. The subordinate is still in its synchronized reset, drops the address phase,
       and the write completes with OKAY without taking effect.
     - serious
     - Fixed. The subordinate takes ``hresetn`` as a synchronous reset, released on an ``hclk`` edge by the
       manager, and leaves reset at the first edge.
     - ``resets``: writes in the first and the second ``hclk`` cycle after release, read back; ``make bench-bad``
       case ``reset_host_sync``. The RTL of route-4 fails the same run.
   * - R1e
     - An AHB write is sampled and ``hresetn`` falls half a cycle later. The subordinate still captures the
       undefined ``HWDATA`` of the reset manager and raises its request, and the core commits it.
     - moderate
     - Fixed. The subordinate is in reset at the edge that ends the data phase, and its request rises one edge
       after the write data is taken.
     - ``resets``: a TIMEOUT write cut by ``hresetn`` half a cycle after its address must not take effect. The RTL
       of route-4 fails the same run.
   * - R1f
     - At power-up ``hclk`` starts at 200 ns while ``core_rst_n`` is released at its minimum of 64 ns. The
       subordinate's request powers up high with a random address, and the core serves it after leaving reset.
     - moderate
     - Fixed. Each minimum length is given in cycles of every clock that the reset reaches, with those clocks
       running, and the register block serves a request only after it has seen it low after its own reset.
     - ``resets`` starts ``hclk`` at 200 ns from a random state and reads every register for its reset value. A
       random power-up request is a write to a register only rarely, so this run has not been seen to fail on
       the RTL of route-4, and the case is covered weakly.
   * - R1g
     - With a carrier port flag (the first form of the redesign), ``bb_rst_n`` falls 1 ns after an edge while the
       demodulator still offers the last beat of a fragment. ``carN_ready`` falls at once, but the write side
       takes the beat at the next edge, and the fragment is completed and sent although the port refused it.
     - serious
     - Fixed before layout. The carrier ports have no flag, and ``carN_ready`` is the write side's own ready.
     - ``resets`` (the flag version failed it with packets of unknown id)
   * - R1h
     - The interface said ``carN_ready`` is low from the instant ``core_rst_n`` falls, while its Resets table gave
       2 to 3 ``bb_clk`` edges.
     - moderate
     - Fixed. Both sections give the third ``bb_clk`` edge.
     - ``resets``, ``reset_sweep``
   * - R1i
     - Five of the six bad inputs for ``make bench-bad`` no longer applied to the redesigned RTL, and the fault that
       one of them planted (the ``ahb_hsel`` gate) no longer existed.
     - moderate
     - Fixed. The cases were rebuilt on the new RTL, and three new ones stand for R1a, R1c and R1d.
     - ``make bench-bad``
