Repair after detailed routing
=============================

Neither level had a repair after detailed routing. The slice kept hold misses at the write data of its
last-published SRAMs and a few slew misses on nets that grew in routing, and the top, repaired on placement
parasitics only, missed setup, hold and slew by more. The stage ``flow/scripts/post_route.tcl`` now runs
between detailed routing and fill at both levels (``repaired.odb``).

What the stage does
-------------------

It extracts the routed database, reads the SPEF for each corner, and repairs slew, hold, setup and hold again,
with 20 ps of slew margin, 20 ps of setup margin and 10 ps of hold margin over the SDC's 5 ps. Cells that the
repair left alone are locked during legalization, so only new and resized cells move. Every signal net then
loses its wires and is routed again from guides. The slice keeps FastRoute's guides, with the changed nets
rerouted incrementally; the top takes new guides from CUGR, which has no incremental mode.

An earlier attempt kept the old wires of unchanged nets and destroyed only the changed ones. The detailed
router reran every net over them and diverged at about 970,000 violations. In this version's first run the
router again started its 0th iteration over all guides with the old wires in place, at 17 GB, and was
stopped. Destroying every wire and keeping the guides routed clean.

Slice, on the routed database of commit ``d6796e5``
---------------------------------------------------

Run by hand at 6 threads, with the setup margin at 5 ps (the stage now uses 20):

::

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 35 buffers in 40 nets.
   [INFO RSZ-0046] Found 399 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 416 hold buffers.
   [INFO RSZ-0098] No setup violations found
   Nets changed by the repair: 923
   [INFO DRT-0199]   Number of violations = 0.

========================================== =================== ===================
Figure                                     routed (before)     repaired (after)
========================================== =================== ===================
Setup WNS at SS                            +8.6 ps             -9.2 ps (3)
Hold WNS at FF                             -4.8 ps (38)        +4.4 ps
Endpoints under 5 ps of hold slack         153                 1
Pins over 120 ps at SS                     24                  0
Data nets between 90 and 120 ps            98                  67
Hold buffers                               4.20% of cells      4.71% of cells
Worst clock slew                           73.5 ps             72.0 ps
Router violations                          0                   0
========================================== =================== ===================

Routing every net again moved setup by up to 18 ps: the three misses are the tracker's ``channel_any``
registers, which had 8.6 ps and got no repair at a 5 ps margin. The stage therefore repairs setup with
20 ps of margin. The run took 48 minutes with the machine shared.

Top, on the routed database of commit ``d6796e5``
-------------------------------------------------

Run by hand at 5 threads with the stage's margins, on the top's slice views of that build:

::

   [INFO RSZ-0034] Found 1199 slew violations.
   [INFO RSZ-0039] Resized 453 instances.
   [INFO RSZ-0038] Inserted 1150 buffers in 1185 nets.
   [INFO RSZ-0032] Inserted 317 hold buffers.
       final |       0 |      83 |        0 |      0 |     1 |    +0.0% |   20.927 |   -13263.1 |        0.0 |      0 | eg_data[116]
   Nets changed by the repair: 3377

On extracted parasitics, the repair brought setup to +20.9 ps at SS against its 20 ps margin, from 13
endpoints failing, and hold to +10.1 ps against its 10 ps margin. CUGR then routed again, and the detailed
router went from 6,731 violations after its first pass to 5 after its third, shorts and spacing on M2, M3
and M6 beside slice 5's pins. In its sixth stubborn-tiles pass, with 18 GB in use, the kernel killed it for
memory, because two other detailed routes were running beside it. So this run has no routed result. The
next full build runs the stage with the machine's memory kept for it.

Slice build with the stage (flow of commit ``ecb0a1b``)
-------------------------------------------------------

The slice was built through the stage with the RTL before the tracker change, then run through sign-off.
The stage's last setup repair kept five threshold-voltage swaps and took nothing back.

::

   FAIL  routing      4 of 18 items passed
           fail opens: 30 of 40565 signal nets open: _01029_ (_30039_/A on M1 at 115.533 72.749 um does not reach _47032_/A), ...
           fail rules/Corner_Spacing/M3: 3352 in .../routing/violations.txt
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 9482 of 'enclosure of V1 by M2 on one side : 5nm'
   PASS  slack        36 of 36 items passed (setup +10.0 ps, hold +3.3 ps at FF)

