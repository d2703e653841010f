Hawaiite-BGD interface
======================

This document states what is seen at the ports and registers of ``hawaiite_bgd``. A testbench is written from it
alone, together with the rules of the specification (the *Hawaiite-BGD specification*) that it names. Byte ``i`` of a
bus always sits at bits ``[8i+7:8i]``. Header fields are in network byte order, so the most significant byte of a
field has the lowest byte number.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - 1.0625 GHz core clock (941.176 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``bb_clk``
     - in
     - 
     - 491.52 MHz carrier clock (2034.5 ps)
   * - ``bb_rst_n``
     - in
     - async
     - Carrier reset, active low, common to the four carriers
   * - ``hclk``
     - in
     - 
     - 400 MHz AHB clock (2500 ps)
   * - ``hresetn``
     - in
     - async
     - AHB reset, active low
   * - ``carN_valid``, ``carN_ready``
     - in, out
     - bb_clk
     - Beat handshake of carrier ``N`` (0 to 3)
   * - ``carN_data[63:0]``
     - in
     - bb_clk
     - Eight bytes of the fragment
   * - ``carN_sof``, ``carN_eof``
     - in
     - bb_clk
     - First and last beat of a fragment
   * - ``carN_mty[2:0]``
     - in
     - bb_clk
     - Empty bytes at the top of the ``eof`` beat
   * - ``carN_seq[15:0]``
     - in
     - bb_clk
     - Group sequence number, read with the ``sof`` beat
   * - ``carN_flow[8:0]``
     - in
     - bb_clk
     - Flow ID, read with the ``sof`` beat
   * - ``eg_tvalid``, ``eg_tready``
     - out, in
     - core_clk
     - AXI4-Stream handshake
   * - ``eg_tdata[127:0]``
     - out
     - core_clk
     - Sixteen bytes of the packet
   * - ``eg_tkeep[15:0]``
     - out
     - core_clk
     - Valid bytes of the beat
   * - ``eg_tlast``
     - out
     - core_clk
     - Last beat of a packet
   * - ``eg_tuser[24:0]``
     - out
     - core_clk
     - ``{flow[8:0], sn[15:0]}`` of the packet
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - hclk
     - AHB-Lite subordinate, 16-bit address, 32-bit data
   * - ``scan_clk``
     - in
     - 
     - 100 MHz shift clock
   * - ``scan_test_mode``
     - in
     - static
     - Selects ``scan_clk`` for every register and blocks memory writes
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable of the eight chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - Chain inputs and outputs

In functional operation ``scan_test_mode`` and ``scan_en`` are low. ``scan_out`` is tied low in the RTL and is driven
by the chains after scan insertion.

Carrier ports
-------------

A beat is transferred on a rising edge of ``bb_clk`` at which ``carN_valid`` and ``carN_ready`` are both high. The
demodulator may raise or drop ``carN_valid`` in any cycle, and ``carN_ready`` may fall in any cycle without a transfer
being lost.

A fragment is 4 to 8 beats. Its first beat has ``sof`` high, its last ``eof`` high (both on one beat is a one-beat
fragment and is malformed). Its length is ``L = 8 x beats - mty``, where ``mty`` is read on the ``eof`` beat only.
``seq`` and ``flow`` are read on the ``sof`` beat only. A well-formed fragment has ``32 <= L <= 64``.

Bytes 0 to 27 of a fragment are its header field. Byte 0 is the low byte of the flow's sequence number (SN) and byte 1
the low byte of the IP-ID. Bytes 2 to 27 are ignored. Bytes 28 to ``L-1`` are payload.

Fragments that are not accepted are dropped and counted, each under one cause, in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cause
     - Case
   * - malformed
     - ``L`` outside 32 to 64, a ninth beat, or a beat without ``sof`` outside a fragment (each such beat is one
       malformed drop). A fragment with a ninth beat is one malformed drop, and its later beats up to and including
       ``eof`` are discarded without a count, unless a ``sof`` beat comes first and starts a new fragment.
   * - aborted
     - A ``sof`` beat inside an open fragment aborts the open one, and the ``sof`` beat starts a new fragment. A
       carrier reset with a fragment open aborts it too.
   * - late
     - ``seq`` is behind ``expected`` at the fragment's first line, or the release pointer passes ``seq`` while the
       fragment is still open or waits for its descriptor write (however far the pointer has moved since), or a
       late restart finds the fragment open
   * - duplicate
     - At the fragment's first line, the presence bit of slot ``seq[8:0]`` is set, or another carrier's open
       fragment or any carrier's descriptor register holds that slot and has not been passed

A drop is counted when the fragment's last beat reaches the core, also for a fragment refused at its first line.

``seq`` is compared in 16-bit serial arithmetic: ``seq`` is behind ``x`` when ``(seq - x) mod 65536 >= 32768``. A
fragment that is not behind ``expected`` but has ``(seq - oldest) mod 65536 >= 512`` is ahead of the window. It is
neither accepted nor dropped: it waits, its carrier's FIFO fills and ``carN_ready`` falls.

A first line also waits while its slot is held only by passed fragments. A fragment is passed when a skip moves
``expected`` over its number while it is open, or when a late restart finds it open (section Release and loss), and it
stays passed if it completes afterwards. It is dropped as late and gives up its slot without being released, and the
waiting first line is accepted once the slot is free. For example, with fragment ``E`` open on carrier 1 and
``E + 512`` waiting ahead of the window on carrier 0, a window overrun skip over ``E`` brings ``E + 512`` into the
window while ``E`` still holds the slot. ``E + 512`` waits until carrier 1's packer has given ``E`` up, in the cycle
after the mark whether or not the rest of ``E`` has arrived, and is then accepted and released in its turn.

When two carriers deliver the same ``seq``, the one whose first line is written first is accepted and the other is a
duplicate. If both first lines meet in one cycle, the lower carrier number wins.

``carN_ready`` is low from the third ``bb_clk`` edge after ``bb_rst_n`` or ``core_rst_n`` falls at the latest, until
the flush that follows either reset has completed, and whenever the carrier's FIFO is full. While the resequencer is disabled, first lines wait at the
packer, so the FIFOs fill and the ports close.

Egress port
-----------

Every packet leaves as exactly as many bytes as its fragment had. Beat ``b`` carries packet bytes ``16b`` to
``16b+15``, and ``eg_tkeep`` has its low ``min(16, L - 16b)`` bits set. ``eg_tlast`` marks the last beat, and
``eg_tuser`` holds ``{flow, sn}`` on every beat of the packet. Once ``eg_tvalid`` is high, the beat does not change
until ``eg_tready`` takes it. ``eg_tvalid`` is low from the instant ``core_rst_n`` falls until the core logic has left
reset.

Packets leave in group sequence order. Each packet is rebuilt as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bytes
     - Field
     - Value
   * - 0
     - version, IHL
     - ``0x45``
   * - 1
     - TOS
     - static chain ``tos``
   * - 2, 3
     - total length
     - ``L``
   * - 4, 5
     - identification
     - reconstructed IP-ID
   * - 6, 7
     - flags, fragment offset
     - ``{dynamic flags[2:0], 13'b0}``
   * - 8
     - TTL
     - dynamic ``ttl``
   * - 9
     - protocol
     - 17 (UDP)
   * - 10, 11
     - header checksum
     - one's complement of the one's complement sum of the ten header words, with this field taken as zero
   * - 12 to 15
     - source address
     - static ``src_ip``
   * - 16 to 19
     - destination address
     - static ``dst_ip``
   * - 20, 21
     - UDP source port
     - static ``src_port``
   * - 22, 23
     - UDP destination port
     - static ``dst_port``
   * - 24, 25
     - UDP length
     - ``L - 20``
   * - 26, 27
     - UDP checksum
     - ``0x0000`` (not computed)
   * - 28 to ``L-1``
     - payload
     - fragment bytes 28 to ``L-1``

Sequence number and IP-ID reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both fields use window-based LSB decoding with ``k = 8`` received bits. For a 16-bit reference ``ref``, offset ``p``
and received byte ``lsb``, the decoded value is the unique ``v`` with ``v[7:0] = lsb`` in the window
``ref - p`` to ``ref - p + 255`` (modulo 65536)::

    base = (ref - p) mod 65536
    v    = {base[15:8], lsb}            if lsb >= base[7:0]
    v    = {base[15:8] + 1, lsb}        otherwise

The SN uses ``p = 64`` and the IP-ID ``p = 0``. After each delivered packet the flow's context holds the decoded SN
and IP-ID as its new references, and word 1 is unchanged. ``eg_tuser[15:0]`` carries the decoded SN. The SN is the
flow's own packet number, incremented by the transmitter once for each packet of that flow, and is unrelated to the
group sequence number ``carN_seq``.

Context
~~~~~~~

Each flow has a 128-bit static chain and a 64-bit dynamic context.

.. list-table::
   :header-rows: 1

   * - Static bits
     - Field
     - Dynamic bits
     - Field
   * - ``[31:0]``
     - ``src_ip``
     - ``[15:0]``
     - ``sn_ref``
   * - ``[63:32]``
     - ``dst_ip``
     - ``[31:16]``
     - ``ipid_ref``
   * - ``[79:64]``
     - ``src_port``
     - ``[39:32]``
     - ``ttl``
   * - ``[95:80]``
     - ``dst_port``
     - ``[42:40]``
     - ``flags``
   * - ``[103:96]``
     - ``tos``
     - ``[63:43]``
     - stored, not used
   * - ``[127:104]``
     - stored, not used
     -
     -

A fragment of a flow whose valid bit is clear is released in its turn but produces no egress beat and leaves the
context unchanged. It is counted as an invalid-flow drop.

Release and loss
~~~~~~~~~~~~~~~~

``expected`` is the next group sequence number to be released and ``oldest`` the oldest one whose lines have not all
been read by the egress (``oldest = expected`` when nothing is in flight). A complete fragment is released when
``expected`` reaches its ``seq``. A missing fragment is given up, and ``expected`` steps past it, counted as lost, in
three cases:

* Timeout. A counter restarts whenever ``expected`` moves, and whenever no complete fragment is held and no
  fragment waits ahead of the window. When the slot at ``expected`` is empty, at least one complete fragment is
  held, and the counter reaches ``TIMEOUT``, the number is skipped.
* Window overrun. While a fragment waits ahead of the window and the counter reaches ``TIMEOUT``, the empty slot at
  ``expected`` is skipped, and so are the empty slots after it, at one per core cycle, until a fragment is released
  or none waits any more.
* Resynchronization. While a fragment waits ahead of the window, the counter has reached ``TIMEOUT``, nothing is
  held or in flight, and no carrier has a fragment open or waiting for its descriptor write, ``expected`` and
  ``oldest`` both jump to the ``seq`` of the waiting fragment nearest to ``expected`` (the lower carrier number on a
  tie). The numbers passed over are added to the lost count.

An accepted fragment whose number is skipped while it is still open is dropped as late. The rest of it is
discarded, its slot is free for the next fragment of that slot, and the drop is counted at its last beat.

After a long fade the arriving numbers can all be behind ``expected``. A first line at least 512 behind ``expected``
is far behind. When the late limit is not 0 and at least that many far-behind fragments in a row have been dropped
as late with no fragment accepted, the next far-behind first line restarts the resequencer, provided that in its
cycle nothing is held or in flight, no carrier has a descriptor write or presence bit on the way, and no first line
is accepted. ``expected`` and ``oldest`` take its ``seq``, and it is accepted. Every fragment that is open at the
restart is dropped as late in the same way as an open fragment whose number is skipped. Far-behind first lines found
in the cycle in which the count reaches the limit are dropped as well, so up to three more than the limit can be
lost. A restart adds nothing to ``CNT_LOST``. Late fragments less than 512 behind neither count toward the limit nor
clear the count.

Neither skip is taken while a carrier holds the complete fragment for ``expected`` and its descriptor write or
presence bit is still on the way. ``expected`` is never 512 or more ahead of ``oldest``.

Rates
~~~~~

A fragment with ``B = ceil(L/16)`` egress beats occupies the release for ``B`` core cycles, so 32-byte fragments are
released one every two cycles, including fragments of one flow back to back. While a backlog drains with
``eg_tready`` high, the egress carries one beat in every cycle. The first beat leaves at most 8 cycles after the
release.

AHB-Lite port
-------------

The subordinate decodes ``ahb_haddr[15:0]`` when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only
32-bit accesses (``ahb_hsize = 2``) to word-aligned addresses in the map below are served. Any other access, and
every access while the core is in reset, ends with a two-cycle ERROR response. An access that starts within 40 ns
after ``core_rst_n`` is released may still end with ERROR, and every later one is served. Each access holds
``ahb_hreadyout`` low for several ``hclk`` cycles while it crosses to the core. From the instant ``hresetn`` falls
until the first ``hclk`` edge that samples it high, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and no address
phase is taken.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``CTRL``
     - RW
     - ``[0]`` enable. Reset 0. While enable is 0, nothing is released, ``expected`` moves only by a ``BASE`` write,
       and first lines wait at the packer.
   * - ``0x0004``
     - ``BASE``
     - RW
     - Write ``[15:0]``: sets ``expected`` and ``oldest`` while enable is 0, ignored otherwise. Read: ``expected``.
   * - ``0x0008``
     - ``TIMEOUT``
     - RW
     - ``[15:0]`` timeout in core cycles, reset ``0x0400``. A value of 0 gives a missing number up in the first cycle
       in which the skip rule holds. ``[23:16]`` late limit, reset ``0x10``, 0 turns the late restart off.
   * - ``0x000C``
     - ``STATUS``
     - RO
     - ``[9:0]`` presence bits set (complete fragments whose descriptor is written and not yet released),
       ``[31:16]`` ``oldest``
   * - ``0x0020``
     - ``CNT_RELEASED``
     - RO
     - Packets delivered to the egress
   * - ``0x0024``
     - ``CNT_LOST``
     - RO
     - Sequence numbers given up
   * - ``0x0028``
     - ``CNT_LATE``
     - RO
     - Late drops
   * - ``0x002C``
     - ``CNT_DUPLICATE``
     - RO
     - Duplicate drops
   * - ``0x0030``
     - ``CNT_MALFORMED``
     - RO
     - Malformed drops
   * - ``0x0034``
     - ``CNT_ABORTED``
     - RO
     - Aborted fragments
   * - ``0x0038``
     - ``CNT_INVALID``
     - RO
     - Fragments of invalid flows
   * - ``0x0100`` to ``0x013C``
     - ``FLOW_VALID[0:15]``
     - RW
     - Bit ``j`` of word ``w`` is the valid bit of flow ``32w + j``. Reset 0.
   * - ``0x2000`` to ``0x2FFC``
     - ``DYNAMIC``
     - RW
     - Flow ``f``, word ``w`` (0, 1) at ``0x2000 + 8f + 4w``
   * - ``0x4000`` to ``0x5FFC``
     - ``STATIC``
     - RW
     - Flow ``f``, word ``w`` (0 to 3) at ``0x4000 + 16f + 4w``

Counters are 32 bits, wrap, and are cleared only by the core reset. Unused register bits read as zero. Writes to
read-only registers are ignored and end with OKAY.

Writes to a context entry are staged. A write to any word but the last of an entry (``DYNAMIC`` word 0, ``STATIC``
words 0 to 2) stores the word in a staging register that the two memories share, indexed by the word number. A write
to the last word writes the whole entry, made of the staged words and the new last word. A read of any word returns
that word of the entry as stored. The staging register is not reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two carriers with one ``seq``
     - The first first line wins, the lower carrier on a tie. The other is a duplicate.
   * - Host ``DYNAMIC`` access and a fragment of the same flow
     - The access takes a release slot, so it is ordered with fragments. A fragment released before it sees the old
       context, one released after it sees the new one.
   * - Host ``STATIC`` access and a fragment's read
     - The fragment's read wins the cycle and the host waits one cycle. The order against fragments released while
       the access is pending is free.
   * - Descriptor write and a release read
     - The release read wins. The carrier's descriptor waits in its register, and the carrier stalls only if its
       next fragment completes first. Not visible at the ports except as back-pressure.
   * - Bank write and egress read
     - The egress read wins. Not visible at the ports except as back-pressure.
   * - AHB access while the core is in reset
     - ERROR response, no effect.
   * - ``BASE`` write while enabled
     - Ignored.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. No port accepts a transfer while
the logic behind it is in reset. The minimum lengths below are long enough for every synchronizer, pipeline and flush
handshake that each reset must clear, and they hold only with every clock that the reset reaches running.

.. list-table::
   :header-rows: 1
   :widths: 15 15 22 48

   * - Reset
     - Minimum
     - In cycles of each clock it reaches
     - Effect when asserted alone
   * - ``core_rst_n``
     - 64 ns
     - 68 ``core_clk``, 31 ``bb_clk``, 25 ``hclk``
     - ``eg_tvalid`` falls as ``core_rst_n`` falls. The carrier ports close 2 to 3 ``bb_clk`` edges later, and 16
       core cycles after ``core_rst_n`` is sampled low the core logic enters reset: bitmap, pointers, pipelines,
       registers, counters and flow-valid bits are cleared, memories keep their content. Every FIFO is flushed and
       every open fragment is lost without being counted. AHB accesses end with ERROR. After release the carrier
       ports reopen only once the core logic has left reset, and the resequencer stays disabled until the host
       enables it.
   * - ``bb_rst_n``
     - 40 ns
     - 20 ``bb_clk``, 42 ``core_clk``
     - The carrier ports close and the carrier logic enters reset 2 to 3 ``bb_clk`` edges after the fall. Every
       FIFO is flushed, and the core aborts each open fragment and counts it. Fragments already complete are
       released as usual. The ports open once the flush is acknowledged after release.
   * - ``hresetn``
     - 20 ns
     - 8 ``hclk``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low as ``hresetn`` falls, and the AHB subordinate is in reset at
       every ``hclk`` edge that samples ``hresetn`` low. An access that had already reached the core may or may not
       take effect, and its response is lost. The core is unaffected.

The egress and AHB reset ports hold their handshake outputs idle from the instant they fall, at power-up too,
before any clock has run. A port flag is set asynchronously by the reset port and cleared by the interface's clock
after the release. The carrier ports close on ``bb_clk`` edges instead, through the synchronized resets, because the
write side decides every beat on those edges and a port closed between edges would refuse a beat that it still
takes. At power-up ``carN_ready`` is therefore defined from the third ``bb_clk`` edge with ``bb_rst_n`` low. The
values are:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Output
     - Value
     - While
   * - ``carN_ready``
     - 0
     - From 2 to 3 ``bb_clk`` edges after ``bb_rst_n`` falls until the flush after its release has completed, and
       from 2 to 3 ``bb_clk`` edges after ``core_rst_n`` falls until the core logic has left reset
   * - ``eg_tvalid``
     - 0
     - ``core_rst_n`` is low and until the egress has data after the release
   * - ``ahb_hreadyout``
     - 1
     - ``hresetn`` is low and until the first ``hclk`` edge after it rises
   * - ``ahb_hresp``
     - 0
     - ``hresetn`` is low and until the first ``hclk`` edge after it rises

The egress takes a beat only while ``eg_tready`` is high and the egress flag is clear, so a beat leaves only while
``eg_tvalid`` is high at the port. A carrier beat is taken exactly when ``carN_valid`` and ``carN_ready`` are both
high at a ``bb_clk`` edge, in reset as at any other time. The data outputs (``eg_tdata``, ``eg_tkeep``, ``eg_tlast``, ``eg_tuser`` and
``ahb_hrdata``) are undefined at power-up until the reset of their domain has taken effect, which is 19 ``core_clk``
edges after ``core_rst_n`` falls and 1 ``hclk`` edge after ``hresetn`` falls. They mean nothing while their handshake
is idle.

The block assumes the following of its neighbours' resets:

- The demodulators are reset by ``bb_rst_n`` and drive ``carN_valid`` and the carrier data synchronously to
  ``bb_clk`` at all times, within their input delays, their own reset included. A ``carN_valid`` that fell between
  edges could reach the FIFO's pointer and its word at different edges.
- The egress neighbour shares ``core_rst_n`` and treats it as a reset of the stream. A beat that ``eg_tvalid``
  offered when ``core_rst_n`` fell is withdrawn and never sent, which AXI4-Stream allows only under reset.
- The AHB manager is reset by ``hresetn``, as AHB-Lite has one bus reset, and ``hresetn`` rises on an ``hclk`` edge.
  The subordinate takes ``hresetn`` as a synchronous reset, so it serves an access whose address phase falls in the
  first ``hclk`` cycle after the release. A manager that went on running would take the forced ``ahb_hreadyout`` as
  the end of an access in its data phase.
- A reset may fall at any time. The handshake outputs go idle at the fall, while the logic behind the port enters
  reset at a later edge of its clock, so the neighbour that shares the reset ignores the port while it is itself in
  reset.

A carrier reset discards every word still in the FIFOs. A fragment that the core has partly read is aborted and
counted. A fragment none of whose beats has reached the core is lost without being counted, and one that the core has
read whole is released as usual. The core reads a beat 3 to 4 core cycles after the port accepts it.

An AHB request is served by the register block only once the block has seen the request low after its own reset.
The AHB side can power up with a request pending while ``hclk`` is stopped, and that request is then never served.

Scan
----

In shift mode (``scan_test_mode`` and ``scan_en`` high) every register is clocked by ``scan_clk`` and the eight chains
shift from ``scan_in[i]`` to ``scan_out[i]``. The memories are never written while ``scan_test_mode`` is high. The
chains are stitched after placement, and their lengths and order are given by the flow's scan report.
