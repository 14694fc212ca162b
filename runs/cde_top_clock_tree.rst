cde_top clock tree
==================

The top's clock tree was built on its placed database of commit e5b4054, on the routed slice's views. The
stock tree builder serves the top's own registers, and the six slice clock pins are hung on the finished
tree. Three runs decided the structure.

Slices on the tree
------------------

With the slice clock pins left on the tree, the tree builder put them on a macro tree with the 23 clock
gates and balanced the registers against the slices' whole insertion, which their view gives as its
``max_clock_tree_path`` arc (374 ps at SS)::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 29 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 741 sinks.
  Register clock arrival at SS: min 376.1 ps, mean 822.9 ps, max 987.4 ps, 4398 registers
  Hold buffers 6426, 468.5 um2, 11.37% of cell area

The slice pins are now taken off before the tree is built. Each then gets a BUFx12f beside it, fed from the
ungated tree net that brings the slice's registers closest to the top's mean arrival, taking the slice's
own insertion as the mean of its view's two clock tree path arcs (272 ps at SS).

Clock port and channels
-----------------------

The second run still came to 624 ps of mean insertion, with the egress outputs at -124 ps. Two causes
showed in the clock paths. The ``core_clk`` port on the west edge lies about 300 um from the tree's root,
and repaired at 40 um with the smallest buffers that met slew, that wire took 290 ps::

  15.3   15.3 ^ core_clk (in)
  25.5   40.8 ^ wire23686/Y (BUFx6f_ASAP7_75t_L)
  ...
  25.1  292.0 ^ wire23682/Y (BUFx6f_ASAP7_75t_SL)

And 80 egress head registers sat in the channels between the upper slices, pulled toward the north pins,
where they were clocked at 704 to 710 ps against about 640 ps in the spine.

The port wire now gets a BUFx16f about every 100 um (three of them), and the rows in the channels are
removed in the floorplan, with their taps.

Results
-------

All figures are at SS on placement parasitics, after the tree stage's own repair.

====================================  ==================  ==================  ==================
cde_top after the tree                slices on the tree  slices tapped       trunk, channels
====================================  ==================  ==================  ==================
register insertion, mean (ps)         823                 624                 459 (before repair)
setup WNS, core_clk (ps)              -462.5              -124.2              -36.7
hold buffers (% of cell area)         11.37               4.16                3.91
slice clock pins (ps)                 413                 370 to 449          254 to 328
====================================  ==================  ==================  ==================

The slices' registers still come 70 to 140 ps after the top's, because the earliest tree nets near the
slice pins arrive later than the taps aim for. That costs the slice outputs, whose budget at the top is
measured by the flat timing script, and it helps the top's broadcast into the slices.

Clock slew
----------

The routed top of commit ``d6796e5`` failed the 90 ps clock slew at five tree pins at SS, and sign-off's
60 ps at TT at one register clock pin:

::

   FAIL slow func: egress.head_gate.gate/CLK slew_max_rise 100.7 ps (limit 90.0 ps)
   FAIL slow func: clkbuf_leaf_12_merge.column[2].column_clk/A slew_max_rise 94.5 ps (limit 90.0 ps)
   slew/func/TT fail 73.532 ps (at most 60), merge.column[2].data[64]$_DFF_P_/CLK; 1 of 4392 pins over

Reading those nets gave three causes. The clock gate's pin sat on a BUFx8 leaf with two registers spread
over 97 um. Every clock gate was an ICGx1 from synthesis, which the tree builder never sizes, and the merge
columns' gates drove their first buffers across the column. And the trunk of BUFx16f buffers never stood in
that build. The tree builder's own root repair had already strung small buffers along the port wire, so the
trunk code found a repeater beside the port as its only load and placed one BUFx16f. The root wire reached
the tree through seven repeaters, and the slice taps hung on them.

The tree stage now sizes every clock gate up to ICGx4, builds the tree without BUFx4, and sizes each tree
buffer whose net spans more than 50 um up to BUFx16f (35 of them). Each slice pin is fed through a BUFx16f
tap buffer beside the chosen tree net's driver, with a second one halfway along a tap wire longer than
80 um, and the root's repeaters stand 60 um apart.

Two other structures were tried on the same placed database and dropped. Sink clusters of at most 12 within
40 um and a buffer every 40 um on the branches left one buffer driving eleven leaf buffers across 60 um at
130 ps at global route. A trunk of BUFx16f buffers every 100 um along the whole spine gave 50 to 80 ps a
segment, so the east slices found no early tap and their clock pins came at 350 ps.

======================================  ==========================  ==========================
Top at global route, SS                 commit ``d6796e5``          this stage
======================================  ==========================  ==========================
worst clock slew at a tree pin          98.1 ps                     86.8 ps
``egress.head_gate`` clock pin          100.7 ps once routed        not among the worst ten
slice clock pins                        243 to 315 ps (tree stage)  214 to 376 ps (tree stage)
hold at FF, global route                -31.3 ps (72)               -10.8 ps (40)
======================================  ==========================  ==========================

The east slices are now clocked up to 190 ps after the top's register mean, which is later than before and
costs the slice outputs there. These figures come from runs by hand on the placed top of commit ``d6796e5``,
with the slice's views of that build; the routed figures come from the next full build.

Registers on branch nets
------------------------

Sign-off of the top build of ``0f25cc3`` failed the port-register skew at SS by one register::

  0.056479 ns (at most 0.04715), egress.eg_data[14]$_DFF_P_/CLK at 0.3631, mean 0.4196; 1 of 404 port registers over

On that build's extracted parasitics, the 256 ``eg_data`` registers behind ``egress.head_gate`` arrived
from 390.8 to 477.9 ps at SS, and the earliest, ``eg_data[14]``, was the only sink of
``clknet_2_2__leaf_egress.head_clk``, a branch net that also drives five leaf buffers. Every other register
of that tree sits one buffer further down. On the tree stage's estimate it was not yet an outlier (within
30 ps of the mean), so a skew bound read there would not have caught it.

After the tree is built, a register on a tree net that also drives two or more tree buffers now moves to the
output of the nearest of them; clock gates stay where the builder put them. On the tree database of
``0f25cc3`` this moved ``eg_data[14]`` alone. In the build of ``f0be2bd`` it moved two registers::

  egress.eg_data\[28\]$_DFF_P_ moved from clknet_2_2__leaf_egress.head_clk to clknet_leaf_17_egress.head_clk
  arbiter.out_pop\[1\]$_SDFF_PN0_ moved from clknet_3_0_0_core_clk_regs to clknet_leaf_78_core_clk_regs

==============================================  ======================  ======================
Sign-off, port registers of ``core_clk``        build ``0f25cc3``       build ``f0be2bd``
==============================================  ======================  ======================
worst skew to the mean at SS (bound 47.15 ps)   56.5 ps                 32.6 ps
worst skew to the mean at TT                    41.2 ps                 24.1 ps
worst skew to the mean at FF                    32.4 ps                 21.8 ps
==============================================  ======================  ======================

The figures of ``f0be2bd`` come from ``signoff run signoff/cde_top.toml --only electrical,clocks``, which is
no sign-off by itself; the whole run that followed (``--record``) gave the same port skew.
