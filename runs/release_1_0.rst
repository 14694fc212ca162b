Release run of make signoff
===========================

Release 1.0 is one ``make signoff`` from an empty build folder: both levels of both steppings to GDS, the
hand-off set, ``signoff run --release`` on the four configurations, the project's checks and flat timing,
then the figure sheet. This record follows that run. It has not finished.

First start
-----------

The run began on a clean clone of commit ``a5b9efc`` with an empty build folder, at 02:26 on the
machine's clock. That commit fixed each layout stage's thread count in make (8, the slice ECO 4, the top
ECO's repair stage 10), the counts of the recorded builds, so that the run could repeat them.

Make was stopped twice between stages and started again on a clean clone of a later commit, in the same
folder:

- after the slice's detailed route, at ``3804d5c``, which runs the release steps three at a time and keeps
  each step's verdict (``scripts/signoff_step.sh``);
- after the slice's slew stage, at ``5366744``, which adds bench cases for three mutants.

Neither commit changes an input of a layout stage, so make reran no finished stage: every stage's stamp
was unchanged.

We compared each stage's output with the build that the last sign-off runs used.

==========================  ==========================================================================
Stage                       Against the recorded build
==========================  ==========================================================================
slice, synthesis to CTS     every database byte for byte
slice, global route         placement identical; the databases differ only in the pin access data
slice, detailed route       DEF byte for byte; log the same but for times
slice, repair and slew      logs the same but for times
slice, final                DEF, netlist, LEF and the three Liberty views byte for byte; the SPEF
                            differs only in its date line
top, synthesis to CTS       netlist and databases byte for byte
top, detailed route         DEF byte for byte
top, final                  DEF, netlist and the three Liberty views byte for byte
slice ECO                   DEF byte for byte
==========================  ==========================================================================

So this run rebuilds the layouts that the sign-off runs of the README's table judged.

The corner lines of the stage reports now read the worst path over every path group. On the top's final
stage they read setup +17.0 ps at SS, where the first group alone had read +371.9 ps, and hold +2.0 ps at
FF as before.

The first start was stopped with the top ECO's repair stage, the top's scan shift and the top's sign-off
still running. Its build folder was then lost with the machine, so the run had to begin again.

Second start
------------

The run began again on a clean clone of commit ``044038f`` with an empty build folder, at 08:12 on a new
machine of the same kind. That commit changes only documents and records against ``5366744``.

Every layout stage repeats the first start. The recorded builds were lost with the first folder, so we
compared the figures instead. The stage reports and the sign-off figures are the same to the last digit:

=================================  ==========================  ==========================
Figure                             second start                ``runs/signoff.csv``
=================================  ==========================  ==========================
slice setup and hold WNS           +15.607 / +5.438 ps         +15.607 / +5.438 ps
slice cell area, power             5,544.77 um2, 60.145 mW     5,544.77 um2, 60.1454 mW
slice ECO setup and hold WNS       +2.014 / +3.773 ps          +2.014 / +3.773 ps
slice ECO cells changed            446                         446
top setup and hold WNS             +20.077 / +2.006 ps         +20.077 / +2.006 ps
top cell area, power               3,834.73 um2, 370.672 mW    3,834.73 um2, 370.672 mW
top, final stage, SS setup, FF     +17.0 ps, +2.0 ps           +17.0 ps, +2.0 ps (first start)
hold
=================================  ==========================  ==========================

These are the SHA-256 prefixes of the outputs, for the next comparison:

===========================  ==================
File                         SHA-256 prefix
===========================  ==================
slice ``final.def``          ``047df83e87effa95``
slice ``final.v``            ``2f2c7e71bb34dfb5``
slice ECO ``final.def``      ``f27d202d5e9f8371``
top ``final.def``            ``998c0889f39512b3``
top ``final.v``              ``6e0c00da69418fa3``
===========================  ==================

The top ECO's repair stage began at 12:19. Its repair made the changes of the recorded run (415 repeaters
and 74 hold buffers), but the stage can't end in less than about two and a half hours, most of it in
detailed routing, and the run had to stop before then. So we stopped it at 12:29, four minutes into the
router's first pass, and gave its memory to the two base steps that wait for it (the fault run of the project's
checks and flat timing of the base). These were run by hand with make's own arguments, so that their
keys are the ones that make computes, and make keeps their verdicts.

Stage times
-----------

===================================  =================  =================  ==============================
Part                                 first start        second start       Notes
===================================  =================  =================  ==============================
slice, synthesis to GDS and views    2 h 20 min         2 h 03 min         detailed route 28 min, repair
                                                                           stage 31, slew 39 (second)
slice ECO                            1 h 27 min         1 h 13 min         beside the top's layout
top, synthesis to GDS and views      2 h 37 min         2 h 02 min         detailed route 51 min, repair
                                                                           stage 49 (second)
top ECO                              not finished       not finished       the recorded run took about
                                                                           2 h 30 min
===================================  =================  =================  ==============================

From an empty folder the whole run takes about seven and a half hours on this machine: the slice, then the
top, then the top ECO, each about two hours or more, then the top ECO's sign-off. It has to be resumed in
the same folder at least once.

Steps
-----

==================  ============================================================  =========
Step                Result, second start                                          Wall time
==================  ============================================================  =========
four-state          passed                                                        4 s
scan-shift-slice    passed, the four chains of the final netlist                  160 s
checks-slice        passed                                                        306 s
signoff-slice       SIGNOFF PASS with the release bars, 29 checks                 1,326 s
signoff-slice-eco   SIGNOFF PASS with the release bars, 30 checks                 1,262 s
checks-slice-eco    passed                                                        252 s
checks-top          passed                                                        256 s
scan-shift-top      passed                                                        643 s
check-faults        passed, each check caught on its bad input                    117 s
flat-timing         passed at every corner and mode                               980 s
signoff-top         SIGNOFF PASS with the release bars, 30 checks                 4,898 s
top ECO             stopped in detailed routing, as above
==================  ============================================================  =========

Flat timing of the base reads hold +0.6 ps into the slices at FF (``top_to_slice``), as on the recorded
run, and +5.4 ps inside the slices.

The top's sign-off ran beside the top ECO's repair and the two base steps, so it took longer than the
slices'. Still to run in the same folder: the top ECO, its sign-off and checks, flat timing of stepping B, the
hand-off set and the figure sheet, about three and a half hours. The next ``make signoff`` in this folder
starts them and keeps everything above while its inputs are unchanged.
