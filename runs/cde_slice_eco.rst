cde_slice stepping B ECO
========================

The ECO was run at 4 threads on the slice's release database (commit d6796e5), with the stepping B
constraints: hold uncertainty 10 ps and a data slew limit of 90 ps, setup uncertainty and the clock slew
limit as before. The SRAM view is typical only, so every figure here is an estimate.

Base against stepping B
-----------------------

On the base's extracted parasitics, with the ECO's SDC:

=========  ==========  ==========================  ===============================
corner     setup WNS   hold WNS (endpoints < 0)    slew over 90 ps (pins, nets)
=========  ==========  ==========================  ===============================
SS         +8.6 ps     +4.1 ps (0)                 378 pins on 101 nets, worst 168.2 ps
TT         +78.0 ps    -1.0 ps (3)                 40 pins on 12 nets, worst 151.8 ps
FF         +109.8 ps   -9.8 ps (124)               32 pins on 7 nets, worst 147.1 ps
=========  ==========  ==========================  ===============================

The hold misses are the endpoints with under 10 ps of hold slack before uncertainty. The worst is the write
data of a last-published SRAM (publish.published[2].memory.memory/wdata_in[21]). Within 10 ps of the new
guard lie 1,260 endpoints at FF, 116 at TT and 11 at SS.

Routing only the changed nets
-----------------------------

The first run destroyed the wires of the 1,619 nets whose pins had changed or moved, gave them new guides
by incremental global route, and left every other wire in place. The router took up every net in its first
pass and diverged::

  Completing 20% with 0 violations.
  Completing 30% with 583869 violations.

Its memory had reached 18.7 GB at that point, with the machine nearly out of memory, so the run was
stopped. The base flow's post-route stage met the same divergence over old wires. The ECO now destroys every signal wire,
keeps the base's guides for the unchanged nets and the incremental guides for the changed ones, and routes
the whole level again. DRT-1231 did not occur in either run.

Parasitics of the new nets
--------------------------

In the first full reroute the resizer worked on the extracted SPEF alone, so every net that it made or
changed counted as bare pins (EST-0027, "Using wire load models"). The setup repair read +5.9 ps, and the
routed result was -29.9 ps at SS, on the path into tracker.channel_any through two new slew buffers::

     7   15.8   44.3   34.0  760.8 v load_slew14228/Y (BUFx4f_ASAP7_75t_L)
     5   13.1   39.0   54.4  815.3 v load_slew14227/Y (BUFx4f_ASAP7_75t_L)
                             -29.9   slack (VIOLATED)

The ECO now estimates every net from placement and reads the base SPEF over that estimate, so that only the
changed nets carry estimates. The same repair then read -32.4 ps after the slew and hold buffers, and the
setup repair (to an 8 ps margin, 88 of its 91 resizes being threshold voltage swaps) brought it to +9.0 ps
before routing and +1.9 ps after.

Slew after routing
------------------

The full reroute left 16 pins on 5 nets between 91 and 96 ps at SS, whose routes came out longer than the
base's. Their drivers (AO21x1, INVx3 and BUFx5 among them) were swapped to the SLVT cell of the same size.
That swap changes only the implant, so no wire moves, and it cleared every pin at every corner without
moving setup or hold. The swaps go into a fresh copy of the written database, because extraction drops the
router's patches from the session's own.

Results
-------

======================================  =======================  =======================
cde_slice                               base (ECO SDC)           ECO, routed
======================================  =======================  =======================
setup WNS SS / TT / FF (ps)             +8.6 / +78.0 / +109.8    +1.9 / +78.2 / +109.7
hold WNS SS / TT / FF (ps)              +4.1 / -1.0 / -9.8       +14.9 / +7.4 / +2.6
hold endpoints below 0 (FF)             124                      0
slew pins over 90 ps (SS)               378                      0
cells added / resized / moved           n/a                      754 / 166 / 0
changed cells, share of 40,394          n/a                      920, 2.28%
hold buffers, share of cell area        4.2%                     4.5%
router violations                       0                        0
======================================  =======================  =======================

Of the additions, 485 are slew buffers (in 341 nets) and 265 hold buffers. The resized cells are 77 from
the slew repair, 91 from the setup repair and the 5 SLVT swaps after routing, less those that were also new.
Legalization moved only new and resized cells, by 7.2 um at most. The router converged in seven passes,
from 15,594 violations to 0, in 65 minutes at 4 threads, with a peak of 15.9 GB.

Sign-off
--------

``signoff run signoff/cde_slice_eco.toml --only frozen,slack,electrical,equiv``::

  PASS  equiv        6 of 6 items passed, 42 s
  PASS  frozen       6 of 6 items passed, 67 s
  PASS  electrical   13 of 13 items passed, 78 s
  PASS  slack        36 of 36 items passed, 78 s
  figures: period_ns=0.943 setup_slack_ns=0.001854 hold_slack_ns=0.002617

