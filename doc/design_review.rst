==========================
Annobon-CDE design review
==========================

Before any design work the plan was reviewed against the hand-off sheet alone. The reviewers
worked concrete cases through it: ordinary operation, limits, errors and mode changes, and the
area, pin, timing and power budgets. Each fault below was shown with a failing case, and the
specification carries its fix. A fault is high when it loses or corrupts data or misses a
sign-off target, and medium when it misses a stated limit that a change of structure recovers.

Bench runs are named by their ``+test`` argument. The message model and the pipeline model are
the protocol models described in *Protocol models*, and flow runs are named by their stage and
run record. The last column says how far each covering run has got:

- The testbench passed all twelve runs with ``N_SLICES`` at 6, the size that is built, and at 8.
- The protocol models passed at their cut-down sizes.
- Flow runs are given with the figure that they reported. Rows that need the top's layout or the ECO
  give the figure of the release run (*Release run of make signoff*).

The workload, latency, drain and cases runs compare the whole egress stream with the reference
model and are not tied to one fault.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Updates to instrument X at edges 0 and 2 with another instrument at edge 1. The second X
       reads its row on the edge that writes the first X, and the merged register already holds
       the other instrument, so the first change is lost. A publish read two cycles behind a write
       fails the same way.
     - high
     - A second forwarding source, the write-stage register, with the newest match first. A dirty
       set wins over a pick's clear. The SRAM model returns X for a row read on the edge that
       writes it.
     - ``+test=forward`` (updates at distances 1 to 4, publish reads at each distance from a
       write), pipeline model
     - bench passed at 6 and 8 slices, model passed
   * - R2
     - X alone on an interval-0 channel, updated at edges 0 and 2, is picked at 4 and 6. The second
       publish reads the last-published row at edge 7, the edge of the first publish's write, so
       both messages carry deltas from the old value and the receiver's book stays wrong.
     - high
     - A busy bit from the pick to the last-published write. A busy instrument is not picked and
       stays dirty.
     - ``+test=forward`` (one hot instrument at update spacings 1 to 6, receiver's book
       checked after every packet), pipeline model
     - bench passed at 6 and 8 slices, model passed
   * - R3
     - A 4-beat packet waits under backpressure. The room check passes for the four or five picks
       already in the pipeline, which need up to 6 beats against 4 free. The last message has
       already cleared its dirty bit and written its last-published row, so dropping it corrupts
       every later delta.
     - high
     - Every pick reserves room for the largest message, and a header when it opens a packet,
       against a credit, and the packer returns what the message did not use.
     - ``+test=packer`` (long backpressure with maximum-length messages, no message lost),
       message model
     - bench passed at 6 and 8 slices, model passed
   * - R4
     - The slice's head-of-buffer outputs change two cycles after a pop. Granting the same slice
       again at once pops its next packet with the previous packet's length and channel, which
       breaks the sequence numbers of both channels. Waiting instead limits a slice to one beat
       every three cycles.
     - medium
     - The slice pulses ``out_close`` with the length and channel of each closed packet, and the
       top keeps a descriptor queue for every slice.
     - ``+test=packer`` (one active slice, alternating one-beat packets on two channels, one beat
       per cycle)
     - passed at 8 slices, run at 6
   * - R5
     - The plan's 31-byte message bound was wrong. A 32-bit zig-zag delta needs 5 stop-bit bytes,
       and with the word-2 fields unstated the largest message came to 32 to 34 bytes, more than
       the packer's message bus and its one-beat append.
     - medium
     - Field widths fixed: 32-bit prices and quantities, 16-bit order counts, 8-bit flags per side,
       deltas modulo the width, flags raw. The largest message is 30 bytes.
     - ``+test=packer`` (largest message, the first publish of a full-range record, at every byte
       offset), and the largest-message and packing cases of ``+test=cases``
     - passed at 8 slices, run at 6
   * - R6
     - The slice is hardened once, so every copy is the same logic and none can write its own
       number into the header.
     - medium
     - The top writes the slice number from the grant.
     - every bench run, which checks the slice number of each header
     - passed at 8 slices, run at 6
   * - R7
     - After power-up and ``core_rst_n`` the first update reads an unwritten row and writes it back
       whole, and the first publish reads an unwritten last-published row, so masks, deltas,
       ``eg_bytes`` and ``eg_eop`` are unknown. A reset in mid-traffic also leaves last-published
       rows ahead of what egress delivered.
     - high
     - After a core reset every slice writes zero into all rows of its six SRAMs, ``in_ready``
       rises only when every slice has finished, and receivers restart from a zero book and
       sequence 0.
     - ``+test=reset_core``, ``+test=reset_ts`` and ``+test=reset_both`` (each reset alone and
       both together in mid-traffic, at the minimum length, from a random state, in each cycle of
       a time-of-day transfer, and an access in the first cycle after each reset), four-state
       simulation
     - bench passed at 6 and 8 slices, four-state simulation passed (tests/four_state)
   * - R8
     - With ``eg_ready`` low and the egress FIFO full, one status read more than the reply storage
       holds either drops ``in_ready``, which the sheet forbids, or loses the reply silently.
     - medium
     - A reply queue of four entries, replies that take FIFO credit and leave between packets,
       and a sticky counter of dropped reads.
     - ``+test=status`` (reads during long backpressure, checking replies, the drop counter and
       ``in_ready``), message model
     - bench passed at 6 and 8 slices, model passed
   * - R9
     - Steering by the high bits sends a feed that uses instruments 0 to 127 to one slice. Its read
       port is never free, and an update's message leaves only after the burst, long past 16
       cycles with egress idle.
     - medium
     - Instruments are interleaved over the slices, a forwarded update leaves the read port free,
       and the specification states the remaining limit (three or more different instruments of
       one slice in every cycle).
     - ``+test=burst`` (full-rate bursts into one slice over one, two and many instruments,
       measuring the publish delay and checking that nothing is lost)
     - passed at 8 slices, run at 6
   * - R10
     - A base repaired to 120 ps leaves over a thousand top repeater segments and many
       x1-driven nets between 90 and 120 ps, against an ECO allowance of about 420 changed
       instances at the top and 780 in a slice.
     - high
     - Every repair step of the base flow aims data nets at 90 ps while the base SDC keeps
       120 ps, and each base run reports the nets between 90 and 120 ps.
     - slew report at every base placement, clock tree and routing stage, and the changed-instance
       count per level at the ECO stage
     - slice placement reports 8 nets (run *cde_slice first placement*); in the release run the slice
       ECO changed 446 instances by sign-off's count and the top ECO 591 (2.10% of the top's cells by
       the ECO's own count), each within its 3% allowance, with no data net over 90 ps
   * - R11
     - Zig-zag, stop-bit lengths, six field offsets and byte placement in one stage add up to
       about 1,220 ps with derate and uncertainty, against 943 ps.
     - medium
     - Two stages, lengths and offsets then message assembly, which adds one cycle of latency.
     - slice placement, slow-corner timing, and ``+test=latency``
     - placed slice +31.8 ps WNS with ideal clocks, bench passed at 6 and 8 slices
   * - R12
     - With eight slices the ingress broadcast to the farthest column needs about 475 ps outside
       the slice against 424 ps allowed, and the path from the farthest column to the byte-31 merge up to 685 ps
       against 566 ps.
     - medium
     - Slice budgets of 80% of the period outside for inputs and 40% for outputs, a merge
       register beside each column, and the crossover on M4 and M6 with large repeaters.
     - top placement timing and the flat timing script
     - release run, six slices: flat timing passes at every corner and mode, at SS setup +20.9 ps from
       the top into the slices and +49.1 ps from the slices to the top (stepping B: +16.1 and +72.1)
   * - R13
     - With eight slices and pins spread evenly, ``eg_ready`` lands near x = 379 um and the
       byte-31 head flop near x = 10 um. The path needs about 916 ps on M6 and 993 ps on M4 against 943 ps.
     - medium
     - The egress pins are packed at about 0.5 um pitch from the west end, with the head
       registers right under them.
     - top placement timing of the ``eg_ready`` paths
     - six slices, pin at x = 153.7 um: on the routed top of ``d6796e5`` the ``eg_ready`` paths meet setup
       at SS by +22.9 ps at worst, to the FIFO entries' clock gates 106 um from the pin (run *First
       sign-off of both levels*); in stepping B the worst setup path of the whole top at SS is from
       ``eg_ready`` to ``egress.entry[3]``'s clock gate, +21.8 ps (run *cde_top stepping B ECO*)

