=====================
Annobon-CDE interface
=====================

``cde_top`` has three streams: a 128-bit ingress stream of updates and configuration beats from
the book engine, a 256-bit egress stream of packets to the packet framer, and a 64-bit time of day
on its own clock. Every core-domain port is sampled or driven by a register on the rising edge of
``core_clk``. Byte *k* of a beat is bits [8\ *k* + 7 : 8\ *k*], and every multi-byte field is
little-endian.

In the tables, *N* is the parameter ``N_SLICES`` of ``cde_top``. It may be 6 to 8, and the block
is built with 6, which gives 768 instruments and 27 scan chains.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 943 ps in ``func``, 10 ns in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ts_clk``
     - in
     - 1
     - 3.2 ns, asynchronous to ``core_clk``, 10 ns in ``shift``
   * - ``ts_rst_n``
     - in
     - 1
     - time-of-day reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - 1 while the scan chains shift, and the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 holds both internal resets inactive
   * - ``scan_in``
     - in
     - 4\ *N* + 3
     - chain inputs: bits 4\ *s* to 4\ *s* + 3 for slice *s*, 4\ *N* and 4\ *N* + 1 for the top's
       ``core_clk`` chains, 4\ *N* + 2 for its ``ts_clk`` chain
   * - ``scan_out``
     - out
     - 4\ *N* + 3
     - chain outputs, numbered as ``scan_in``, tied to 0 in the RTL and stitched on the placed database
   * - ``in_data``
     - in
     - 128
     - ingress beat
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a beat
   * - ``in_ready``
     - out
     - 1
     - registered, low during a core reset and the SRAM clear that follows (see Resets), high in
       every other cycle
   * - ``eg_data``
     - out
     - 256
     - egress beat, registered
   * - ``eg_bytes``
     - out
     - 6
     - valid bytes in the beat, from byte 0 (1 to 32)
   * - ``eg_channel``
     - out
     - 2
     - channel of the packet
   * - ``eg_sop``
     - out
     - 1
     - first beat of a packet
   * - ``eg_eop``
     - out
     - 1
     - last beat of a packet
   * - ``eg_valid``
     - out
     - 1
     - registered, never depends on ``eg_ready`` in the same cycle
   * - ``eg_ready``
     - in
     - 1
     - the framer takes the beat
   * - ``tod``
     - in
     - 64
     - time of day, sampled on every rising edge of ``ts_clk``

``eg_bytes``, ``eg_channel``, ``eg_sop`` and ``eg_eop`` are registered with ``eg_data`` and have
meaning only while ``eg_valid`` is high.


Ingress
=======

A beat is accepted on a rising edge of ``core_clk`` at which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is low only during a core reset and the SRAM clear after it, so the book
engine can send a beat in every cycle and the block never pushes back.

The top two bits give the kind of the beat:

======== =================== ==============================================================
Kind     Name                Action
======== =================== ==============================================================
0        update              merged into the instrument's current-book record
1        configuration write writes a register of the top or a slice
2        status read         answered by a status packet on the channel in bits [113:112]
3        reserved            ignored and counted in the dropped-update counter
======== =================== ==============================================================

=========== ======================================= ========================================
Bits        Update (kind 0)                         Configuration write, status read
=========== ======================================= ========================================
[127:126]   kind                                    kind
[125:114]   zero                                    zero
[113:112]   zero                                    status read: reply channel
[111:96]    instrument number                       register address
[95:93]     zero                                    zero
[92]        side (0 bid, 1 ask)                     zero
[91:88]     present mask                            zero
[87:80]     flags                                   zero
[79:64]     order count                             zero
[63:32]     quantity                                zero
[31:0]      price                                   write data (reads: zero)
=========== ======================================= ========================================

The block ignores the bits marked zero and does not check them, but senders must keep them zero.

An update carries the fields of one side. Bit 88 of the present mask stands for the price, 89 for
the quantity, 90 for the order count and 91 for the flags. A field whose bit is 0 keeps its value
in the record. An update with a present mask of 0 still marks the instrument dirty, although it
then publishes nothing unless a restart is pending.

