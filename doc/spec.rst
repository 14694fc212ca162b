=========================
Annobon-CDE specification
=========================

Annobon-CDE is the conflation and delta encoder of the market-data gateway. It accepts one
top-of-book update per cycle from the book engine, keeps the current book and the last-published
book of every instrument, and sends compact delta messages to the packet framer, grouped into
packets on four channels. When the framer holds egress back, the block conflates instead of
stalling: an instrument that changes several times while it waits is published once, with its
latest values.

The block is built in ASAP7 and runs at 1.06 GHz (``core_clk`` period 943 ps). Its ports, beat and
message formats and register maps are given in the document *Annobon-CDE interface*, which is the
reference for verification. Here we describe how the block is built and where its numbers come
from.


Levels and partitioning
=======================

The design has two levels. ``cde_slice`` owns 128 instruments and is hardened once. ``cde_top``
places it ``N_SLICES`` times and holds everything that is shared. The parameter allows 6 to 8
slices, and the block is built with 6, which gives 768 instruments (0 to 767) and 36 SRAMs.
Instruments are interleaved over the slices: instrument *i* lives in slice *i* mod ``N_SLICES``
at local index *i* div ``N_SLICES``. A feed that uses a block of neighbouring instrument numbers
is then spread over every slice instead of landing in one.

The slice holds the update pipeline, the conflation tracker, the publish path, the encoder, the
packer and the output buffer. The top holds ingress, configuration, status, time of day, the
arbiter, the column merge and the egress FIFO.

The plan sized the block from estimates of 26,000 cells a slice and 14,000 for the top, which
with eight slices and 48 SRAMs made the 222,000 cells of the hand-off sheet. The first synthesis
showed a larger slice, so the block is built with six slices and 36 SRAMs (*Annobon-CDE design
review*, Review of the six-slice build and the compare stage). The build of commit ``d6796e5``
(``make all`` from an empty folder) and its sign-off runs give the size that was built:

==================== ======== =========== ======= ======= =====
Level                Estimate Synthesized Placed  Routed  SRAMs
==================== ======== =========== ======= ======= =====
cde_slice            26,000   32,501      34,837  40,394  6
cde_top              14,000   12,773      19,464  25,455  0
6 slices and the top 170,000  207,779     228,486 267,819 36
==================== ======== =========== ======= ======= =====

The counts are standard cells without taps and fill, and leave out the SRAMs and the slice
instances. Synthesized is the flow's netlist (``synth_cells`` of each sign-off run), placed is the
database after detailed placement with its repair buffers, and routed is the final database with
the clock trees and hold buffers (``placed_cells`` of each sign-off run). As placed, the block is
2.9% above the 222,000 cells of the hand-off sheet. The slice is a quarter above its estimate,
mostly in the output buffer, the packer's byte placement and the tracker's state for each
instrument.

We chose ``N_SLICES`` on the first synthesis (run record *Slice count from the first synthesis*),
which counted 32,936 cells a slice before scan insertion. The top was synthesized there by Yosys
and ABC with the slice as a black box, at 10,638 cells without placement buffering. The total
nearest 222,000 cells came with six slices:

======== =========== ======================
N_SLICES Total cells Distance from 222,000
======== =========== ======================
6        208,254     -13,746
7        242,007     +20,007
8        275,371     +53,371
======== =========== ======================

With six slices the steering divides the 10-bit instrument number by six, where with eight it
was a bit field. The top's placement must show that this decode and the broadcast still fit
between the ingress register and the slice input registers.

The data flow is a straight line. The top registers each ingress beat and broadcasts updates to
all slices with one valid per slice. A slice reads the instrument's record, merges the update and
writes it back, and marks the instrument dirty. Its tracker picks dirty instruments of scanned
channels, the publish path compares the current record with the last-published one and forms
deltas, and the encoder and packer append the message to a packet in the slice's output buffer.
The top pulls closed packets out of the slices, fills in the header and sends the beats to egress.


Clocks and modes
================

========== =============== ============== ======================= =========================================
Clock      Period (func)   Period (shift) Pin                     Drives
========== =============== ============== ======================= =========================================
core_clk   943 ps          10 ns          west edge               everything except the time-of-day capture
ts_clk     3.2 ns          10 ns          north edge, beside tod  ``tod`` port register, snapshot, request
========== =============== ============== ======================= =========================================

``ts_clk`` is asynchronous to ``core_clk``. The only crossings are the time-of-day handshake and
the two reset pins, so the clocks form two asynchronous groups in both modes. The three crossing
paths of the handshake (request, acknowledge and snapshot) are bounded by ``set_max_delay`` of
943 ps, data path only. The request needs two ``core_clk`` edges to pass its synchronizer, so a
snapshot that arrives within one period is settled before the core side can load it.

There are two modes. In ``func`` both scan controls are 0. In ``shift`` ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz, every scan flop takes its scan input, every clock
gate is open and ``test_mode`` holds both internal resets inactive.

Clock trees
-----------

Each level builds its tree with the stock tree builder, with clock wires estimated on M5, and then
adds taps of its own for the macros. The builder would otherwise put the macros on a tree of
their own, balanced apart from the registers.

In the slice, each SRAM's two clock pins are driven by a BUFx16f beside them. That buffer is fed
from an ungated net of the register tree through a BUFx6f standing next to the net's driver, and
the net is the one that brings the SRAM clock 50 ps ahead of the mean arrival at the SRAM's input
flops. A tree net may feed two SRAMs.

At the top, the ``core_clk`` port lies about 300 um west of the tree's root, and that wire gets a
BUFx16f about every 100 um. The six slice clock pins are taken off before the tree is built. Each
then gets a BUFx12f beside it, fed from the ungated net that brings the slice's registers closest
to the mean arrival at the top's registers. The slice's own insertion is taken as the mean of the
two clock tree path arcs of its timing view.


Floorplan
=========

Slice
-----

