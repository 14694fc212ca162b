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

Double spacing on the clock nets near the bar
---------------------------------------------

The script as committed at 566670c ran in one piece on the e89dbb4 slice (``make eco-slice eco-slice-views
THREADS=4``), with every signal net routed again, the rail feed and the swaps after routing, and one change
for the clock-pin slew. No wire can be held through the reroute, so the clock nets that come near the bar
are routed with a non-default rule of double spacing instead, which takes coupling capacitance off them and
leaves the tree's cells, places and sinks as they are. The rule goes to every clock net whose worst input
slew on the base's parasitics is over 55 ps at the worst corner. Six nets took it::

  Clock net publish.compare_clock, worst input slew 66.7 ps on the base, gets double spacing
  Clock net clknet_4_15_0_update.merged_clock, worst input slew 61.2 ps on the base, gets double spacing
  Clock net sram_tap_0, worst input slew 63.8 ps on the base, gets double spacing
  Clock net sram_tap_2, worst input slew 64.3 ps on the base, gets double spacing
  Clock net sram_tap_3, worst input slew 62.1 ps on the base, gets double spacing
  Clock net sram_tap_5, worst input slew 61.3 ps on the base, gets double spacing

The detailed router converged in seven passes (14,665, 2,476, 2,042, 51, 9, 9 and 0 violations). On the
flow's extraction at SS the merged-record leaf net went from 61.2 ps in the base to 59.7 ps, and the SRAM
tap nets from 61 to 64 ps down to 49 to 52 ps. The swaps after routing took SS setup from -11.7 to +2.0 ps
with 15 changes of flavour. The ECO's own report counts 428 changed cells (1.05%) and hold buffers at 3.99%
of cell area.

Sign-off of ``signoff/cde_slice_eco.toml`` on this run, with ``--record``, gave SIGNOFF PASS (29 checks
passed; antenna, rebuilt, levels, faults and record not applicable)::

  PASS  clocks       10 of 10 items passed
                     57.66 ps (at most 60), update.merged_record[149]$_SDFFE_PP0P_/CLK; 0 of 5493 pins over
  PASS  routing      6 of 6 items passed
                     note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

=================================  ==============  ==============
cde_slice                          base            this run
=================================  ==============  ==============
setup WNS at SS                    +15.6 ps        +2.0 ps
hold WNS at FF (10 ps guard)       +0.4 ps         +3.8 ps
clock-pin slew at TT (bar 60 ps)   58.4 ps         57.66 ps
IR drop (bar 1%)                   0.91% VSS       0.69%
cells changed (sign-off)           n/a             446 (372 added, 56 resized, 18 moved)
router violations at the end       0               0
=================================  ==============  ==============

The base column is as in the table above. The routing note says that sign-off holds the spaced nets to the
ordinary spacing only, so the rule's wider spacing is the router's, not a checked bar.

Run again with the script of ``c928261``
----------------------------------------

Two later commits changed ``eco/eco.tcl``: its legalization locks and frees only placed cells, so that
macros and taps keep their own status (``777da65``), and it reads slack over every path group
(``c928261``). ``make eco-slice eco-slice-views THREADS=4`` ran the script as it stands on the same slice
build of ``e89dbb4``, and ``signoff run signoff/cde_slice_eco.toml --record`` gave SIGNOFF PASS again (29
checks). Every figure is the same as above: setup +2.0 ps at SS, hold +10.2 / +7.8 / +3.8 ps at SS / TT / FF,
0 pins over 90 ps, 428 changed cells by the ECO's count and 446 by sign-off's, hold buffers 3.99%. The
abstract that the views write is identical to the file of the run above. ``make checks-slice-eco`` passed
every check.

Open
----

- Setup at SS is +2.0 ps, a thin margin, reached by swaps of flavour after routing.
