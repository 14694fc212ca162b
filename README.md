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

**Status at this landing: release 1.1 is signed off.** It is the layout of the RTL of commit `0da2fd9`,
which makes two status reads keep ingress order and writes each hand-off SDC from its mode file alone:
the slice of `567e76c`, the top of `4743ddf`, the slice ECO on that slice and the top ECO of `55f55d1`.
Its release run, `make signoff` begun on `1129753` and resumed on `26bd8f1` in the build folder of
these layouts, gave SIGNOFF PASS with the release bars on `cde_slice`, `cde_top`, `cde_slice_eco` and
`cde_top_eco`, and passed all 16 of its steps: the project's checks on the four layouts and on their bad inputs, the scan shift and
four-state simulations, flat timing of both steppings, the hand-off set with its SDC check, and the figure
sheet (`runs/release_1_1.rst`). Release 1.0, at commit `e7c029e`, was built from the RTL before `0da2fd9`
(`runs/release_1_0.rst`).

Before `0da2fd9`, a read of a slice's updates-accepted counter one cycle after an update returned the
count without it, and a read of an interval register returned the value of a configuration write
accepted one cycle after the read; the flow's own multicycles and slice-pin uncertainties reached the
delivered SDC files. `+test=status` now opens with directed reads that fail on the old RTL and pass on
the new one, and the hand-off step checks each written SDC against its mode file read alone
(`runs/status_read_order.rst`).

The layouts of release 1.1 were built stage by stage on the commits named below, in one build folder, and
make kept each finished stage, since its inputs' content had not changed; the release run then built the
hand-off set and ran every check. The slice, rebuilt from an empty folder on `26bd8f1`, came out byte
for byte the same but for time stamps; the top and both ECOs have not been rebuilt from an empty folder.

## Targets and results

Figures name the run that made them. The rows of the table below come from the runs of the layouts of
release 1.1, named by the commit of each layout; the release run of release 1.1 repeated every sign-off
figure of the four `--record` runs to the last digit, and every check and flat timing figure. Release 1.0
and the runs listed after it describe the layout of the RTL before `0da2fd9`, and are kept as records.

- **Release 1.1, run `26bd8f1`:** `make signoff` with the release bars, begun on `1129753` and resumed on
  `26bd8f1` in the build folder of the four layouts below, which make kept (`runs/release_1_1.rst`):
  `signoff run --release` on the four configurations (SIGNOFF PASS each), the project's checks on the
  four layouts and on their bad inputs, the scan shift simulations of both levels, the four-state
  simulation, flat timing of both steppings, the hand-off set with its SDC check (eight of eight pass),
  and the figure sheet.
- **Slice `567e76c`:** the slice of the RTL of `0da2fd9`, built from synthesis at 8 threads through the
  repair stage, then the slew stage of `c7d568d` (register clock pins over 65 ps at SS are buffered) and
  the swap stage of `567e76c` (each SRAM's clock lead brought into 40 to 60 ps by the flavour of its clock
  buffer, then SLVT swaps for the last setup misses, up the launch clock path); then `signoff run
  signoff/cde_slice.toml --record` (SIGNOFF PASS), `scripts/checks/run.sh cde_slice` and the scan shift
  simulation of its final netlist (`runs/status_read_order.rst`). The stages before the slew stage were
  built on `0da2fd9` and kept by make, since their inputs did not change.
- **Top `4743ddf`:** the top of the RTL of `0da2fd9`, built from synthesis at 8 threads on the views of
  slice `567e76c` through the route stage, then the repair stage of `cec0fbf` and the slew stage of
  `4743ddf`; then `signoff run signoff/cde_top.toml --record` (SIGNOFF PASS), `scripts/checks/run.sh
  cde_top` and the scan shift simulation of the final netlists (`runs/status_read_order.rst`). The stages
  before the repair stage were built on `a95e806` and kept by make, since their inputs did not change.
- **Slice ECO on slice `567e76c`:** `make eco-slice eco-slice-views` with the `eco/eco.tcl` of `ccab126`,
  the script as it stands, then `signoff run signoff/cde_slice_eco.toml --record` (SIGNOFF PASS) and
  `scripts/checks/run.sh cde_slice_eco`.