Instrument *i* is handled by slice *i* mod *N* at local index *i* div *N*. With six slices,
instrument 43 lives in slice 1 at local index 7. An update with *i* of 128\ *N* or more (768 or
more with six slices) is dropped and counted in the dropped-update counter.


Top registers
=============

Registers have 16-bit addresses and 32-bit data. A configuration write of a read-only or unmapped
address is ignored, and a status read of an unmapped address returns 0.

=================== ====== ===================================================================
Address             Access Content
=================== ====== ===================================================================
0x0000 + *i*        W/R    channel of instrument *i* in data[1:0], for *i* < 128\ *N*, held in
                           slice *i* mod *N*, read back zero-extended, reset 0
0x0400 + *c*        W/R    conflation interval of channel *c* (0 to 3) in ``core_clk`` cycles,
                           data[15:0], read back zero-extended, 0 scans continuously, reset 0
0x0410              R      dropped-update counter: out-of-range instruments and kind 3 beats,
                           32 bits, saturating
0x0411              R      dropped status reads (reply queue full), 32 bits, saturating
0x0412              R      *N*
0x0800 + 16\ *s*    R      slice *s*: updates accepted (32 bits, wrapping)
0x0801 + 16\ *s*    R      slice *s*: messages published, empty messages not counted (32 bits,
                           wrapping)
0x0802 + 16\ *s*    R      slice *s*: packets closed (32 bits, wrapping)
=================== ====== ===================================================================

Channel-map addresses at or above 128\ *N*, offsets 3 to 15 of a slice's counter block and slice
numbers *s* of *N* or more are unmapped. Offsets 3 to 15 are passed to the slice as ``cfg_addr``
0x83 to 0x8F, which read 0. Every counter is cleared by a core reset.

A channel-map write accepted at edge *w* reaches the slice at edge *w* + 1 and takes effect at
edge *w* + 2.

A nonzero interval *n* makes the channel's scan tick every *n* cycles, and the new interval's
first tick comes *n* cycles after the write. For an interval written by a beat accepted at edge
*w*, the dirty bits of the channel's instruments are latched for picking at edges
*w* + 3 + *kn* for *k* = 1, 2, and so on. Latches up to and including edge *w* + 3 follow the old
interval. An update merged on a latch edge joins that scan. An instrument on that channel is then
published at most once per tick (see *Annobon-CDE specification*, Conflation tracker). An interval
of 0 or 1 scans in every cycle.

A read of an interval register takes its value in the cycle in which the read holds the ingress
register, and a read of a dropped counter samples it two edges later, when the increments of
earlier beats have landed and those of later beats have not. A read of a top register therefore
returns the value left by every beat accepted before it and by none accepted after it. The
updates-accepted counter and the two dropped counters are
exact in ingress order: a read returns the count of the beats accepted before it. The
messages-published and packets-closed counters are read when the read reaches the slice, two cycles after it is accepted, so they are
exact only once the traffic that they count has settled.


Egress
======

Handshake
---------

A beat leaves on a rising edge of ``core_clk`` at which ``eg_valid`` and ``eg_ready`` are both
high. Once ``eg_valid`` is high, the beat and its sideband stay unchanged until they are taken.
``eg_ready`` may be low for any number of cycles. The slices then conflate, and nothing is lost
except status replies beyond the reply queue.

Packets never interleave: every beat from ``eg_sop`` to ``eg_eop`` belongs to one packet. While
``eg_ready`` is high and complete packets are waiting, one beat leaves in every cycle, within
packets and between them. The framer must still accept a cycle with ``eg_valid`` low anywhere,
including inside a packet.

Latency
-------

Latency is counted from the cycle in which an update is accepted (``in_valid`` and ``in_ready``
high) to the first cycle in which a beat that carries it is valid on ``eg_data``, and each register
stage counts one cycle. With no other traffic and a conflation interval of 0, the latency is
16 cycles, whether or not the slice's tracker first moves to the update's channel. For example,
an update accepted in cycle 147 is first valid on ``eg_data`` in cycle 163. The limit is 16 cycles. The stages are listed in *Annobon-CDE specification*, Update pipeline and latency.