======================================== =================== ===================
Slice sign-off                           build ``d6796e5``   build ``ecb0a1b``
======================================== =================== ===================
Setup WNS at SS                          +8.6 ps             +10.0 ps
Hold WNS at FF                           -4.8 ps             +3.3 ps
Pins over 120 ps                         24                  0
Open nets, routing markers               0, 0                30, 4,743
DRC markers judged                       0                   10,675
IR drop                                  0.86%               0.85%
======================================== =================== ===================

The 30 open nets, all in the tracker near (113 to 120, 66 to 73) um, have guides and no wires in
``repaired.odb``, and the detailed router reported 0 violations.

Cause
-----

Reading ``repaired.odb`` against ``route.odb`` showed that the 30 nets are those of the cells that the last
setup repair swapped to another flavour: four OA211x2 and one OR4x1 that kept SLVT, and one OA211x2 that ends with its old
flavour, which we read as a swap that the resizer undid itself. The swaps ran
with FastRoute's incremental mode open, and its update at the end took the wires off every net of a swapped
cell. The stage then wrote the database a second time, after the extraction, and the extraction had dropped
the router's patches from the session, which matches the V1 enclosure and corner-spacing markers.

Fix
---

The stage keeps the database written straight after the detailed route, before the extraction. The
flavour swaps are chosen in the session as before, and are then written into a copy of the database read back
from that file, which has neither the extraction's changes nor FastRoute's callbacks. The copy is checked for
nets without wires before it is written, and the stage fails if it finds one. A test in a scratch session
swapped a cell in such a copy of ``route.odb`` and left every net routed.

Slice build with the fix (flow of commit ``ae1a875``, RTL with the A1 tracker)
------------------------------------------------------------------------------

The slice was built from synthesis with the tracker change. The stage found 18 slew misses, inserted 322
hold buffers and repaired 123 setup endpoints; the detailed router ended at 0 violations, and the last setup
repair found nothing to swap. Sign-off then passed routing, DRC, LVS and parasitics (each failed only on
its pending row, which had nothing left to hold), with setup +15.8 ps and hold +5.1 ps. Electrical failed
on 17 pins over 120 ps, worst 137.7 ps at SS and 144.1 ps at FF, all loads of one BUFx24 net with 28
AO222x2 loads spread over 25 by 18 um in the publish logic. The driver is strong; the far loads see the
wire's resistance.

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 17 pins over; worst _38917_/C2 0.1377 ns (at most 0.12)
   PASS  slack        36 of 36 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row cde_slice:routing: remove the row

Top, built with the stage (flow of commit ``ae1a875``, slice views of ``d6796e5``)
----------------------------------------------------------------------------------

The top was built from synthesis with this session's grid, clock tree and pins, on the slice views of the
full build of ``d6796e5``, and went through the stage at 8 threads. Figures from the stage's own reports:

========================================== ============= ============= ============= =============
Figure                                     global route  routed        repaired, in  after routing
                                                                       session       again
========================================== ============= ============= ============= =============
Setup WNS at SS                            -60.1 ps      -35.7 ps      +20.0 ps      -95.1 ps
Setup TNS at SS (endpoints)                -740.6 (24)   -202.6 (15)   0             -605.6 (16)
Hold WNS at FF (endpoints)                 -24.1 (28)    -23.1 (24)    +10.0         -18.9 (114)
Pins over 120 ps                           1,047         1,133         0             871
Worst clock slew                           80.4 ps       75.8 ps                     95.4 ps
Router violations                                        0                           0
========================================== ============= ============= ============= =============

The repair fixed 1,175 slew misses with 1,113 buffers, inserted 328 hold buffers and ended at +20.0 ps of
setup on the extracted routes. CUGR then routed every net again from new guides, and the detailed router
ended clean, but the new routes are not the ones the repair was timed on. The clock nets were routed again
too, and the worst clock slew rose from 75.8 to 95.4 ps. The long north nets, such as the 86 um runs from the
``eg_data`` port buffers in the spine to the north edge, again read hundreds of picoseconds of slew. So at the
top, routing every net again undoes the repair, and the stage needs to keep the routes that it repaired on:
route only the changed nets, with the clock nets and every other net kept. That needs a detailed route over
kept wires, which has diverged each time it was tried on the slice (about 982,000 violations halfway through
the first pass, with 10 nets changed), so its cause comes first.