The slice is a 2:1 rectangle whose core holds its standard cells and macros at 48% utilization.
The packer's byte shifting is wire-bound, which is why the figure is this low. The floorplan
script computes the outline from the synthesized netlist, with every flop counted at the size of
its scan equivalent. The netlist of the build of commit ``d6796e5`` gives these figures, and
its floorplan log shows the same die:

============================================= ===========================
Quantity                                      Value
============================================= ===========================
Standard cells, scan flops included           4,634.8 um²
Six ``fakeregfile_128x64``, 8.36 x 33.6 um    1,685.4 um²
Core area at 48%                              13,167 um²
Core margin                                   1.08 um (four rows)
Die, 2:1, height rounded to two rows          166.32 x 83.16 um
Core                                          164.16 x 81.00 um (47.5%)
============================================= ===========================

After scan insertion and placement repair the cells take 4,719.6 um², and the outline check
measures 48.2%. The plan's estimate of 3,600 um² of cells gave a die of about 152 x 76 um. The
outline follows the netlist, so it moves with the RTL, and the top floorplan reads it from the
slice's abstract.

The die height *H* solves (2\ *H* - 2\ *m*)(\ *H* - 2\ *m*) = *A* for the core area *A* and
margin *m*, and is rounded up to a multiple of 0.54 um so that the rows fill it.

The six SRAMs stand on the south edge of the core as three facing pairs, word 0 at the west end,
word 1 in the middle and word 2 at the east end. In each pair the current-book word is placed in
MY with its pins east and the last-published word in R0 with its pins west, so their pin edges
face each other across a 12 um channel. The channel holds the SRAM input flops and the compare of
that word, and the published record goes from one macro to the other over a few microns. A pair
is 8.36 + 12 + 8.36 = 28.72 um wide, which leaves (164.16 - 3 x 28.72) / 2 = 39.0 um between
pairs. The pairs start at x = 1.08, 68.80 and 136.52 um.

The packer and encoder sit above and between the pairs in a region of lower placement density.
The tracker, update pipeline and output buffer sit between them and the port edge.

================================ =============================================================
Floorplan target                 Slice value
================================ =============================================================
Utilization                      48% of the core, cells and macros
Aspect ratio                     2:1
Macro orientation                current book MY, last-published book R0
Keep-out                         rows stop 2 um short of each SRAM side and 1.08 um above it
Ports                            north edge only, on M5
Signal routing                   M2 to M6
Power                            M1 and M2 rails, M5 and M6 straps, pins on M6
================================ =============================================================

All 462 ports are on the north edge, in six groups from the west:

1. ``out_data[255]`` down to ``out_data[0]`` and ``out_bytes``
2. ``out_close``, ``out_close_beats``, ``out_close_channel`` and ``out_pop``
3. ``st_valid``, ``st_data`` and ``st_ready``
4. ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``core_clk`` and ``rst_n``
5. ``ctick`` and the ``cfg_*`` ports
6. the ``upd_*`` ports

Buses run from the high bit down. Pins stand on M5 tracks (0.048 um apart) with a gap of eight
tracks between groups. The floorplan script divides the 160.16 um of edge that is left after 2 um
at each end of the core into 502 slots, one for each of the 462 pins and eight for each of the
five gaps, and rounds the slot down to whole tracks: 160.16 / 502 = 0.319 um gives six tracks, a
pitch of 0.288 um. A gap is eight tracks (0.384 um) wide, less than eight slots, so the pins take
134.7 um, from ``out_data[255]`` at x = 10.86 um to ``upd_flags[0]`` at x = 145.55 um, as the
slice's abstract shows.

Top
---

The slices stand in two rows of ``N_SLICES`` / 2 columns (rounded up). Slice *s* sits in column
*s* div 2, counted from the west. Even slices form the lower row in R0 with their ports facing
north, and odd slices form the upper row in MX with their ports facing south, so both rows face a
central spine that holds all top logic. The channel between neighbours is 11.9 um, which keeps it
under 12 um once the slices snap to the placement grid. The core margin is 1.08 um as in the
slice.

The top's figures below follow from the slice outline by the same arithmetic as the floorplan
script. With six slices:

================================================================== =================
Quantity                                                           Value
================================================================== =================
Width: 3 x 166.32 + 2 x 11.9 + 2 x 1.08, rounded to the grid       524.93 um
Height at 2:1, rounded up to two rows                              262.98 um
Die, width set to twice the height                                 525.96 x 262.98 um
Spine: 262.98 - 2 x 83.16 - 2 x 1.08                               94.5 um
Slice columns from the west edge, on multiples of 0.432 um         x = 1.296, 179.28, 357.264 um
Channels between columns                                           11.66 um
================================================================== =================

The first column's origin rounds up, to keep its margin, and the others round down. With every
column rounded up, the routed top of commit ``d6796e5`` had channels of 12.10 um, over the
12 um limit.

Seven or eight slices take four columns, a die of about 700 x 350 um and a spine of about
183 um.

The spine holds, from west to east: the egress FIFO under the packed egress pins, a column merge
register beside each column, the arbiter and descriptor queues, the ingress register and steering
east of the centre under the ingress pins, and the time-of-day capture at the east end. The north
pins reach the spine on M7 over the upper row, since the slices route no higher than M6. The
crossover from the three column registers to the fixed egress bit order is routed in the spine on
M4 and M6 with large repeaters. Top signals route up to M7, and M8 and M9 carry power.

Top pins
--------

All wide buses are on the north edge in the neighbour's order, from the west end. The pins stand
on M7 tracks (0.064 um), because each north net crosses the upper row of slices on M7 and nothing
else. No pin stands in the 1.28 um column of a pair of M7 power straps, or within 0.2 um of it,
since a net there would have no free track to run down on. The pitches below are therefore
nominal, and a pin that would land in a strap column moves past it, which widens each group. The
positions are those of the pin file of the build of commit ``d6796e5``:

