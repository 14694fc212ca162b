Release run of make signoff
===========================

Release 1.0 is one ``make signoff`` from an empty build folder: both levels of both steppings to GDS, the
hand-off set, ``signoff run --release`` on the four configurations, the project's checks and flat timing,
then the figure sheet. This record follows that run from its first start to its end.

It ended with SIGNOFF PASS under the release bars on all four configurations and every step passed, in the
folder begun on ``044038f`` and resumed on ``e7c029e``: that run is release 1.0. Its figure sheet then
showed that ``make figures`` read the top ECO's change counts before the register swap, so make was run
once more in the same folder on ``36e7f52``, which mends that; every layout stage was kept, and every step
ran again. The machine was shut down before the last three steps ended, and the folder was lost with it
(section *Steps again on 36e7f52*). A third start from an empty folder followed on ``36e7f52`` (section
*Third start*).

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

Resumed on e7c029e
------------------

Make was started again in the same folder at 14:27 on a clean clone of ``e7c029e``, which changes only
documents and records against ``044038f``. Every finished stage and passed step was kept by its stamp or
key, and make ran only what remained.

- The top ECO's stage began at 14:27 from the kept ``base.odb``. Its repair made the changes of the recorded
  run, and its detailed route took 1 h 36 min with 0 violations at the end, with nothing else running
  beside it; the first start's estimate of about two and a half hours was made with other runs beside the
  router. The routed database was written at 16:08, the register swap at 16:10, and GDS, SPEF and views by
  16:12.
- The stage reports repeat the recorded run: 489 cells added and 72 resized, 561 cells or 2.10% of the
  26,743 base cells after the register swap (``time_of_day_sync.snapshot[13]`` to SLVT); in the stage's
  own timing setup +12.6 ps at SS and hold +11.8, +6.2 and +0.9 ps at SS, TT and FF.
- The SHA-256 prefix of the top ECO's ``final.def`` is ``c3331cfa667f0dfd``. No hash of the recorded
  build was kept, so the comparison is by figures, below.

=================  ==============================================================  =========
Step               Result, on ``e7c029e``                                          Wall time
=================  ==============================================================  =========
checks-top-eco     passed                                                          249 s
handoff            passed; ``build/handoff/SHA256SUMS`` written                    0 s
flat-timing-eco    passed at every corner and mode; hold at FF +3.8 ps inside the  957 s
                   slices, +6.9 into them, +11.9 out of them, +0.9 inside the top
signoff-top-eco    SIGNOFF PASS with the release bars, 31 checks: setup +21.8 ps,  4,733 s
                   hold +0.856 ps, 591 cells changed, as ``runs/signoff.csv``
figures            passed                                                          1 s
=================  ==============================================================  =========

The summary at 17:32 read 16 passed, 0 failed.

The figure sheet that this run wrote gave the top ECO 71 cells resized and 560 changed (2.09%): ``make
figures`` had read the report of the ECO's repair stage, written before the register swap resized one
more cell. Commit ``36e7f52`` points it at the report of the last stage (``reports/swap``). The Makefile
is among the inputs of every step's key, so make ran every step again.

Stage times
-----------

===================================  ============  ============  ==============  ===============================
Part                                 first start   second start  third start     Notes
===================================  ============  ============  ==============  ===============================
slice, synthesis to GDS and views    2 h 20 min    2 h 03 min    2 h 02 min      detailed route 28 min, repair
                                                                                 stage 31, slew 39 (second)
slice ECO                            1 h 27 min    1 h 13 min    1 h 14 min      beside the top's layout
top, synthesis to GDS and views      2 h 37 min    2 h 02 min    2 h 15 min      detailed route 51 min, repair
                                                                                 stage 49 (second); the third
                                                                                 beside the slice ECO and the
                                                                                 slices' sign-off
top ECO                              not finished  1 h 43 min    begun at 00:00  the second resumed on
                                                                                 ``e7c029e``; detailed route
                                                                                 1 h 36 min, with nothing
                                                                                 beside it
===================================  ============  ============  ==============  ===============================

From an empty folder the whole run takes about seven hours on this machine, one part after another: the
slice, then the top, then the top ECO, each about two hours, then the top ECO's sign-off (1 h 19 min). It
outlasts a working window, so it has to be resumed in the same folder at least once.

Steps
-----