The top's own repair stage (commit ``17d8c78``)
-----------------------------------------------

Three tests on the routed top of ``ae1a875``, each with the same repair (1,113 slew buffers, 328 hold
buffers, 3,241 changed nets), decided the stage:

========================================================== ==============================================
Routing after the repair                                   Detailed router, first pass
========================================================== ==============================================
Changed nets' wires destroyed before FastRoute's update,   184,302 violations at 20%, 325,554 at 30%;
every other net keeps its wires and its guides             stopped
As above, with the guides of unchanged nets removed        185,245 at 20%, 327,034 at 30%, 445,054 at
                                                           40%; stopped
========================================================== ==============================================

Removing the guides of the unchanged nets changed almost nothing, so the router was not taking those nets up again
from their guides. The changes reach nearly every routing window of the spine, and in each such window the
router's first pass conflicts with the kept wires. A detailed route over kept wires is left for changes of a
few dozen cells, and the stage routes every signal net again from its guides. The difference from the stage
of ``ae1a875`` is where the guides come from: FastRoute starts from the guides that CUGR wrote and follows the
repair, so only the changed nets get new guides, while the old stage ran CUGR again and gave every net new
ones.

The tests also showed the repair timing its new nets without wire. With the SPEF read and no estimate set,
the resizer fell back to wire-load models for every net it changed (EST-0027). The stage now sets placement
estimates before it reads the SPEF, so the changed nets are estimated from their placement and every other
net keeps its extracted parasitics. The warnings went, and the same repair then inserted 1,082 slew buffers
and 242 hold buffers, and reached +12.2 ps of setup in the session.

The stage ends with a setup pass of threshold-voltage swaps on the new routes, as in the slice's stage.

Top build ``0f25cc3`` on the signed-off slice
---------------------------------------------

The top was built from synthesis with the flow of commit ``0f25cc3`` (channels closed beside the upper row,
density 0.40, the top's own repair stage) on the views of the signed-off slice of ``e89dbb4``, at 8
threads. The stage found 732 slew misses and inserted 719 buffers, then 301 hold buffers; the setup repair
took the last two endpoints from +6.7 to +25.4 ps with five flavour swaps and one buffer, and 2,242 nets
changed. Routed again from their guides, the detailed router went from 6,439 violations to 653, 322, 2
and 0. The threshold-voltage pass on the new routes found nothing to swap. Figures from the stages' own
reports:

========================================== ================ ================ ================
Figure                                     global route     routed           final
========================================== ================ ================ ================
Setup WNS at SS                            -52.8 ps         -26.4 ps         +16.5 ps
Hold WNS at FF (endpoints)                 -2.7 ps (8)      -6.6 ps (12)     +2.7 ps
Endpoints under 5 ps of hold slack         56               73               9
Pins over 120 ps / over 90 ps              829 / 1,916      838 / 1,962      31 / 342
Worst clock slew at SS                     87.4 ps          65.4 ps          65.4 ps
Router violations                                           2 (see below)    0
========================================== ================ ================ ================

Routing again from the old guides kept the repair: the top ends with setup met at every corner and no
hold miss, where the stage of ``ae1a875`` ended at -92.7 ps and -18.9 ps. The first detailed route ended at
two markers on ``in_data[51]``, whose pin stands over a channel; the stage removes the obstructions once every
net has its guides, and its route ended clean.

Thirty of the 31 pins still over 120 ps lie on ``in_data`` nets, at the ports and at the hold and repair
buffers that the ports drive at the spine's north edge. In the extracted ``final.spef`` a north net that runs
straight down M7 reads about 10 fF and 1.2 kohm, but these read 27 to 34 fF and 2.3 to 4.0 kohm. Their
guides run down M3 or M5 in a band just inside a slice's edge beside a channel (``in_data[21]`` on M3 at
x = 357 um, ``in_data[76]`` on M5 at x = 344 um). The slice's abstract obstructs M2 to M6 from 1.08 to
165.24 um of its 166.32 um width, so its core margin stays free on every layer, and the channel obstructions
end at the slices' edges, which leaves those 1.08 um bands open to the global router.