================================================================ ===== ==================================
Pins, west to east                                               Count Placement
================================================================ ===== ==================================
``eg_data[255]`` to ``eg_data[0]`` (byte 31 first)               256   0.48 um pitch from x = 2 um
``eg_bytes[5:0]``, ``eg_channel[1:0]``, ``eg_sop``, ``eg_eop``,  12    0.48 um pitch, continuing to
``eg_valid``, ``eg_ready``                                             x = 153.68 um
``in_data[127]`` to ``in_data[0]``, ``in_valid``, ``in_ready``   130   x = 263.50 to 409.30 um, 15 tracks
``tod[63]`` to ``tod[0]``, ``ts_clk``                            65    x = 414.67 to 519.63 um, 22 tracks
================================================================ ===== ==================================

The 463 north pins use about 6% of the edge's 8,218 M7 tracks, so the edge has room to spare. The
egress pitch of 0.48 um is seven and a half tracks, so the egress pins stand seven and eight tracks
apart in turn. It comes from the ``eg_ready`` timing, not from the track count. The group steps
over 14 strap columns, which add 23.5 um to its 128.2 um of pitches. The ingress pins share the
free edge from the middle of the die to 78% of its width, 124.9 um between the strap columns, at
15 tracks (0.96 um). The time-of-day pins share the free edge from 4 um east of the ingress group
to 4 um short of the east end, 91.2 um, at 22 tracks (1.408 um). A few steps come out one track
longer or shorter where a pin snaps to the track grid. Each ingress pin stands above the ingress
register bit that it feeds.

``eg_ready`` stands at the east end of the egress group, at x = 153.7 um. It does not load the 268
head registers directly. It enables the clock gates of the FIFO head and of its seven storage
entries and feeds 20 control flops, 28 endpoints in all, and the placer puts them in the spine.
The spine begins 84.2 um below the north edge, under the upper row of slices (83.16 um) and the
core margin, so a load at the spine's west end would be about 152 + 84 = 236 um from the pin. In
the routed top of commit ``d6796e5`` the 28 endpoints lie 106 to 207 um from the pin. The worst
path, to the clock gate of storage entry 4 at 106.5 um, has 22.9 ps of setup slack at SS on
extracted parasitics (run record *First sign-off of both levels*). Spread evenly over the edge,
``eg_ready`` would land near x = 300 um, about 150 um farther east.

``core_clk`` enters the west edge at the middle of the spine, with ``core_rst_n``, ``ts_rst_n``,
``scan_en`` and ``test_mode`` beside it, on M4. The 27 scan inputs are placed below them and the
27 scan outputs above. The 59 west pins share the spine's 94.5 um less 4 um at each end, or
1.466 um a pin, which rounds down to 30 M4 tracks (0.048 um apart). They run from y = 89.0 to
172.5 um at a pitch of 1.44 um
(derived).

Power grid
----------

The slice grid uses M1 and M2 followpin rails with M5 and M6 straps, and ends on M6, where its pins
are: 15 horizontal straps for each net, 0.288 um wide at a pitch of 5.4 um, each VSS strap 0.384 um
below its VDD strap. The top repeats that grid in the spine and lays an M7, M8 and M9 mesh over the
whole die, which drops onto every slice pin strap through M7. Sign-off feeds the grid at the M9
straps, which are the top's supply pins.

The static IR-drop limit is 3% per rail. A slice's drop adds to the drop in the top grid above it,
so the limit is shared: 1% for the slice and 2% for the top. Sign-off judges the drop at the
typical corner (0.7 V) with the power of the sustained-workload bench run, so the budgets are 7 mV
inside a slice and 14 mV in the top. Each SRAM is counted at 3 mW (an estimate), which puts 18 mW,
about 29 mA, along the south edge of every slice.

Top grid
~~~~~~~~

