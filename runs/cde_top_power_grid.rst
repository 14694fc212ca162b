cde_top power grid and IR drop
==============================

Sign-off's IR check failed on the routed top of the release build, at 5.68% on both nets against the
top's 2%::

  Worstcase IR drop: 3.98e-02 V
  Percentage drop  : 5.68 %
  drop/VDD  fail  5.6804 % (at most 2), 39.8 mV at slice[1].core (84.456, 222.123)
  drop/VSS  fail  5.6759 % (at most 2), 39.7 mV at slice[1].core (84.456, 222.507)

Our own loop
------------

We ran OpenROAD's ``analyze_power_grid`` on a copy of the routed ``final.odb``, fed like sign-off: the
M9 pin shapes as sources, each cell at its power from the sign-off workload (``power/instances.tsv``),
each slice at 59.98 mW with ``set_pdnsim_inst_power``, the platform's layer resistances and 0.01 on M8
and M9. It gave 39.7 mV on VDD at the same point, so the loop tracks sign-off on the slices::

  Total power      : 3.70e-01 W
  Worstcase IR drop: 3.97e-02 V
  Percentage drop  : 5.68 %

With the extraction rules' 8.4e-3 and 8.9e-3 on M8 and M9 it gave 38.8 mV, so we kept 0.01. On VSS our
loop read 68.4 mV, on the top row of the spine under slice 1, where sign-off read 15 mV. Away from that
stretch the two agree within 23 uV at the median cell. We did not find the cause, and that rail is
connected every 5.4 um in the new grid, so the question no longer bears on the result.

For the regrid loop we stripped the supply wires and M9 pins from the copy, ran ``power.tcl`` on it
and analysed again. The release ``power.tcl`` rebuilt in this way gave 39.7 mV again.

Cause
-----

PSM sees a slice only through its abstract, and it feeds the slice's whole current into the middle of
each of its 15 pin straps. All 86 mA of a slice therefore come down one column over its centre. The
M7 pairs stood every 10.8 um, and the centres of four slices fell halfway between two pairs. The IR
maps of each layer along the column over slice 1 (VDD) showed the drop in three steps:

=============================================== =========
Step over the centre of slice 1                 Drop
=============================================== =========
Pin centre to M7: 5 um of M6 each way, V6       10.7 mV
M7 to M8: up to 11 um of M7 (16 um at the top)  16.8 mV
M8 to M9: 14 um of M8 to the M9 strap, V8       12.3 mV
=============================================== =========

The slice of the middle column dropped 19 mV, because one M7 pair happened to stand over its centre.
The spine had a second fault. Its outermost VSS rails, next to the slices, had M5 vias at only a few
places, because the slice grid's 1 um halo left no room for the via stack, and sign-off read up to
26 mV on them.

Fix
---

Each layer now puts a strap on every slice's centre column (*Annobon-CDE specification*, Power
grid):

- The lower row takes M7 pairs every 5.4 um, and the upper row keeps the 10.8 um columns and gets
  one pair on the centres of slices 1 and 5. Slice 3's centre already lies under a column.
- Each slice has M8 pairs every 5.4 um, one strap 1.16 um beside each slice pin strap.
- M9 pairs stand every 5.4 um over the whole die, 1.35 um either side of each centre. The three
  columns of slices lie at one phase of this pitch to within 0.22 um.
- Each slice has its own grid, since the M7 columns meet the middle column at another offset, with a
  halo of 0.5 um toward the spine so that the spine's outer rails keep their vias.
- The spine takes M8 pairs every 5.4 um.
- Wide straps on M8 and M9 stand 1.1 um apart, where the old 0.4 um broke the deck's 1 um rule
  (M8.S.8 and M9.S.8 markers in the release).

The power stage on the release floorplan runs clean::

  [INFO PDN-0001] Inserting grid: slice_6 - slice\[5\].core
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

pdngen drops a via on every crossing of a slice pin strap and an M7 strap, and on every M7-M8 and
M8-M9 crossing over the slices:

========================= ============== ============== ==============
VDD vias in each slice    M6-M7 (V6)     M7-M8 (V7)     M8-M9 (V8)
========================= ============== ============== ==============
Lower row (0, 2, 4)       465 = 31 x 15  465 = 31 x 15  465 = 31 x 15
Upper row, slices 1 and 5 255 = 17 x 15  255 = 17 x 15  465 = 31 x 15
Upper row, slice 3        225 = 15 x 15  225 = 15 x 15  465 = 31 x 15
Release, every slice      225 or 240     60 or 64       28 or 32
========================= ============== ============== ==============

