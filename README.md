# Annobon-CDE

Annobon-CDE is the top-of-book conflation and delta encoder of an exchange market-data gateway. It
accepts one book update per cycle on a 128-bit ingress stream, keeps the current and the last-published
book of 768 instruments, and sends compact delta messages in packets on four channels over a 256-bit
egress stream. When the packet framer pushes back, the slices conflate: an instrument that changes
several times is published once, with its latest values.

The design is built in ASAP7 at 1.06 GHz (`core_clk`, 0.943 ns). The top `cde_top` steers instruments
over six copies of the hardened slice `cde_slice`, each with 128 instruments and six 128x64 SRAMs, and
merges their output onto egress with a sequence number for each channel.

![cde_top after routing](doc/images/cde_top_final.png)

*cde_top after routing, from the release run's top build (`make images`'s layout picture of its
`final.odb`). Six slices stand in two rows facing the routed spine, and the rulers on the north edge mark
the egress, ingress and time-of-day pins, with their spans in microns.*

**Status at this landing: the RTL has changed since release 1.0, and the layout of the new RTL is being
built.** Release 1.0, at commit `e7c029e`, is the last release: one `make signoff` from an empty build
folder that gave SIGNOFF PASS with the release bars on `cde_slice`, `cde_top`, `cde_slice_eco` and
`cde_top_eco` (`runs/release_1_0.rst`). The figures in the table below are that release's and describe
its layout, built from the RTL before commit `0da2fd9`.

Commit `0da2fd9` makes two status reads keep ingress order, which the RTL of release 1.0 broke. A read of a
slice's updates-accepted counter one cycle after an update returned the count without it, and a read of an
interval register returned the value of a configuration write accepted one cycle after the read. It also
writes each hand-off SDC from its mode file alone; before, the flow's own multicycles and slice-pin
uncertainties reached the delivered files. `+test=status` now opens with directed reads that fail on the
old RTL and pass on the new one (`runs/status_read_order.rst`). Both levels and both steppings must
therefore be laid out and signed off again. The slice of the new RTL has been built to GDS and
views (commit `e893f39`, which adds a stage of setup flavour swaps after the slew stage), and `signoff run
signoff/cde_slice.toml` on it gave SIGNOFF FAIL on one check: the clock slew at five register clock pins at TT
reads 77.9 ps against sign-off's 60 ps, behind a wire buffer placed 22 um from them. The other 27 checks
passed and six had nothing to judge, with setup +4.6 ps at SS and hold +5.6 ps at FF. The top, the slice
ECO and the top ECO of the new RTL have not been completed or signed off, and no release includes the mend
yet.

## Targets and results

Figures name the run that made them. Rows that say *release* come from the release run; the runs
listed after it made the same figures first and are kept as their records.

- **Release run `e7c029e`:** `make signoff` in an empty build folder, begun on `044038f` and resumed on
  `e7c029e` (`runs/release_1_0.rst`): the slice, the top, the slice ECO and the top ECO to GDS and views
  with the flow and ECO scripts of the builds below, the hand-off set, `signoff run --release` on the four
  configurations (SIGNOFF PASS each), the project's checks on the four layouts and on their bad inputs,
  the scan shift simulations, flat timing of both steppings, and the figure sheet. Its sign-off figures
  are those of the builds below to the last digit. The run's first start, on `a5b9efc`, whose folder was
  lost, had found its slice, slice ECO and top DEFs byte for byte those of the builds below.
- **Slice build `e89dbb4`:** the slice built from synthesis with the RTL of the A1 change, through the
  repair stage and the slew stage after detailed routing (`runs/post_route_repair.rst`), then
  `signoff run signoff/cde_slice.toml --record` (SIGNOFF PASS), `make checks-slice` and the scan shift
  simulation of its final netlist.
