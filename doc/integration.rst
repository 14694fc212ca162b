=============================
Annobon-CDE integration notes
=============================

``cde_top`` is delivered as a hard block built with ``N_SLICES`` at 6, so it serves instruments 0
to 767. The chip places it as a 2:1 rectangle of 525.96 x 262.98 um and connects it by name::

    cde_top cde (
      .core_clk   (core_clk),   .core_rst_n (core_rst_n),
      .ts_clk     (ts_clk),     .ts_rst_n   (ts_rst_n),
      .scan_en    (scan_en),    .test_mode  (test_mode),
      .scan_in    (cde_scan_in),  .scan_out (cde_scan_out),
      .in_data    (book_data),  .in_valid   (book_valid), .in_ready (book_ready),
      .eg_data    (eg_data),    .eg_bytes   (eg_bytes),   .eg_channel (eg_channel),
      .eg_sop     (eg_sop),     .eg_eop     (eg_eop),
      .eg_valid   (eg_valid),   .eg_ready   (eg_ready),
      .tod        (tod)
    );

The ports, formats and registers are specified in *Annobon-CDE interface*. There are
4 x ``N_SLICES`` + 3 scan chains (27 with six slices), each at most 2,500 flops long, so
``scan_in`` and ``scan_out`` are 27 bits wide.

Clocks and resets
=================

========== ===================== ============================================================
Pin        Requirement           Notes
========== ===================== ============================================================
core_clk   1.06 GHz (943 ps)     100 MHz in scan shift
ts_clk     312.5 MHz (3.2 ns)    asynchronous to ``core_clk``, 100 MHz in scan shift
core_rst_n low for 16 core_clk    asynchronous, active low, clocks running
           cycles at least
ts_rst_n   low for 8 ts_clk      asynchronous, active low, clocks running
           cycles at least
test_mode  1 in scan test only   holds both internal resets inactive
========== ===================== ============================================================

``in_ready`` falls on the fourth or fifth ``core_clk`` edge after ``core_rst_n`` falls, and rises
at most 140 ``core_clk`` cycles after ``core_rst_n`` rises, once the slices have cleared their
memories. After a core reset every channel restarts at sequence number 0 and
receivers must start from a zero book. A ``ts_rst_n`` alone leaves traffic running.

The block's constraints assume 380 ps of input delay on ``in_*`` and ``eg_ready``, 470 ps of
output delay on ``eg_*`` and ``in_ready``, and 1.3 ns of input delay on ``tod`` from ``ts_clk``,
with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Pins
====

All wide buses are on the north edge, in this order from the west end:

1. ``eg_data[255]`` down to ``eg_data[0]``, then ``eg_bytes``, ``eg_channel``, ``eg_sop``,
   ``eg_eop``, ``eg_valid`` and ``eg_ready``, at 0.48 um pitch from x = 2 um to about 154 um
2. ``in_data[127]`` down to ``in_data[0]``, ``in_valid`` and ``in_ready``, from the middle of the
   edge over the next 146 um
3. ``tod[63]`` down to ``tod[0]``, and ``ts_clk`` last, at the east end

The north pins stand on M7 tracks. None lies in the column of a pair of the block's M7 power
straps, which repeat every 10.8 um, so a pin that would fall there moves past it and the pitch
above is nominal. Clock, resets and scan are on the west edge on M4, across the central spine.

The block routes up to M7, and M8 and M9 carry its power mesh.

Steppings
=========

The block is delivered in two steppings, and the chip takes one of them. Stepping A (base) is closed
on the base figures of *Annobon-CDE specification*, Timing budgets, with 5 ps of hold uncertainty and
a data slew limit of 120 ps. Stepping B (ECO) is a hold and slew repair of the routed stepping A
database against 10 ps of hold uncertainty and 90 ps of data slew. It keeps the clock trees' cells,
places and connections, the macros, ports, pin positions, outline and function of stepping A, adds
no flop, and may change at most 3% of the instances of each level. Its detailed route lays every
signal net again, the clock nets included, and gives the clock nets that come nearest the clock-pin
slew limit double spacing, so the clock wires and the clock latencies differ from stepping A's. At the
top, a last hold and slew repair on the extracted routes follows, and the top is routed once more. Sign-off proves its final netlists equivalent to those of stepping A. The
two steppings therefore have the same abstract outline, pins and supply straps, and either fits the
same place in the chip floorplan.