Results
-------

==================================== ==================== ==========================
cde_top, static IR at TT             Release grid         New grid
==================================== ==================== ==========================
Our PSM, VDD                         39.7 mV (5.68%)      6.3 mV (0.90%)
Our PSM, VSS                         68.4 mV (9.77%)      7.7 mV (1.10%)
Sign-off ``ir``, VDD                 39.8 mV (5.68%)      6.33 mV (0.904%)
Sign-off ``ir``, VSS                 39.7 mV (5.68%)      7.72 mV (1.103%)
Worst point, sign-off                slice 1 centre       slice 5 (VDD), slice 3 (VSS)
Spine cells, our PSM                 68.4 mV (VSS)        4.8 mV
Spine cells, sign-off                25.9 mV (VSS)        3.6 mV
M9 pin shapes per net                24 and 25            97
Free M7 tracks over slices 1, 3, 5   2,279, 2,299, 2,279  2,259, 2,299, 2,259
==================================== ==================== ==========================

Sign-off's check on the new grid ran from a scratch configuration that names the regridded copy of
``final.odb`` and gives each slice its 59.98 mW under ``[power]``, since this build folder holds no
sign-off report of the slice. Its own lines::

  PASS  ir           2 of 2 items passed, 720 s
  drop/VDD pass 0.90386 % (at most 2), 6.33 mV at slice[5].core (440.856, 222.123)
  drop/VSS pass 1.1027 % (at most 2), 7.72 mV at slice[3].core (262.872, 222.507)

A first run of it without that entry counted the slices at nothing (9.72 mW in all) and read 0.51%.

The north nets use 260, 53 and 104 M7 tracks over slices 1, 3 and 5.

.. image:: images/cde_top_ir.png

*VDD drop on M6 over the routed top with the new grid, from* ``flow/scripts/ir_map.tcl``. *The six
columns are the slice pin straps at their centres.*

Failed attempts
---------------

- Scaling one layer's resistance by 1/100 at a time, to split the drop by layer, gave figures that
  did not add up (all three via layers together 38.6 mV, V7 alone 37.6 mV). The per-layer IR maps
  of the GUI's heat map replaced it.
- A halo of 0.5 um on all sides of the slices stopped pdngen in the 0.7 um strip west of the first
  column::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (1.8040, 88.5210) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

  The halo stays 1 um at the sides.
- The first version left M8 at a 21.6 um pitch in the spine. The slice grids then owned M8 over the
  slices, so the spine's top and bottom rows reached M8 through 20 um of M7. The slices were at
  6.3 mV, but the spine's top row read 10.5 mV on VDD and 12.1 mV on VSS at x = 291 um, where the
  clock and egress buffers stand.
- The first phase of the spine's M8 put its outer pairs within the wide-metal spacing of the slice
  grids, and pdngen dropped them over the spine. They now sit 1 um further in.

Not done
--------

- The four north pins ``eg_data[112:110]`` and ``tod[47]`` stand under the new M7 pairs over the
  centres of slices 1 and 5. The floorplan script's pin columns must take in those pairs before the
  top is placed and routed again.
- The routed copy that these figures come from keeps the release routing, so those four nets short to
  the new straps there. No placement, routing, DRC or LVS has been run on the new grid.
- The figures rest on the slice's abstract and its own run's power, and are estimates.

Top build ``0f25cc3`` on the signed-off slice
---------------------------------------------

The grid is unchanged in this build. Its sign-off run counted each slice with the 60.15 mW of the slice's
own run and read 1.16% on VDD (8.13 mV) and 0.90% on VSS (6.27 mV), against 2% for the top.

.. image:: images/cde_top_ir_0f25cc3.png

*VDD drop on M6 over the top build of commit 0f25cc3, from* ``flow/scripts/ir_map.tcl`` *with the sign-off
run's instance power and 60.15 mW for each slice. The worst nodes are again the slice pin straps at the
centre of each slice.*

Top build ``f0be2bd``
---------------------

The grid is unchanged again. The sign-off run of this build read 1.16% on VDD (8.13 mV at slice 3) and 0.90%
on VSS (6.27 mV at slice 0), as before, and the ECO of this build read the same. The map above stands for
it; it was not drawn again.