Changed plan
============

The fixes above changed the architecture, so the changed plan was reviewed in the same way. These
faults were found and are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R14
     - Credit counted in bytes lets the output buffer overflow. With egress held back, one
       instrument at a time produces one-message packets of 18 bytes. Each takes a whole beat but
       only 18 bytes of the 256-byte credit, so after eight packets the buffer is full with
       112 bytes of credit left, and the ninth pick has nowhere to go.
     - high
     - Credit is counted in beats. It starts at 8, a pick takes 2, the packer returns the beats the
       message did not newly occupy, and each pop returns 1.
     - ``+test=status`` (beat credit with short single-message packets under long
       backpressure), message model (beat credit)
     - bench passed at 6 and 8 slices, model passed
   * - R15
     - A channel change sends deltas against a base the new channel never carried. X is
       published on channel 0 at price 1000 and then moved to channel 1. Its next message says +5,
       but channel 1's receiver has never seen X, so it builds a price of 5 and keeps it.
     - high
     - A channel change sets the instrument's dirty and restart bits and clears its scan bit. The
       next message is computed against an all-zero base and sets bit 7 of the index byte, and the
       receiver zeroes its copy first.
     - restart cases of ``+test=config``, message model (restart)
     - bench passed at 6 and 8 slices, model passed
   * - R16
     - A tick started a scan with no end. With an interval of 1,000 cycles and a few instruments
       updated every 10 cycles, the tracker picks them again after every update, so the interval
       has no effect, and it never runs out of work on that channel, so the other channels wait as
       long as the updates go on.
     - medium
     - A tick copies the channel's dirty bits into scan bits, only scanned instruments can be
       picked, a pick clears the scan bit, and later updates wait for the next tick.
     - interval cases of ``+test=config`` (an interval-37 channel with a busy instrument and a
       sweep with continuous scan), message model (interval scan)
     - bench passed at 6 and 8 slices, model passed
   * - R17
     - The base build prepared for the ECO's slew limit but not its hold guard. A slice's 480 SRAM
       data inputs meet hold by clock skew with a few picoseconds to spare. If base repair at
       5 ps leaves them between 0 and 5 ps of slack, the ECO's 10 ps guard fails every one, and
       delay cells for them alone take 480 of the 780 changes allowed.
     - high
     - Hold repair in the base flow aims at 10 ps of uncertainty while the base SDC keeps 5 ps, and
       each base run reports the endpoints under 5 ps of hold slack. The SRAM clock lead is sized
       for the 10 ps guard.
     - hold report at every base placement, clock tree and routing stage, and the
       changed-instance count per level at the ECO stage
     - slice placement reports 343 endpoints with ideal clocks (run *cde_slice first placement*); in the
       release run the slice ECO meets hold with 10 ps of uncertainty at every corner (+3.8 ps at FF),
       with hold buffers at 3.99% of cell area