Its frozen figures are 754 cells added, 166 resized and 25 moved, since signoff also counts a resized cell
that legalization moved, and 23,275 nets rerouted. The equivalence above held scan_en at 0, as the base configuration does.
With the frozen netlist as files.synth the scan chains are in both netlists, so [[inserted]] now names the
synthesis stage, and equiv passes with the chains compared too. A second run with that configuration::

  PASS  equiv        6 of 6 items passed, 45 s
  PASS  rtl          6 of 6 items passed, 74 s
  PASS  frozen       6 of 6 items passed, 77 s
  PASS  electrical   13 of 13 items passed, 81 s
  PASS  slack        36 of 36 items passed, 81 s
  PASS  exceptions   3 of 3 items passed, 208 s
  PASS  constrained  19 of 19 items passed, 208 s
  PASS  clocks       10 of 10 items passed, 208 s
  PASS  sdc          22 of 22 items passed, 208 s
  ERROR goals        4 of 5 items passed, 0 s

The four ECO goals pass (cells_changed is 945 against 1,211). The fifth, the locked die area, needs the
placement check, which that run left out.

Open
----

- Setup at SS is +1.9 ps. The reroute took 7 ps from the +9.0 ps that the repair left, so the margin is thin.
- DRC, LVS, routing, placement, power and IR drop have not been run on the ECO layout.
- The script ran end to end in the first full reroute only. The final database comes from the second,
  whose session was killed during its last extraction, after the database, DEF and netlists had been
  written. The SLVT swaps and the final reports came from the script's last section, run on that database,
  and the script as it stands gave the same figures when that section was run again. make eco-slice has not
  yet rebuilt it in one piece.
- The top's ECO did not fit its budget (cde_top_eco.rst), so the ECO slice's views have not been timed at
  the top.

Run on the slice build of commit ``e89dbb4``
--------------------------------------------

``make eco-slice eco-slice-views`` ran on the signed-off slice, in one piece, at 8 threads. The ECO's own
reports, on its SDC (hold uncertainty 10 ps, data slew 90 ps):

============================== ================= ================= =================
Figure                         base              repaired          final, routed
============================== ================= ================= =================
Setup WNS at SS                +15.6 ps          -6.0 ps           -7.8 ps
Hold WNS at FF                 +0.4 ps           +4.0 ps           +3.7 ps
Data pins over 90 ps at SS     187 on 45 nets    2 on 1 net        0
============================== ================= ================= =================

The ECO added 372 cells (127 slew buffers on loads, 241 wire buffers, 4 hold buffers) and resized 45:
417 changed, 1.02% of the 40,726 base cells against 3%. Hold buffers are 3.99% of cell area. The detailed
router ended at 0 violations, and three drivers took SLVT after routing for slew.

Sign-off of ``signoff/cde_slice_eco.toml`` on it::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.007775 ns (at least 0), tracker.pointer[6]$_SDFFE_PN1P_/QN to tracker.pick_restart$_DFFE_PP_/D; 2 of 11455 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.314 ps (at most 60), update.merged_record[149]$_SDFFE_PP0P_/CLK; 3 of 5493 pins over

Causes. Setup fell by 21.6 ps in the repair, whose new cells are nearly all slew buffers (368 of 372).
The worst path is the tracker's move path, the slice's critical path since the A1 change. The setup repair
that follows found two endpoints, resized one cell and did not recover them. The ECO routes every signal net again from guides, clock nets included,
and the clock wire to three registers of the update unit came out 1.9 ps slower at TT than in the base.
The next run keeps the clock nets' wires, and repairs setup with threshold-voltage swaps after routing as
the base's repair stage does.

Rail feed, held clock wires and swaps after routing
---------------------------------------------------

This run took the three misses of the run above, each at its cause, into one ECO script on the same signed-off
slice at 4 threads.

Setup. The worst path after routing went from tracker.pointer[6] through _51204_, whose net the slew repair
had split with two buffers in series::

     3.2184   40.9493   42.8401  837.7847 ^ _51204_/Y (AO32x1_ASAP7_75t_SL)
     2.2105   19.1834   31.7209  869.7438 ^ load_slew15103/Y (BUFx2_ASAP7_75t_L)
     3.1541   23.8430   29.2106  899.1937 ^ load_slew15102/Y (BUFx2_ASAP7_75t_L)
                                  -7.7747   slack (VIOLATED)

In the base that net read 81.7 ps at SS, under the 90 ps limit but inside the repair's 10% margin, and the
stretch from place7410 to _51711_ took 140.6 ps. With the two buffers it took 177.5 ps. The setup repair
before routing read +9.5 ps on its estimates, and the new routes took 17 ps of that. The script now repairs
setup again on the extracted routes, with threshold-voltage swaps only, as the base's repair stage does. A swap
keeps the cell's footprint and pins, so no wire moves. The swaps go into a fresh copy of the written database,
and the tree's cells are held meanwhile. Run on the database of the run above, this step made 22 swaps and
took SS setup from -7.8 to +2.2 ps, with hold unchanged.

