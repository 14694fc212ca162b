cde_top stepping B ECO
======================

First attempt, on the release database of ``d6796e5``
-----------------------------------------------------

The top's ECO was started at 4 threads on the release database (commit d6796e5), with the ECO slice's
timing views and the stepping B constraints. It stopped before legalization, because the slew repair alone
spent more than three times the level's change budget.

Base against stepping B, that attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the base's extracted parasitics, with the ECO's SDC and the ECO slice's views:

=========  ==========  ==========================  ===================================
corner     setup WNS   hold WNS (endpoints < 0)    slew over 90 ps (pins, nets)
=========  ==========  ==========================  ===================================
SS         +263.8 ps   -22.6 ps (14)               2,844 pins on 1,384 nets, worst 760.3 ps
TT         +439.9 ps   -26.6 ps (49)               1,124 pins on 786 nets, worst 731.2 ps
FF         +536.3 ps   -28.6 ps (82)               671 pins on 506 nets, worst 715.3 ps
=========  ==========  ==========================  ===================================

The worst slews are the egress outputs on the north edge (eg_data[116] at 760 ps), which the base already
misses against its own 120 ps limit. The setup figure differs from the base sign-off's -76.4 ps and was not
traced further, since the run stopped.

Repair, that attempt
~~~~~~~~~~~~~~~~~~~~

repair_design met every slew in its own estimate, at a cost far over the budget of 763 cells (3% of
25,455)::

  [INFO RSZ-0034] Found 1702 slew violations.
  [INFO RSZ-0039] Resized 637 instances.
  [INFO RSZ-0038] Inserted 1862 buffers in 1685 nets.

That is 2,499 changed cells, 9.8% of the level, before any hold buffer. The script now stops at this point
with that count. The top's slew has to be closed in its base flow (post_route.tcl) before a 3% ECO at 90 ps
can fit.


ECO on the top build of ``f0be2bd``
-----------------------------------

``make eco-top eco-top-views THREADS=8`` ran ``eco/eco.tcl`` of commit ``777da65`` on the top build of flow
``f0be2bd``, with the views of the slice ECO of ``566670c`` and the stepping B constraints. The first try, at
4 threads, stopped at the legalizer's check::

  [WARNING DPL-0011] Padding check failed (3).
   slice\[0\].core
   slice\[2\].core
   slice\[4\].core
  [ERROR DPL-0033] detailed placement checks failed.

The script had locked every unchanged instance around the legalizer and then set all of them to PLACED, the
slices too, and a movable slice at the core's edge fails the padding check. It now locks and frees only
placed cells (``777da65``).

Base against stepping B
~~~~~~~~~~~~~~~~~~~~~~~

The ECO's own reports, on the base's extracted parasitics with the ECO's constraints, and after each step.
The setup column of these reports read the worst path of the first path group only, which at the top is the
reset's max-delay path, so it is left out here; read over every group on the written database, setup at SS
is +14.2 ps on the flow's constraints (``egress.entry[2].gate.gate/ENA``). The script now reads every group
(``c928261``), after this run.

=========  ===============================  ===============================  ===============================
corner     base                             after repair and legalization    final, after SLVT swaps
=========  ===============================  ===============================  ===============================
SS         hold +13.2 ps; 307 pins on 166   hold +13.2 ps; 25 pins on 25     hold +12.7 ps; 7 pins on 5 nets
           nets over 90 ps, worst 127.2     nets over, worst 117.5           over, worst 114.9
TT         hold +6.6 ps; 9 pins on 9 nets,  hold +6.6 ps; 1 pin, 100.5 ps    hold +6.5 ps; 2 pins, worst 97.6
           worst 108.5
FF         hold -3.0 ps (8 endpoints);      hold +4.1 ps; 1 pin, 92.4 ps     hold +1.2 ps; 1 pin, 91.1 ps
           8 pins, worst 104.7
=========  ===============================  ===============================  ===============================

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

- Eight clock nets whose worst input slew on the base was over 55 ps got double spacing, among them
  ``ts_clk`` (63.3 ps) and ``clknet_2_2__leaf_merge.column[2].column_clk`` (64.4 ps).
