Trento-CSE specification
========================

Trento-CSE is the connection-setup engine of one 100 GbE port of a full-offload
NIC. It answers every TCP SYN with a SYN-ACK whose sequence number is a SYN
cookie, and it turns every returning ACK that carries a valid cookie into a
connection. For that connection it takes a 13-bit connection ID from a free ring
and sends a 512-bit context-init record to the RDMA engine, which then
negotiates the MPA request. While the port is not under a SYN flood, the SYN's
state is also kept in a half-open table, so the options that do not fit in a
cookie (SACK-permitted and timestamps) survive. The chip has two instances, one
per port. The block is hardened flat in ASAP7 at 1.1 GHz, and its top module is
``trento_cse``.

Ports, stream formats, the cookie and the registers are specified in
*Trento-CSE interface* and are not repeated here. How the block is put together
on the chip is in *Trento-CSE integration notes*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Job
   * - Header parser
     - ``cse_parser``
     - Segment port with its skid buffer, one or two 512-bit beats, flag
       classes, the option walk (MSS, window scale, SACK-permitted,
       timestamps), the malformed and stray-beat rules
   * - Dispatcher
     - ``cse_dispatch``
     - Picks a free engine, samples the tick count and the keys, checks the
       age and key of an ACK, picks the MSS index of a SYN, builds the SipHash
       message and loads the engine
   * - SipHash engines
     - ``cse_siphash`` x ``NUM_ENGINES``
     - SipHash-2-4 on a 256-bit state, half a SipRound per cycle
   * - Result stage
     - ``cse_result``
     - Takes finished hashes round-robin, one per cycle, builds the cookie of
       a SYN or checks the MAC of an ACK
   * - Half-open table
     - ``cse_halfopen``
     - Four 256x128 ways, insert, lookup, invalidate, scrubber, occupancy and
       flood state, and the init sequencer that clears the ways
   * - Context allocator
     - ``cse_alloc``
     - Free ring of 8,192 IDs in two 2048x39 macros, the fill after reset,
       the ID return port
   * - Hand-off builder
     - ``cse_handoff``
     - SYN-ACK descriptors on the 256-bit stream, context-init records through
       a 64-entry queue in two 64x256 macros
   * - Register file
     - ``cse_regs``
     - Keys, tick count, MSS table, flood thresholds, counters, and the core
       half of the register crossing
   * - AHB-Lite slave
     - ``cse_ahb``
     - AHB-Lite port on ``fab_clk`` and the fabric half of the crossing
   * - Pass-through
     - ``cse_passthru``
     - Two register stages on the receive DMA bus, nothing else

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``cse_sram_256x128``, ``cse_sram_2048x39``, ``cse_sram_64x256``,
``cse_clock_gate`` and ``cse_sync``. Widths, records and event codes shared by
the units are in ``cse_pkg``. The only sizing parameter is ``NUM_ENGINES``.

Data flow
---------

A SYN
~~~~~

The parser takes the segment's beat into its edge register, classes it by its
flags and walks the options in three pipeline stages of up to 40 option bytes.
A window-scale shift above 14 is clamped to 14 here, so the cookie and the
SYN-ACK see the same value. The dispatcher then waits for a free engine. In the
cycle it loads one, it samples the tick count and the current key together,
picks the MSS index from the MSS table and builds the 21-byte (IPv4) or
45-byte (IPv6) message. From then on the engine reads neither the key nor the
tick again, so a key commit never disturbs a hash in flight.

When the hash is done, the result stage forms the cookie from the low four
bits of the sampled tick, the MSS index, the window scale and the 21-bit MAC.
The same 64-bit hash gives the half-open set index and the fingerprint from
disjoint bits, so a SYN and its ACK land on the same set without a second
hash. The half-open table reads the four ways of that set. In the cycle the
read data arrives, it compares fingerprints and picks the lowest way that is
invalid or expired. The SYN is stored there unless the set is full or the port
is under flood. Only then does the hand-off builder build the descriptor,
with SACK-permitted and timestamps marked accepted when the entry was stored,
and send it through its output register.

An ACK
~~~~~~

