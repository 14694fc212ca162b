Release run of release 1.1
==========================

Release 1.1 is the layout of the RTL of commit ``0da2fd9`` (status reads in ingress order and each
hand-off SDC from its mode file alone; *Status reads in ingress order and the hand-off SDC*), signed off
by one ``make signoff`` with the release bars. That run was begun on ``1129753`` and resumed on
``26bd8f1``, in the build folder where the four layouts had been built:

=================  =============================================================================
Configuration      Layout
=================  =============================================================================
``cde_slice``      slice of ``567e76c``: stages to the repair stage built on ``0da2fd9``, the slew
                   stage of ``c7d568d`` and the swap stage of ``567e76c``
``cde_top``        top of ``4743ddf`` on the views of that slice: stages before the repair stage
                   built on ``a95e806``, the repair stage of ``cec0fbf`` and the slew stage of
                   ``4743ddf``
``cde_slice_eco``  ``make eco-slice eco-slice-views`` on that slice, ``eco/eco.tcl`` of ``ccab126``
``cde_top_eco``    ``make eco-top eco-top-views`` on that top with the slice ECO's views:
                   ``eco/eco.tcl`` and ``eco/register_swap.tcl``, then ``eco/routed_repair.tcl`` of
                   ``55f55d1``
=================  =============================================================================

Each stage's stamp hashes the content of its inputs, and make kept every finished stage, since no
input had changed. Before the run was resumed, all 44 stamps of the four layouts were made again on a
clean clone of ``26bd8f1``, and none changed. The layouts were therefore not rebuilt from an empty folder
in this run. In release 1.0, three starts from an empty folder repeated the recorded layouts, byte for
byte where their files were compared and to the last digit of every sign-off figure (*Release run of make
signoff*).

===========================  ====================  ======================
File                         SHA-256 prefix        Written
===========================  ====================  ======================
slice ``final.def``          ``a6fabefdfe50741a``  29 December, 03:41
slice ``final.v``            ``984b38d448953817``  29 December, 03:41
slice ECO ``final.def``      ``8eea13adbd7a60e1``  29 December, 05:05
top ``final.def``            ``abd843863cef1b69``  29 December, 11:56
top ``final.v``              ``1db3b0c99e05bf3d``  29 December, 11:56
top ECO ``final.def``        ``7f7bb6fe2b24dcaf``  29 December, 19:20
top ECO ``final.v``          ``58bf4f4ea68523b3``  29 December, 19:20
hand-off ``SHA256SUMS``      ``49682b10e610b88c``  30 December, 01:12
===========================  ====================  ======================

Steps
-----

Make was started on a clean clone of ``1129753`` at 21:28 on 29 December, and stopped at about 21:58
with eight steps passed. It was started again at 00:22 on 30 December on a clean clone of ``26bd8f1``,
which changes only the README against ``1129753``; each passed step kept its verdict by its key, which
leaves out the documents and records, and the other steps ran. Wall times of the first eight are read
from their logs' creation and last write.

==================  ===========  =============================================================  =========
Step                Commit       Result                                                         Wall time
==================  ===========  =============================================================  =========
four-state          ``1129753``  passed                                                         6 s
scan-shift-slice    ``1129753``  passed, the four chains of the final netlist                   225 s
checks-slice        ``1129753``  passed                                                         369 s
checks-top          ``1129753``  passed                                                         318 s
checks-slice-eco    ``1129753``  passed                                                         285 s
check-faults        ``1129753``  passed, each check caught on its bad input                     129 s
signoff-slice       ``1129753``  SIGNOFF PASS with the release bars, 29 checks                  1,363 s
signoff-slice-eco   ``1129753``  SIGNOFF PASS with the release bars, 30 checks                  1,308 s
scan-shift-top      ``26bd8f1``  passed, all 27 chains                                          632 s
flat-timing         ``26bd8f1``  passed at every corner and mode                                1,137 s
checks-top-eco      ``26bd8f1``  passed, seven of seven                                         260 s
flat-timing-eco     ``26bd8f1``  passed at every corner and mode                                1,112 s
handoff             ``26bd8f1``  passed; ``make handoff`` wrote the set and checked each of     0 s
                                  the eight hand-off SDC files against its mode file read
                                  alone (eight of eight pass)