- Slew repair found 433 misses and inserted 504 buffers on 420 nets and resized 50 cells; hold repair then
  had 248 cells of the budget left and inserted 45 hold buffers for 41 endpoints.
- Routed again from the guides, the detailed router went from 7,326 violations to 747, 393, 6, 3, 3 and 0.
- After routing, 25 drivers of nets over the limit took the SLVT flavour of their size.

The ECO counts 624 changed cells against the base's 26,743 (549 added: 428 wire, 76 slew and 45 hold
buffers; 75 resized), 2.33% against the 3% allowance (802). Hold buffers are 7.18% of cell area.

The nets still over 90 ps are the outputs ``eg_data[6]`` (114.9 ps) and ``eg_data[124]`` (110.8 ps) and a
few nets of the spine between 91 and 96 ps. The output nets run from their port buffers in the spine to the
pins on the north edge over the upper row.

Sign-off
~~~~~~~~

``signoff run signoff/cde_top_eco.toml --record`` gave SIGNOFF FAIL: 28 checks passed, macros failed and
electrical was open::

  FAIL  macros       fail lef/cde_slice: 12 differences from the LEF that the layout was made with: the
                     obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, ...
  OPEN  electrical   fail slew/func/SS: 7 pins over; worst eg_data[6] 0.1149 ns (at most 0.09),
                     eg_data[124] 0.1108 ns (at most 0.09)

The ECO top's database keeps the abstract of the base slice, which it was built with. The ECO slice's
abstract differs in each of its 12 obstructions (M1 to M6 and the six implant layers): every one starts at
y = 0.091 um instead of 0.103 um, since something that the slice ECO added reaches 12 nm nearer the slice's
south edge. Pins and outline are equal. The row for it went into the pending list while the run was going,
after the run had read the list, so the verdict is FAIL rather than OPEN. The ECO has to load the ECO
slice's abstract into the top's database before it routes.

=================================  ==================  ==================
cde_top                            base ``f0be2bd``    ECO ``777da65``
=================================  ==================  ==================
setup WNS, func, SS / TT / FF      +20.1 / +151.2 /    +19.3 / +155.6 /
                                   +222.3 ps           +220.3 ps
hold WNS, func, SS / TT / FF       +18.2 / +11.6 /     +12.7 / +6.5 /
                                   +2.0 ps (5 ps)      +1.2 ps (10 ps)
data slew over the bar at SS       2 pins (120 ps)     7 pins (90 ps)
clock-pin slew at TT               38.2 ps             37.4 ps
port-register skew at SS           32.6 ps             31.8 ps
cells changed (sign-off)           n/a                 639 (549 added, 75 resized, 15 moved)
IR drop, worst rail                1.16%               1.16%
=================================  ==================  ==================

Frozen, equivalence, goals (the change count against 802), routing, LVS, DRC (287 of 1,431 windows) and IR
passed. ``make checks-top-eco`` passed every check.

Flat timing of the ECO levels (``bash scripts/flat_timing/run.sh eco``) passes setup everywhere (+2.0 ps
inside the slices and +18.0 ps into them at SS) and hold at SS and TT, but misses hold at FF by 2.1 ps on
three paths from the top into slices, in both modes, against the 10 ps guard. The worst runs from
``ingress.ingress_data[80]`` through one of the ECO's hold buffers to ``slice[3].core/upd_flags[0]`` and on
to ``update.input_flags[0]``. The ECO's hold repair timed the slices on their views, which hold none of the
slice's own derates, and the flow keeps a setup margin at the slices' clock pins but no hold margin there.

Open after that run
~~~~~~~~~~~~~~~~~~~

- The ECO top must carry the ECO slice's abstract, and the flow's constraints need a hold margin at the
  slice pins, as they have one for setup. Both need a new ECO run of the top.
- The two output nets ``eg_data[6]`` and ``eg_data[124]`` stay over 90 ps after the slew repair and the
  SLVT swaps; they run from the port buffers in the spine to the north pins over the upper row.
