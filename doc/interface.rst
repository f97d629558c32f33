Trento-CSE interface
====================

This is what the block shows at its ports and registers. The testbench and the
reference model are written from it, so every number and rule that they check
is given here once.

Conventions
-----------

Bit 0 is the least significant bit. A byte lane *k* of a stream beat is
``tdata[8k+7:8k]`` and ``tkeep[k]`` marks it valid. Multi-byte fields inside
the segment input beats are in network order, so the first byte of a field
lies in the lowest lane. The SYN-ACK descriptor and the context-init record are
bit-field formats instead, with each field's least significant bit at the
lower bit number. Reserved bits and fields are driven as zero.

A transfer on a valid/ready port takes place in a core cycle in which both
valid and ready are high at the rising edge of ``core_clk``. Once valid is
high it stays high, with its data unchanged, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - core, fab
     - Scan shift enable. Held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - core, fab
     - Scan chain inputs. Chains 0 to 6 are clocked by ``core_clk``, chain 7 by ``fab_clk``
   * - ``scan_out``
     - out
     - 8
     - core, fab
     - Scan chain outputs. 0 while ``scan_en`` is low
   * - ``seg_tdata``
     - in
     - 512
     - core
     - Segment input beat
   * - ``seg_tkeep``
     - in
     - 64
     - core
     - Byte valid
   * - ``seg_tlast``
     - in
     - 1
     - core
     - Last beat of a segment
   * - ``seg_tuser``
     - in
     - 18
     - core
     - ``[15:0]`` payload length in bytes, ``[16]`` IPv6, ``[17]`` first beat
   * - ``seg_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``seg_tready``
     - out
     - 1
     - core
     - Beat accepted
   * - ``synack_tdata``
     - out
     - 256
     - core
     - SYN-ACK descriptor beat
   * - ``synack_tkeep``
     - out
     - 32
     - core
     - All ones on every beat
   * - ``synack_tlast``
     - out
     - 1
     - core
     - Last beat of a descriptor
   * - ``synack_tvalid``
     - out
     - 1
     - core
     - Beat valid
   * - ``synack_tready``
     - in
     - 1
     - core
     - Beat accepted
   * - ``ctx_data``
     - out
     - 512
     - core
     - Context-init record
   * - ``ctx_valid``
     - out
     - 1
     - core
     - Record valid
   * - ``ctx_ready``
     - in
     - 1
     - core
     - Record accepted
   * - ``idret_id``
     - in
     - 13
     - core
     - Connection ID returned by the RDMA engine
   * - ``idret_valid``
     - in
     - 1
     - core
     - ID valid
   * - ``idret_ready``
     - out
     - 1
     - core
     - ID accepted
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 10
     - fab
     - Byte address inside the block's 1 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - This slave's transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - Read data
   * - ``pt_in_data``
     - in
     - 512
     - core
     - Receive DMA bus, data
   * - ``pt_in_side``
     - in
     - 64
     - core
     - Receive DMA bus, sideband
   * - ``pt_out_data``
     - out
     - 512
     - core
     - ``pt_in_data`` two core cycles later
   * - ``pt_out_side``
     - out
     - 64
     - core
     - ``pt_in_side`` two core cycles later

Every data input is captured in a register at the block edge, and every
output, ready included, comes from a register.

Segment input
-------------

The receive parser sends the IP addresses and the TCP header of each segment,
without the TCP payload, as one or two beats. The bytes are packed from lane 0
as follows.

.. list-table::
   :header-rows: 1

   * - Bytes (IPv4)
     - Bytes (IPv6)
     - Field
   * - 0 to 3
     - 0 to 15
     - Source (peer) address
   * - 4 to 7
     - 16 to 31
     - Destination (local) address
   * - 8 onwards
     - 32 onwards
     - TCP header, 4 times its data offset in bytes (20 to 60), options included

