Status reads in ingress order and the hand-off SDC
===================================================

Two status reads broke the order rules of *Annobon-CDE interface*: a read of a slice's updates-accepted
counter one cycle after an update returned the count without it, and a read of an interval register
returned the value of a write accepted one cycle after the read. A third fault was in the hand-off step:
the SDC written for each mode also held the flow's own constraints. Commit ``0da2fd9`` mends all three,
and the layout of both levels is built again from it.

Updates-accepted counter
------------------------

The slice fed its counter from ``dirty_set``, which the update pipeline drives from ``read_valid``, the
merge stage. For an update accepted at edge *a* the counter incremented at *a* + 3. A read accepted at
*a* + 1 reaches the slice's configuration register at *a* + 2, and ``reply_data`` loads the counter at
*a* + 3, the edge of the increment, so it took the old count. The counter now counts ``update_valid``, the
update in the slice input register, and increments at *a* + 2. A read one beat behind the update then sees
it, and a read one beat ahead of it still does not, since it loads the counter at *a* + 2.

Interval read
-------------

``top_status`` loaded ``third_data`` from the interval register at edge *r* + 3 for a read accepted at
*r*, and ``top_config`` writes a beat accepted at *r* + 1 into the register at *r* + 2. The read now takes
the interval at its first pipeline stage (edge *r* + 1) and carries it down the pipeline in 32 more flops.
The dropped counters were already exact, since their increments lag acceptance by two edges, and the
channel map is read in the slice after every earlier write has taken effect and before any later one.

Bench
-----

``+test=status`` now opens, from reset, with directed reads against beats one to three edges away: each
slice's updates-accepted counter after and before an update, the dropped-update counter both ways, and
each interval register between two writes with the later write one to three edges after the read. The
scoreboard checks each reply exactly, and a bench task fails unless each beat is accepted on its own edge
(104 beats). Built with Verilator from the committed bench:

==========================  ===========  ==================================================
RTL                         Result       Mismatches
==========================  ===========  ==================================================
``f57216a`` (before)        BENCH FAIL   10: six slices' counters, four interval registers
``0da2fd9``                 BENCH PASS   none
==========================  ===========  ==================================================

The first and seventh of the ten::

    MISMATCH 154000: status read of 00000800 returned 00000000, expected 00000001
    MISMATCH 792000: status read of 00000400 returned 00000000, expected 0000003d

Both faults show only at distance 1. The old RTL passed the twelve runs of before, so no earlier run could
see them. The reads were first written as a run of their own, which the same build showed failing and
passing the same way, also with eight slices (``+define+CDE_SLICES=8``). The bench may hold at most 12
runs, so they were moved to the head of ``+test=status``. The order of the dropped-read counter (0x0411)
against a read one beat away is not tested.

Hand-off SDC
------------

``handoff_level`` ran ``write_sdc.tcl`` with ``SDC`` set to the level's flow file, which ``setup.tcl`` read
before the mode file. The flow file's own branch then reached the written files: the multicycles from
``scan_en``, ``test_mode`` and the scan ports, and at the top the extra setup and hold uncertainty at the
slice clock pins. ``setup.tcl`` now skips ``read_sdc`` when ``SDC`` is empty, and the hand-off step passes
it empty, so each file is its mode file read alone on the final layout. ``scripts/checks/handoff_sdc.sh``
then writes the mode file alone again in a session of its own and compares the two, and the hand-off step
fails on any difference.

On the slice's final layout of this run (commit ``e893f39``), the files written the old way and the new way
were each compared with the mode file read alone:

===========  ==================================================  ============================
Mode         Written with the flow file first (old)              Written from the mode alone
===========  ==================================================  ============================
func         FAIL, 6 lines more                                  PASS, 1,397 lines
shift        FAIL, 6 lines more                                  PASS, 1,397 lines
===========  ==================================================  ============================

The six lines are the flow's multicycles from ``scan_en`` and ``test_mode``::

    > set_multicycle_path -setup\
    >     -from [list [get_ports {scan_en}]\
    >            [get_ports {test_mode}]] 10

The top's files and those of stepping B are compared by ``make handoff`` in the release run, which had not
reached the hand-off step when this record was written.

Layout of the mended RTL
------------------------