- The ECO's timing summaries and its setup-swap loop read the worst path of the first path group only. At
  the top that is the reset's max-delay group, so they read +372 ps of setup where every group gives
  +14.2 ps. The script reads every group since ``c928261``. The base flow's corner report
  (``flow/scripts/tree_reports.tcl``) has the same fault in its corner lines; its ``worst slack`` lines are
  right. It is left as it is until the slice is rebuilt, since it is an input of every stage from the tree on.


ECO on the top build of ``c2a2523``
-----------------------------------

``make eco-top eco-top-views THREADS=8`` on the signed-off top build of ``c2a2523``, with the views of the
slice ECO run again with the script of ``c928261``, and three changes against the run above:

- ``eco/prepare_top.tcl`` gives the base top's slices the ECO slice's LEF abstract before the ECO, after
  checking that outline and pins are equal, and drops the base slice's library, so that the database holds
  one ``cde_slice``: 6 slices swapped, each of the 12 obstructions from y = 0.091 um;
- the same stage gives the 462 nets to north pins double spacing. On the run above the router had laid
  ``eg_data[6]`` between ``eg_data[7]`` and ``eg_data[9]`` on the next M7 tracks, 64 nm from each, for
  84 um: 23.1 fF of wire against 16.6 fF on ``eg_data[7]`` beside it, with one such neighbour;
- the flow's hold uncertainty at the slices' clock pins is 20 ps, 10 ps over the guard. On the run above the
  path from ``ingress.ingress_data[80]`` into ``slice[3].core/upd_flags[0]`` read +7.0 ps at FF on the
  views and -2.1 ps in flat timing.

The repair, on the base's extracted parasitics (the ECO's own report)::

  Slew repair: 504 added, 48 resized; hold buffers at most 250 (0.80%)
  [INFO RSZ-0046] Found 65 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 83 hold buffers.
  Changed    635, 2.37% of the base cells

Hold at FF went from -8.1 ps (35 endpoints, with the 20 ps at the slice pins) to +4.1 ps; 25 pins on 25
nets stayed over 90 ps at SS (worst 117.5 ps), since the repair judges them on the base's routes.

With the north nets spaced, the detailed router took longer than on the run above: its first pass ended at
7,344 violations after 51 minutes (7,326 before), its second at 835 after 74 minutes, then 468, 1 and 0,
in 2 hours 22 minutes in all. After routing no setup swap was needed and four drivers took the SLVT
flavour. The ECO counts 639 changed cells (587 added, 52 resized), 2.39% against the 3% allowance (802);
hold buffers are 7.25% of cell area.

The ECO's own report on the new routes, on the flow's constraints (20 ps of hold uncertainty at the slice
pins):

=========  ==========  ==========  ==================================================
corner     setup WNS   hold WNS    data slew over 90 ps
=========  ==========  ==========  ==================================================
SS         +16.1 ps    +12.1 ps    11 pins on 6 nets, worst 232.3 ps
TT         +155.3 ps   +5.7 ps     4 pins on 4 nets, worst 211.8 ps
FF         +221.2 ps   +0.5 ps     4 pins on 4 nets, worst 203.3 ps
=========  ==========  ==========  ==================================================

The slew is worse than on the run above, and the cause is the routes of three north input nets. On the
base's extracted parasitics the slew repair put a repeater on each of ``tod[57]``, ``in_data[11]`` and
``in_data[7]``, about halfway along the M7 run. That point lies over the upper row, so the legalizer moved
each repeater into the spine (the largest move was 74.8 um), and the port now drives the whole run into it.
FastRoute then gave these changed nets new guides, and they no longer cross the upper row on M7. They go
round it on M2, M3, M5 and M6:

================  ==========================  ==========================  ====================
net               base route                  ECO route                   slew at SS
================  ==========================  ==========================  ====================
``tod[57]``       85.6 um M7, 4.1 um M6       124.6 um M3, 65.2 um M2,    232.3 ps
                                              64.8 um M6, 257.4 um in all