The figures of both steppings, base against ECO at each level, are in the figure sheet
*Annobon-CDE figures, base and ECO*, which is generated from the sign-off run of the delivered build.
It also gives the sign-off verdict of each level and stepping.

Hand-off set
============

``make handoff`` writes the views of each stepping to ``build/handoff/base/`` and
``build/handoff/eco/``. Each holds a folder for ``cde_top`` and one for ``cde_slice``, and
``build/handoff/SHA256SUMS`` lists the checksum of every file. The chip instantiates ``cde_top``
only. The ``cde_slice`` views are needed to read the top's netlist, which instantiates the slice six
times, and for flat timing or LVS through the hierarchy. The top of stepping B is built on the slice
of stepping B, so the two folders of one stepping belong together.

In each folder, *LEVEL* stands for ``cde_top`` or ``cde_slice``:

============================= ====================================================================
File                          Content
============================= ====================================================================
*LEVEL*\ ``.gds``             layout, with the slices' layout merged into ``cde_top``
*LEVEL*\ ``.lef``             abstract, with every routing layer that the level uses blocked
*LEVEL*\ ``_slow.lib``        timing model at ASAP7 SS, and ``_typical.lib`` and ``_fast.lib``
                              at TT and FF
*LEVEL*\ ``.v``               final netlist without taps and fillers
*LEVEL*\ ``_physical.v``      final netlist with taps and fillers, for LVS
*LEVEL*\ ``_slow.spef``       parasitics, and ``_typical.spef`` and ``_fast.spef``
*LEVEL*\ ``_func.sdc``        constraints of the functional mode, and ``_shift.sdc`` of scan shift
*LEVEL*\ ``_scan_chains.txt`` scan chains, one a line: scan input, scan output, clock, length
============================= ====================================================================

The SRAM macros (``fakeregfile_128x64``) have no layout in the kit, so they are empty in both GDS
files and stand in the netlists as black boxes. Their layout must be merged at the chip level.

The kit has one extraction corner, so the three SPEF files of a level hold the same extraction under
the three corner names. The timing models are written from the final layout on that extraction, one
corner to a session, because a session with several corners loaded gives every view the slow clock to
output. They are written from constraints without a driving cell on any input, so the arcs of an
input hold nothing of an outside driver, and the chip's own driver and wire must be added to them.
Input setup and hold are single values taken with a sharp input edge, and output delays are tables
over the load. The models hold none of the constraints' derates: a slice view written with every derate
at 1.0 was identical. A path into a slice timed on its view therefore read 26.2 ps better at SS than flat
timing did, on the top build of flow commit 0f25cc3, and the top's flow times the slices' inputs with
30 ps more setup uncertainty at their clock pins to cover it. A chip that times the top on its views
should leave a like margin at the top's inputs, or time the paths flat. The constraints are written from a timing session on the final layout, so every port
budget stands as a number. Those of stepping B carry its 10 ps of hold uncertainty and its 90 ps
data slew limit.

The slice in the top
====================

Each slice is a hard macro of 166.32 x 83.16 um. Its 462 ports stand on the north edge on M5, in
the groups listed in *Annobon-CDE specification*, Floorplan, and its ports are described in
*Annobon-CDE interface*, Slice ports. It routes on M2 to M6. The slice is built against these
boundary budgets, given as the part of the 943 ps period that lies outside the slice, with a
``BUFx4_ASAP7_75t_R`` driver on every input and a 4 fF load on every output:

============================================================= ============== ======
Ports                                                         Outside budget Delay
============================================================= ============== ======
``rst_n``, ``upd_*``, ``cfg_*``, ``ctick`` and ``out_pop``    75%            707 ps
``scan_in``                                                   40%            377 ps
``scan_en`` and ``test_mode``                                 80%            754 ps
every output                                                  40%            377 ps
============================================================= ============== ======

Both steppings use the same budgets. The delays count from the mean clock arrival at the slice's own
registers.

The slice's clock insertion is given in its timing views as the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of ``core_clk``, at each corner. The top takes the slice's insertion as
the mean of the two arcs, and feeds each slice clock pin from the net of its own tree that brings the
slice's registers closest to the mean arrival at the top's registers. The top's views give its own
insertion for ``core_clk`` and ``ts_clk`` in the same arcs, and the chip's clock tree should balance
the block against them.

Supplies and IR drop
====================

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are the straps of its M9 mesh, which
runs over the whole die. M8 and M9 carry only the block's power mesh, and the chip connects its own
grid to the M9 straps. Each slice has its supply pins on M6, 15 horizontal straps for each net, and
the top's mesh drops onto every one of them through M7.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The
slice has 1% (7 mV at the typical corner of 0.7 V) and the top 2% (14 mV) above it. Sign-off judges
the drop with ideal supplies at the M9 straps and with the power of the sustained-workload bench run,
so the chip's own drop down to the M9 straps comes on top of the block's. The figure sheet gives the
drop of each level and stepping. The top's figure sees each slice through its abstract, which places
the slice's current at the centres of its pin straps.

Scan and test modes
===================

The block has two modes. Every flop is a scan flop, and clock gates take ``scan_en`` as their test
enable, so every register bank shifts.

========= =========== ============= =================================================
Mode      ``scan_en`` ``test_mode`` Clocks
========= =========== ============= =================================================
func      0           0             ``core_clk`` at 943 ps, ``ts_clk`` at 3.2 ns
shift     1           1             both at 10 ns
========= =========== ============= =================================================

In shift, every scan flop takes its scan input, every clock gate is open and ``test_mode`` holds
both internal resets inactive. There are 27 chains, none of which crosses a clock domain or holds
more than 2,500 flops:

============================ =========== =====================================
Ports                        Clock       Chains
============================ =========== =====================================
``scan_in[4s+3:4s]``         core_clk    the four chains of slice *s*, passed through the top
``scan_in[25:24]``           core_clk    the top's own registers
``scan_in[26]``              ts_clk      the top's time-of-day registers
============================ =========== =====================================

Each ``scan_out`` bit ends the chain of the ``scan_in`` bit with the same index. The lengths of the
delivered build are in the ``_scan_chains.txt`` files, where a pass-through chain of the top names
its slice and takes its length from the slice's file. Every hop goes through the QN output of an
SDFH flop, so a chain of odd length delivers its input inverted. Stepping B keeps every chain of
stepping A.

Estimates
=========

The SRAM has a typical-corner timing view only, derated by 10% both ways, and its power is an
estimate of 3 mW a macro. The figures that rest on it are estimates:

- setup and hold of every path that starts or ends at an SRAM pin, at both levels and in both
  steppings, and the SRAM clock lead that meets its hold,
- the power of both levels, and
- the static IR drop of both levels, which follows from that power.

The port arcs of the timing views do not pass through an SRAM, because every slice port except the
clock and the test controls is registered at the slice boundary.

Known limits
============

- A slice that receives an update in every cycle to three or more different instruments in
  rotation publishes nothing until the burst ends. Nothing is lost, and the interleaving of
  instruments over slices makes this rare.
- A channel with conflation interval 0 and a steady stream of updates can hold back the other
  channels of a slice under egress backpressure. Use a nonzero interval where fairness matters.
- Status replies go ahead of data packets. At most four reads can wait for a reply, and further
  reads are dropped and counted.
- A core reset cuts a packet in progress, which then has no ``eg_eop``.
- The time of day in headers trails ``tod`` by at most 23 ns.