The obstructions now take in that margin of the slices beside each channel and side margin. The change was
judged at global route: the clock-tree database of this build had its obstructions replaced by the wider
ones (placement does not see routing obstructions) and went through the top's global-route stage. We
counted the north nets with more than 20 um of vertical guides below M7 over the upper row:

================================================= ============================
Database                                          North nets on M3 to M6
================================================= ============================
Global route of this build                        5 (``in_data[43]``, ``[55]``,
                                                  ``[80]``, ``[91]``,
                                                  ``eg_data[255]``)
Final, after the repair stage's FastRoute update  29, all ``in_data``
Global route with the wider obstructions          0
================================================= ============================

With the wider obstructions the global route read a CUGR wire overflow of 1,180 (1,250 before), setup
-52.8 ps at SS as before, hold -6.6 ps at FF (-2.7 before) and 794 pins over 120 ps (829). The top has not
been built through detailed routing with them.

Flat timing against the slice's views
-------------------------------------

Flat timing of this build misses setup by 9.6 ps at SS on three paths from ``ingress.ingress_data[102]``
into slice 0's ``config_unit.command_address``, while the top's sign-off on the slice's views meets the same
path, to ``slice[0].core/cfg_addr[0]``, with +16.5 ps. Both read the same arrival at the slice pin and at its
clock pin, and the same uncertainty and pessimism removal:

============================================ ============== ==============
Path to ``slice[0].core/cfg_addr[0]`` at SS  view           flat
============================================ ============== ==============
Data arrival at ``cfg_addr[0]``              1,224.0 ps     1,224.1 ps
Clock at ``slice[0].core/core_clk``          1,128.2 ps     1,128.4 ps
Uncertainty, pessimism removed               -28.0, +18.4   -28.0, +18.4
Inside the slice                             setup -121.9   clock 216.6, data 106.1, setup 14.8,
                                                            so -95.7
Slack                                        +16.5 ps       -9.6 ps
============================================ ============== ==============

The whole difference, 26.2 ps, lies in the view's setup arc at ``cfg_addr[0]``. Flat timing applies the
SDC's derates inside the slice (clock early at 0.95, data late at 1.05), which on 228 ps of clock and 101 ps
of data come to about 16 ps. The view leaves them out: a slow view written from the same database with every
derate set to 1.0 came out identical to the delivered one, line for line. The view's setup arc is also a
single value, whatever the input slew, while flat timing sees the pin's real 35 ps, which may account for the
other 10 ps; that has not been checked, nor whether the other paths into the slices differ in the same way.
So the top on the slice's views is optimistic at the slice pins by the derates inside the slice, and flat
timing is the reference there.

Top build ``f0be2bd``: margin at the slice pins, wider obstructions
-------------------------------------------------------------------

The top was built again from synthesis on the same slice views, at 8 threads, with three changes:

- the routing obstructions that take in the slices' free 1.08 um margin beside the channels (``f0db2e9``);
- 30 ps more setup uncertainty at the slices' clock pins in the flow's constraints only (58 ps against the
  clock's 28), for the derates that the slice's views leave out. A pin's own uncertainty replaces the
  clock's, so the hold uncertainty is set there too. Sign-off and flat timing keep 28 ps;
- a register left on a branch net of the tree moves to the nearest leaf buffer (``cde_top_clock_tree.rst``).

Before the build, the margin was tried on the database of ``0f25cc3``: the flow's timing at
``slice[0].core/cfg_addr[0]`` went from +16.5 to -13.5 ps, 3.9 ps under flat timing's -9.6 ps, and the
slack of the paths out of the slices did not move. Figures from the stages' own reports, on the flow's
constraints, so setup at the slice pins includes the 30 ps:

========================================== ================ ================ ================
Figure                                     global route     routed           final
========================================== ================ ================ ================
Setup WNS at SS                            -136.8 ps        -80.5 ps         +17.0 ps
Hold WNS at FF                             -19.0 ps         -13.9 ps         +2.0 ps
Endpoints under 5 ps of hold slack         158              165              8
Pins over 120 ps / nets 90 to 120 ps       896 / 551        874 / 659        2 / 166
Worst clock slew at SS                     84.9 ps          67.9 ps          64.4 ps
Router violations                                                            0
========================================== ================ ================ ================

The worst path at global route ran from ``ingress.ingress_data[100]`` to ``slice[0].core/upd_index[2]``
through a string of BUFx2 from placement, each driving 19 to 26 fF at 129 to 159 ps of slew. The repair
stage found 734 slew misses and inserted 721 buffers, then 476 hold buffers; setup repair took the worst
endpoint from -20.4 to +8.3 ps against its 20 ps margin with 26 flavour swaps and 4 buffers, and 2,603
nets changed. Routed again from their guides, the detailed router went from 6,646 violations to 612, 272,
11, 2, 2 and 0. The flavour pass on the new routes found nothing to swap.

Flat timing of this build (``bash scripts/flat_timing/run.sh base``) passes setup and hold in every class
at every corner and mode. At SS in functional mode, setup into the slices reads +20.9 ps, against -9.6 ps
on the build of ``0f25cc3``; the port class reads -55.8 ps on 11 endpoints, reported and not judged, as
before. Hold reads +0.6 ps into the slices at FF, the thinnest figure.

The ``in_data`` nets that ran down M3 and M5 are gone: the sign-off run's electrical check finds two pins
over 120 ps at SS, both 127.2 ps on the net of the output ``eg_data[7]`` (the port and ``_13221_/A2``),
against 31 on the build of ``0f25cc3``.

Note on the build of ``f0be2bd``: the two pins over 120 ps lie on two nets, not on the net of
``eg_data[7]`` alone, as the next section shows.

Top build ``c2a2523``: flavour swaps for the last slew misses
-------------------------------------------------------------

The sign-off run of the build of ``f0be2bd`` left the electrical check open::

  slew/func/SS  2 pins over; worst eg_data[7] 0.1272 ns (at most 0.12), _13221_/A2 0.1272 ns (at most 0.12)

Read on that final database with the flow's timer at SS, which gives the same 127.2 ps, the two pins lie on
two nets:

- ``eg_data[7]``: the port buffer ``output22784`` (BUFx4) in the spine drives 86.8 um of M7 to its north pin,
  with 23.3 fF of wire. The router laid it between ``eg_data[6]`` and ``eg_data[9]`` on the next M7 tracks,
  64 nm from each, for 84 um; ``eg_data[6]``, on the same length with one such neighbour, has 16.4 fF.
- ``net16430``: a BUFx3 from placement (``place16434``) drives 72 um of M4 to ``_13221_/A2``, with 20.4 fF.

Both nets were routed again after the repair stage had timed them on the routes before it.

First attempt (``ce7c0bc`` and ``98cd991``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output on the north edge would leave the spine with a driver sized for its M7 run. With each of the
port buffers replaced in the timer on the routes of ``f0be2bd``, the worst north output at SS read:

=========  ====================  ====================
buffer     ``eg_data[7]``        ``eg_data[124]``
=========  ====================  ====================
BUFx4      127.2 ps              117.5 ps
BUFx6f     103.5 ps              100.9 ps
BUFx8      96.2 ps               96.6 ps
BUFx12f    85.8 ps               88.9 ps
=========  ====================  ====================

The repair stage took the 268 north output buffers to BUFx12f before its repair. The repair first refused
them (``EST-0104 inconsistent parasitics state``: the estimator had nets to update); the estimate and the
extracted parasitics are now set again after the resizes. Then the incremental global route of FastRoute,
which follows the changed nets, ran for 65 minutes on one thread after the legalization without ending, and
the run was stopped. The north nets cross the upper row where M7 is their only layer, which FastRoute's
layer assignment handles badly (``cde_top_global_route.rst``); the repair of ``f0be2bd`` had changed few of
them. The stage was put back as it was.

Fix (``c2a2523``)
~~~~~~~~~~~~~~~~~

A stage after the repair, ``flow/cde_top/slew_swap.tcl``, extracts the routed database, reads the SDC's
limit at SS and FF, and gives the driver of each net over it the SLVT flavour of its size. Its layout
differs only in its implant, so no wire moves and no routing follows. Registers and clock gates keep
their cells. On the routed database of ``f0be2bd`` (the repair stage's inputs did not change, so make kept
its database), it swapped two drivers::

  Swapped output22784 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
  Swapped place16434 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
  Drivers swapped to SLVT for slew: 2
  Nets still over the slew limit: 0