Clock-pin slew. The three pins over the bar are all on clknet_4_15_0_update.merged_clock, a leaf net behind
the update unit's clock gate, which read 58.4 ps at TT in the base and 60.3 ps once routed again. Three ways of
keeping clock wires were tried, and none served:

- Every clock net kept its wires. The router passed 33,701 violations at 30% of its first pass, against 3,148
  in the run above, and 58,023 at 60%, and was stopped there.
- The six clock nets with an input over 58 ps at SS kept their wires (that leaf net, publish.compare_clock and
  four SRAM tap nets). The first passes went as in the full reroute, but the fourth stopped the run::

    [ERROR DRT-0255] Maze Route cannot find path of net sram_tap_2 in worker of routeBox ( 119700 31920 ) ( 123690 35910 ).

- Only that leaf net kept its wires. The router converged (14,848, 2,098, 1,469, 35 and 0 violations in five
  passes, 76 minutes, 15.8 GB), but it took the net up again in its later passes, rerouted most of it and left
  it open. Sign-off read 62.4 ps at its pins, on partial parasitics.

The script has gone back to routing every signal net again, clock nets included.

IR drop. The worst node sat at the east end of the ground rail at y = 32.94 um in the channel between
update.book[1] and publish.published[1]. That rail carries two SRAM clock buffers, sram_clock_buffer_1 and
sram_clock_buffer_4 (BUFx16f, 34 uW each), and only the strap at x = 82.38 um crosses it, 4.8 um from its end.
The channel's next ground strap, at x = 87.78 um, stands 0.56 um beyond the rail's end, over the macro halo.
A PSM run of our own with the sign-off run's instance power gave the same 7.20 mV on the ECO layout. With the
fillers taken out, the base read 7.20 mV too, so the rise from 0.91% came from how the fillers' pin shapes
split that rail in the solver's mesh, and the ECO's new fillers (and load_slew15323 on that rail) split it
otherwise. The script now carries the rail's M2 to that strap and copies the via stack of the rail's own
crossing there. The same PSM run on the ECO layout of the run above, so patched, read 4.06 mV (0.58%). The SRAM
clock nets of the two buffers are routed again, because sram_clock_1 ran on M4 where the new stack stands.

Results
-------

The first column is the base, with its timing from the ECO's own report on the ECO's SDC and its slew and drop
from the base's sign-off. The second is the run above and the third this run with only the leaf clock net
held, both from sign-off of ``signoff/cde_slice_eco.toml``, except the change counts, which come from the
ECO's own report.

=================================  ==============  ==============  ==============
cde_slice                          base            run above       this run
=================================  ==============  ==============  ==============
setup WNS at SS                    +15.6 ps        -7.8 ps         +0.7 ps
hold WNS at FF                     +0.4 ps         +3.7 ps         +2.6 ps
clock-pin slew at TT (bar 60 ps)   58.4 ps         60.3 ps         62.4 ps
VSS drop (bar 1%)                  0.91%           1.03%           0.58%
VDD drop (bar 1%)                  0.69%           0.69%           0.69%
cells changed, share of 40,726     n/a             417, 1.02%      414, 1.02%
router violations at the end       0               0               0
=================================  ==============  ==============  ==============

Setup met without a swap after routing: the routed WNS was already +0.7 ps, so the new step had nothing to
do, and the margin is thin. Sign-off counts 432 changed cells (372 added, 42 resized, 18 moved). The rail feed
cleared the drop, and the worst ground node moved to sram_clock_buffer_4 (80.73, 32.94) at the rail's other end.

Sign-off of this run failed on the held clock net and on two pending rows that no longer fail::

  FAIL  lvs          fail opens: 1 of 41037 nets open: clknet_4_15_0_update.merged_clock (clkload147/A on M1
                     at 134.011 18.054 um does not reach update.merged_record[144]$_SDFFE_PP0P_/CLK)
  FAIL  routing      the same open
  FAIL  parasitics   clknet_4_15_0_update.merged_clock has partial parasitics at SS, TT and FF
  OPEN  clocks       slew/func/TT: 62.378 ps (at most 60), update.merged_record[149]$_SDFFE_PP0P_/CLK; 9 of 5493 pins over
  FAIL  slack        nothing fails under the pending row cde_slice_eco:slack: remove the row
  FAIL  ir           nothing fails under the pending row cde_slice_eco:ir: remove the row

Equivalence, frozen, electrical, DRC (36 of 153 windows), power, gate simulation and goals passed, and the
project's checks (``make checks-slice-eco``) passed, clock_slew among them, which holds clock pins to the SDC's
90 ps. The record check needs a run with ``--record``, which was not made.

Open
----

- The script as it stands, with every signal net routed again, the rail feed and the swaps after routing, has
  not run in one piece. It should give the rail feed's drop and recover setup by swaps, and the clock slew of
  the run above (60.3 ps) is expected back, since the tree is frozen and no wire can be held.
- The clock-pin slew at TT has no ECO fix yet. Its net is a leaf of the frozen tree, so its driver can't be
  sized, and its wires can't be held through the reroute.