A conflation interval other than 0 holds an update until the next tick of its channel. This delay
is intended and is not counted as latency.

Egress order
------------

The FIFO in front of the egress ports holds 8 beats, the ``eg_*`` head register and 7 behind it.
Between packets a waiting status reply goes first, and otherwise the slices with a closed packet
are served round robin, starting from slice 0 after a reset. A packet that closes while no other
packet is waiting is granted at once when the arbiter is between packets, no reply waits and the
FIFO has room for another beat besides those on their way to it. Otherwise it is queued and served
round robin. When several slices close packets in a cycle in which one can be granted at once, the
lowest slice is granted first and the others follow round robin. ``eg_sop`` and ``eg_eop`` come
from the top's own record of each packet, and ``eg_bytes`` from the slice.

Packets
-------

A packet is a 16-byte header followed by messages packed back to back, at most 128 bytes (4 beats)
in all. A message may cross a beat boundary but never a packet boundary. Every beat of a packet is
full (``eg_bytes`` = 32) except the last, which carries *L* - 32(*b* - 1) bytes for a packet of
*L* bytes and *b* beats. Bytes past the end of the last message, and so every byte at and above
``eg_bytes``, are zero.

===== ================================================ ============================
Bytes Field                                            Filled by
===== ================================================ ============================
0-3   sequence number of the channel                   top
4-11  time of day                                      top
12    slice number, 0 to *N* - 1                       top, from the grant
13    packet type: 0 data                              top
14    message count                                    slice
15    packet length *L* in bytes, header included      slice
===== ================================================ ============================

The sequence number counts every packet on the channel, data and status. It is 0 for the first
packet on each channel after a core reset and wraps at 2\ :sup:`32`. The time of day is the
core copy of ``tod`` one cycle before the first beat enters the egress FIFO. It trails the pin by
at most 23 ns and is always a value that was sampled from the pin, or 0 before the first transfer
after a core reset.

A slice closes its open packet when:

- it has placed a message for which no other instrument of the channel was waiting,
- it finds nothing more to publish on the channel, or moves to another channel, or
- the next message would take the packet past 128 bytes, and that message then opens a new packet
  on the same channel, or
- a message for another channel arrives, which the tracker prevents by closing first.

A packet of exactly 128 bytes stays open until the next message or the end of the channel's work.

A data packet therefore holds at least one message, so *L* is 18 to 128 and the message count 1
to 56. Packets of one slice leave in the order they closed. Packets of different slices on one
channel leave in the order the arbiter takes them, which is free.

Messages
--------

A message is at most 30 bytes:

======= ============================ =================================================
Byte    Field                        Content
======= ============================ =================================================
0       index byte                   bit 7 restart, bits 6:0 local index
1       field mask                   one bit for each field that follows
2...    fields                       each field whose mask bit is set, in bit order
======= ============================ =================================================

=== =============== ====== ======================================= ============
Bit Field           Width  Encoding                                Bytes
=== =============== ====== ======================================= ============
0   bid price       32     delta, zig-zag, stop-bit                1 to 5
1   bid quantity    32     delta, zig-zag, stop-bit                1 to 5
2   bid order count 16     delta, zig-zag, stop-bit                1 to 3
3   bid flags       8      new value, raw                          1
4   ask price       32     delta, zig-zag, stop-bit                1 to 5
5   ask quantity    32     delta, zig-zag, stop-bit                1 to 5
6   ask order count 16     delta, zig-zag, stop-bit                1 to 3
7   ask flags       8      new value, raw                          1
=== =============== ====== ======================================= ============

A mask bit is set when the field differs from the base. The base is the instrument's
last-published record, or all zeros when the restart bit is set. A delta is the new value less
the base, modulo 2\ :sup:`W` for a field of *W* bits, read as a signed *W*-bit number *d*. Its
zig-zag form is *z* = (*d* << 1) XOR (*d* >>> (*W* - 1)) on *W* bits, where >>> shifts in the
sign. Stop-bit form writes *z* in the fewest seven-bit groups that hold it, least significant
group first, and sets bit 7 on the last byte only, so a zero is the single byte 0x80. The largest
message is therefore 2 + 4 x 5 + 2 x 3 + 2 = 30 bytes.