``in_data[11]``   86.2 um M7                  101.1 um M3, 37.6 um M2,    129.4 ps
                                              37.1 um M6, 177.1 um in all
``in_data[7]``    85.6 um M7, 3.8 um M6       97.0 um M5, 41.7 um M6,     129.1 ps
                                              37.8 um M4, 193.5 um in all
================  ==========================  ==========================  ====================

This is the fault that held FastRoute when the repair stage resized the 268 north output buffers
(``post_route_repair.rst``): its layer assignment does not keep a north net on M7 over the upper row. The
output ``eg_data[124]`` (111.0 ps) keeps the base's route, which already runs 86.6 um on M4 beside its M7
run. The double spacing did keep ``eg_data[6]`` off its neighbours' tracks: it is no longer over 90 ps.

Sign-off, this run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/cde_top_eco.toml --record`` gave SIGNOFF OPEN: 29 checks passed, electrical was open::

  OPEN  electrical   slew/func/SS: 11 pins over; worst wire29201/A 0.2323 ns (at most 0.09),
                     wire29205/A 0.1294 ns (at most 0.09)

The macros check passes with the ECO slice's abstract in the database. ``make checks-top-eco`` passed every
check, and flat timing of the ECO levels (``bash scripts/flat_timing/run.sh eco``) passes at every corner
and mode: hold into the slices at FF reads +8.1 ps against the 10 ps guard (-2.1 ps on the run above).

=================================  ==================  ==================  ==================
cde_top                            base ``c2a2523``    ECO ``777da65``     ECO ``f6ec661``
=================================  ==================  ==================  ==================
setup WNS, func, SS / TT / FF      +20.1 / +151.2 /    +19.3 / +155.6 /    +17.1 / +155.3 /
                                   +223.8 ps           +220.3 ps           +226.5 ps
hold WNS, func, SS / TT / FF       +18.2 / +11.6 /     +12.7 / +6.5 /      +12.1 / +5.7 /
                                   +2.0 ps (5 ps)      +1.2 ps (10 ps)     +0.5 ps (10 ps)
data slew over the bar at SS       0 pins (120 ps)     7 pins (90 ps)      11 pins (90 ps)
worst data slew at SS              118.1 ps            114.9 ps            232.3 ps
clock-pin slew at TT               38.2 ps             37.4 ps             37.8 ps
port-register skew at SS           32.6 ps             31.8 ps             32.4 ps
cells changed (sign-off)           n/a                 639                 653 (587 added,
                                                                           52 resized, 14 moved)
flat hold into the slices at FF    +0.6 ps             -2.1 ps             +8.1 ps
macros check                       pass                fail (abstract)     pass
=================================  ==================  ==================  ==================

The base column is the signed-off top build of ``c2a2523``; the ECO of ``777da65`` ran on the build of
``f0be2bd``, which differs from it in two flavour swaps.

Next attempt
~~~~~~~~~~~~

The ECO's repair must leave the north nets' topology alone, so that they keep the M7 guides that CUGR gave
them in the base: no repeater on a north net and no new guide for one. Their drivers have to be sized for
the M7 run in the base, before its global route, so that the ECO needs no change to them beyond a swap of
flavour. Double spacing for the north outputs is worth keeping only if its routing time is; on this run it
took the detailed route from about one hour to 2 hours 22 minutes.


ECO with the north nets held, commit ``ccab126``
------------------------------------------------