An IPv4 segment with a header of up to 56 bytes and an IPv6 segment with a
header of up to 32 bytes fit in one beat. Longer headers continue in a second
beat, whose lane 0 holds the next byte. ``tkeep`` is all ones on a first beat
that is followed by a second, and marks a contiguous run of lanes from lane 0
on the last beat. ``seg_tuser`` is read on the first beat. Its bit 17 must be
one on a first beat and zero on a second. The payload length in ``[15:0]`` is
the TCP payload that followed the header on the wire, which this port does
not carry.

The port is ready for a beat in every cycle at full rate. ``seg_tready`` is low
during a core reset, during the init sequence that follows it (about 2,060
cycles), and whenever the engines are busy.

Segment classes
~~~~~~~~~~~~~~~

Each segment is classed by its TCP flags. URG, PSH, ECE and CWR are ignored.

.. list-table::
   :header-rows: 1

   * - SYN
     - ACK
     - RST
     - FIN
     - Class
     - Action
   * - 1
     - 0
     - 0
     - 0
     - SYN
     - A SYN-ACK descriptor with a cookie, and a half-open entry when possible
   * - 0
     - 1
     - 0
     - 0
     - ACK
     - The cookie in the acknowledgement number is checked. A pass opens a connection
   * - other
     -
     -
     -
     - other
     - Dropped and counted (``DROP_OTHER_FLAGS``)

An ACK may carry payload (an MPA request sent when the pure ACK was lost). It is
checked in the same way, and each ACK that passes opens its own connection
with its own ID and record.

Malformed segments
~~~~~~~~~~~~~~~~~~

A segment is malformed, dropped and counted (``DROP_MALFORMED``) when any of
these holds:

- the data offset is below 5;
- the byte count (the sum of ``tkeep`` over its beats) differs from the address
  bytes (8 or 32) plus 4 times the data offset;
- ``tkeep`` is not a contiguous run from lane 0, or is not all ones on a first
  beat that has a second;
- ``tlast`` is low on the second beat (every further beat up to ``tlast`` is
  then discarded with it);
- a header of 64 bytes or fewer, addresses included, comes in two beats;
- an option other than End of Option List (kind 0) and No-Operation (kind 1) has
  a length byte below 2, or runs past the end of the header;
- an MSS (kind 2), window scale (kind 3), SACK-permitted (kind 4) or
  timestamp (kind 8) option has a length other than 4, 3, 2 or 10.

Other option kinds are skipped by their length. The walk stops at End of Option
List. A beat that arrives while the parser expects a first beat, and whose
``seg_tuser[17]`` is zero, is discarded together with the beats that follow it
up to ``tlast``, and counted once (``DROP_STRAY_BEAT``). This drops the tail of
a segment whose first beat was taken before a core reset.

Options taken from a SYN
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Option
     - When absent
     - Use
   * - MSS
     - 536
     - Picks the cookie's MSS index
   * - Window scale
     - 15
     - A shift above 14 is clamped to 14 (RFC 7323, section 2.3). 15 means absent
   * - SACK-permitted
     - 0
     - Accepted only when the SYN's entry is stored in the half-open table
   * - Timestamps
     - 0
     - Accepted only when stored. TSval is echoed in the descriptor

When one option kind appears twice, the last one counts.

Cookie
------

The cookie is the sequence number of the SYN-ACK, and the ACK returns it plus
one in its acknowledgement number.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Time field, the low 4 bits of the tick count when the SYN was hashed
   * - 27:25
     - MSS index into the 8-entry MSS table
   * - 24:21
     - Peer window scale, 0 to 14, or 15 for absent
   * - 20:0
     - MAC, bits 20:0 of the SipHash-2-4 result

The MSS index is the largest *i* whose ``MSS_TABLE[i]`` is at most the peer's
MSS, or 0 when every entry is larger. Software keeps the table in ascending
order.

