cde_top global route
====================

The top routes on M2 to M7. Over a slice, M2 to M6 belong to the slice, so every net that crosses a slice
has M7 alone. Those are the 463 north nets, which run from their pins across the upper row of slices to
the spine.

FastRoute
---------

The first global route, with the north pins on M5, gave up after its 50 extra iterations::

  M2             1538631        258445           16.80%             6 /  0 / 5506
  M3             1935734        304276           15.72%             0 /  4 / 15115
  M7              906811          3283            0.36%             0 /  0 /  0
  [ERROR GRT-0116] Global routing finished with congestion.

The overflowing gcells lay over the upper row, and the guides showed why. ``eg_data[20]`` ran from its pin
along M4 in the margin and then down M3 through the slice, from y = 261 to 173 um, and M7 carried almost
nothing. We put the north pins on M7 tracks, clear of the M7 strap pairs, and tried again on the release
clock tree with two congestion iterations. The north nets still came down M5 and M3::

  M3             1960518        268921           13.72%             0 /  2 / 18396
  M5             1443684        124940            8.65%             0 /  2 / 29346
  M7              924706          2861            0.31%             0 /  1 / 1460

Closing M2 to M6 over the slices with region adjustments of 1.0, and removing every M7 strap, left the
overflow at 49,339 both times, so neither the slices' obstructions nor the straps were the cause. FastRoute
routes in two dimensions first and assigns layers afterwards, and its layer assignment kept these
segments on the low layers.

CUGR
----

CUGR routes in three dimensions. On the same clock tree it took ``eg_data[20]`` straight down M7, from
the spine to its pin, and left 1,562 of wire overflow over the whole die, none of it through a slice::

  Total wire overflow:   1562
  136230 176700 136800 262980 M7

The resizer can't build its trees from CUGR's routes::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16591/Y'

so the top's global-route stage now repairs on placement parasitics first and routes after that.

Results
-------

================================  ======================  ======================  ======================
cde_top global route              FastRoute, M5 pins      FastRoute, M7 pins      CUGR, M7 pins
================================  ======================  ======================  ======================
overflow                          22,814 gcells           49,339 gcells (trial)   1,690 (wire overflow)
M7 usage                          0.36%                   0.31%                   in use by every north net
setup WNS / TNS at SS (ps)        not reached             not reached             -139.4 / -984.4 (18)
hold WNS at FF (ps)               not reached             not reached             -31.3 (72)
================================  ======================  ======================  ======================

The setup misses are egress outputs and slice 0's configuration and index inputs, and the hold misses
appeared after the repair on placement parasitics. Both stand unrepaired, because the top has no repair
on its global routes yet.

.. image:: images/cde_top_final_west.png

*The west end of the routed top: the spine between the first column of slices, with its egress FIFO and
column merge registers under the packed egress pins.*

The north band of the spine
---------------------------

In the routed top of commit ``ae1a875``, the worst slew misses were north nets and nets along the spine's
north edge. We extracted ``route.odb``, read each net's guides and wires, and compared its extracted
resistance and capacitance with its span. Over all two-pin nets longer than 20 um the extraction agrees
with the placement estimate (0.19 fF and 29 ohm a micron, against 0.17 fF and 32 ohm), but the worst nets
read two to three times more:

=================== ========= ============ ============ =========================================
Net                 Span      fF a micron  ohm a micron Guides
=================== ========= ============ ============ =========================================
``eg_data[87]``     86.2 um   0.52         76           162 um on M4, 92 um on M3, none on M7
``eg_data[30]``     86.6 um   0.33         44           103 um on M7, 77 um on M4
``net19197``        66.2 um   0.45         66           81 um on M3, 67 um on M4
=================== ========= ============ ============ =========================================

``eg_data[87]`` runs from its port buffer at the spine's north edge to its pin 86 um north, straight over the
upper slice. Its guides go east along M4 to the channel, north up M3 through it, and back west along the
north margin, so the wire is about three times the span. The nets along the edge, such as ``net19197``
between two repair buffers 65 um apart, have most of their capacitance (0.34 of 0.45 fF a micron) to
their neighbours. The placement picture shows why: the top's cells fill under a tenth of the spine, but at a
placement density of 0.60 they were packed against its north edge, where the global route used 80 to 100%
of the tracks.

Two changes went into the next build:

- M2 to M6 are closed by routing obstructions in the channels between the upper slices and in the west and
  east margins beside the upper row, so that the north nets have M7 alone from the spine to their pins. No
  cell stands there. The obstructions are made after the power grid, so its straps are unaffected. A first
  build closed the north margin too, and its detailed route stopped converging at about 600 violations
  (584 after 19 passes, 477 of them spacing on M5 and M6 along that margin): the north nets step between
  M7 tracks on M6 there. The north margin stays open.
- The top's placement density is 0.40 in place of 0.60.

Global route of the top, before and after, from the stage's own reports. The builds differ in their slice
views too: ``ae1a875`` used those of ``d6796e5``, and ``273ce88`` those of the signed-off slice of
``e89dbb4``.

======================================== ========================== ==========================
Global route of cde_top                  ``ae1a875``, density 0.60  ``273ce88``, density 0.40,
                                                                    obstructions
======================================== ========================== ==========================
CUGR wire overflow                       1,557                      1,250
Setup WNS / TNS at SS (endpoints)        -60.1 / -740.6 ps (24)     -52.8 / -246.6 ps (7)
Hold WNS at FF (endpoints)               -24.1 ps (28)              -2.7 ps (8)
Pins over 120 ps / over 90 ps            1,047 / 2,631              829 / 1,916
Hold buffers, share of cell area         6.07%                      6.18%
======================================== ========================== ==========================

The worst setup path is still the steering broadcast, from the ingress register into slice 0's
``cfg_addr``. In the first build with the obstructions it had 500 ps of steering logic after the register,
then 340 ps of repair buffers across the die to the far column. The hot band at the spine's north edge
remains in the congestion map, lower than before.

Pictures of the build of commit ``0f25cc3``, made by ``make images`` from its databases and kept under
names of their own beside those of the full build of ``d6796e5``:

.. image:: images/cde_top_placement_units_0f25cc3.png

*Placed top of commit 0f25cc3, with each gate coloured as the register it feeds.*

.. image:: images/cde_top_congestion_0f25cc3.png

*Global-route usage of the top of commit 0f25cc3, as the viewer draws it from the stored route.*