An ACK takes the same path up to the result stage. The dispatcher computes the
cookie's age from its time field and the tick count, drops an ACK that is too
old or whose key is not valid, and rebuilds the message with the tick count
that the cookie was made in (the current count minus the age). The result
stage compares the MAC and drops a mismatch. A passing ACK looks up its set in
the half-open table. A hit supplies the SYN's options, and a miss leaves the
cookie's own MSS index and window scale. The allocator then grants an ID. With
an ID, the hit way is invalidated and the hand-off builder writes the
context-init record into its queue. Without one, the ACK is dropped and
counted, the pipeline does not stall, and the half-open entry stays, so a
retransmitted ACK can still find its options once IDs come back.

Every segment with ACK set and SYN, RST and FIN clear is checked this way. An
MPA request with a valid cookie (ACK and PSH with payload, sent when the pure
ACK was lost) therefore opens the connection too, and each segment that passes
gets its own ID and record. Segments of different connections may complete
out of order, because an IPv6 hash takes longer than an IPv4 one. The exact
rules, counters and formats are in *Trento-CSE interface*, sections "Segment
input", "Cookie", "Half-open table" and "Connection IDs".

Pipeline and latency
--------------------

The latency limit is the specification's: at most 32 core cycles from the
accepted beat of a one-beat IPv4 SYN to the first cycle in which
``synack_tvalid`` is high, with an idle engine, no wait on the half-open table
and ``synack_tready`` high. The stages are these.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Stage
     - Unit
     - Cycles
   * - Edge register
     - ``cse_parser``
     - 1
   * - Parse (line-up, flags, option walk in windows of 8, 12, 12 and 8 bytes)
     - ``cse_parser``
     - 4
   * - Dispatch and hash, load to fold
     - ``cse_dispatch``, ``cse_siphash``
     - 22
   * - Result (cookie)
     - ``cse_result``
     - 1
   * - Half-open read
     - ``cse_halfopen``
     - 1
   * - Fingerprint compare and way select
     - ``cse_halfopen``
     - 1
   * - Descriptor build
     - ``cse_handoff``
     - 1
   * - Output register
     - ``cse_handoff``
     - 1
   * - Total, less the shared cycle below
     -
     - 31

The dispatcher has no register of its own. An engine samples its segment in
the cycle in which the last parse stage offers it, so that cycle belongs to
both rows and is counted once. The testbench measures 31 cycles from the
accepted beat to ``synack_tvalid`` (bench run ``latency``, figure
``syn_latency_cycles``). The option walk was planned in three stages. With
three stages of up to 15 option positions two of them missed 909 ps before any
wire delay in a trial synthesis, so the walk takes four.

The descriptor waits for the insert result because a SYN-ACK that accepts
SACK-permitted or timestamps for an entry that was then not stored would leave
the peer using options that the RDMA engine never learns of. That costs the two
table cycles and leaves one cycle of margin, so a stage added anywhere on this
path has to be paid for on the same path.

The parser has no skid register of its own. The dispatcher tells it one cycle
ahead that an engine will be free (``parsed_ready_next``), so ``seg_tready``
still comes from a flop while the port takes a beat in every cycle. A free
engine samples the key, the tick count and the message of every offered
segment, and starts only when the key and age checks pass, which keeps the drop
decision off the engine state select.

Rate
----

A hash takes one load cycle, four cycles for each 64-bit message word (two
SipRounds of two half-rounds), eight cycles of finalization and one fold cycle.
An IPv4 message is three words and an IPv6 message six, since both 21 and 45
bytes leave room for SipHash's length byte in the last word. That gives 22 and
34 cycles. An engine takes its next load in the cycle after its fold, because
with six engines every idle cycle of an engine costs a sixth of a cycle per
segment. The sustained rate is then the hash length divided by the number of
engines.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - IPv4 cycles per segment
     - 5.50
     - 4.40
     - 3.67
     - 3.14
     - 2.75
   * - IPv6 cycles per segment
     - 8.50
     - 6.80
     - 5.67
     - 4.86
     - 4.25

The rate limit is the specification's and is stated for six engines: one IPv4
segment every 4 cycles and one IPv6 segment every 6. The testbench's sustained
run prints the engine count and the measured cycles per segment of each
saturated phase, and the figure is scaled by ``NUM_ENGINES / 6`` before it is
compared with the limit.