``make eco-top eco-top-views THREADS=10`` for the ECO stage (``THREADS=4`` for the stages after it), on the
same top build of ``c2a2523``, the same prepared database (``eco/prepare_top.tcl`` of ``f6ec661``: the ECO
slice's abstract and double spacing on the 462 north nets) and the same slice ECO views. Two changes against
the run above.

``eco/eco.tcl`` holds the north nets (``HOLD_NORTH_NETS=1``, set for the top alone). Each net to a pin on
the north edge, with the cells on it (447), is set dont-touch through the repair and locked through the
legalization, so that FastRoute's incremental route never takes it as changed and the detailed router
routes it from the base's CUGR guides. The repair can't change a held net, so the north output drivers
take their size first, before the incremental session opens: each driver whose pin reads over the repair's
81 ps target on the base's parasitics takes the smallest of BUFx4 SLVT, BUFx6f, BUFx8 and BUFx12f (LVT,
then SLVT) that reaches it, legalized with every other cell locked (25 drivers, at most 1.9 um moved; the
list is ``reports/north_drivers.rpt``). The base's parasitics count the coupling to the north net beside
each one, which the double spacing takes away, so these sizes lean high::

  eg_data[124]  output22578  BUFx4_ASAP7_75t_L   117.5 ps  BUFx12f_ASAP7_75t_SL  86.6 ps
  eg_data[7]    output22784  BUFx4_ASAP7_75t_SL  116.5 ps  BUFx12f_ASAP7_75t_SL  83.0 ps
  eg_data[29]   output22728  BUFx4_ASAP7_75t_L    96.8 ps  BUFx6f_ASAP7_75t_L    79.1 ps
  (22 more outputs from 92.1 to 94.4 ps, each to BUFx6f_ASAP7_75t_L at 72.9 to 75.0 ps)

The inputs can't be sized: a north input's driver is the port's. In the base, ``tod[57]`` and ``tod[60]``
lie on neighbouring M7 tracks for their whole run, as do ``in_data[7]`` and ``in_data[11]``, and each
reads 10.2 fF of its 16.9 fF from the other (92.3 ps at SS on ``tod[57]``). Held on their M7 guides and
routed with double spacing, they read 10.7 fF and 57 to 60 ps.

A new stage after the ECO, ``eco/register_swap.tcl``, gives a register that drives a net still over the
limit its SLVT flavour of the same size, which moves no wire and keeps the tree's cells and sinks; it
counts the changes against the prepared base again. ``eco.tcl`` swaps only other cells after routing. On
this run it swapped one: the QN net of ``time_of_day_sync.snapshot[13]`` (SDFHx1, 5.4 fF of wire), 94.8 ps
at SS at its two loads before, 81.8 ps after. Hold at FF on the paths that it starts is +20.4 ps after the
swap.

The repair, on the base's extracted parasitics::

  North output drivers sized: 25
  Slew repair: 415 added, 57 resized; hold buffers at most 330 (1.05%)
  [INFO RSZ-0046] Found 58 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 74 hold buffers.
  Changed    546, 2.04% of the base cells

Setup at SS fell from +17.1 ps to +4.2 ps in the repair's estimate, at the clock gate
``egress.head_gate.gate/ENA``, and the setup repair found nothing to change on it (RSZ-0062); the new
routes gave +12.6 ps. None of the 74 new hold buffers is on a north net: 65 are on nets inside the top, 8
on outputs of the ingress register and one on a scan input of the west edge.

The detailed router ran 2 hours 26 minutes at 10 threads (its first hour beside a 4-thread run of the slice
ECO): 7,528 violations after its first pass, then 566, 16, 1 and 0. After routing no setup swap was needed,
14 drivers took the SLVT flavour in ``eco.tcl``, and the new stage swapped the one register.

Routes of the north nets in the final DEF, against the run above:

