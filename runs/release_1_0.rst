Release run of make signoff
===========================

Release 1.0 is one ``make signoff`` from an empty build folder: both levels of both steppings to GDS, the
hand-off set, ``signoff run --release`` on the four configurations, the project's checks and flat timing,
then the figure sheet. This record follows that run.

How it was run
--------------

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

Repeatability
-------------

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

Stage times
-----------

===================================  ==================  ==================================================
Part                                 Wall time           Notes
===================================  ==================  ==================================================
slice, synthesis to GDS and views    2 h 20 min          detailed route 30 min, repair stage 40, slew 46
slice ECO                            1 h 27 min          beside the top's placement and detailed route
top, synthesis to GDS and views      2 h 37 min          detailed route 70 min, repair stage 64
top ECO                              not finished        the recorded run took about 2 h 30 min
===================================  ==================  ==================================================

Steps at the end of this session
--------------------------------

==================  ============================================================  =========
Step                Result                                                        Wall time
==================  ============================================================  =========
four-state          passed                                                        6 s
scan-shift-slice    passed, the four chains of the final netlist                  166 s
checks-slice        passed                                                        297 s
signoff-slice       SIGNOFF PASS with the release bars, 29 checks                 1,270 s
signoff-slice-eco   SIGNOFF PASS with the release bars, 30 checks                 1,331 s
checks-slice-eco    passed                                                        305 s
checks-top          passed                                                        360 s
scan-shift-top      running when the session ended
signoff-top         running when the session ended
top ECO             repair stage running when the session ended
==================  ============================================================  =========

Sign-off of the slice and of the slice ECO applied the release bars, with no pending row, and compared
their figures with the record within 2%: both gave SIGNOFF PASS (29 and 30 checks). Their mutant draws
caught 30 of 30, and 19 of 20 in control, with the bench of ``5366744``.

The session ended with the top ECO's repair stage, the top's scan shift and the top's sign-off still
running, and stopped them. The next ``make signoff`` in the same folder starts them again and keeps the rest.