- **Top ECO `55f55d1`:** `make eco-top eco-top-views` on the top `4743ddf` with the views of the slice ECO
  on slice `567e76c`: `eco/eco.tcl` (10 threads) and `eco/register_swap.tcl` as in release 1.0, then the
  last repair `eco/routed_repair.tcl` of `55f55d1` (14 threads); then `signoff run
  signoff/cde_top_eco.toml --record`, `scripts/checks/run.sh cde_top_eco` and `bash
  scripts/flat_timing/run.sh eco` (`runs/status_read_order.rst`).
- **Hand-off:** `make handoff` on the slice `567e76c`, the top `4743ddf`, the slice ECO and the top ECO
  `55f55d1`, last in the release run of release 1.1, wrote both levels of both steppings to
  `build/handoff/`, with `SHA256SUMS`, and checked each hand-off SDC against its mode file read alone
  (eight of eight pass).
- **Release 1.0, run `e7c029e`:** `make signoff` in an empty build folder, begun on `044038f` and resumed on
  `e7c029e` (`runs/release_1_0.rst`): the slice, the top, the slice ECO and the top ECO to GDS and views
  with the flow and ECO scripts of the builds below, the hand-off set, `signoff run --release` on the four
  configurations (SIGNOFF PASS each), the project's checks on the four layouts and on their bad inputs,
  the scan shift simulations, flat timing of both steppings, and the figure sheet. Its sign-off figures
  are those of the top and top ECO builds below, and of the slice and slice ECO builds of `e89dbb4` and
  `c928261`, to the last digit.