The parser takes a beat every cycle and the dispatcher a segment every cycle,
well ahead of the engines. The back end takes one segment every three cycles,
since the half-open table needs a read and at most one write per segment and
the scrubber needs idle cycles. That is faster than the engines for up to seven
engines. With eight, the IPv4 rate would be set by the back end at 3 cycles,
which is exactly 4.0 once scaled to six engines, with no margin left.

Keys and time
-------------

``cse_regs`` holds the current and the previous 128-bit key with a valid bit
each, the 32-bit tick count and the count of ticks since the last commit, which
saturates at 15. A commit is taken in the cycle of a tick, so every cookie
stamped with one tick value was made with one key. The whole tick count enters
the MAC, and the ACK's message is rebuilt with the current count minus the
cookie's age, so a cookie never becomes valid again when its 4-bit time field
wraps. The rules seen from outside are in *Trento-CSE interface*, section
"Cookie".

The key registers fan out to all 128 bits of every engine's load, which is one
of the long paths in "Timing budget" below. To keep that fan-out short, the key
registers sit along the north side of the engine array.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 14 42

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - Half-open ways
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - One way each, 256 sets of a 128-bit entry
   * - Free ring
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - 4,096 words of two 13-bit IDs, even words in one macro and odd words in
       the other
   * - Context-init queue
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 64 records, each macro one 256-bit half, written and read together

Every macro is single-ported, and every pin is on M4 along one edge. Read data
appears in the cycle after the access and is valid only in that cycle, so it is
captured at once. The macros' timing views are typical only and are derated by
10%. Clock to read data is 218 ps, or 240 ps derated. Each macro's chip enable
is gated with ``scan_en`` inside its wrapper, so scan shifting never reads or
writes a macro.

Half-open table
~~~~~~~~~~~~~~~

The four ways are read together, so a table cycle is either a read of one set
in all four ways or a write of one way. A SYN or an ACK reads its set, compares
and selects in the read data's cycle, and then writes once at most: an insert
for a stored SYN, or an invalidate for an ACK that hit and was granted an ID.
Under full load that is about 55% of the table's cycles. A read of a set that
an earlier operation has read and not yet written waits until that write is
done, so two SYNs of one set never take the same way and an ACK always sees
the entry of a SYN that the result stage took before it.

The scrubber walks the sets in idle table cycles, reads each one and
invalidates its expired entries, so the occupancy count that drives flood mode
stays true. An entry holds its valid bit, fingerprint, 32-bit tick, MSS,
window scale, SACK-permitted, timestamp flag and TSval (``ho_entry_t``). After
a core reset the init sequencer clears all 256 sets of every way.

Free ring
~~~~~~~~~

The ring holds 8,192 IDs two to a 39-bit word, and the spare 13 bits stay zero.
Even words lie in one macro and odd words in the other. After a core reset the
init sequencer writes the IDs 0 to 8191 in order into both macros at once,
which takes 2,048 cycles, and the segment and ID return ports stay not ready
until both this fill and the clearing of the ways are done. A few IDs are
prefetched into flops, so an ID is at hand in the cycle an ACK needs one. An ID
returned while the ring is full is dropped and counted.

Context queue
~~~~~~~~~~~~~

The queue holds 64 records of 512 bits between the hand-off builder and
``ctx_data``. When it is full, or while ``synack_tready`` is low with a
descriptor waiting, the back end stops taking results and the engines hold
their finished hashes.
Running out of IDs never stalls anything.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous to each other. Only the register crossing and
the core reset, which the fabric domain synchronizes, pass between them. Setup
is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