A slice takes 60 mW at the typical corner, which is 86 mA on each net, against about 10 mW for all
of the spine's cells. The top grid is therefore sized for the slices. The analysis that sign-off
uses (OpenROAD's PSM) sees a slice only through its abstract, and feeds the slice's whole current
into the middle of each of its pin straps. Every slice thus draws its 86 mA, 5.7 mA for each pin
strap, from one column over its centre, and each layer of the top grid puts a strap on that
column:

===== ============================================ ============================================
Layer Over the slices                              Spine and channels
===== ============================================ ============================================
M7    0.544 um pairs, every 5.4 um over the lower  0.544 um pairs every 10.8 um
      row, every 10.8 um over the upper row with
      one more pair on the slice centre
M8    1.6 um pairs every 5.4 um, each strap        1.6 um pairs every 5.4 um, the outer ones
      1.16 um beside the pin strap that it feeds   within 3 um of the spine's edges
M9    1.6 um pairs every 5.4 um, one strap 1.35 um the same pairs, which run over the
      either side of each slice centre             whole height of the die
===== ============================================ ============================================

No north net crosses the lower row, so its M7 pairs are twice as dense. Over the upper row the M7
pairs stand where the north pins leave free tracks: the columns every 10.8 um that the floorplan
shares with the grid, and a pair over the centre of each slice that no column covers. That leaves
at least 2,259 of the 2,599 M7 tracks over a slice of the upper row free, against 260 that the
north nets use over the busiest one. The
three columns of slices stand at the same phase of the 5.4 um pitch to within 0.22 um, so one M9
pattern reaches all six centres. Every strap crossing carries a via: 28 cuts from M6 to M7, 147
from M7 to M8 and 196 from M8 to M9, at the cut pitches that the kit's deck needs above M6. Straps
of 1.6 um on M8 and M9 stand at least 1 um apart, as the deck asks for wide metal.

IR-drop budget
~~~~~~~~~~~~~~

The drop from the M9 straps down to the centre of the worst slice's pins, layer by layer, from
PSM on the routed top with the sign-off workload's power:

============================================ ============ ============
Path over the slice centre                   VDD, slice 1 VSS, slice 3
============================================ ============ ============
M8 to M9: M8 and the M8-M9 vias              0.6 mV       0.4 mV
M7 to M8: M7 and the M7-M8 vias              2.4 mV       1.8 mV
Pin to M7: the slice's M6 strap, M6-M7 vias  3.4 mV       5.5 mV
Top grid in all                              6.3 mV       7.7 mV
Slice's own drop (0.86%)                     6.0 mV       6.0 mV
Sum, against 21 mV (3%)                      12.3 mV      13.7 mV
============================================ ============ ============

Sign-off reads the same figures, 0.90% on VDD and 1.10% on VSS, so the top's share is at most 1.1%
against its 2%. The spine's cells drop at most 3.6 mV. The figures are estimates, since the slice's
abstract places its current at the pin centres rather than where its cells draw it.

Memories
========

Each slice has six ``fakeregfile_128x64`` macros (128 rows of 64 bits, one read and one write
port), each behind the wrapper ``sram_128x64_1r1w``. Three hold the current book and three the
last-published book, one row per local instrument. A record is three 64-bit words: word 0 holds
the two prices, word 1 the two quantities and word 2 the order counts and flags (bit positions in
*Annobon-CDE interface*, Records). Records are always written whole, so the wrapper ties the bit
mask high. The kit's model of the macro has other ports, and we simulate our own model instead.
It returns X for a row read on the edge that writes it, which makes a missing forward visible.

The macro's Liberty view is at the typical corner only, so its arcs are derated by 10% both ways.
Read data arrives 218 ps after the clock, or 240 ps derated, and every input needs 50 ps of hold.
Every SRAM input is driven from a flop placed close to the macro pins (the read address through
one multiplexer), and the SRAM clock pins are fed 40 to 60 ps ahead of those flops at the slow
corner. The clock tree step taps each SRAM clock from the tree net nearest that lead, and after
routing the flavour of each SRAM's clock buffers is chosen to bring its lead into the window. This clock
lead covers the hold requirement and the hold uncertainty with skew instead of strings of delay cells.
It also gives the same 40 to 60 ps back to the read data path through the forward select and the
field replace. The clock tree must size the clock lead for the ECO's 10 ps hold uncertainty, because a
slice has 480 SRAM data inputs and a delay cell on each would use most of the ECO's allowance.

The figures that rest on this SRAM model are estimates.


Update pipeline and latency
===========================

Edges are numbered from the one that accepts a beat into the top's ingress register, so the beat
is accepted (``in_valid`` and ``in_ready`` high) in the cycle before edge 0. Latency is counted from
that cycle to the first cycle in which the update's beat is valid on ``eg_data``, and each register
stage counts one cycle. With no other traffic and a conflation interval of 0, an update passes
16 register stages, so its latency is 16 cycles:

==== ========================================================================
Edge Stage
==== ========================================================================
0    top ingress register, beat decode
1    slice input register (steering is a decode and a broadcast bus)
2    current-book SRAM read
3    forward select, field replace, merged-record register, dirty bit set,
     tracker request register and channel move
4    current-book write from the merged register, tracker pick register
5    publish read of the current and last-published records
6    compare registers (current and base record), last-published write register
7    field mask and signed deltas (``delta_*`` register), last-published write
8    zig-zag, stop-bit lengths and field offsets
9    message assembly
10   packer writes the beat, packet closes, ``out_close`` register
11   top descriptor queue and arbiter, pop register
12   slice pop register
13   slice beat output register
14   top column merge register
15   crossover, header and egress FIFO head, ``eg_valid`` high
==== ========================================================================

The compare stage at edge 6 is there for timing (see Publish path and encoder). The placed slice
missed by 49.8 ps without it (run *cde_slice first placement*) and meets timing with it, at
+31.8 ps of WNS at the slow corner with ideal clocks.

The figure is the same when the tracker sits on another channel. It decides a move from the state
that an edge leaves behind, so on edge 3 it sees the new dirty bit, moves to the update's channel
and loads that channel's requests, and the pick still comes at edge 4. The earlier count of this
specification, from the accepting edge to the edge that loads the egress head, gives 15 cycles
for the same path.

The 16 cycles are exactly the requirement, so no stage is left for timing closure on this path,
and any stage added later must come out of the pipeline elsewhere. The bench measures the figure.

A conflation interval other than 0 delays publishing by design. An update waits for the next tick
of its channel, up to the interval, and that wait is not counted as latency.

The encoder takes two stages because zig-zag, stop-bit lengths, six field offsets and byte
placement add up to about 1,220 ps with derate and uncertainty, against 943 ps.

Forwarding
----------

A record cannot be read back until the edge after its write, so an update to an instrument that is
still in the pipeline takes its record from a register instead of the SRAM. There are two
sources: the merged-record register, which holds the record to be written at the next edge, and
the write-stage register, which holds the record written at the last edge. The SRAM covers
everything older.

================================================== ==========================
Distance to the previous update of the instrument  Record source at the merge
================================================== ==========================
1 cycle                                            merged-record register
2 cycles                                           write-stage register
3 cycles or more                                   SRAM read
================================================== ==========================

When both registers match, the merged-record register wins because it is newer. The key compare is
done a stage early, while the update sits in the slice input register, so that only the forward
select and the field replace follow the SRAM read. An update that will forward does not use the
read port, and the publish path gets that slot.

For example, updates to instrument X at edges 0 and 2 with another instrument between them: the
second X would read its row at edge 4, the edge on which the first X is written, and get X from the
model. It forwards from the write-stage register instead.

The publish read uses the same two sources. A publish read at edge *e* returns the record with
every update merged at or before edge *e*, which is every update accepted at ingress up to edge
*e* - 3. Here the forwarding only hides the X of a row read on the edge that writes it. A record
merged on or after the pick edge sets the dirty bit again after the pick has cleared it, so it is
published again, and the two registers are enough.


Conflation tracker
==================

The tracker keeps five pieces of state for each of the 128 instruments:

========= ====== ===========================================================================
State     Bits   Meaning
========= ====== ===========================================================================
dirty     1      changed since its last publish, or moved to another channel
scan      1      dirty when its channel last ticked, and not picked since
busy      1      a publish is between its pick and its last-published write
restart   1      its next message goes against a zero base
channel   2      the instrument's egress channel
========= ====== ===========================================================================

An instrument can be picked when it is dirty, scanned, not busy and on the tracker's current
channel. Picks go round robin over the 128 instruments, starting one past the last pick. After a
reset the pointer is 127 and the current channel is 0, so the first search starts at instrument 0
of channel 0. The tracker stays on its channel while anything there can be picked. When nothing
can, it sends a close token if a packet is open, and on the same edge moves to the next channel
that has a pickable instrument, searching from the current channel + 1. The move is decided on
the state that the edge leaves behind, so an instrument that becomes pickable on that edge counts.
The tracker moves whenever another channel has such an instrument, even if its own channel gains
one on the same edge, and loads the new channel's requests, so the first pick there comes on the
next edge, as it would on the current channel. Staying for new work on its own channel would let a
steady stream on one channel hold the tracker there, with no bound on another channel's wait.

To keep the pick in one cycle, the tracker registers its request vector one edge ahead, from the
state that the edge leaves behind except for the pick made on that edge, which the registered
winner masks out. A dirty bit set at the merge (edge 3) is therefore pickable at edge 4. Each
pick carries ``last`` when no other instrument of the channel is pickable in that cycle. An
instrument that becomes pickable a cycle later does not count, so it opens a new packet.

A close token passes through the pick register behind any pick that is held there, and it needs
no read port. A close token, or a ``last`` on a message that is dropped, that finds no open packet
does nothing. The tracker cannot tell whether the packer has a packet open, because a pick
without ``last`` can be dropped as empty.

The bits change on these rules. A set of the dirty or restart bit wins over a pick's clear on the
same edge.

- The merge of an update (edge 3) sets the dirty bit.
- A channel-map write that changes an instrument's channel sets its dirty and restart bits and
  clears its scan bit. A write of the same channel changes nothing.
- A pick clears the dirty, scan and restart bits and sets the busy bit. The pick carries the
  restart bit and the channel as they were before the edge.
- The last-published write of a publish clears the busy bit.
- A tick of channel *c* loads the scan bit of every instrument on *c* with its dirty bit as it
  stands after the edge, so a dirty bit set on the tick edge joins the scan. An instrument picked
  on that edge is left out. The channel is taken from the map as it was before the edge.
- A channel-map write's scan clear wins over a tick on the same edge.

The pipeline model loads the scan bits from the dirty bits as they were before the edge. That
differs only for a dirty bit set on the tick edge, which the model leaves for the next tick, and
both choices keep every rule that the model checks.

Conflation scan
---------------

The scan bits are what make the interval mean something. A tick takes a snapshot of the channel's
dirty instruments, and only those can be picked until the next tick. An instrument updated after
the tick waits for the next one, however often it changes, and is then published once with its
latest values. Between two ticks a channel offers at most 128 picks, so the tracker runs out of
work on it and moves on.

The top's interval counter for each channel pulses ``ctick[c]`` for one cycle every *N* cycles,
where *N* is the channel's interval, and restarts when the interval is written. An interval of 0,
the reset value, holds ``ctick[c]`` high, which makes the scan continuous. The slice registers
``ctick`` at its boundary, so an update joins a scan when the top's tick register is high in the
cycle after edge *t* with *t* + 2 no earlier than the update's merge edge. For a nonzero interval
*n* written by a beat accepted at edge *w*, the scan bits latch at edges *w* + 3 + *kn* for
*k* = 1, 2, and so on. Latches up to and including edge *w* + 3 follow the old interval.

For example, with an interval of 1,000 cycles on channel 1, an instrument on channel 1 that is
updated every 10 cycles is published once per tick, and the receiver sees one message every
1,000 cycles carrying the last update before each tick.

A continuous scan gives no fairness between channels. A channel with interval 0 that always has a
pickable instrument keeps the tracker, so under egress backpressure a busy interval-0 channel can
hold back the other channels of that slice until its own updates stop. An interval of at least the
time to drain one scan avoids this.

Re-pick blocking
----------------

The busy bit stops the tracker from picking an instrument again before its last-published row has
been written. Without it, an instrument alone on an interval-0 channel and updated at edges 0 and
2 is picked at 4 and 6, and the second publish reads the last-published row at edge 7, the edge of
the first publish's write, so both messages carry deltas from the old value. With the busy bit set
from the pick to the write, the second publish reads the row the first one wrote.

Restart on a channel change
---------------------------

A receiver only knows the instruments that its own channel has carried. When an instrument moves
to another channel, its next message is computed against an all-zero base instead of its
last-published record, and carries the restart bit in its index byte. The receiver of the new
channel zeroes its copy of the instrument before it applies the message. A restart message is sent
even when every field is zero, in which case it is two bytes long.

When the channel changes while a publish of the instrument is in flight, the message in flight
leaves on the old channel and the restart message follows on the new one. The tracker closes its
packet before it moves to another channel, so the two messages reach egress in that order.

Credit
------

The output buffer holds 8 beats, and the tracker keeps a credit counter in beats that starts at 8.
A message pick needs at least 2 beats of credit and takes 2. When the packer places the message,
it returns the beats that the message did not newly occupy (2, 1 or 0), and every beat popped by
the top returns 1. Close tokens take no credit. Two beats always suffice: a message is at most 30
bytes, so appended to an open packet it starts at most one new beat, and a message that opens a
packet needs 16 + 30 = 46 bytes, which is two beats.

For example, with an empty buffer a pick takes the credit to 6. Its 20-byte message opens a packet,
fills 36 bytes and occupies two beats, so nothing comes back. The next pick takes the credit to 4,
and its 10-byte message ends at byte 46 inside the second beat, so both beats come back and the
credit is 6 again.

Credit is counted in beats rather than bytes because the buffer holds whole beats. Every packet
starts a new beat and leaves the rest of its last beat empty, so short packets use far more buffer
than their bytes.

Without credit the tracker waits and the dirty bits keep conflating, so a picked message never
lacks room. The buffer cannot deadlock either, because it holds the largest packet plus one pick
(8 >= 4 + 2). Once the closed packets have drained, the open packet leaves at least 4 beats of
credit, and an open packet with nothing more to pick is closed by a close token, which needs no
credit. With a smaller buffer an open packet could hold the credit below one pick while the
tracker waits on a pickable instrument, and the packet would never close.


Publish path and encoder
========================

The publish read (edge 5) reads the current and the last-published record in the same cycle.
Updates have priority for the current-book read port, so the pick register holds its pick until a
cycle in which the slice input register holds no update, or one that forwards. A pick that waits
has already cleared the instrument's dirty bit, so an update that lands while it waits sets the
bit again and causes one more message, which is usually empty and then not sent.

Both records are registered at edge 6, because the SRAM read, the forward select and a 32-bit
subtract do not fit one cycle. The same edge loads the last-published write register with the
current record, which is written at edge 7, and the busy bit clears on that write. In the cycle
after edge 6 the compare forms the field mask and the signed difference of every field against the
base, modulo its width (32 bits for prices and quantities, 16 for counts). Flags are sent raw.

The front half of the slice (update pipeline, tracker, publish path, configuration) hands each
message to the back half (encoder, assembly, packer, output buffer) over one registered bus loaded
at edge 7. The back half never stalls the front half, because credit guarantees room. A message
with an empty field mask and no restart is dropped by the back half, but still closes its packet
if it is the last one.

The encoder zig-zag maps each delta and writes it in stop-bit form, and message assembly puts the
index byte, the field mask and the fields together. The format and a worked example are in
*Annobon-CDE interface*, Messages.


Packer and output buffer
========================

The packer appends messages to the open packet of one channel in the output buffer. A packet
starts on a fresh beat with a 16-byte header, of which the slice fills only the message count and
the length. Messages are packed back to back and may cross beat boundaries, but never packets. A
packet closes when:

- a message marked last is placed (no other instrument on the channel was pickable at its pick),
- a close token arrives (the tracker found nothing more to pick, or moves to another channel), or
- the next message would take it past 4 beats (128 bytes), in which case that message opens a new
  packet of the same channel.

A packet that reaches exactly 128 bytes stays open until the next message or a close token
arrives. A message for another channel than the open packet also closes it. The tracker always
sends a close token first, so this is only a guard. The slice keeps the running message count and
length in header bytes 14 and 15, which are final at the close. Bytes past the end of the last
message are zero.

When a packet has closed and all its beats are in the buffer, the slice pulses ``out_close`` with
the packet's length in beats and its channel. A message that does not fit and carries ``last``
closes two packets on one edge. The second pulse then comes a cycle later from a one-deep pending
register, and any further closes slip by one cycle each until a cycle has none. The buffer holds
8 beats, so a 4-beat packet can drain while the next one is built, and beats leave in the order
they were written.


Top egress and arbitration
==========================

The top keeps a descriptor queue of 8 entries for each slice, fed by ``out_close``. A slice's
buffer holds 8 beats and every packet takes at least one, so the queue cannot overflow. The
arbiter only ever acts on these descriptors, never on the state of the slice's buffer, so it can
pop a slice's next packet in the cycle after the last beat of the previous one.

Between packets a waiting status reply goes first. Otherwise the arbiter picks the next slice
with a queued packet, round robin from the slice after the last grant, and pops that packet's
beats one per cycle while egress FIFO credit lasts. After a reset the last grant is slice
``N_SLICES`` - 1, so the first search starts at slice 0. Credit is the FIFO's free entries less
the pops and replies in flight.

When every descriptor queue is empty, the arbiter is between packets, no reply waits and there
is credit, the arbiter grants an ``out_close`` pulse in its own cycle, so a lone packet is popped
on the next edge without passing through a queue. Otherwise the pulse is stored in its slice's
queue. Several pulses in one such cycle are granted by fixed priority, lowest slice first. The
others are stored in their queues and then served round robin, so no slice starves.

A popped beat takes four edges to reach the FIFO: the slice's pop register, its beat output
register, the column merge register and the FIFO write. A slice drives zero on its beat outputs
except in the cycle of a popped beat, so each column register simply ORs the beats of its two
slices, and the crossover ORs the three columns. The column registers stand beside their columns,
which keeps the slice's output budget short. A record of each popped beat (slice, channel, first
and last beat, status) follows the pop down the same stages. ``eg_sop`` and ``eg_eop`` come from this
record, and ``eg_bytes`` from the slice, so the slice has no first and last beat outputs of its own.