A receiver finds the instrument as local index x *N* + slice number, adds each delta to its copy
modulo 2\ :sup:`W`, and replaces the flags. When the restart bit is set, it first zeroes its copy
of the instrument. A message without restart always has at least one mask bit set, and a restart
message may have none.

As an example, take instrument 43 (slice 1, local index 7 with six slices), whose
last-published record and current record differ in four fields:

================= ========= ========= ======= ========= ============
Field             Base      Current   Delta   Zig-zag   Bytes
================= ========= ========= ======= ========= ============
bid price         1000      1300      +300    600       0x58 0x84
bid quantity      50        50
bid order count   3         3
bid flags         0x01      0x01
ask price         1002      1002
ask quantity      40        25        -15     29        0x9D
ask order count   2         1         -1      1         0x81
ask flags         0x01      0x03                        0x03
================= ========= ========= ======= ========= ============

600 is 4 x 128 + 88, so its low group 88 (0x58) goes first with bit 7 clear, and the last group
4 follows with bit 7 set (0x84). The mask has bits 0, 5, 6 and 7 set, which is 0xE1. The message
is seven bytes::

    07 E1 58 84 9D 81 03

If instrument 43 had just moved to another channel, its message would be computed against zero,
set every mask bit and take 12 bytes::

    87 FF 28 94 E4 86 01 54 8F B2 82 03

Here the bid price 1300 gives zig-zag 2600 (0x28 0x94), the quantities 50 and 25 give 0xE4 and
0xB2, the counts 3 and 1 give 0x86 and 0x82, the ask price 1002 gives 0x54 0x8F, and the two flag
bytes follow their counts.

Alone in a data packet on channel 2, the first message gives a 23-byte packet in one beat:
``eg_sop`` = ``eg_eop`` = 1, ``eg_bytes`` = 23, ``eg_channel`` = 2, byte 12 = 1, byte 14 = 1 and
byte 15 = 23, followed by the seven message bytes at bytes 16 to 22. A packet of 100 bytes would
go out in four beats of 32, 32, 32 and 4 bytes.

Status packet
-------------

A status read is answered by one beat on the channel in bits [113:112] of the read, with
``eg_sop`` = ``eg_eop`` = 1 and ``eg_bytes`` = 24. It takes a sequence number of that channel like
any packet.

===== ======================================================
Bytes Content
===== ======================================================
0-3   sequence number of the channel
4-11  time of day
12    0xFF
13    1 (status)
14    0
15    24
16-17 register address
18-19 0
20-23 register value
===== ======================================================

Replies leave in the order the reads were accepted, each one between two packets. Up to four
reads can wait for their replies, counting reads still on their way to a slice. A read waits until
its reply leaves the reply queue, one edge before the reply enters the egress FIFO. A read that
finds four waiting after its acceptance edge is dropped, gets no reply, reads nothing in the slice
and increments the counter at 0x0411. ``in_ready`` stays high.


Records
=======

Each slice keeps two books of 128 records, the current book and the last-published book. A record
is three 64-bit SRAM words, with row = local index:

====== ========= ==================================================
Word   Bits      Field
====== ========= ==================================================
0      [31:0]    bid price
0      [63:32]   ask price
1      [31:0]    bid quantity
1      [63:32]   ask quantity
2      [15:0]    bid order count
2      [23:16]   bid flags
2      [31:24]   zero
2      [47:32]   ask order count
2      [55:48]   ask flags
2      [63:56]   zero
====== ========= ==================================================

Both books are all zero after a core reset.


Slice ports
===========