SipHash-2-4 runs over a message of 21 bytes for IPv4 and 45 for IPv6, bytes in
this order: source address, destination address, source port, destination
port (each in network order), the peer's initial sequence number (the SYN's
sequence number, or the ACK's minus one) in network order, the 32-bit tick
count in network order, and one byte holding ``{mss_index, wscale}`` in its
low 7 bits. The key is the 128-bit key with ``KEY[0]`` as the first 4 bytes in
little-endian order, as SipHash reads them. The 64-bit result *h* gives the
MAC (``h[20:0]``), the half-open set index (``h[28:21]``) and the fingerprint
(``h[52:29]``).

Because the whole tick count enters the MAC, a cookie is valid only in the
ticks that follow its own and never again when the 4-bit field wraps.

Checking an ACK
~~~~~~~~~~~~~~~

With ``c`` the acknowledgement number minus one and ``T`` the tick count when
the ACK is hashed:

1. ``age = (T[3:0] - c[31:28]) mod 16``. The ACK fails (``ACK_FAIL_AGE``) when
   ``age`` exceeds ``MAX_AGE``.
2. The current key is used when ``age`` is at most the ticks since it was
   installed (``STATUS.TICKS_SINCE_COMMIT``, which saturates at 15), and the
   previous key otherwise. When that key is not valid the segment is dropped
   (``DROP_NO_KEY``).
3. The message is rebuilt with the tick count ``T - age`` and the MSS index and
   window scale from ``c``. The ACK passes when ``h[20:0]`` equals ``c[20:0]``,
   and fails otherwise (``ACK_FAIL_MAC``).

Two key commits less than ``MAX_AGE`` ticks apart therefore fail the cookies of
the oldest ticks, since their key is no longer held.

A SYN is hashed with the current key. When the current key is not valid (from
reset until the first commit takes effect) every SYN and ACK is dropped
(``DROP_NO_KEY``), because a cleared key would let anyone forge cookies.

Keys and time
~~~~~~~~~~~~~

The tick count advances by one every ``64 * TICK_PERIOD`` core cycles, and stops
while ``TICK_PERIOD`` is 0. A write of 1 to ``KEY_COMMIT`` arms a commit, which
takes effect in the cycle of the next tick: the previous key and its valid bit
take the current ones, the current key takes ``KEY_STAGE``, its valid bit is
set, and the ticks since commit restart at 0 (and so read 0 in the new tick).
An engine samples the key and the tick count in one cycle, so a commit never
changes a hash in flight.

Half-open table
---------------

The table has 256 sets of 4 ways. A SYN's entry is inserted at set ``h[28:21]``
unless the port is under flood, in which case it is counted (``HO_FLOOD_SKIP``) and not stored. It takes
the lowest way that is invalid or expired. When every way holds a live entry
the SYN is not stored (``HO_SET_FULL``) and no live entry is ever evicted. An
entry expires when the tick count minus its own tick count exceeds ``MAX_AGE``.

An ACK that passes its cookie check looks up set ``h[28:21]`` for a valid
entry with fingerprint ``h[52:29]``. A hit (``HO_HIT``) supplies the MSS,
window scale, SACK-permitted and timestamp options of the SYN, and the entry is
invalidated once a connection ID has been granted. A miss opens the connection
with the cookie's options alone: the MSS from ``MSS_TABLE[index]``, the window
scale from the cookie, and no SACK or timestamps.

The table is under flood while its occupancy (valid entries) is at least
``FLOOD_HIGH``, and leaves flood when the occupancy falls to ``FLOOD_LOW`` or
below. A scrubber uses idle cycles to walk the sets and invalidate expired
entries (``HO_EXPIRED``), so the occupancy stays true. It walks all 256 sets
once after each tick, about three cycles a set on an idle table (under 800
cycles) and longer under traffic, since segments go first. With
``TICK_PERIOD`` of 13 or more (832 cycles a tick) an idle table's walk ends
before the next tick, so an entry leaves the occupancy in the walk after the
tick in which it expired. A shorter tick cuts the walk short and the rest of
the sets wait for a later walk. The walk compares with ``MAX_AGE`` as it is
when it reaches each set, so a lowered ``MAX_AGE`` retires entries in the sets
that the running walk has not yet reached, and in the others at the next
tick's walk. While ``TICK_PERIOD`` is 0 no walk starts, and a walk under way
runs to its end.