On the way into the FIFO the top writes the header of each packet's first beat: the channel's
32-bit sequence number, the time of day, the slice number from the grant (a hardened slice cannot
know its own place) and the packet type. The time of day is the core copy as it stands at the
column merge edge, one cycle before the FIFO write. The sequence number counts every packet on
the channel, data and status, from 0 after a core reset, and wraps at 2^32.

The egress FIFO has 8 entries, a head register that drives the ``eg_*`` ports and 7 behind it. The
taken signal (``eg_valid`` and ``eg_ready``) is registered, so a credit comes back one cycle after
its beat leaves. A pop issued at edge 11 lands in the FIFO head at edge 15, leaves at edge 16 if
the framer takes it at once, and its credit is back at edge 17. The loop is six cycles, so eight
entries sustain one beat per cycle with two to spare. A pop is only issued against credit, so
backpressure can never overflow the FIFO.

Status reads
------------

A status read is answered by a one-beat status packet on the channel that the read names. The
top answers reads of its own registers and sends the others to the owning slice over ``cfg_*``,
which replies on ``st_*`` two cycles later. Every read, wherever it is answered, passes through a
pipeline of the slices' reply delay, so replies reach the reply queue in request order. A read of
an interval register takes its value in the cycle in which the read holds the ingress register,
and carries it down the pipeline, because a write accepted one cycle after the read lands before
the third stage. A read of a dropped counter samples it two edges after the ingress register,
whose increments lag acceptance by two edges. Either way the read sees every earlier beat and no
later one.