There are two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` is 0. In
``shift``, both clocks run at 100 MHz from the tester and ``scan_en`` is 1, and
each mode's constraints hold ``scan_en`` by case analysis. ``scan_en`` is the
test enable of every clock gate and holds the SRAM chip enables low, which it
does in shift only, so capture cycles still exercise the read paths.

Every flop is a scan flop. There are eight chains. Chains 0 to 6 hold the
``core_clk`` flops, about 2,000 each, and chain 7 holds the ``fab_clk`` flops.
No chain crosses a clock, so none needs a lockup latch, and no chain ends on
the first flop of a synchronizer.

Each ``scan_out`` bit is 0 whenever ``scan_en`` is low, from the first cycle
after reset and through functional operation, and carries its chain's last
flop while ``scan_en`` is high. The RTL ties ``scan_out`` to 0, since the
chains are stitched after placement. The stitch ends each chain in an AND2
gate with ``scan_en`` (``scan_out_gate_0`` to ``scan_out_gate_7``) in front of
the port buffer. The gate does not invert, so each chain leaves at
``scan_out`` with the polarity given in the chain report.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer (``cse_sync``) in its own clock and is a
synchronous active-high reset everywhere after that, because the ASAP7 scan
flops have no asynchronous reset and every flop has to be on a chain. Its
effect starts two cycles of its clock after the pin falls and ends two cycles
after it rises. Both clocks must run while a reset is held. The core reset is
synchronized a second time in ``fab_clk`` for the AHB slave.

Each domain can be reset alone, and the other one keeps working.

A core reset empties every pipeline, clears the keys and their valid bits,
the tick count, the counters and every register, and then runs the init
sequencer. Control state, output port registers and every register that takes
a reset are cleared by the synchronized reset, and a clock gate in front of
such a register has the reset in its enable, so it is cleared even while its
clock would otherwise be off. ``synack_tdata`` and ``ctx_data`` read 0 after a
core reset, and ``ahb_hrdata`` after a fabric reset. Wide data registers whose every read is
qualified by a valid bit, count or state that the reset clears take no reset,
to save about 9,000 gates. They are listed below. The pass-through takes no reset and keeps flowing. While the core
reset is seen in the fabric domain, the AHB slave answers every register access
with an ERROR response. Until the first key commit after reset has taken
effect, every SYN and ACK is dropped and counted, because a cleared key would
let anyone forge cookies.

A fabric reset alone aborts the register access in flight and leaves the core
domain running.

.. list-table:: Data registers without reset
   :header-rows: 1

   * - Unit
     - Register
     - Bits
     - Qualified by
   * - ``cse_parser``
     - ``edge_beat``
     - 595
     - ``edge_valid``
   * - ``cse_parser``
     - ``hold_data``, ``hold_user``, ``hold_keep_full``
     - 530
     - ``holding``
   * - ``cse_parser``
     - ``g_stage[0..2].held``, ``last_stage``
     - 881 each, 835
     - ``stage_valid``
   * - ``cse_siphash``
     - ``message``
     - 384 an engine
     - ``busy``
   * - ``cse_result``
     - ``g_context[e].held``, ``resolved_data``
     - 217 an engine, 589
     - the engine's ``done``, ``resolved_valid``
   * - ``cse_halfopen``
     - ``g_slot[0..1].data``, ``compare_*``, ``head``, ``behind``
     - 589 each, 34, 44 each
     - ``slot_waiting``, ``compare_valid``, ``decision_valid``
   * - ``cse_handoff``
     - ``queue_first_data``, ``queue_first_last``, ``queue_second_data``
     - 257, 168
     - ``queue_first_valid``, ``queue_second_valid``
   * - ``cse_alloc``
     - ``prefetch[0..3]``, ``return_id``, ``tail_id``, ``read_macro``
     - 52, 13, 13, 1
     - ``prefetch_count``, ``return_valid``, ``tail_valid``, ``read_pending``
   * - ``cse_regs``
     - ``access_addr``, ``access_write``, ``access_wdata``
     - 41
     - ``access_active``
   * - ``cse_ahb``
     - ``address``, ``write``, ``size``
     - 14
     - the slave's state

The pass-through stages, the crossing's holding registers and the five
two-flop synchronizers take no reset by design, as described above.

Register crossing
~~~~~~~~~~~~~~~~~

A register access crosses into the core domain by a four-phase handshake. The
fabric side raises a request, the core side performs the access and raises an
acknowledge, the fabric side drops the request, and the core side drops the
acknowledge. Request and acknowledge each pass a ``cse_sync``. The address,
write data, direction and read data registers take no reset and change only
while request and acknowledge are both low, so a reset on either side never
changes what the other side is sampling. The fabric side starts a new request
only once the old acknowledge is low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

While a reset is held, any handshake that it interrupts must run out, so that
when the reset ends request and acknowledge are both low and the holding
registers are free. The longest case is a reset that lands just after a
request was raised, which the other side may already have taken. We bound each
phase by four cycles of the receiving clock: one to the first synchronizer
edge, one more when that edge resolves to the old value, one through the second
flop and one into the answering register. The core needs one cycle more for a
register read. On top of the round trip, a reset needs up to three cycles of
the slower clock before it acts in the fabric domain, two through its
synchronizer and one more when the first edge resolves to the old value.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Bound
     - ns
   * - Request seen by the core, access done, acknowledge raised
     - 5 core cycles
     - 4.5
   * - Acknowledge seen by the fabric side, request dropped
     - 4 fabric cycles
     - 10.0
   * - Request low seen by the core, acknowledge dropped
     - 4 core cycles
     - 3.6
   * - Acknowledge low seen by the fabric side
     - 4 fabric cycles
     - 10.0
   * - Reset seen in the fabric domain
     - 3 fabric cycles
     - 7.5
   * - Sum
     -
     - 35.7

We round this up to 16 fabric cycles. The minimum length of each reset is
therefore 40 ns, which is also 44 core cycles. Both resets at once need no
more.

Neighbours
~~~~~~~~~~

A core reset refills the free ring with all 8,192 IDs and drops any descriptor
beat or record in flight, and a segment can be cut between its two beats. The
neighbours on the segment, SYN-ACK and context ports (the receive parser, the
SYN-ACK receiver and the RDMA engine) must therefore be reset with the core
domain. The first-beat marker on ``seg_tuser[17]`` and the format byte of each
descriptor beat let both sides drop a cut-off fragment even when the resets do
not line up exactly. *Trento-CSE integration notes* give each neighbour's
duties.

Floorplan
---------

Main sizes
~~~~~~~~~~

The outline is a rectangle 1.3 times as wide as it is high, at a utilization of
53%, counting standard cells, taps and macros over the core area. The macro
area follows from the macros' LEFs. The cell area was our estimate for about
50,000 instances after scan, made before synthesis. The first full synthesis
replaced it, and the outline has been fixed in the flow's settings since then,
so that the bump map and the top level's view of the block stay put.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Derivation
   * - Macro area
     - 15,504 um2
     - 4 x 16.72 x 84.0 + 2 x 20.33 x 166.6 + 2 x 33.25 x 46.8
   * - Standard cells after scan
     - about 9,000 um2 (estimate), 8,564 um2 at floorplan
     - Estimate, then the synthesized netlist with scan flops
   * - Core area
     - about 46,200 um2, now 45,792 um2
     - (15,504 + 9,000) / 0.53
   * - Die and core
     - 245.106 x 188.730 um, core 244.026 x 187.650 um
     - 1.3 to 1, with a 0.54 um margin on each side
   * - Utilization at floorplan
     - 53.0%
     - (8,564 + 210 of taps + 15,504) / 45,792
   * - Row area left for cells, taps and buffers
     - 26,564 um2
     - Core less macros (30,288 um2) less their 2 um halos (3,724 um2), so
       cells and taps fill 33.0% of the rows at floorplan

The vertical sizes follow from the tallest macros. The free ring is 166.6 um
tall against a core of 187.65 um, so with the 12 um north strip above it, it
ends 9.06 um above the core's south edge. The half-open ways are 84 um tall
and stand under the same strip, which leaves 91.65 um below them (y = 0.54 to
92.21 um). The parser and the SYN-ACK side of the hand-off builder, with the
dispatcher beside the parser's last stage and the pass-through's second
stage, take about 3,200 um2 of cells in the release build's placement (run record *South edge opened: the half-open
ways in the north band*). Over the 176 um of edge east of the free ring, at
the global placement's target density of 0.62, that is a band about 30 um
high. The flow
keeps at least 54 um (200 rows) free of macros over every south pin, and the
floorplan check holds it there.

Macro placement
~~~~~~~~~~~~~~~

No macro is rotated by 90 degrees. A FinFET SRAM cannot be manufactured
rotated, because its fins and gates must run the same way as the rest of the
die, so the orientations are R0, MX, MY and R180 only. Every fakeram has all
its signal pins on M4 along its west edge in R0, so MY turns them east.

.. list-table::
   :header-rows: 1
   :widths: 18 14 36 32

   * - Macros
     - Orientation
     - Place (um)
     - Pins
   * - Free ring
     - MY (west), R0 (east)
     - x = 15.54 to 35.87 and 45.87 to 66.20, y = 9.60 to 176.20, under the
       north strip
     - 92 a macro over 166.6 um, facing a 10 um channel that holds the
       allocator
   * - Half-open ways
     - MY and R0 pairs
     - x = 87.32 to 188.20, y = 92.21 to 176.21, under the north strip and
       centred between the free ring and the queue
     - 267 a way over 84 um, each pair's 534 facing a 15 um channel
   * - Context queue
     - R0
     - x = 211.32 to 244.57, y = 78.29 to 176.21, one above the other with a
       4.32 um gap, against the east edge
     - 521 a macro over 46.8 um, facing west

Every macro has a 2 um halo without rows. A way channel is 15 um between the
pin edges, so 11 um of rows stand between the halos for the compare and
select logic and the hold buffers on the way inputs. The two pairs stand back
to back 4 um apart, which the halos fill, so no short row is left there. The
gap between the free ring and the first way is 21.1 um between two edges
without pins, and the gap between the last way and the queue is 23.1 um,
where the queue's pins face the context record logic. The ring channel is
10 um, which leaves rows 6 um long, enough for a tap at each end and the
allocator's few registers. Row pieces shorter than 3 um would get a hard
blockage, and this floorplan leaves none.

Bands
~~~~~

East of the free-ring column the block is laid out in three bands that follow
the data flow, which runs from the south edge to the north edge.

- The south band holds no macro. The parser lies under the segment pins, with
  its edge register along the edge, and the SYN-ACK side of the hand-off
  builder under its own pins in the east.
- The middle band holds the dispatcher next to the parser's last stage, the
  engine array, and the result stage east of the array. The key registers sit
  at the array's north-west corner, towards the register file.
- The north band holds the four half-open ways and their compare logic in the
  channels, the register file between the free ring and the ways, and the
  context record logic between the ways and the queue. A 12 um strip along the
  north edge, above all the macros, holds the context output registers, the
  AHB slave and the ID return register.

A SYN-ACK descriptor waits for the table's insert result, so the table's
slot registers sit between the result stage and the ways, and the descriptor
goes back down to the south edge through its output register. The
context-init record goes on north from the table into the queue and out
through the strip.

The pass-through's west pins spread over the edge beside the free ring and
its east pins over the edge below the queue. Its 576 wires run east on M4
and M6, over the free ring and the ways on M6 alone, since the macros block
M1 to M4, and the 321 bits that enter above the queue's bottom edge fall 28 to
100 um on vertical M3, M5 or M7 to reach the east pins (about 28,800 um of
vertical wire). No region holds either register stage, so the placer may put
a stage anywhere along a monotone path between its pins at no cost in wire.
Before placement, the pass-through, key and message buses are routed
globally on the floorplan alone, to see that the crossing fits beside the
power grid.

Pins and layers
~~~~~~~~~~~~~~~

Each group of pins is spread evenly, in bus order, over its stretch of the
edge, on tracks that the power straps of its layer leave free. A pin takes two
free tracks, and the M5 straps leave about 19 free tracks a micron, so the
segment bus needs 63 um of edge and the SYN-ACK bus 31 um. The two share the
176 um of the south edge east of the free ring in proportion to their pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12

   * - Edge
     - Ports and stretch (um)
     - Layers
     - Pins
   * - South
     - ``seg_*`` from 68.2 to 186.8, ``synack_*`` from 186.8 to 244.6
     - M5
     - 888
   * - North
     - ``idret_*`` over the ring channel (35.9 to 45.9), ``fab_*`` and
       ``ahb_*`` to 102.6, ``core_*`` and ``scan_*`` to 122.6, ``ctx_*`` to
       244.6
     - M5
     - 634
   * - West
     - ``pt_in_*`` from 0.5 to 176.2
     - M4, M6
     - 576
   * - East
     - ``pt_out_*`` from 0.5 to 76.3, below the queue macros
     - M4, M6
     - 576

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid and bumps
--------------------

Supply enters from the package's bump array at a 50 um pitch. The lattice is
aligned to the block's lower-left corner, so the bumps stand at x = 50i and
y = 50j (in um, from that corner). VDD bumps are those with i + j even, VSS
bumps those with i + j odd, which makes a checkerboard with VDD at the corner.
We write this bump map as a file, as the top level will place it, and the
sign-off feed points are points on the M9 straps under each bump's pad. On the
estimated outline the lattice ends at x = 200 and y = 150, which gives 20 bumps,
10 of each rail.

The grid has these layers.

- M1 and M2 carry the standard-cell rails.
- M5 to M7 carry straps. Every macro stands in R0, MY, MX or R180, so its M4
  supply bars run east to west and M5 straps join them from above. The M6 strap
  pitch leaves at least 70% of the M6 tracks for the pass-through crossing.
- M8 and M9 form a wide mesh with a strap of each rail along every bump row and
  column. The mesh is carried on across the strips by the north and east edges
  that have no bump beyond them, since the north-east corner lies about 100 um
  from the nearest bump of one rail.

The IR-drop limit is the specification's: 3% of the supply per rail at 1.25
times the peak workload's power. Static drop scales with current, so this is
2.4% at the peak workload's own power. The peak workload is a full-rate SYN
flood, half of it IPv6, with every ACK validated and the pass-through bus
toggling at 50%, and its activity comes from the testbench's sustained run.

The SRAM power is the specification's estimate at full access rate: 3 mW per
256x128 or 64x256 macro and 2 mW per 2048x39 macro, 22 mW in all. The kit's
fakeram views carry placeholder clock-pin energies of about 3 mW a macro, so
the flow and sign-off read run-time copies of those views with their power
tables removed and their timing unchanged, and the estimates stand alone. The
peak power is estimated at 60 to 80 mW, or 1.3 to 1.7 W/mm2 on the estimated
core. These figures are estimates until the power run on the final netlist,
and the SRAM part stays one.

We do not split the 2.4% between layers on paper. The grid is analysed alone
at the floorplan, with the real feed points and the estimated power spread over
the cell area, and the split follows from that run.

Clock tree and threshold voltages
---------------------------------

One ``core_clk`` tree feeds 12,650 flops and the eight macros, and a small
``fab_clk`` tree feeds the AHB slave and its side of the crossing. We aim
for an insertion delay near 300 ps at the slow corner and at most 350 ps.
Every port register must lie within 5% of the period (45.45 ps) of the mean
arrival at the clock's registers at every corner, and we aim at 35 ps.
Clock-pin slew is at most 60 ps at TT at every pin of the tree.

The ``core_clk`` tree has the same nine cells on every path from the port
to a register, and it is built by the flow's own scripts rather than by the
tree builder:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Cells and placement
   * - Root
     - A BUFx16f beside the ``core_clk`` pin on the north edge, so the port
       drives only a few microns of wire
   * - Trunk
     - One BUFx16f halfway from the root to the top buffer
   * - Top
     - One BUFx16f at the centroid of the level below, with a BUFx16f
       repeater halfway to each of its loads
   * - Levels 3 to 1
     - The loads of each level are clustered, at most six to a buffer and
       within a half perimeter of 200, 100 and 50 um from level 3 down, and a
       buffer (BUFx16f, at level 1 BUFx12) sits at each cluster's centroid.
       Level 3's buffers have a BUFx16f repeater halfway to each load.
   * - Leaf
     - A clock gate or a leaf buffer for at most 24 registers within 40 um,
       at their centroid. Each RTL clock gate is cloned into as many gates
       as its registers need, all on the gate's own enable and test enable.
       Registers that are not gated get a BUFx4 leaf buffer. An ICGx2
       serves under 10 registers and a BUFx2 under 12, so that small
       clusters are not clocked well ahead of full ones. An ICGx2 with 10
       or 11 registers put up to 61.6 ps of slew on its clock pins at TT
       (run record *Sign-off of the fanout trial, and the clock gates' size
       rule*).

A level gets repeaters when its farthest load lies more than 80 um from
its driver, and then every net of the level gets them, so the cell count
stays the same on every path. Without them the trunk (150 um) and the top
net (loads up to 111 um away) put 64 to 69 ps of slew at TT on their loads
in the routed block of *Release run of the rebuilt block*, where wire
resistance rather than drive set the edge.

The nets above the leaves run on M6 and M7, over the SRAMs, which block M1
to M4 only. The nets that drive registers stay on the signal layers. The
flow estimates clock wires with M6's resistance and capacitance, and with
this structure the placement estimate holds on global routes: in the
release run of *Sign-off of the fanout trial, and the clock gates' size
rule* core_clk reached its registers at 235.4 to 355.0 ps at the tree stage
and at 237.1 to 357.3 ps on global routes (SS, earliest and latest, with
the OCV derates), and at a mean of 295.3 ps on sign-off's extraction of the
routed block, with 51.0 ps of clock-pin slew at TT at worst. The release
run of 5ce5dc9 (run record *The ECO route in a new session after DRT-1231,
and the release run of 5ce5dc9*) built the same tree, with the same figures
on sign-off's extraction of its final database. Each SRAM's clock pin
gets a BUFx16f beside it, fed from the input net of the nearest leaf
buffer, so a macro is clocked like the registers around it. The fabric
clock's hundred registers are left to the tree builder.

Flops and clock buffers are LVT. SLVT cells are at most 25% of the instances,
a leakage budget shared with the port's other blocks, and LVT is unrestricted.

Timing budget
-------------

A register-to-register path at the slow corner has 909 ps less 27 ps of setup
uncertainty, 882 ps. With the 5% OCV derate on the data path that leaves
840 ps of nominal delay, and the derate on the clock branches below their
common point takes about 15 ps more. We plan with about 820 ps for clock to
output, logic, wires and setup.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Path
     - Estimate
     - Margin
     - Note
   * - Engine half-round: state, 64-bit add, xor, state
     - 420 ps
     - 400 ps
     - The loop cannot be pipelined
   * - Way read: SRAM, fingerprint compare, way select, flop
     - 560 ps
     - 260 ps
     - 240 ps of it is the derated SRAM
   * - Option walk, one parser stage
     - 600 ps
     - 220 ps
     - Planned as three stages over 40 option bytes, built as four
   * - Pass-through crossing, stage 1 to stage 2
     - 473 ps
     - 347 ps
     - Up to 331 um with repeaters (231 um east and 99.9 um south for the
       top bit), at the rate of 350 ps for 245 um
   * - Key registers to engine load
     - 300 ps
     - 520 ps
     - 128-bit fan-out to every engine

These are estimates made before synthesis. Placement with scan flops, clock
gates, OCV and uncertainty in gives the first real figures.

An engine's selects for the next half round (which half it is, and which
message word goes into ``v0`` and ``v3``) are decoded from its step counter a
cycle ahead and registered. Each lane's half-round select has a flop for every
16 bits and each word select one for every 32, so that no flop drives more
than 32 select pins, and the copies are clocked by the engine's state gate like
the lanes they steer. That costs 39 flops an engine. While the selects were
decoded in the cycle of their use, the release build's sign-off found its
worst setup path there, 33.6 ps short at SS. It ran from the step counter,
whose ungated clock arrived 59 ps after the state's, through a 32-load and a
12-load net into ``v3`` (run record *Detailed route, finish and sign-off of the
cloned tree*).

Every data port is registered at the block edge, and every ready comes from a
flop through a skid buffer. The port budgets are external delays counted from
the mean clock arrival at the registers, so the time left inside is the period
less the budget and the uncertainty, before OCV. That is 522 ps for the
segment port, 472 ps for the SYN-ACK port, 432 ps for the context and ID return
ports, 382 ps for the pass-through, and 1,425 ps of the 2.5 ns fabric period
for AHB-Lite. The budgets themselves are listed in *Trento-CSE integration
notes*, section "Port timing".

Sizing
------

``NUM_ENGINES`` was planned at 6 and may be 4 to 8. It is set after the first
synthesis to the count that comes nearest 50,000 standard-cell instances.
The first flat synthesis of the whole RTL at SS, LVT, gave 53,768 logic cells
(buffers and ties aside) at four engines, 57,810 at five and 61,904 at six,
about 4,100 an engine, so ``NUM_ENGINES`` is 4. The block then takes one IPv4
segment every 5.5 cycles and one IPv6 segment every 8.5 (3.67 and 5.67 scaled
to six engines), and the back end is never the limit. The
cell ceiling is the specification's 100,000, twice the estimate, because
synthesis settings alone move the count by half. The rate limit scales with
the engine count as described under "Rate", so a count below six is allowed by
the limit but gives a slower block, and eight makes the back end the limit.