The slice was built again from synthesis on ``0da2fd9`` at 8 threads. Its repair stage met setup with
17.3 ps to spare on its own estimate, but the slew stage, which routes every signal net again, left four
tracker request registers short at SS:

==============  ======================  ======================  =====================
Stage           Setup WNS at SS         TNS (endpoints)         Hold WNS at FF
==============  ======================  ======================  =====================
global route    -12.7 ps                -190.3 ps (38)          -1.8 ps
repair          -5.8 ps                 -8.3 ps (5)             +6.5 ps
slew            -4.4 ps                 -9.1 ps (4)             +7.3 ps
setup swaps     +4.6 ps                 0                       +5.6 ps
==============  ======================  ======================  =====================

The worst path runs from ``update.dirty_index[6]`` to ``tracker.request_early[72]``, with every cell already
SLVT. Its start register sits behind the update read clock gate, whose leaf reached it at 285.7 ps against
236.6 ps at the tracker register, so the path lost 49 ps to skew::

    285.69 ^ update.dirty_index[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   1179.60 ^ tracker.request_early[72]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     -4.38   slack (VIOLATED)

A new stage after the slew stage (``flow/cde_slice/setup_swap.tcl``, commit ``e893f39``) swaps each missed
endpoint register to SLVT (-4.4 to -1.45 ps) and then the leaf buffer of the remaining start register
(``clkbuf_3_3__f_update.read_clock``, BUFx12f), which brings the launch earlier. Five swaps, no wire moved.
The worst clock slew stays 89.2 ps at ``update.merged_record[87]``, as before the swaps.

First slice sign-off
--------------------

``signoff run signoff/cde_slice.toml --record`` on the slice of ``e893f39`` (its figures were not committed,
since the layout had to change again) gave SIGNOFF FAIL with one failed check::

    FAIL  clocks       8 of 10 items passed, 940 s
            fail slew/func/TT: 77.93 ps (at most 60), update.merged_record[87]$_SDFFE_PP0P_/CLK; 5 of 5493 pins over

The other 27 checks passed, the bench with the new status reads among them. Setup at SS read +4.6 ps and
hold at FF +5.6 ps, as the swap stage had reported.

The five registers were clocked by ``wire11302``, a BUFx4f 22 um west of them on the ``update.merged_clock``
tree, whose 13.6 fF of wire turned 57.2 ps at its output into 89.2 ps at SS at the pins. The flow judged
clock pins only against the SDC's 90 ps at SS, which they met, while sign-off's bar is 60 ps at TT, about
68 ps at SS on this net. A timing session on that final layout at TT, with the driver's master replaced in
turn, read at the worst pin:

==========================  =================
Driver of the five pins     Clock slew at TT
==========================  =================
BUFx4f, LVT (as built)      77.9 ps
BUFx4f, SLVT                75.5 ps
BUFx6f, SLVT                70.2 ps
BUFx12f, SLVT               65.6 ps
==========================  =================

The slew is the wire's, so no flavour swap or sizing at the driver meets the bar.

Clock-pin slew in the slew stage
--------------------------------

Commit ``c7d568d`` makes the slew stage add every register clock pin over ``CLOCK_PIN_SLEW`` (65 ps at SS)
to the loads that it splits and buffers. On the slice's repaired database it found the same five pins at
90.5 to 91.6 ps and put two BUFx6f at their centres (three buffers on two nets in all, nine nets changed).
The same commit makes the top's synthesis depend on the content of the slice's views rather than their
dates.

The slew stage routes every signal net again, and this time the routes left 13 setup misses at SS, worst
-10.43 ps, on the same tracker request paths. The swap stage took the thirteen endpoint registers and the
leaf buffer ``clkbuf_3_3__f_update.read_clock`` to SLVT and stopped at -1.49 ps on
``update.dirty_index[6]`` to ``tracker.request_early[72]``. Commit ``bfa9971`` lets it go on up the start
register's clock path, one cell a round, while the cell does not also clock the endpoint. The next cell,
the root buffer ``clkbuf_0_update.read_clock``, took the path to +4.89 ps:

==================================  ================  =================
Swap stage                          Setup WNS at SS   Hold WNS at FF
==================================  ================  =================
before the swaps                    -10.43 ps         (not read)
endpoints and leaf (``c7d568d``)    -1.49 ps          +5.37 ps
and the root buffer (``bfa9971``)   +4.89 ps          +4.03 ps
==================================  ================  =================

Fifteen swaps in all, no wire moved.

SRAM clock lead
---------------

``signoff run --record`` passed on the slice of ``bfa9971``, but the project's ``sram_lead`` check
(``scripts/checks/run.sh cde_slice``) failed: three SRAMs led their input registers by more than the
specification's 40 to 60 ps at SS. The same check on the slew stage's and the repair stage's databases read
the same leads, so they came from the tree, not from the new stages. The tree stage had already given two
of them 62 ps at its taps (its ``sram_taps.rpt``), since a tap is a whole tree net, and routing added 7 to
12 ps. A timing session on that final layout read the SRAM clock pins about 12 ps later with the RVT
flavour of the SRAM's BUFx16f, and about 10 ps more with the RVT flavour of its tap buffer too; hold at the
SRAM inputs at SS stayed over 41 ps with both.

Commit ``567e76c`` makes the swap stage bring each lead into 40 to 60 ps first, the SRAM's buffer and then
its tap buffer, toward RVT over the window and SLVT under it, and fail if a lead stays outside:

=======================================  =================  =================
SRAM                                     Lead at SS before  After the swap
=======================================  =================  =================
``publish.published[0]``                 48.4 ps            (kept)
``publish.published[1]``                 56.8 ps            (kept)
``publish.published[2]``                 69.2 ps            57.2 ps
``update.book[0]``                       73.0 ps            59.2 ps
``update.book[1]``                       65.8 ps            54.7 ps
``update.book[2]``                       59.8 ps            (kept)
=======================================  =================  =================

Only the three SRAM buffers changed; the setup swaps that follow came out as before, and the stage read
setup at SS +4.89 ps and hold at FF +4.03 ps again.

Slice sign-off
--------------

``signoff run signoff/cde_slice.toml --record`` on the slice of ``bfa9971`` gave SIGNOFF PASS, and again on
the slice of ``567e76c``, whose figures are in ``runs/signoff.csv``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The worst setup and hold slack at each corner were
the same in both runs, and power moved from 60.186 to 60.184 mW. On the slice of ``567e76c``:

==========================================  ==============================================================
Figure                                      Value
==========================================  ==============================================================
Setup WNS at SS / TT / FF                   +4.9 / +82.2 / +113.8 ps
Hold WNS at SS / TT / FF                    +18.4 / +10.1 / +4.0 ps
Clock-pin slew at TT                        32.4 ps worst (at most 60)
Port registers from the mean at SS          30.1 ps worst (at most 47.15)
IR drop                                     0.67% VDD, 0.98% VSS (at most 1% each)
Power at TT                                 60.18 mW
Cells                                       32,997 synthesized, 41,358 placed, 5,626.2 um2
==========================================  ==============================================================

``scripts/checks/run.sh cde_slice`` passed all seven checks on it (SRAM leads 48.4 to 58.4 ps at SS, clock
slew 64.2 ps worst at a tree pin at SS, hold buffers 4.05% of cell area, SLVT 9.2% of cells), and the scan
shift simulation of its final netlist (``scripts/scan_shift/run.sh cde_slice``) passed.

Slice ECO
---------

``make eco-slice eco-slice-views`` ran the ``eco/eco.tcl`` of ``ccab126``, unchanged, at 4 threads on the
slice of ``567e76c``. Its own report: setup at SS +4.3 ps, hold with the 10 ps uncertainty +13.7, +7.0 and
+3.0 ps at SS, TT and FF, no net over 90 ps at any corner, 506 cells changed (1.22% of the base's).
``signoff run signoff/cde_slice_eco.toml --record`` gave SIGNOFF PASS (29 checks passed; antenna, rebuilt,
levels, faults and record had nothing to judge), with the same slack, data slew 89.8 ps worst at SS against
90 (``place9025/A``), clock-pin slew 32.9 ps at TT, 521 cells changed by sign-off's count (437 added, 69
resized, 15 moved), frozen and equivalence passed, IR drop 0.67% on the worst rail and 60.20 mW at TT.
``scripts/checks/run.sh cde_slice_eco`` passed all seven checks, the SRAM leads at 48.7 to 59.2 ps.

Top
---

The top was built from synthesis at 8 threads on the views of the slice of ``567e76c``. Its repair stage
stopped at FastRoute's incremental end with ``GRT-0232`` (routing congestion too high) after changing 2,603
nets. The route stage had left CUGR's guides with 1,247 of wire overflow, about as on the earlier builds
(1,180 to 1,250), and 2 router violations. The routed top also had two registers of ``merge.column[2]`` at
94 ps of clock slew at SS, at the far end of a BUFx16f leaf net whose other five loads were under 65 ps.

Commit ``a95e806`` lets the update end over capacity, leaving the judgement to the detailed route that
follows, and buffers register clock pins over 65 ps at SS in the repair stage as the slice's slew stage
does. From the routed database again, the stage put one buffer on the two clock pins, changed 2,605 nets,
and the detailed route went from 6,629 violations after its first pass to 0. The final stage's own report
at SS and FF:

==========================================  ==============================================================
Figure                                      Value
==========================================  ==============================================================
Setup WNS at SS / FF                        +16.5 / +213.1 ps (flow constraints)
Hold WNS at SS / FF                         +17.4 / +5.6 ps, no endpoint under 5 ps
Worst clock slew                            75.3 ps at ``clkbuf_4_5_0_merge.header_clk/A`` at SS
Pins over 120 ps at SS                      11
==========================================  ==============================================================

The eleven pins lie on six nets: five north inputs (``in_data[23]``, ``[96]``, ``[98]``, ``[102]`` and
``[113]``) and the output ``eg_data[41]``, with up to 448 ps at ``hold28321/A`` on ``in_data[102]``. The
top was not run through sign-off, since its electrical check would fail on these pins.

Nets to north pins
------------------

The databases of that build show two causes.

- The repair changed four of the input nets (``in_data[102]``, for one, went to a new hold buffer
  ``hold28321`` beside the route stage's ``hold24189``, about 86 um south of the pin in the spine) and
  sized ``eg_data[41]``'s driver from BUFx4 to BUFx6f. Changed nets take FastRoute's guides, whose layer
  assignment does not keep a north net on M7 over the upper row (*cde_top global route*); the ECO of
  release 1.0 holds the north nets through its repair for this reason (*cde_top stepping B ECO*).
- ``in_data[23]`` and ``eg_data[41]`` were already round the upper row in the route stage's database, on
  CUGR's own guides: ``eg_data[41]`` ran 125 um west on M6 along the north edge, down the die's west
  margin on M7 and back east on M4 to its driver, which stands under its pin; ``in_data[23]`` went 142 um
  east on M4 and back. No power strap and no other net's guide takes the M7 columns above their pins over
  the upper row. ``eg_bytes[2]`` and ``eg_bytes[5]`` were the only other north nets whose guides leave the
  span of their pins by more than two gcells.

Commit ``0911db9`` holds the nets to north pins and the cells on them (909 objects) through the top's
repair, as the ECO does. From the same routed database, the repair again added 748 repeaters and 479 hold
buffers and changed 2,601 nets, and the detailed route ended with 0 violations; three pins stayed over
120 ps at SS, on the two nets that CUGR had taken round: 535 ps at ``hold26220/A`` (``in_data[23]``) and
462 ps at ``eg_data[41]``.

Commit ``cec0fbf`` gives each north net whose guides leave that span the guides of a straight run before
the repair stage's detailed route: M7 down the pin's column to the row of its one cell pin, M6 across to
that pin's column, and the via stack down to it. It took the four nets above. From the same routed
database again, at 8 threads:

==========================================  ==============================================================
Figure                                      Value
==========================================  ==============================================================
Detailed route violations after the repair  0
Setup WNS at SS / FF                        +16.8 / +237.2 ps (flow constraints, final stage)
Hold WNS at SS / FF                         +16.3 / +6.0 ps
Pins over 120 ps at SS                      0; worst 118.1 ps at ``place16166/A``; 246 pins on 144 nets
                                            over 90 ps
Worst clock slew                            73.5 ps at ``clkbuf_4_5_0_merge.header_clk/A`` at SS
Hold buffers, SLVT share                    8.26% of standard-cell area, 12.1% of cells
Scan chains                                 2,146, 2,145 and 133 flops; all 27 chains of the top and its
                                            six slices shift in the simulation of the final netlists
==========================================  ==============================================================

``scripts/checks/run.sh cde_top`` passed its seven checks on this layout.

Top sign-off and port skew
--------------------------

``signoff run signoff/cde_top.toml --record`` on that top gave SIGNOFF FAIL on one item of 29: port skew at
SS, 54.6 ps (at most 47.15), ``egress.eg_data[213]`` early of the mean of 405 port registers, 26 of them
over. Read at SS on the final database, the egress head tree's leaves ran from 391 to 452 ps: two leaves
hang straight under level-two buffers, and repair's repeaters on two long branches delay the others,
while the ingress registers sit near 455 ps.

Commit ``4743ddf`` adds to the top's slew stage flavour swaps of the tree's buffers, one step slower on the
path of the earliest port register, until its set of port registers (reached from a port through buffers
alone) lies within 25 ps of their mean at SS, keeping setup at SS and hold at FF at their floors. From the
repaired database again, the stage swapped 21 buffers (16 leaves, three level-two buffers, one level-one
buffers and the tree's first buffer) to RVT and left that set from -24.9 to +27.2 ps about its mean.

=============================================  =========================================================
Figure (sign-off of the top of ``4743ddf``)    Value
=============================================  =========================================================
Verdict                                        SIGNOFF PASS, 29 checks passed (``--record``)
Setup WNS at SS / TT / FF                      +26.5 / +162.4 / +236.8 ps
Hold WNS at SS / TT / FF                       +16.3 / +13.0 / +6.6 ps
Port skew at SS / TT / FF                      43.6 / 34.9 / 30.5 ps against 47.15, at
                                               ``egress.read_pointer[6]`` (late)
Clock-pin slew at TT                           50.5 ps against 60
Data slew                                      0 pins over; worst 118.1 ps at SS (``place16166/A``)
IR drop                                        1.16% VDD, 0.90% VSS against 2%
DRC                                            no judged marker in 287 of 1,431 windows
Power at TT                                    371.1 mW
Cells                                          12,928 synthesized, 27,206 in the final layout
=============================================  =========================================================

``scripts/checks/run.sh cde_top`` (seven checks) and the scan shift simulation (27 chains) passed again on
this layout. ``scripts/flat_timing/run.sh base`` on this top and the slice of ``567e76c`` passed at every
corner and mode: setup at SS +6.5 ps inside the slices, +49.7 slice to top, +23.6 top to slice, +86.1
inside the top; hold at FF +4.0 ps inside the slices, +23.6 slice to top, +12.9 top to slice, +6.6 inside
the top; ports -46.8 ps at SS on 8 endpoints, reported and not judged. ``scripts/checks/faults.sh`` caught
each check on its bad input, none missed.

Top ECO
-------

``make eco-top eco-top-views`` on the top of ``4743ddf``, with the slice ECO of the slice of ``567e76c`` and
the ECO scripts as they stand, built the stepping-B top to GDS and views: 394 cells changed, 1.45% of the
base's. Its own final report misses two targets: hold -6.1 ps at FF on two endpoints, and 11 pins on 3
nets over the 90 ps data slew limit at SS (worst 99.5 ps at ``place19729/A``); setup holds by 1.1 ps at SS.
Read on its final database with the ECO's flow constraints:

- Hold: the two endpoints are ``slice[5].core/ctick[0]`` and ``[1]``, from ``config_registers.ctick[0]``
  and ``[1]`` through three base repeaters, at -6.1 and -1.8 ps at FF against the flow's 20 ps at the slice
  clock pins (+3.9 and +8.2 ps against sign-off's 10). The repair had met them by 4.2 ps before the ECO's
  new route.
- Slew: ``st_data[49]``, a slice output 50 um from its one load with 18.0 fF of wire, 99.5 ps at SS;
  ``net20298``, a BUFx6f SLVT on 23 loads and 24 fF, 90.8 to 97.6 ps at its far C2 pins; and
  ``cfg_wdata[13]``, an INVx8 SLVT 65 um from three of its four loads on a route that dips 14 um south,
  90.4 ps. The ECO's flavour swaps after routing leave all three, since neither a macro pin nor an SLVT
  cell has a faster flavour.

Last repair on the routed top ECO
---------------------------------

A stage after the register swap, ``eco/routed_repair.tcl``, repairs on the extracted routes of the
register swap's database (``swapped.odb``): ``repair_design`` at a small slew margin, ``repair_timing
-hold``, then a buffer halfway to the farthest load for any net still over the limit.

- The first try (hold margin 4 ps, slew margin 3%) met both in its own reading before routing, apart from
  ``cfg_wdata[13]``, which ``repair_design`` left at 90.4 ps: 31 buffers on 29 nets and 16 hold buffers.
  It was stopped in the detailed route, and the stage took the halfway buffer for such nets.
- The second try kept every wire but those of the 95 changed nets. The router's first two passes took 46
  and 51 minutes at 10 threads (a full route of the ECO top takes 87 minutes over all its passes), left
  1,563 and then 1,025 violations, nearly all M1 and M2 spacing, and its third pass stopped with
  ``[ERROR DRT-1231] Pin time_of_day_sync.time_of_day\[30\]$_SDFF_PN0_/SE does not have access point``,
  on a net that the repair had not touched.
- The third try routes every signal net from its guides, as ``eco/eco.tcl`` does, at 14 threads; its
  repair takes 6 ps of hold margin and 5% of slew margin, and after routing, flavour swaps take setup
  misses (as in ``eco/eco.tcl``) and slew misses (as in ``eco/register_swap.tcl``). Its repair added 56
  buffers on 54 nets, 94 hold buffers and the halfway buffer on ``cfg_wdata[13]``, and read, before
  routing, setup +1.1 ps at SS and hold +6.0 ps at FF with no pin over the slew limit.

After the third try's detailed route (0 violations after five passes, 74 minutes at 14 threads), its own
reading on the extracted routes, with the flow's constraints of stepping B:

==================================  ==========================  ==========================
Figure                              Routed again                After five flavour swaps
==================================  ==========================  ==========================
Setup WNS at SS / TT / FF           +6.6 / +161.9 / +238.6 ps   +6.6 / +161.9 / +238.6 ps
Hold WNS at SS / TT / FF            +11.8 / +7.8 / +3.7 ps      +11.8 / +7.8 / +3.7 ps
Pins over 90 ps at SS               8, worst 94.9 ps            0
==================================  ==========================  ==========================

The swaps took four repeaters and one register (``merge.column[2].data[30]``, SDFHx1) to SLVT; no setup
swap was needed. The ECO then changed 551 cells of the base's 27,206 (509 added, 42 resized), 2.03%.

Top ECO of ``55f55d1``
----------------------

=============================================  =========================================================
Check                                          Result
=============================================  =========================================================
``signoff run signoff/cde_top_eco.toml``       SIGNOFF PASS, 30 checks (``--record``): setup +27.8 /
                                               +163.4 / +237.6 ps and hold +11.8 / +7.8 / +4.3 ps at
                                               SS / TT / FF; data slew worst 89.8 ps at SS
                                               (``place17959/A``); port skew 43.6 ps at SS; clock-pin
                                               slew 48.3 ps at TT; 564 cells changed by its count (509
                                               added, 42 resized, 13 moved); IR 1.16% VDD, 0.90% VSS
``scripts/checks/run.sh cde_top_eco``          7 of 7 pass: hold buffers 8.38% of cell area, SLVT 12.3%,
                                               no data pin over 90 ps at SS (worst 89.8 ps at
                                               ``place17959/A``), worst clock pin 71.2 ps at SS
``scripts/flat_timing/run.sh eco``             passes at every corner and mode: setup at SS +4.3 ps inside
                                               the slices, +13.3 into them, +53.8 out of them, +86.6
                                               inside the top; hold at FF +3.0, +9.3, +19.1 and +4.3 ps;
                                               ports -45.3 ps at SS, reported and not judged
``make handoff``                               both levels of both steppings written; each of the eight
                                               hand-off SDC files equals its mode file read alone
=============================================  =========================================================

The first ``--record`` run of this top ECO stopped power, IR drop and levels with an error: the
configuration reads the slice ECO's report from ``build/signoff/cde_slice_eco``, and its recorded run had
been written to another folder. With that folder in place, the run was made again.