signoff-top         ``26bd8f1``  SIGNOFF PASS with the release bars, 30 checks                  5,806 s
signoff-top-eco     ``26bd8f1``  SIGNOFF PASS with the release bars, 31 checks                  5,347 s
figures             ``26bd8f1``  passed; ``doc/figures.rst`` written                            1 s
==================  ===========  =============================================================  =========

The summary at 02:01 read 16 passed, 0 failed. The hand-off step's own time is that of its verdict; the
set itself was written by make ahead of it, from 01:03 to 01:12. The top's two sign-off runs ran side by
side with the flat timing and check steps.

Against the recorded runs
-------------------------

Each ``signoff run --release`` report was set item by item against the report of the ``signoff run
--record`` run of the same layout, kept in the same folder. At all four levels every check has the same
status and every item the same text, but for the folder names in three items (the mutant list, the DRC
markers and, at the top, the slice's report that ``levels`` reads) and the ``record`` check, which only
a run with the release bars makes: it passed with every recorded figure within its bar and equal to the
value in ``runs/signoff.csv``.

===========================  ==========================  ============================
Figure                       Release run                 ``runs/signoff.csv``
===========================  ==========================  ============================
slice setup and hold WNS     +4.886 / +4.034 ps          +4.886 / +4.034 ps
slice cell area, power       5,626.2 um2, 60.184 mW      5,626.2 um2, 60.184 mW
slice ECO setup and hold     +4.342 / +2.987 ps          +4.342 / +2.987 ps
slice ECO cells changed      521                         521
top setup and hold WNS       +26.495 / +6.599 ps         +26.495 / +6.599 ps
top cell area, power         3,869.0 um2, 371.09 mW      3,869.0 um2, 371.09 mW
top ECO setup and hold       +27.82 / +4.253 ps          +27.82 / +4.253 ps
top ECO cells changed        564                         564
===========================  ==========================  ============================

Flat timing repeated the figures of the runs that the README's table names: at SS in functional mode
setup +6.5 ps inside the slices, +49.7 out of them, +23.6 into them and +86.1 inside the top for the
base, and +4.3, +53.8, +13.3 and +86.6 for stepping B; at FF hold +4.0, +23.6, +12.9 and +6.6 ps for the
base and +3.0, +19.1, +9.3 and +4.3 ps for stepping B. The ports read -46.8 ps (base) and -45.3 ps
(stepping B) at SS on eight endpoints, which the flat check reports and does not judge.

Figure sheet and picture
------------------------

``make figures`` wrote ``doc/figures.rst`` from the four release reports, the project's checks and the
top ECO's last-repair change report; it is committed as written. The sheet counts the top ECO's changes
as the ECO's own report does, 509 added, 42 resized and none moved (551, 2.03%), and sign-off's count,
564, beside it; sign-off also counts 13 moved cells, which the ECO's report, comparing each base cell's
place and orientation, does not find. Its worst clock slew for the top ECO is 72.0 ps at a tree pin at
FF (71.2 at SS).

The layout picture ``doc/images/cde_top_final.png`` was drawn again from the top's ``final.odb`` of this
folder with ``flow/scripts/layout_image.tcl``, as ``make images`` draws it; the other pictures of
``make images`` are records of earlier builds and were not drawn again.

Slice from an empty folder
--------------------------

To see that the committed files alone give the signed-off slice, ``make slice-final slice-views`` was run
on a clean clone of ``26bd8f1`` in an empty build folder, from 02:06 to 04:17 on 30 December, beside the
landing checks for about half an hour. Every stage's database, from synthesis through the final stage,
equals the release folder's byte for byte, as do ``final.def``, ``final.v``, the abstract and the three
Liberty views. ``final.spef`` differs only in its ``*DATE`` line, and ``final.gds`` only in the time
stamps of its library and of its 216 structures; every other GDS record is the same. The top and both
ECOs were not rebuilt this way.