- **Top build `c2a2523` (release 1.0):** the top built from synthesis with the flow of commit `f0be2bd` (routing
  obstructions over the slices' free margins beside the upper row, placement density 0.40, the top's own
  repair stage, 30 ps more setup uncertainty at the slices' clock pins in the flow's constraints, and
  registers moved off the tree's branch nets) on the views of the signed-off slice of `e89dbb4`, at 8
  threads, and then through the slew stage of commit `c2a2523`, which swapped two drivers to SLVT; then
  `signoff run signoff/cde_top.toml --record` (SIGNOFF PASS), `make checks-top`,
  `bash scripts/flat_timing/run.sh base` and the scan shift simulation (`runs/post_route_repair.rst`,
  `runs/cde_top_clock_tree.rst`). Every stage before the slew stage is that of `f0be2bd`, whose database
  make kept, since the stages' inputs are unchanged.
- **Top ECO `ccab126` (release 1.0):** `make eco-top eco-top-views` (10 threads for the ECO stage, 4 after it) on the top
  build `c2a2523` with the views of the slice ECO `c928261`, the preparation stage and constraints of
  `f6ec661` (the ECO slice's abstract, double spacing on the north nets, 20 ps of hold uncertainty at the
  slice pins in the flow), and the `eco/eco.tcl` and `eco/register_swap.tcl` of `ccab126` (north nets held
  through the repair with their output drivers sized first; a register's SLVT swap after routing), then
  `signoff run signoff/cde_top_eco.toml --record` (SIGNOFF PASS), `make checks-top-eco` and
  `bash scripts/flat_timing/run.sh eco` (`runs/cde_top_eco.rst`). The `eco/eco.tcl` of `ccab126`, run on the
  slice in a folder of its own, gives the slice ECO's DEF and netlists byte for byte.
- **Full build `d6796e5`:** every level built from an empty folder, then `make signoff`
  (`runs/signoff_release.rst`). Rows that name it were not rerun since: the cell counts of the whole.

The figure sheet `doc/figures.rst` was generated by `scripts/figures.py` from the sign-off runs and checks
of the release run of release 1.1. The function rows come from `make function`, run again by the landing
checks. The SRAM has a typical-only Liberty view with a 10% derate, so every
figure that includes it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update acceptance | 100% of cycles | 100% | bench `+test=workload` (`bench_accept_pct`) |
| Egress drain with packets waiting | 100% of cycles | 100% | bench `+test=drain` (`bench_drain_beat_pct`) |
| Ingress to egress latency | 16 cycles, counting one cycle for each register stage | 16, with or without a channel move, every slice and channel | bench `+test=latency` (`bench_latency_cycles`) |
| Bench runs | all pass | 16 of 16 | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 100% and 95%; slice 100% and 95% | `make function`; the slice's own draw in the sign-off of slice `567e76c` |
| RTL coverage | 90% of lines and branches | 100% and 100% | `make function` |
| No control output unknown after reset | none | none, each reset alone and both | `tests/four_state/run.sh` |
| Slice setup at SS, routed | WNS at least 0 | +4.9 ps | slice `567e76c`, sign-off (SIGNOFF PASS) |
| Slice hold at SS / TT / FF, routed | WNS at least 0 | +18.4 / +10.1 / +4.0 ps | slice `567e76c`, sign-off |
| Slice routing, DRC, LVS | 0, clean | no open net and no routing marker; no DRC marker judged in 36 of 153 windows (12,367 in the 14 rules that stock blocks break too, which sign-off does not judge); LVS clean (metal and vias traced to the cells' pins) | slice `567e76c`, sign-off |
| Slice IR drop, power | 1% of the 3% per rail | 0.67% (4.66 mV) VDD, 0.98% (6.87 mV) VSS; 60.18 mW at TT | slice `567e76c`, sign-off |
| Slice data slew | 120 ps | 0 pins over at every corner; 224 pins on 46 nets over 90 ps at SS | slice `567e76c`, sign-off and `data_slew` |
| Slice clock slew | 90 ps at every tree pin, every corner and mode; 60 ps at register clock pins at TT | 64.2 ps worst at a tree pin at SS; 32.4 ps at clock pins at TT | slice `567e76c`, sign-off and `clock_slew` |
| SRAM clock lead at SS | 40 to 60 ps (checked at 35 to 65) | 48.4 to 58.4 ps | slice `567e76c`, `sram_lead` |
| Slice hold buffers, SLVT share | within 10% of cell area; at most 35% | 4.05%, 9.2% (3,795 of 41,358 cells) | slice `567e76c`, `hold_buffers`, `slvt_share` |
| Slice utilization and outline | 48%, cells and macros over the core; 2:1; die at most 13,832 um2 | 166.32 x 83.16 um, 13,831 um2 | slice `567e76c`, `outline`, sign-off goals |
| Slice cells (synthesis) | planned 26,000 | 32,997 | slice `567e76c`, sign-off `synth_cells` |
| Slice ECO setup at SS | WNS at least 0 | +4.3 ps | slice ECO on slice `567e76c`, sign-off (SIGNOFF PASS) |
| Slice ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | +13.7 / +7.0 / +3.0 ps at SS / TT / FF | slice ECO on slice `567e76c`, sign-off |
| Slice ECO data slew | 90 ps | 0 pins over at every corner; worst 89.8 ps at SS (`place9025/A`) | slice ECO on slice `567e76c`, sign-off and `data_slew` |
| Slice ECO clock slew | as the base | 64.3 ps worst at a tree pin at SS; 32.9 ps at clock pins at TT | slice ECO on slice `567e76c`, sign-off and `clock_slew` |
| Slice ECO changes | at most 3% of instances, no new flops | 521 by sign-off's count (437 added, 69 resized, 15 moved), 506 and 1.22% by the ECO's; frozen and equivalence pass | slice ECO on slice `567e76c`, sign-off |
| Slice ECO IR drop, routing, DRC, LVS | 1% per rail; clean | 0.67% worst rail; routing, parasitics and LVS pass; no DRC marker judged in 36 of 153 windows; hold buffers 4.07%, SLVT 9.2% | slice ECO on slice `567e76c`, sign-off, `hold_buffers`, `slvt_share` |
| Scan chains | at most 2,500 flops, every chain shifts | slice 1,374, 1,374, 1,374, 1,371, all four shift (slice `567e76c`); top 2,146, 2,145, 133, all 27 chains (the six slices' and the top's three) shift (top `4743ddf`) | `scripts/scan_shift/run.sh` on the final netlists |
| Top setup, routed | WNS at least 0 at every corner and mode | +26.5 ps at SS, +162.4 at TT, +236.8 at FF in functional mode | top `4743ddf`, sign-off (SIGNOFF PASS) |
| Top hold at SS / TT / FF, routed | WNS at least 0 | +16.3 / +13.0 / +6.6 ps | top `4743ddf`, sign-off |
| Top data slew | 120 ps | 0 pins over at every corner, worst 118.1 ps at SS (`place16166/A`); 246 pins on 144 nets over 90 ps at SS | top `4743ddf`, sign-off and `data_slew` |
| Top clock slew and skew | 90 ps at every tree pin, 60 ps at clock pins at TT; port registers within 47.15 ps of their mean | 73.5 ps worst at a tree pin at SS; 50.5 ps at clock pins at TT; port registers at most 43.6 ps from the mean at SS (`egress.read_pointer[6]`), 34.9 at TT, 30.5 at FF | top `4743ddf`, sign-off and `clock_slew` |
| Top router violations, DRC, LVS | 0, clean | routing passes; no DRC marker judged in 287 of 1,431 windows (283,764 in the 17 rules that stock blocks break too, which sign-off does not judge); LVS clean, the slices traced to their pins; macros and levels pass | top `4743ddf`, sign-off |
| IR drop per rail | 3% shared, slice 1% and top 2% | slice 0.67% VDD and 0.98% VSS; top 1.16% VDD and 0.90% VSS | slice `567e76c` and top `4743ddf`, sign-off |
| Top cells | about 14,000 | 12,928 synthesized, 27,206 in the final layout | top `4743ddf`, sign-off `synth_cells` and `placed_cells` |
| Total cells, six slices | about 222,000 as placed | 207,779 synthesized, 228,486 placed, 267,819 routed | full build `d6796e5` |
| Top power | none set | 371.1 mW at TT | top `4743ddf`, sign-off |
| Flat timing, setup | WNS at least 0 | at SS inside slices +6.5 ps, slice to top +49.7, top to slice +23.6, inside the top +86.1; ports -46.8 on 8 endpoints (reported, not judged, since the mean register arrival takes in the slices' registers); TT and FF pass | top `4743ddf` on slice `567e76c`, `scripts/flat_timing/run.sh base` |
| Flat timing, hold | WNS at least 0 | at FF inside slices +4.0 ps, slice to top +23.6, top to slice +12.9, inside the top +6.6; SS and TT pass | top `4743ddf` on slice `567e76c`, `scripts/flat_timing/run.sh base` |
| Channels between slices | at most 12 um | 11.66 um between every pair of columns | top `4743ddf`, `channels` |
| Top hold buffers, SLVT share | within 10% of cell area; at most 35% | 8.26%, 12.1% | top `4743ddf`, `hold_buffers`, `slvt_share` |
| Top ECO setup at SS | WNS at least 0 | +27.8 ps at SS, +163.4 at TT, +237.6 at FF in functional mode | top ECO `55f55d1`, sign-off (SIGNOFF PASS); `runs/status_read_order.rst` |
| Top ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | +11.8 / +7.8 / +4.3 ps at SS / TT / FF | top ECO `55f55d1`, sign-off |
| Top ECO data slew | 90 ps | 0 pins over at every corner; worst 89.8 ps at SS (`place17959/A`), 84.5 ps at TT and 84.8 ps at FF (`_12946_/A2`) | top ECO `55f55d1`, sign-off and `data_slew` |
| Top ECO clock slew and skew | as the base | 72.0 ps worst at a tree pin at FF (71.2 at SS), 48.3 ps at clock pins at TT; port registers at most 43.6 ps from the mean at SS (`egress.read_pointer[6]`), 34.9 at TT, 30.4 at FF | top ECO `55f55d1`, sign-off and `clock_slew` |
| Top ECO changes | at most 3% of instances, no new flops | 564 by sign-off's count (509 added, 42 resized, 13 moved), 551 and 2.03% of 27,206 by the ECO's; frozen, equivalence and goals pass; hold buffers 8.38%, SLVT 12.3% | top ECO `55f55d1`, sign-off, `hold_buffers` and `slvt_share` |
| Top ECO routing, DRC, LVS, macros, IR | clean; 2% per rail | routing, LVS and DRC pass (287 of 1,431 windows judged; 284,186 markers in the 18 rules that stock blocks break too, not judged); macros pass; 1.16% VDD, 0.90% VSS; 371.2 mW at TT | top ECO `55f55d1`, sign-off |
| Flat timing of stepping B | WNS at least 0 at every corner and mode | passes at every corner and mode: setup at SS +4.3 ps inside the slices, +13.3 into them, +53.8 out of them, +86.6 inside the top; hold at FF +3.0 ps inside the slices, +9.3 into them, +19.1 out of them, +4.3 inside the top; ports -45.3 ps at SS, reported and not judged | top ECO of `55f55d1` on the slice ECO of slice `567e76c`, `scripts/flat_timing/run.sh eco` |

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

Release 1.1 closes two status reads out of ingress order and the hand-off SDC (`runs/release_1_1.rst`,
`runs/status_read_order.rst`):

- a read of a slice's updates-accepted counter one cycle after an update now counts it, and a read of an
  interval register no longer returns a configuration write accepted after it; directed reads at the head
  of `+test=status` fail on the RTL before `0da2fd9` and pass on it;
- each hand-off SDC of both levels and steppings is written from its mode file alone, and the hand-off
  step checks it against that file read alone on the final layout;
- both levels of both steppings laid out again from the mended RTL, with SIGNOFF PASS under the release
  bars on all four, and the project's checks, flat timing, scan shift and hand-off set passing.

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

- The top and both ECOs of release 1.1 were built stage by stage, with make keeping finished stages, and
  have not been rebuilt from an empty folder; the slice has, and repeats byte for byte but for time
  stamps (see the status above).
- The top ECO's last repair routes every signal net again, so its own misses could come back in another
  place on a later route; on `55f55d1` it met hold at FF by 3.7 ps in its own reading (20 ps of guard at
  the slice clock pins) and left no pin over 90 ps, after flavour swaps of five drivers. At sign-off its
  data slew passes by 0.2 ps at SS (89.8 ps at `place17959/A`), hold at FF by 4.3 ps, flat hold at FF by
  3.0 ps inside the slices, and port skew at SS by 3.6 ps, as in the base.
- The new top passes port skew at SS by 3.6 ps (43.6 ps against 47.15), reached by the slew stage's
  flavour swaps: the stage judges its own set of port registers (those reached through buffers alone) at
  25 ps, and sign-off's set also takes registers behind logic, such as `egress.read_pointer[6]`, which is
  the late end. Its data slew passes by 1.9 ps (118.1 ps at SS against 120), as in release 1.0.
- The new slice passes by thin margins: setup at SS by 4.9 ps, reached by SLVT swaps after the slew stage,
  and its VSS drop by 0.02 points (0.98% against 1%). Its ECO passes data slew by 0.2 ps (89.8 ps at SS
  against 90) and hold at FF by 3.0 ps.
- The order of the dropped-read counter (0x0411) against a read one beat away has no directed test.
- A release run from an empty folder takes about seven hours on this machine, one after another: the
  slice about two hours, the top two, the top ECO one and three quarters with nothing beside its router,
  the top ECO's sign-off one and a third. It outlasts a working window and has to be resumed in the same
  folder; a run that loses its folder starts over.

- In release 1.0, the top ECO's data slew passes by 0.1 ps at SS (89.9 ps against 90), its hold at FF by
  0.9 ps at sign-off, and flat timing of stepping B by 0.9 ps inside the top and 6.9 ps into the slices. A small
  change in its routes could take the slew over again. It passes because the nets to the north pins keep
  their base routes: FastRoute's layer assignment does not keep a north net on M7 over the upper row of
  slices, so a north net that the ECO changed went round the row (up to 257 um and 232.3 ps on the run of
  `f6ec661`). The north nets' double spacing takes the detailed router from about one hour to about two
  and a half (`runs/cde_top_eco.rst`).
- Flat timing passes, but it leans on margins: the slices' timing views leave out the slice's own derates
  (a view written with every derate at 1.0 is identical), so the top's flow times the slices' inputs with
  30 ps more setup uncertainty than sign-off, and the ECO's flow 10 ps more hold uncertainty. On the top
  build of `0f25cc3` a path into slice 0 read 26.2 ps worse flat than on the views. Hold into the slices
  reads +0.6 ps flat at FF on the base of release 1.0.
- The base top's data slew margin (see above) has the same cause as in release 1.0: the repair stage routes every
  net again after its repair, and its last misses are taken by flavour swaps after routing, not by the
  repair. The north nets lie on neighbouring M7 tracks over the upper row in the base; driving them with
  BUFx12f held FastRoute's incremental route for over an hour, and that run was stopped
  (`runs/post_route_repair.rst`).
- The slice ECO's setup at SS is reached by flavour swaps after routing. Its clock nets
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