The reply queue has four entries, and a read takes its entry when it is accepted, so reads still
in flight count. Whether the queue is full is judged on the count left after the read's
acceptance edge, so a reply that leaves on that edge makes room. ``in_ready``
must never fall, so a read that finds the queue full is dropped and counted in a sticky counter
instead, and it sends no ``cfg_*`` read to a slice.

A reply is granted only between packets, after the last pop of the granted packet, and it takes
FIFO credit like a pop. It enters the egress path at the pop register and passes the same stages
as a popped beat. A reply written straight into the FIFO could land between the beats of a packet
whose pops are still in flight.


Time of day
===========

``tod`` is sampled into a port register on every ``ts_clk`` edge. When the synchronized
acknowledge equals the request, the ts side loads a snapshot from the port register and toggles
the request. The core side synchronizes the request with two flops, and when it differs from its
own acknowledge it loads the snapshot into the core copy and copies the request into the
acknowledge. The snapshot is not reset, because it only loads while the core side is not looking
at it. The core copy resets to 0.

A transfer round trip takes three to five ``ts_clk`` cycles, depending on the phase and on
metastability in the two synchronizers. The core copy therefore changes every 9.6 to 16 ns and
trails the ``tod`` pin by at most 23 ns: it holds a value sampled one ``ts_clk`` cycle before the
snapshot, for up to five cycles plus the 3.8 ns the core side needs to load the next one. Headers
take the core copy at the column merge edge.