================  ===========================  ===================================  ====================
net               ECO ``f6ec661``              this run                             slew at SS
================  ===========================  ===================================  ====================
``tod[57]``       257.4 um on M2, M3 and M6    85.8 um M7, 4.7 um M6                232.3 ps, now 59.6
``in_data[11]``   177.1 um on M2, M3 and M6    84.9 um M7, 0.8 um M5                129.4 ps, now 57.2
``in_data[7]``    193.5 um on M4, M5 and M6    85.6 um M7, 3.9 um M6                129.1 ps, now 58.8
``eg_data[124]``  86.6 um M4 beside its M7     86.8 um M4, 85.5 um M7 (the base's)  111.0 ps, now 87.6
================  ===========================  ===================================  ====================

The ECO's own report on the final database (``reports/swap``), on the flow's constraints:

=========  ==========  ==========  ========================================
corner     setup WNS   hold WNS    data slew over 90 ps
=========  ==========  ==========  ========================================
SS         +12.6 ps    +11.8 ps    0 nets (before the register swap: 1)
TT         +153.0 ps   +6.2 ps     0 nets
FF         +223.6 ps   +0.9 ps     0 nets
=========  ==========  ==========  ========================================

The margin is thin: the worst data pin reads 89.9 ps at SS (``place17720/A``), and ten pins read 89.0 ps
or more. The changes count 561 cells (489 added, 72 resized), 2.10% of 26,743 against the 3% allowance
(802); hold buffers are 7.25% of cell area.

The same ``eco/eco.tcl`` was run on the slice of ``e89dbb4`` in a folder of its own, at 4 threads with the
slice's settings: its DEF and netlists are byte for byte those of the slice ECO of ``c928261``, and its
reports are equal, since the held nets are the top's alone.

Sign-off, this run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/cde_top_eco.toml --record`` gave SIGNOFF PASS: 30 checks passed, and antenna,
rebuilt, faults and record had nothing to judge. The electrical lines::

  PASS  electrical   slew/func/SS: 0 pins over; worst place17720/A 0.08991 ns (at most 0.09)
                     slew/func/TT: 0 pins over; worst eg_data[124] 0.08409 ns (at most 0.09)
                     slew/func/FF: 0 pins over; worst eg_data[124] 0.08215 ns (at most 0.09)

``make checks-top-eco`` passed every check (worst data pin 89.9 ps at SS, 0 over 90 ps), and flat timing
of the ECO levels (``bash scripts/flat_timing/run.sh eco``) passes at every corner and mode.

=================================  ==================  ==================  ==================
cde_top                            base ``c2a2523``    ECO ``f6ec661``     ECO ``ccab126``
=================================  ==================  ==================  ==================
setup WNS, func, SS / TT / FF      +20.1 / +151.2 /    +17.1 / +155.3 /    +21.8 / +159.4 /
                                   +223.8 ps           +226.5 ps           +230.2 ps
hold WNS, func, SS / TT / FF       +18.2 / +11.6 /     +12.1 / +5.7 /      +11.8 / +6.2 /
                                   +2.0 ps (5 ps)      +0.5 ps (10 ps)     +0.9 ps (10 ps)
data slew over the bar at SS       0 pins (120 ps)     11 pins (90 ps)     0 pins (90 ps)
worst data slew at SS              118.1 ps            232.3 ps            89.9 ps
clock-pin slew at TT               38.2 ps             37.8 ps             37.3 ps
port-register skew at SS           32.6 ps             32.4 ps             31.7 ps
cells changed (sign-off)           n/a                 653 (587 added,     591 (489 added,
                                                       52 resized,         72 resized,
                                                       14 moved)           30 moved)
flat hold into the slices at FF    +0.6 ps             +8.1 ps             +6.9 ps
flat hold inside the top at FF     +2.0 ps             +0.5 ps             +0.9 ps
IR drop, VDD / VSS                 1.16% / 0.90%       1.16% / 0.90%       1.16% / 0.90%
=================================  ==================  ==================  ==================

Sign-off counts 30 moved cells where the ECO's own count finds none, as on the run above (14 against 0).
We listed every instance's master, origin and orientation in the base top, the prepared database, the
repair stage's database and the final one, and compared them. The preparation and the register swap move
nothing. The 30 cells that moved are all among the 72 resized ones: each took a wider master, and the
legalizer shifted it by up to 1.9 um to fit: 20 of the north output drivers (19 BUFx4 to BUFx6f, one to
BUFx12f), five BUFx2 to BUFx3, three inverters and two NOR2 gates. Sign-off counts such a cell as resized and as moved, and the ECO counts it once, so the
ECO changed 561 distinct cells. The worst setup path at SS runs from
``eg_ready`` to the clock gate ``egress.entry[3].gate.gate/ENA``; the worst hold at FF, +0.9 ps, from
``merge.column[1].data[207]`` to the scan input of ``egress.entry[2].held[70]``. The data slew passes by
0.09 ps at SS, so a small change in routing could take it over again.