==================  ============================================================  =========
Step                Result, second start (``044038f``)                            Wall time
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
top ECO             stopped in detailed routing, as above; its steps passed on
                    ``e7c029e`` (section *Resumed on e7c029e*)
==================  ============================================================  =========

Flat timing of the base reads hold +0.6 ps into the slices at FF (``top_to_slice``), as on the recorded
run, and +5.4 ps inside the slices.

The top's sign-off ran beside the top ECO's repair and the two base steps, so it took longer than the
slices'.

Steps again on 36e7f52
----------------------

Make was started again in the same folder at 17:34 on a clean clone of ``36e7f52``. Every layout stage was
kept by its stamp, and every step ran again, since its key includes the Makefile:

==================  ============================================================  =========
Step                Result, on ``36e7f52``                                        Wall time
==================  ============================================================  =========
four-state          passed                                                        3 s
checks-slice        passed                                                        240 s
checks-top          passed                                                        246 s
check-faults        passed, each check caught on its bad input                    106 s
scan-shift-slice    passed                                                        126 s
signoff-slice       SIGNOFF PASS with the release bars                            1,116 s
flat-timing         passed at every corner and mode                               1,020 s
scan-shift-top      passed                                                        707 s
checks-slice-eco    passed                                                        241 s
checks-top-eco      passed                                                        258 s
signoff-slice-eco   SIGNOFF PASS with the release bars                            1,244 s
handoff             passed                                                        0 s
flat-timing-eco     passed at every corner and mode                               1,095 s
signoff-top         begun at 18:09; not ended
signoff-top-eco     begun at about 18:19; not ended
figures             not begun, since it waits for the four sign-off runs
==================  ============================================================  =========

The machine was shut down shortly after 19:25, with the top's two sign-off runs still under way, and the build
folder was lost with it. So the figure sheet of the mended ``make figures`` has not been written by a
release run yet. The sheet in ``doc/figures.rst`` comes from the sign-off runs of the recorded builds,
whose figures the release run repeated to the last digit, and it reads 561 cells changed and 72 resized.

Third start
-----------

The run began again on a clean clone of ``36e7f52`` with an empty build folder, at 19:36 on a new machine
of the same kind. Its first attempt stopped at 19:37 at the end of the slice's synthesis, after Yosys had
written its netlist and before the synthesis database was written, with no message in its log. The same
command, run by hand in a copy of that folder, wrote the database, and make, started again at 19:39, went
on from there. The cause of the first stop was not found.

Every layout that this start has finished repeats the second start, by the SHA-256 prefixes above:

=======================  ====================  =========================================
File                     SHA-256 prefix        Written
=======================  ====================  =========================================
slice ``final.def``      ``047df83e87effa95``  21:39, the slice's views by 21:41
slice ``final.v``        ``2f2c7e71bb34dfb5``  21:39
slice ECO ``final.def``  ``f27d202d5e9f8371``  22:53, beside the top's layout
top ``final.def``        ``998c0889f39512b3``  23:55, the top's views by about 00:00
top ``final.v``          ``6e0c00da69418fa3``  23:55
=======================  ====================  =========================================

==================  ============================================================  =========
Step                Result, third start (``36e7f52``)                             Wall time
==================  ============================================================  =========
four-state          passed                                                        3 s
scan-shift-slice    passed                                                        120 s
checks-slice        passed                                                        229 s
signoff-slice       SIGNOFF PASS with the release bars, 29 checks: setup +15.607  1,433 s
                    ps, hold +5.438 ps, 5,544.77 um2, 60.145 mW, as the second
                    start
signoff-slice-eco   SIGNOFF PASS with the release bars, 30 checks: setup +2.014   1,531 s
                    ps, hold +3.773 ps, 446 cells changed, as the second start
checks-slice-eco    passed                                                        341 s
checks-top          passed                                                        253 s
scan-shift-top      passed                                                        686 s
==================  ============================================================  =========

The top ECO's stage and the top's sign-off began at about 00:00, side by side. The fault run and flat
timing of the base wait for the top ECO's routed database, and the top ECO's steps and the figure sheet
for its layout, so none of them had begun when these records were written. At 01:15 the top's
sign-off had no verdict yet: each check that had reported had passed, routing the last of them after
3,324 s, and DRC was still running. The top ECO's detailed router had ended its first pass (7,528
violations after 36 min, as the router works them down in its later passes) and begun the second. The
run was stopped there; a later ``make signoff`` in the same folder keeps every finished stage and passed
step, since their inputs' content is unchanged.