Review of the six-slice build and the compare stage
===================================================

Two changes of the architecture were reviewed the same way, against the hand-off sheet and the
current specification alone: the slice count of six in place of eight, and the compare register
in the slice's publish path. The cases below were shown with numbers from the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - A1
     - Latency after a channel move. By the usual count, from the cycle that accepts an update to
       the first cycle in which its beat is valid on ``eg_data``, a lone update took 16 cycles and
       17 when the tracker first had to move to its channel, against a limit of 16. The
       specification's earlier count, to the edge that loads the egress head, read 15 and 16.
     - high
     - The tracker decides a move from the state that an edge leaves behind, so it moves to the
       update's channel on the edge that sets the dirty bit and picks on the next edge, as it would
       on its own channel. Each row compares its own channel for a remap, which keeps the map read
       off the request path. A form with the map read on it missed timing at placement by 86.2 ps.
     - ``+test=latency`` (``bench_latency_cycles``, usual count, every slice and channel, with and
       without a move); model self-test
     - fixed: 16 cycles in both groups; slice placement WNS +10.6 ps with the change, against
       +14.9 ps without
   * - A2
     - Slice outputs other than the beat go farther than the column register. ``out_close``
       from the far column crosses about 250 um to the arbiter and then five levels of grant logic,
       about 320 to 390 ps against the 377 ps left by the 40% output budget.
     - medium
     - The top is timed on the slice's own timing views, so these paths are in its placement
       timing. If they fail there, the slice outputs other than the beat take the input budget of
       80%.
     - top placement (run *cde_top first placement*)
     - worst top path -2.2 ps on an egress output, no slice output path failing
   * - A3
     - Slice origins off the top's routing grid. Origins on the 0.054 um placement grid land up to
       half a track off the 0.048 um tracks, for every slice pin in the spine.
     - medium
     - The slice origins go on multiples of 0.432 um, common to the placement grid and the
       tracks, the first rounded up and the others down (1.296, 179.28 and 357.264 um for the
       current slice outline), which keeps the channels at 11.66 um.
     - top floorplan stage, ``channels`` check
     - origins on the grid in the routed top of commit ``d6796e5``, whose channels came to 12.10
       um with every column rounded up; with the later columns rounded down, the release run's top
       has channels of 11.66 um between every pair of columns (``channels``)
   * - A4
     - The slice pin pitch and some pin positions in the specification were derived from an older
       slice outline.
     - low
     - Derive the pitches from the current outline and give them as track counts.
     - document
     - fixed in the specification, Floorplan, from the 166.32 x 83.16 um slice of commit
       ``d6796e5``. Slice pins at six M5 tracks with gaps of eight, top egress pins at seven or
       eight M7 tracks, ingress at 15, time of day at 22, west pins at 30 M4 tracks, all as in that
       build's abstract and pin file
   * - A5
     - The ``eg_ready`` distance left out the drop from the pin to the spine, about 84 um, so the
       farthest head flop is about 212 um away, not 128 um.
     - low
     - Correct the derivation and read the placed ``eg_ready`` paths. ``eg_ready`` stands at
       x = 153.7 um and loads the FIFO's clock gates and control flops, not the head registers.
     - top placement, and the routed top's ``eg_ready`` paths (run record *First sign-off of
       both levels*)
     - in the routed top of commit ``d6796e5``, at SS on extracted parasitics, the worst path
       has +22.9 ps, to a storage entry's clock gate 106.5 um from the pin. The farthest of the
       28 endpoints, at 206.7 um, has +227.1 ps, and the placed top with ideal clocks +71.3 ps.
       Derivation fixed
   * - A6
     - The ECO allowances of 420 and 780 instances come from the hand-off estimates. The
       synthesized counts give about 320 at the top and 990 in a slice.
     - low
     - Take each level's allowance from its routed base database.
     - ECO stage, goals of the ECO configurations
     - 1,211 cells in the slice and 763 in the top, 3% of the placed cells of the routed bases of
       commit ``d6796e5``; the slice's ECO changed 920
   * - A7
     - The latency promise is stated for interval 0. With an interval of 2 and a channel move the
       count reaches 17.
     - low
     - The specification states that an interval other than 0 delays publishing by design, so
       its wait is not latency.
     - document, the specification's latency section (*Update pipeline and latency*)
     - documented
   * - A8
     - ``out_sop`` and ``out_eop`` of every slice are driven but unused, because the top frames
       packets from its own descriptor record.
     - low
     - The two slice outputs are removed, with the start and end flags of the eight beats and the
       packer's end select that fed them.
     - ``+test=workload`` and the other bench runs, which check ``eg_sop`` and ``eg_eop``
     - fixed