Where operations meet on one set
  Two operations on one set take effect in the order in which the result stage
  takes their hashes. That order is free, since finished hashes are taken
  round-robin. A read of a set with a write still pending waits for that
  write, so two SYNs of one set never take the same way, and an ACK always sees
  the entry of a SYN taken before it.

SYN-ACK descriptor
------------------

A SYN that passes gives one descriptor: one beat for IPv4, two for IPv6.
``synack_tkeep`` is all ones and ``synack_tlast`` marks the last beat.

.. list-table:: First beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Format: 0x01 IPv4, 0x03 IPv6
   * - 11:8
     - Peer window scale, 15 when absent
   * - 14:12
     - MSS index
   * - 15
     - Reserved
   * - 16
     - Timestamps accepted
   * - 17
     - SACK-permitted accepted
   * - 18
     - Entry stored in the half-open table
   * - 31:19
     - Reserved
   * - 63:32
     - Sequence number (the cookie)
   * - 95:64
     - Acknowledgement number, the peer's ISN plus one
   * - 127:96
     - Timestamp echo reply (the SYN's TSval), 0 when not accepted
   * - 159:128
     - IPv4: peer address. IPv6: peer address bits 31:0
   * - 191:160
     - IPv4: local address. IPv6: peer address bits 63:32
   * - 207:192
     - IPv4: peer port. IPv6: peer address bits 79:64
   * - 223:208
     - IPv4: local port. IPv6: peer address bits 95:80
   * - 255:224
     - IPv4: reserved. IPv6: peer address bits 127:96

.. list-table:: Second beat (IPv6 only)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Format: 0x00, a continuation
   * - 23:8
     - Peer port
   * - 39:24
     - Local port
   * - 167:40
     - Local address
   * - 255:168
     - Reserved

Timestamps and SACK-permitted are accepted only when the SYN offered them and
its entry was stored, because the cookie cannot carry them. Addresses are
placed with their least significant bit at the lower bit number, so the last
address byte on the wire is at the field's low byte.

Context-init record
-------------------

Each ACK that passes gives one 512-bit record on ``ctx_data``, queued in a
64-entry queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Connection ID
   * - 13
     - IPv6
   * - 14
     - Options from the half-open table (a hit)
   * - 15
     - SACK-permitted
   * - 16
     - Timestamps
   * - 20:17
     - Peer window scale, 15 when absent
   * - 31:21
     - Reserved
   * - 47:32
     - Peer MSS
   * - 63:48
     - Payload length of the ACK
   * - 95:64
     - Peer ISN (the ACK's sequence number minus one)
   * - 127:96
     - Local ISN (the cookie)
   * - 159:128
     - Timestamp recent (the ACK's TSval when it carries timestamps and bit 16 is set, else 0)
   * - 175:160
     - Peer port
   * - 191:176
     - Local port
   * - 319:192
     - Peer address (IPv4 in bits 223:192)
   * - 447:320
     - Local address (IPv4 in bits 351:320)
   * - 463:448
     - Peer window from the ACK
   * - 511:464
     - Reserved

Connection IDs
--------------

After the init sequence the free ring holds the IDs 0 to 8191, and hands them
out in that order, then in the order they come back. A valid ACK with no free
ID is dropped and counted (``DROP_NO_ID``), never stalls the pipeline, and
leaves its half-open entry in place. An ID returned on ``idret_`` while the ring
holds all 8,192 is dropped and counted (``IDRET_DROP_FULL``). The ring does
not check for duplicates. A core reset refills the ring with every ID, so the
RDMA engine's connection state must be reset with the core domain.

Registers
---------

The registers are 32 bits wide, at word addresses in a 1 KB window. Only word
accesses (``ahb_hsize`` = 2, aligned) to mapped addresses are served. Any other
access, and every access while the core domain is in reset, gets a two-cycle
ERROR response and has no effect. Writes to read-only registers are ignored
with an OKAY response. Every access takes several fabric cycles
(``ahb_hreadyout`` low) because it crosses into the core domain. Registers can
be read and written during the init sequence.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x7C5E_0001
     - Block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0 (bit 0 is set when the init sequence ends)
     - ``[0]`` init done, ``[1]`` flood, ``[2]`` current key valid, ``[3]`` previous key valid, ``[4]`` commit armed, ``[11:8]`` ticks since commit
   * - 0x008
     - ``TICK_PERIOD``
     - RW
     - 0
     - ``[31:0]`` tick period in units of 64 core cycles. 0 stops the tick count
   * - 0x00C
     - ``TICK_COUNT``
     - RO
     - 0
     - Tick count
   * - 0x010
     - ``MAX_AGE``
     - RW
     - 4
     - ``[3:0]`` largest cookie and entry age in ticks. A write stores bits 3:0, and a value above 14 as 14
   * - 0x014
     - ``FLOOD_HIGH``
     - RW
     - 768
     - ``[10:0]`` occupancy at which flood starts
   * - 0x018
     - ``FLOOD_LOW``
     - RW
     - 512
     - ``[10:0]`` occupancy at which flood ends
   * - 0x01C
     - ``OCCUPANCY``
     - RO
     - 0
     - ``[10:0]`` valid half-open entries
   * - 0x020
     - ``FREE_IDS``
     - RO
     - 0 (8192 when the init sequence ends)
     - ``[13:0]`` IDs in the free ring
   * - 0x030 to 0x03C
     - ``KEY_STAGE[0..3]``
     - RW
     - 0
     - Staging key, ``KEY_STAGE[0]`` holds key bits 31:0
   * - 0x040
     - ``KEY_COMMIT``
     - WO
     -
     - A write with bit 0 set arms a commit at the next tick. Reads 0
   * - 0x080 to 0x09C
     - ``MSS_TABLE[0..7]``
     - RW
     - see below
     - ``[15:0]`` MSS value of each index
   * - 0x100 to 0x140
     - counters
     - RO, write clears
     - 0
     - 32-bit event counts, saturating. A write clears the counter

``MSS_TABLE`` resets to 536, 1200, 1360, 1400, 1440, 1452, 1460 and 8960.

.. list-table:: Counters
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - 0x100
     - ``SEG_SYN``
     - Well-formed SYN segments, including those later dropped for want of a key
   * - 0x104
     - ``SEG_ACK``
     - Well-formed ACK segments, including those that later fail or are dropped
   * - 0x108
     - ``DROP_MALFORMED``
     - Malformed segments
   * - 0x10C
     - ``DROP_STRAY_BEAT``
     - Runs of beats without a first beat
   * - 0x110
     - ``DROP_OTHER_FLAGS``
     - Segments of the class other
   * - 0x114
     - ``DROP_NO_KEY``
     - SYNs and ACKs dropped for want of a valid key
   * - 0x118
     - ``ACK_FAIL_AGE``
     - ACKs whose cookie is too old
   * - 0x11C
     - ``ACK_FAIL_MAC``
     - ACKs whose MAC does not match
   * - 0x120
     - ``SYNACK_SENT``
     - SYN-ACK descriptors sent
   * - 0x124
     - ``HO_INSERT``
     - Half-open entries stored
   * - 0x128
     - ``HO_SET_FULL``
     - SYNs not stored because their set was full, outside flood
   * - 0x12C
     - ``HO_FLOOD_SKIP``
     - SYNs not stored because of flood
   * - 0x130
     - ``HO_HIT``
     - ACKs that found their entry
   * - 0x134
     - ``HO_EXPIRED``
     - Entries retired by the scrubber or taken over by an insert
   * - 0x138
     - ``CONN_OPEN``
     - Context-init records queued
   * - 0x13C
     - ``DROP_NO_ID``
     - Valid ACKs dropped for want of a free ID
   * - 0x140
     - ``IDRET_DROP_FULL``
     - IDs returned into a full ring

Further rules
-------------

- An ACK is checked in this order: current key valid, age, chosen key valid,
  MAC. The first rule that fails decides its counter.
- A malformed segment counts as ``DROP_MALFORMED`` whatever its flags.
- ``seg_tuser[17]`` is ignored on a second beat.
- ``HO_HIT`` counts a hit even when the ACK is then dropped for want of an ID.
- A SYN sent twice within one tick hashes the same and may be stored twice.
  The lookup takes the lowest matching way, and the other entry expires.
- Flood state is evaluated in every cycle from the occupancy and the two
  thresholds. When ``FLOOD_HIGH`` is at most ``FLOOD_LOW``, entering wins.
- ``KEY_STAGE`` is read in the tick cycle that takes the commit, not at the
  ``KEY_COMMIT`` write.
- The ticks since commit count up and saturate at 15 from reset on, before the
  first commit too.
- A write to ``TICK_PERIOD`` restarts the prescaler, so the next tick comes
  ``64 * TICK_PERIOD`` cycles after it.
- A ``KEY_COMMIT`` write that lands in a tick cycle arms a commit for the next
  tick.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two operations on one half-open set
     - In the order the result stage takes them, which is free (see the half-open table)
   * - A pop and a return of an ID in one cycle
     - Both take effect. A returned ID goes behind every ID already in the ring
   * - A return into a full ring
     - Dropped and counted. The ring counts as full when it held all 8,192 IDs at the start of the cycle, even if an ID is popped in that cycle, because such a return can only be a duplicate
   * - A key commit and a hash load in one cycle
     - The load takes the keys from before the commit
   * - A counter event and a clearing write in one cycle
     - The counter reads 0 afterwards, and the event is lost
   * - Any two segments, of one connection or of two
     - The order is free. An IPv6 hash takes longer, and finished hashes are taken round-robin
   * - A register access and a core reset
     - ERROR while the reset is seen in the fabric domain. A write that ends in ERROR may have taken effect before the reset, which then clears it

Resets
------

Each reset must be held low for at least 40 ns (16 fabric cycles, 44 core
cycles), which covers a full four-phase round trip of the register crossing.
Each is synchronized into its own domain by two flops, so its effect starts two
cycles of that clock after the pin falls and ends two cycles after it rises.

A core reset alone clears every pipeline, the half-open table (through the init
sequence), the free ring (refilled by the init sequence), the keys and their
valid bits, the tick count, the counters and every register. The pass-through
bus takes no reset and keeps flowing. ``seg_tready`` and ``idret_ready`` stay low
until the init sequence is done (``STATUS[0]``). A segment beat, descriptor beat or record in
flight is lost, so the receive parser, the SYN-ACK receiver and the RDMA engine
must be reset with the core domain. While the core reset is seen in the fabric domain, every
register access gets an ERROR response.

A fabric reset alone aborts the register access in flight and leaves the core
domain running. A write that a fabric reset cuts off leaves either the old or
the new value. The AHB master must be reset by ``fab_rst_n`` too, and hold its
data phase until the reset takes effect here, two fabric cycles after the pin
falls. After ``fab_rst_n`` rises, the master must start no transfer whose
address phase ends before the third rising edge of ``fab_clk``. That edge is
the first at which this slave samples one. ``ahb_hreadyout`` is high and no
transfer is sampled while the fabric domain is in reset.