Resets
======

Both reset pins are asynchronous and active low. Each is synchronized in its own domain by a
two-flop ``synchronizer`` and applied as a synchronous reset, because ASAP7 scan flops have no
asynchronous reset. ``core_rst_n`` then passes two distribution stages. The top's core logic
takes its reset from the second stage, and each slice gets its own copy of that stage as
``rst_n``. The slice registers ``rst_n`` at its boundary before it fans out to about 5,000 flops,
because the port budget leaves too little of the period inside the slice for that tree. The
slice's logic, its SRAM clear and ``st_ready`` therefore follow the top's by one cycle. The
top's port flops (``in_ready`` and ``eg_valid``) take their reset from the first distribution
stage, one cycle ahead of the rest, so that no transfer completes into logic that is already in
reset. ``test_mode`` forces both internal resets inactive. It is applied after the distribution
flops, because in ``shift`` those flops hold scan data.

A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * -
     - ``core_rst_n``
     - ``ts_rst_n``
   * - Ingress
     - ``in_ready`` is low, and accepted beats whose messages have not left are lost.
     - No effect.
   * - Egress
     - ``eg_valid`` is low. The FIFO, the queues and every open or closed packet are discarded,
       and a packet in progress is cut.
     - No effect. Headers carry the last transferred time.
   * - Books
     - Both books are cleared to zero after release.
     - No effect.
   * - Configuration
     - Channel map, intervals and counters return to 0.
     - No effect.
   * - Sequence numbers
     - 0 on every channel.
     - No effect.
   * - Time of day
     - The core copy is 0 until the first transfer after release.
     - No snapshot is taken, and the core copy keeps its value.

After a core reset, every slice writes zero into all 128 rows of its six SRAMs, one row per cycle
on each write port, and then raises ``st_ready``. The top holds ``in_ready`` low until every slice
has done so. The release takes five edges to reach the slice's logic (two synchronizer flops, two
distribution stages and the slice's boundary register), the clear 128 and ``st_ready`` and
``in_ready`` one each, so ``in_ready`` rises about 135 cycles after ``core_rst_n`` rises. Receivers restart from a zero book and
sequence 0 on every channel.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles and ``ts_rst_n`` for at least 8
``ts_clk`` cycles, with both clocks running. We derive the core figure from three things that the
reset must clear.

- *Synchronizer and distribution.* Metastability can move each end of the synchronized pulse by one
  edge, so every core flop sees reset for at least 15 edges of a 16-cycle pulse. Counting the
  first rising edge after the pin falls as edge 1, the top's port flops enter reset at edge 4 or
  5, the rest of the top at edge 5 or 6 and the slices, behind their boundary register, one edge
  later.
- *Traffic between the top and the slices.* Everything in flight between them (pops and beats, four
  stages, status reads three and updates one) sits in registers with a synchronous
  reset or behind a valid bit that has one. Both sides are in reset together for at least 14
  edges, which is more than any of these paths, so nothing survives and no slice acts on a
  half-reset top.
- *Time-of-day handshake.* The core reset forces the core acknowledge to 0. The ts side can still
  see the old acknowledge for up to three ``ts_clk`` cycles (9.6 ns) and toggle the request with a
  new snapshot, and the core's synchronizer shows that toggle at most three ``core_clk`` cycles
  (2.8 ns) later. If the core side left reset before then, it could see a stale request that
  differs from its acknowledge and load the snapshot while it changes. The 12.4 ns needed are 13.2
  cycles, inside the 15.

The SRAM clear follows the release and is not part of the minimum length. It holds ``in_ready``
low for its 128 cycles.

For ``ts_rst_n`` the synchronizer again costs at most one edge, leaving 7. The ts reset forces the
request to 0 and stops snapshots. The core side sees the change within three ``core_clk`` cycles,
loads the unchanged snapshot once and returns the acknowledge to 0, and the ts side's acknowledge
synchronizer shows 0 at most four ``ts_clk`` edges after the reset reached the request. The ts
side therefore leaves reset with the handshake idle and takes a fresh snapshot at once. A shorter
reset could leave it while the acknowledge is still on its way back, and it could then replace the
snapshot while the core side loads it. Four edges fit in the seven with three to spare.


Publishing limit of a busy slice
================================

Forwarding leaves the read port free for an update whose instrument was updated one or two cycles
before. A slice that receives an update in every cycle over one or two instruments therefore keeps
publishing. A slice that receives an update in every cycle to an instrument that it did not see in
the two cycles before (three or more different instruments in rotation, for example) uses the read
port in every cycle and publishes nothing until a gap appears. Its dirty bits keep the latest
state, so nothing is lost, and every dirty instrument is published once the burst ends, one per
free cycle while credit lasts.