The review found nothing to fault in the slice and top outlines, the 12 um channel rule, the pin
counts, the flipped upper row's rail polarity, the steering path's estimate (about 675 ps of the
726 ps left by the slice's input budget), forwarding and re-pick blocking with the compare stage,
credit, the descriptor queues, the egress FIFO loop, the reset lengths, the message examples and
the IR-drop split.

The tracker change for A1 was reviewed the same way, with the hand-off sheet, the specification and
the change alone. The reviewer worked the cases by hand, in a full-design simulation of their own and
in a k-induction proof of the tracker's request vector, outside the project's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - A steady stream on one channel could hold the tracker there. With X and Y on channel 0 and Z
       on channel 1, and X and Y each updated every 4 cycles, 2 cycles apart, every edge on which
       nothing on channel 0 could be picked was also an edge on which channel 0 gained work. The
       tracker then stayed, and Z waited until the stream stopped (its beat came in cycle 608 for an
       update accepted in cycle 231; 250 with the tracker before the change).
     - medium
     - The tracker moves whenever another channel has a pickable instrument after the edge, whether
       or not its own channel gains one. The model follows the same rule.
     - the reviewer's full-design simulation (with the fix, Z's beat in cycle 250) and model run
       (worst wait 18 edges, against 376); the steady-stream case of ``+test=latency``, whose bound
       of 22 cycles the tracker before the fix broke in 5 of 6 slices
     - fixed
   * - T2
     - The latency count could be read inclusively. In the reviewer's simulation an update accepted
       in cycle 147 is first valid on ``eg_data`` in cycle 163. Counting the accepting cycle as the
       first gives 17 cycles, and counting one cycle for each register stage gives 16.
     - low
     - The specification and the interface state the count as one cycle for each register stage, as
       the requirement counts it, which gives 16.
     - document, ``+test=latency``
     - documented

The review found nothing to fault in the latency table against the RTL, the claim that a row whose
channel changes on an edge is never eligible after it, remaps and ticks on the move edge, a move while
the pick register holds a pick, the close token, re-pick blocking, credit and the round-robin pointer.