Every slice port except the clock and the test controls is registered at the slice boundary,
and that includes ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset distribution
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains, ``scan_out`` tied to 0 in the RTL
   * - ``upd_valid``
     - in
     - 1
     - an update for this slice, at most one per cycle
   * - ``upd_index``
     - in
     - 7
     - local index
   * - ``upd_side``
     - in
     - 1
     - 0 bid, 1 ask
   * - ``upd_present``
     - in
     - 4
     - bit 0 price, 1 quantity, 2 order count, 3 flags
   * - ``upd_price``, ``upd_quantity``
     - in
     - 32 each
     - field values
   * - ``upd_count``
     - in
     - 16
     - order count
   * - ``upd_flags``
     - in
     - 8
     - flags
   * - ``cfg_valid``
     - in
     - 1
     - a register access for this slice
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - slice register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``ctick``
     - in
     - 4
     - one bit per channel, a 1 in a cycle starts a scan of that channel
   * - ``st_valid``
     - out
     - 1
     - read reply
   * - ``st_data``
     - out
     - 32
     - read data
   * - ``st_ready``
     - out
     - 1
     - 0 during ``rst_n``, for one more cycle behind the boundary register, and during the
       128-cycle SRAM clear that follows, then 1
   * - ``out_close``
     - out
     - 1
     - one-cycle pulse: a packet has closed and all its beats are in the output buffer
   * - ``out_close_beats``
     - out
     - 3
     - that packet's length in beats, 1 to 4
   * - ``out_close_channel``
     - out
     - 2
     - that packet's channel
   * - ``out_pop``
     - in
     - 1
     - pop the next beat in packet order
   * - ``out_data``
     - out
     - 256
     - beat data, zero outside the beat cycle
   * - ``out_bytes``
     - out
     - 6
     - valid bytes of the beat, 0 outside the beat cycle

The top never drives ``upd_valid`` and ``cfg_valid`` in the same cycle, and it drives neither
before ``st_ready`` is high.

Slice timing
------------

An update or configuration access sampled at edge *t* is handled by the slice's pipeline from
there on. A configuration write sampled at edge *t* takes effect at edge *t* + 1, so a read
sampled at *t* + 1 or later sees it. An update sampled at edge *t* is counted at edge *t* + 1, so
a read of the updates-accepted counter sampled at *t* + 1 or later counts it and one sampled at *t*
does not. A read sampled at edge *t* is answered with ``st_valid`` high in the cycle after edge
*t* + 2, for exactly one cycle.

``out_close`` is high for one cycle per closed packet and may be high in consecutive cycles. A
message that does not fit its packet and also ends the channel's work closes two packets on one
edge. The second pulse then comes one cycle later, and any later closes are delayed by one cycle
each until a cycle without a close. The
top pops only beats of packets announced this way, in the order they were announced. When
``out_pop`` is sampled high at edge *t*, the beat output register loads at edge *t* + 1, and
``out_data`` and ``out_bytes`` carry the beat in the cycle after edge
*t* + 1. They are zero in every other cycle, so the top can OR the outputs of several slices.
Pops may come in consecutive cycles or with gaps.

The packet header of a slice's first beat is zero in bytes 0 to 13. Bytes 14 and 15 hold the
running message count and length while the packet is built and are final when ``out_close``
announces it.

Slice registers
---------------

========== ====== ===========================================================
cfg_addr   Access Content
========== ====== ===========================================================
0x00-0x7F  W/R    channel of local instrument ``cfg_addr[6:0]`` in bits 1:0
0x80       R      updates accepted
0x81       R      messages published
0x82       R      packets closed
others     R      0
========== ====== ===========================================================