- **Top build `c2a2523`:** the top built from synthesis with the flow of commit `f0be2bd` (routing
  obstructions over the slices' free margins beside the upper row, placement density 0.40, the top's own
  repair stage, 30 ps more setup uncertainty at the slices' clock pins in the flow's constraints, and
  registers moved off the tree's branch nets) on the views of the signed-off slice of `e89dbb4`, at 8
  threads, and then through the slew stage of commit `c2a2523`, which swapped two drivers to SLVT; then
  `signoff run signoff/cde_top.toml --record` (SIGNOFF PASS), `make checks-top`,
  `bash scripts/flat_timing/run.sh base` and the scan shift simulation (`runs/post_route_repair.rst`,
  `runs/cde_top_clock_tree.rst`). Every stage before the slew stage is that of `f0be2bd`, whose database
  make kept, since the stages' inputs are unchanged.
- **Slice ECO `c928261`:** `make eco-slice eco-slice-views THREADS=4` on the slice of `e89dbb4` with the
  `eco/eco.tcl` of commit `c928261`, the script as it stands (every signal net routed again, double spacing
  on six clock nets, a second feed for an SRAM clock rail, flavour swaps after routing), then
  `signoff run signoff/cde_slice_eco.toml --record` (SIGNOFF PASS) and `make checks-slice-eco`
  (`runs/cde_slice_eco.rst`). Its figures are those of the run with the script of `566670c`, to the
  picosecond and the cell.
- **Top ECO `ccab126`:** `make eco-top eco-top-views` (10 threads for the ECO stage, 4 after it) on the top
  build `c2a2523` with the views of the slice ECO `c928261`, the preparation stage and constraints of
  `f6ec661` (the ECO slice's abstract, double spacing on the north nets, 20 ps of hold uncertainty at the
  slice pins in the flow), and the `eco/eco.tcl` and `eco/register_swap.tcl` of `ccab126` (north nets held
  through the repair with their output drivers sized first; a register's SLVT swap after routing), then
  `signoff run signoff/cde_top_eco.toml --record` (SIGNOFF PASS), `make checks-top-eco` and
  `bash scripts/flat_timing/run.sh eco` (`runs/cde_top_eco.rst`). The `eco/eco.tcl` of `ccab126`, run on the
  slice in a folder of its own, gives the slice ECO's DEF and netlists byte for byte.
- **Hand-off:** the release run's `make handoff` wrote both levels of both steppings to
  `build/handoff/`, with `SHA256SUMS`.
- **Full build `d6796e5`:** every level built from an empty folder, then `make signoff`
  (`runs/signoff_release.rst`). Rows that name it were not rerun since: the cell counts of the whole.

The figure sheet `doc/figures.rst` was generated by `scripts/figures.py` from the sign-off runs and checks
of the slice, top, slice ECO and top ECO builds above. The function rows come from `make function` at
commit `e26c80f`, run again by the landing checks. The SRAM has a typical-only Liberty view with a 10%
derate, so every figure that includes it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update acceptance | 100% of cycles | 100% | bench `+test=workload` (`bench_accept_pct`) |
| Egress drain with packets waiting | 100% of cycles | 100% | bench `+test=drain` (`bench_drain_beat_pct`) |
| Ingress to egress latency | 16 cycles, counting one cycle for each register stage | 16, with or without a channel move, every slice and channel | bench `+test=latency` (`bench_latency_cycles`) |
| Bench runs | all pass | 16 of 16 | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 100% and 95%; slice 100% and 95% | `make function`; the slice's own draw in the release run's slice sign-off |
| RTL coverage | 90% of lines and branches | 100% and 100% | `make function` |
| No control output unknown after reset | none | none, each reset alone and both | `tests/four_state/run.sh` |
| Slice setup at SS, routed | WNS at least 0 | +15.6 ps | release, slice sign-off (SIGNOFF PASS) |
| Slice hold at SS / TT / FF, routed | WNS at least 0 | +15.2 / +10.9 / +5.4 ps | release, slice sign-off |
| Slice routing, DRC, LVS | 0, clean | no open net and no routing marker; no DRC marker judged in 36 of 153 windows (11,850 in the 14 rules that stock blocks break too, which sign-off does not judge); LVS clean (metal and vias traced to the cells' pins) | release, slice sign-off |
| Slice IR drop, power | 1% of the 3% per rail | 0.69% (4.86 mV) VDD, 0.91% (6.36 mV) VSS; 60.1 mW at TT | release, slice sign-off |
| Slice data slew | 120 ps | 0 pins over at every corner; 187 pins on 45 nets over 90 ps at SS | release, slice sign-off and `data_slew` |
| Slice clock slew at every tree pin | 90 ps at every corner and mode | 66.7 ps worst | release, slice, `clock_slew` |
| SRAM clock lead at SS | about 40 to 60 ps (checked at 35 to 65) | 41.8 to 56.1 ps | release, slice, `sram_lead` |
| Slice hold buffers, SLVT share | within 10% of cell area; at most 35% | 4.0%, 8.5% (3,450 of 40,726 cells) | release, slice, `hold_buffers`, `slvt_share` |
| Slice utilization and outline | 48%, cells and macros over the core; 2:1; die at most 13,832 um2 | 166.32 x 83.16 um, 13,831 um2 | release, slice, `outline`, sign-off goals |
| Slice cells (synthesis) | planned 26,000 | 32,697 | release, slice, sign-off `synth_cells` |
| Slice ECO setup at SS | WNS at least 0 | +2.0 ps | release, slice ECO sign-off (SIGNOFF PASS); `runs/cde_slice_eco.rst` |
| Slice ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | +10.2 / +7.8 / +3.8 ps at SS / TT / FF | release, slice ECO sign-off |
| Slice ECO data slew | 90 ps | 0 pins over at every corner | release, slice ECO sign-off and `data_slew` |
| Slice ECO clock-pin slew at TT | 60 ps | 57.66 ps (`update.merged_record[149]`), with the six spaced clock nets | release, slice ECO sign-off and `clock_slew` |
| Slice ECO changes | at most 3% of instances, no new flops | 446 by sign-off's count (372 added, 56 resized, 18 moved), 428 and 1.05% by the ECO's; frozen and equivalence pass | release, slice ECO sign-off |
| Slice ECO IR drop, routing, DRC, LVS | 1% per rail; clean | 0.69% worst rail; routing, parasitics and LVS pass; no DRC marker judged in 36 of 153 windows; hold buffers 3.99% | release, slice ECO sign-off and `hold_buffers` |
| Scan chains | at most 2,500 flops, every chain shifts | slice 1,374, 1,374, 1,374, 1,371, all four shift; top 2,130, 2,129, 133, all 27 chains (the six slices' and the top's three) shift | release, `scripts/scan_shift/run.sh` on the final netlists |
| Top setup, routed | WNS at least 0 at every corner and mode | +20.1 ps at SS, +151.2 at TT, +223.8 at FF in functional mode | release, top sign-off (SIGNOFF PASS) |
| Top hold at SS / TT / FF, routed | WNS at least 0 | +18.2 / +11.6 / +2.0 ps; 8 endpoints under 5 ps in the final stage's report | release, top sign-off |
| Top data slew | 120 ps | 0 pins over at every corner, worst 118.1 ps at SS (`place17585/A`); 305 pins on 166 nets over 90 ps at SS | release, top sign-off and `data_slew` |
| Top clock slew and skew | 90 ps at every tree pin, 60 ps at clock pins at TT; port registers within the skew bound | 64.4 ps worst at SS; 38.2 ps at clock pins at TT; port registers at most 32.6 ps from the mean at SS against 47.15 | release, top sign-off and `clock_slew` |
| Top router violations, DRC, LVS | 0, clean | routing passes; no DRC marker judged in 287 of 1,431 windows (283,126 in the 16 rules that stock blocks break too, which sign-off does not judge); LVS clean, the slices traced to their pins; macros and levels pass | release, top sign-off |
| IR drop per rail | 3% shared, slice 1% and top 2% | slice 0.69% VDD and 0.91% VSS; top 1.16% VDD and 0.90% VSS, with each slice drawing the 60.15 mW of its own run | release, slice and top sign-off |
| Top cells | about 14,000 | 12,773 synthesized, 26,743 in the final layout | release, top, sign-off `synth_cells` and `placed_cells` |
| Total cells, six slices | about 222,000 as placed | 207,779 synthesized, 228,486 placed, 267,819 routed | full build `d6796e5` |
| Top power | none set | 370.7 mW at TT, with 60.15 mW for each slice from its own run | release, top sign-off |
| Flat timing, setup | WNS at least 0 | at SS inside slices +15.6 ps, slice to top +49.1, top to slice +20.9, inside the top +146.8; ports -55.8 (reported, not judged, since the mean register arrival takes in the slices' registers); TT and FF pass | release, `scripts/flat_timing/run.sh base` |
| Flat timing, hold | WNS at least 0 | at FF inside slices +5.4 ps, slice to top +16.8, top to slice +0.6, inside the top +2.0; SS and TT pass | release, `scripts/flat_timing/run.sh base` |
| Channels between slices | at most 12 um | 11.66 um between every pair of columns | release, top, `channels` |
| Top hold buffers, SLVT share | within 10% of cell area; at most 35% | 7.20%, 5.2% | release, top, `hold_buffers`, `slvt_share` |
| Top ECO setup at SS | WNS at least 0 | +21.8 ps at SS, +159.4 at TT, +230.2 at FF in functional mode | release, top ECO sign-off (SIGNOFF PASS); `runs/cde_top_eco.rst` |
| Top ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | +11.8 / +6.2 / +0.9 ps at SS / TT / FF | release, top ECO sign-off |
| Top ECO data slew | 90 ps | 0 pins over at every corner; worst 89.9 ps at SS (`place17720/A`), 84.1 ps at TT and 82.2 ps at FF (`eg_data[124]`) | release, top ECO sign-off and `data_slew` |
| Top ECO clock slew and skew | as the base | 63.3 ps worst at a tree pin at SS, 37.3 ps at clock pins at TT; port registers at most 31.7 ps from the mean at SS | release, top ECO sign-off and `clock_slew` |
| Top ECO changes | at most 3% of instances, no new flops | 591 by sign-off's count (489 added, 72 resized, 30 moved, the 30 among the resized ones), 561 distinct cells and 2.10% of 26,743; frozen, equivalence and goals pass; hold buffers 7.25%, SLVT 5.5% | release, top ECO sign-off, `hold_buffers` and `slvt_share` |
| Top ECO routing, DRC, LVS, macros, IR | clean; 2% per rail | routing, LVS and DRC pass (287 of 1,431 windows judged); macros pass; 1.16% VDD, 0.90% VSS | release, top ECO sign-off |
| Flat timing of stepping B | WNS at least 0 at every corner and mode | passes at every corner and mode: setup at SS +2.0 ps inside the slices, +16.1 into them, +72.1 out of them, +115.4 inside the top; hold at FF +3.8 ps inside the slices, +6.9 into them, +11.9 out of them, +0.9 inside the top; ports -52.0 ps at SS, reported and not judged | release, `scripts/flat_timing/run.sh eco` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds our model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
| `model/` | the Python reference model, its receiver and self-test, and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and our OpenROAD stages |
| `scripts/` | checks of our own that the sign-off command does not make |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | records of the runs that decided something |

## Building and testing

The project needs the installed tools of this machine: the `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3.11 and GNU make. The
protocol models also need `rumur`, which `make model` installs from the Debian archive.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command) |
| `make all` | both levels from synthesis to GDS, the slice first and the top on the slice's views |
| `make slice-place`, `make top-place` | synthesis through detailed placement of each level |
| `make slice-final`, `make top-final` | clock tree, routing, fill and GDS of each level |
| `make handoff` | GDS, abstract, Liberty and SPEF for each corner, netlists with and without physical cells, and constraints of each mode, for both levels of both steppings in `build/handoff/` |
| `make signoff` | the release run: `make all`, `make eco` and `make handoff`, then `signoff run` on the four configurations, the project's own checks and the figure sheet, three jobs side by side, for hours; each step keeps its verdict under `build/signoff/steps` (`scripts/signoff_step.sh`), so that make resumes an interrupted run in the same build folder |
| `make figures` | `doc/figures.rst`, base against ECO at each level, from the sign-off runs and checks under `build/` (`scripts/figures.py`) |
| `make checks-slice`, `make checks-top`, `make checks-slice-eco`, `make checks-top-eco`, `make check-faults` | the project's own checks on the final layouts, and each on a bad input |
| `make flat-timing`, `make flat-timing-eco` | setup and hold across the hierarchy, every corner and mode, of the base and of stepping B |
| `make four-state` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi models, outside CI |
| `make model-test` | the reference model's self-test |
| `make function` | lock, bench, coverage and mutants on the RTL |
| `make eco` | the stepping-B ECO of the slice and then the top, on their final base databases (`eco/`) |
| `make images` | the layout, unit and congestion pictures in `doc/images/` and `runs/images/`, from the built databases, through ImageMagick |

The landing checks run the model self-test, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants,goals` on the top and
`--only lock,design,bench` on the slice, the slice from synthesis through global placement with its
constraint, macro and supply checks, the floorplan check and its fault case, `signoff run --early`
on the placed slice and the synthesized top, and the scan shift simulation of the placed slice.

## Closed

Release 1.0 closes the base design and the stepping-B ECO of both levels (`runs/release_1_0.rst`):

- the ingress-to-egress latency of 16 cycles by the usual count, with or without a channel move (review
  item A1, fixed in the RTL), and review items A4, A5 and A7 in the documents;
- a repair stage on the routed database at both levels, ending with 0 router violations; the top's
  timing-driven repair on parasitics that match its routes, with the north nets' drivers sized for M7;
- the top's power grid over the slices (IR drop within 2% per rail at the top and 1% in the slice), the
  clock trees at both levels, the hold margin for stepping B, channels of 11.66 um;
- the slices' timing views, one corner a session, and flat timing of both steppings at every corner and
  mode;
- the stepping-B ECO at both levels within its targets and its 3% allowance, proved equivalent and
  checked against the frozen base by sign-off;
- the hand-off set of both levels and steppings, the integration notes and the figure sheet.

## Open items

`signoff/pending` is empty. These items remain open, or pass only by a thin margin.

- The layout of the RTL of `0da2fd9` is not signed off. Its slice fails sign-off's clock-pin slew at TT
  (77.9 ps against 60 at `update.merged_record[87]` and four registers beside it, 89.2 ps at SS against the
  flow's 90), because the slew stage judges clock pins only by the SDC's 90 ps at SS. Its setup at SS is
  +4.6 ps after the new swap stage (`runs/status_read_order.rst`). The top, both ECOs, the hand-off set of
  the new layout and its figure sheet remain to be built and signed off, and `runs/signoff.csv` still
  holds release 1.0's figures, so the release bars will fail until the new layout is recorded.
- The order of the dropped-read counter (0x0411) against a read one beat away has no directed test.

- The figure sheet of the mended `make figures` (`36e7f52`) has not yet been written by a release run:
  the steps again on `36e7f52` lost their folder with the machine, and the third start was stopped before
  the top ECO's layout and sign-off. `doc/figures.rst` comes from the sign-off runs of the recorded builds.
- A release run from an empty folder takes about seven hours on this machine, one after another: the
  slice about two hours, the top two, the top ECO one and three quarters with nothing beside its router,
  the top ECO's sign-off one and a third. It outlasts a working window and has to be resumed in the same
  folder; a run that loses its folder starts over.

- The top ECO's data slew passes by 0.1 ps at SS (89.9 ps against 90), its hold at FF by 0.9 ps at
  sign-off, and flat timing of stepping B by 0.9 ps inside the top and 6.9 ps into the slices. A small
  change in its routes could take the slew over again. It passes because the nets to the north pins keep
  their base routes: FastRoute's layer assignment does not keep a north net on M7 over the upper row of
  slices, so a north net that the ECO changed went round the row (up to 257 um and 232.3 ps on the run of
  `f6ec661`). The north nets' double spacing takes the detailed router from about one hour to about two
  and a half (`runs/cde_top_eco.rst`).
- Flat timing passes, but it leans on margins: the slices' timing views leave out the slice's own derates
  (a view written with every derate at 1.0 is identical), so the top's flow times the slices' inputs with
  30 ps more setup uncertainty than sign-off, and the ECO's flow 10 ps more hold uncertainty. On the top
  build of `0f25cc3` a path into slice 0 read 26.2 ps worse flat than on the views. Hold into the slices
  reads +0.6 ps flat at FF on the base.
- The base top passes its data slew by 1.9 ps (118.1 ps at SS against 120): the repair stage routes every
  net again after its repair, and its last misses are taken by flavour swaps after routing, not by the
  repair. The north nets lie on neighbouring M7 tracks over the upper row in the base; driving them with
  BUFx12f held FastRoute's incremental route for over an hour, and that run was stopped
  (`runs/post_route_repair.rst`).
- The slice ECO passes with +2.0 ps of setup at SS, reached by flavour swaps after routing. Its clock nets
  that come near the clock-pin slew bar are routed with double spacing; sign-off holds them to the ordinary
  spacing only, so the wider spacing is the router's and not a checked bar.
- A detailed route over kept wires diverges when the changes reach many routing windows (the top's repair,
  3,241 changed nets: 185,000 violations at 20% of the first pass; the slice ECO with every clock net kept:
  58,000 at 60%), so both repair stages and the ECO route every signal net again from their guides.
- One control mutant survives: `remaining[2]` of the top's arbiter stuck at 0. The slices close packets of
  one to four beats, so the count is loaded with 0 to 3 and bit 2 is never set in the full design; no
  bench case can reach it, and the RTL is left as it is.
- One control mutant of the slice's draw survives: `pick_read` of the tracker held at 1 (the value after
  `end else if (pick_free)`). That signal only enables the SRAM reads, and every read whose data is used
  follows a read that the design makes anyway, so the mutant adds only idle reads. With it patched into
  slice 0 the bench passes, and a trace of slice 0's ports over 72,622 cycles matches the design's.
  Three other survivors of that draw are now caught by bench cases: the pairs of instruments that must
  share a packet (`paired_packet`), the release of waiting instruments after a burst (`burst_release`),
  and the books after close tokens (`close_token`).
- The steady-stream bench case bounds another channel's wait only while the streaming channel sometimes
  has nothing to pick. If credit runs short while a streaming instrument stays pickable, the tracker
  stays, as the specification allows; no case has shown a longer wait than the bench's steady-stream case
  (`+test=latency`, `eg_ready` held high), in which an update on another channel of the streaming slice is
  first valid on `eg_data` at most 19 cycles after its acceptance, 3 more than a lone update (worst of 36
  updates in six phases of the stream, `bench_stream_publish_cycles`).
- Review items A4, A5 and A7 are documented. A1 is fixed in the RTL.