With two instruments a pick waits at most 2 edges for the read port. With three or more
different instruments updated in every cycle the wait has no bound.

With six slices this takes a burst that goes to instruments in one residue class of
``N_SLICES``, such as 0, 6 and 12 in turn. A feed at full rate spread over all instruments gives a
slice an update in one cycle of six on average. The bench measures the delay for bursts into one
slice over one, two and many instruments.


Timing budgets
==============

=========================================== ==========================================================
Item                                        Value
=========================================== ==========================================================
``core_clk``                                943 ps
``ts_clk``                                  3.2 ns
Setup uncertainty                           28 ps
Hold uncertainty                            5 ps (10 ps for stepping B)
Derate                                      5% OCV, setup at SS 0.63 V 100 C, hold at SS and FF
SRAM derate                                 10% both ways (typical view only)
Top inputs ``in_*``, ``eg_ready``           380 ps input delay
Top outputs ``eg_*``, ``in_ready``          470 ps output delay
``tod``                                     1.3 ns input delay on ``ts_clk``
Slice data inputs                           75% of the period outside (707 ps)
Slice scan inputs                           40% of the period outside (377 ps)
Slice test controls                         80% of the period outside (754 ps)
Slice outputs                               40% of the period outside (377 ps)
Data slew                                   120 ps (90 ps for stepping B)
Clock slew                                  90 ps
SLVT                                        at most 35% of cells
=========================================== ==========================================================

A top input leaves 943 - 380 - 28 = 535 ps for the path to its register, and an output 445 ps
from its register to the pin. The slice data input budget is large because the ingress broadcast
from the top's register to the farthest column needed about 475 ps outside the slice in the plan's
eight-slice floorplan. We started at 80%, and the first routed slice showed that this left its
input registers no room for hold buffers. The 189 ps inside the slice had to hold a scan flop's
setup time, the uncertainty and the spread of the register clocks, so every hold buffer added at
the fast corner broke setup at the slow one. The data inputs now take 75%, and the top's
routed timing must confirm that its broadcast fits in the rest. Scan inputs
come straight from the top's pins and take 40%, as the top's own scan ports do. The test controls
keep 80%, since both modes hold them by case analysis. The output budget only has to reach the
column merge register beside the slice. The flat timing script checks the paths across the
boundary with the real wires. The slice's timing views leave out its own derates, and their setup
arcs take no input slew, so a path into a slice read 26.2 ps better on the views than flat. The top's
flow therefore times the slices' inputs with 58 ps of setup uncertainty at the slices' clock pins,
30 ps over the clock's, while sign-off and flat timing keep 28 ps.

Slew and hold for the ECO
-------------------------

Stepping B raises the hold uncertainty to 10 ps and lowers the data slew limit to 90 ps, and may
change at most 3% of the instances of a level, about 420 at the top and 780 in a slice. A base
build that only meets its own limits leaves far more than that to fix, so the base build prepares
for both:

- Every repair step of the base flow, at both levels, aims data nets at 90 ps while the base SDC
  keeps the 120 ps limit, and each base run reports the nets between 90 and 120 ps.
- Hold repair in the base flow aims at 10 ps of uncertainty while the base SDC keeps 5 ps, and each
  base run reports the endpoints with less than 5 ps of hold slack.

Clock nets are held to 90 ps from the start. The clock slew is measured at every pin of the clock
tree (buffers, gates and clock pins) at each corner and mode on the final layout, and the tree is
built to meet the limit at the slow corner. Register clock pins are held to 60 ps at the typical
corner as well, so the slice's slew stage buffers any register clock pin over 65 ps at the slow
corner.

The ECO then works on the routed base database. It keeps the clock tree, macros, ports and
function frozen, adds no flops, keeps setup WNS non-negative at every level, keeps hold buffers
within 10% of the cell area, and its netlists are proved equivalent to the frozen ones.


Scan and clock gating
=====================

Every flop is a scan flop. The flops are swapped after synthesis, and the chains are stitched on
the placed database. Chains never cross a clock domain, hold at most 2,500 flops, and never end
on a synchronizer's first stage. That flop's output must drive only the second stage, so that a
chain output's wire and load do not eat into the time it has to settle.

============== ====== ====================================================
Chains         Count  Ports
============== ====== ====================================================
Each slice     4      slice ``scan_in[3:0]``, ``scan_out[3:0]``
Top, core_clk  2      top ``scan_in[4N+1:4N]``
Top, ts_clk    1      top ``scan_in[4N+2]``
Slices         4N     top ``scan_in[4s+3:4s]`` for slice *s*
============== ====== ====================================================

*N* is ``N_SLICES``, so the top has 4 x 6 + 3 = 27 chains and 27 scan ports in each direction.
Each slice brings its own chains to its port edge, and the top passes them through. In the
current placed slice the four chains hold 1,379, 1,379, 1,379 and 1,378 flops, well under the
limit, and the longest shifts through in 13.8 us at 100 MHz. The top's own chains hold 2,130 and
2,129 flops on ``core_clk`` and 133 on ``ts_clk`` in the placed top.

The chains are checked by a shift simulation of each level's netlist (``scripts/scan_shift/run.sh``).
With both scan controls at 1 and a 10 ns clock, it sends a walking 1 and a random stream into every
chain and requires each bit to arrive after exactly the stitched length, inverted when that length
is odd, because every SDFH hop goes through QN. A chain that is cut, crossed, shortened or longer
than 2,500 flops fails the run. The top is checked with the slice netlist in every slice.

Register banks with an enable (output buffer beats, FIFO entries, record registers, counters and
the channel map) sit behind ``clock_gate`` wrappers on ``ICGx1_ASAP7_75t_R``. The test enable of
every gate is ``scan_en``, so every bank shifts in ``shift``. A gate sits above its bank in the
tree, so its enable has the gate's insertion delay less time than a flop would.