The top reaches these through addresses 0x0000 + *i* (``cfg_addr`` = *i* div *N*) and
0x0800 + 16\ *s* + *r* (``cfg_addr`` = 0x80 + *r*).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Back-to-back updates to one instrument, at any distance
     - Applied in acceptance order. Each update sees the record left by every earlier update.
   * - A publish read against an update in flight to the same instrument
     - The message carries the record with every update accepted at ingress up to three edges
       before the publish read. An update merged at or after the pick leaves the instrument dirty,
       so it is published again. When nothing has changed by then the second message is empty and
       is not sent.
   * - An update and a pick of the same instrument on one edge
     - The instrument stays dirty (the update wins) and is picked again after the current publish
       has written its last-published record.
   * - A re-pick of an instrument whose publish is in flight
     - Not possible. The instrument stays dirty and is picked once the previous publish has
       written its last-published record, and the new message is computed against that record.
   * - The read port, wanted by an update and a publish in one cycle
     - The update reads. The publish waits in its register until a cycle without an update that
       needs the port (see *Annobon-CDE specification*, Publishing limit of a busy slice). Its
       pick has already cleared the dirty bit, so an update to the same instrument that lands
       while it waits causes one more message, which is not sent when it is empty.
   * - A channel-map write that changes the channel of a dirty instrument
     - The instrument waits for the new channel's next tick and is published there with the
       restart bit. An earlier message of the instrument that is already picked or in an open
       packet still goes out on the old channel, and the restart message follows it.
   * - A channel-map write while a packet is open
     - The packet is not affected. It keeps its channel and closes by the usual rules.
   * - A channel-map write of the channel the instrument already has
     - No effect.
   * - An update merged on the edge on which its channel's scan latches
     - The update joins that scan.
   * - A pick on the edge on which its channel's scan latches
     - The picked instrument is left out of the new scan. If an update on the same edge sets its
       dirty bit again, it waits for the next tick.
   * - A channel-map write that changes the channel, on a scan latch edge of the old or the new
       channel
     - The write clears the scan bit and wins over the latch. The latch uses the channel as it
       was before the edge.
   * - An interval write while instruments are dirty or a packet is open
     - Dirty and scanned instruments keep their state, the channel's tick counter restarts from
       the write, and the open packet is not affected.
   * - A status read against a write to the same register
     - Program order. A read returns the value left by every write accepted before it and none
       accepted after it.
   * - A status read when four replies are waiting
     - The read is dropped and counted at 0x0411, and no reply is sent. A reply that leaves on
       the read's acceptance edge makes room for it, and one that leaves on the next edge does
       not.
   * - Status replies and data packets
     - A reply goes out between two packets, never inside one. Its position among the packets is
       free.
   * - Packets of different slices on one channel
     - Order free. Packets of one slice keep the order in which they closed, and all messages of
       one instrument come from one slice.
   * - Packets closing in several slices in a cycle in which one can be granted at once
     - The lowest slice goes first, and the others follow round robin.
   * - A core reset against traffic
     - See Resets below.

A packet's boundaries depend on the cycles in which instruments are picked. A testbench that
compares with a model should compare the messages of each instrument and the receiver's books,
and compare packet boundaries only where the traffic fixes them.


Resets
======

The minimum lengths of ``core_rst_n`` and ``ts_rst_n`` are given and derived in
*Annobon-CDE specification*, Resets. The effects seen at the ports are:

- ``in_ready`` and ``eg_valid`` go low on the fourth rising edge of ``core_clk`` after
  ``core_rst_n`` falls, or on the fifth when the synchronizer resolves late, and stay low until
  the reset and the SRAM clear are over. Every accepted beat whose message has not left by then is
  lost, including the beats accepted after the pin fell.
- A packet whose first beats have left before ``eg_valid`` falls is cut. It has no ``eg_eop``, and
  the framer must discard it.
- ``in_ready`` rises no later than 140 ``core_clk`` cycles after ``core_rst_n`` rises. The first
  beat accepted then is handled normally against an all-zero book, with channel map 0 and
  interval 0 everywhere.
- After a core reset every channel starts again at sequence number 0. A receiver that sees
  sequence number 0 after any number other than 0xFFFFFFFF must zero its book of that channel. A
  core reset right after packet 0xFFFFFFFF of a channel cannot be told from the wrap by the
  sequence numbers alone.
- A ``ts_rst_n`` alone leaves egress and ingress running. Headers keep the last transferred time
  of day until the first transfer after release, which happens within 20 ns of ``ts_rst_n``
  rising.
- With both resets together, each behaves as it does alone.
- While ``test_mode`` is 1, neither reset pin has any effect.
