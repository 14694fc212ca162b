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

*cde_top after routing, from the build of commit `0f25cc3`. Six slices stand in two rows facing the routed
spine, and the rulers on the north edge mark the egress, ingress and time-of-day pins, with their spans in
microns.*

**Status: not signed off as a whole.** The slice `cde_slice` gives SIGNOFF PASS (slice build of commit
`e89dbb4`). The top `cde_top`, built at commit `0f25cc3` on that slice, meets setup and hold at every
corner in its sign-off run, and its clock slew and IR drop pass, but 31 pins on `in_data` nets stay over
the 120 ps data slew and one port register stands 9.3 ps outside the skew bound. Flat timing misses setup
by 9.6 ps at SS on three paths from the top into slice 0. The stepping-B ECO of the slice and the top's
ECO are not signed off. What fails stands in `signoff/pending` with its figure, and the open items below
say why.

## Targets and results

Figures name the run that made them. These runs stand behind this table:

- **Slice build `e89dbb4`:** the slice built from synthesis with the RTL of the A1 change, through the
  repair stage and the slew stage after detailed routing (`runs/post_route_repair.rst`), then
  `signoff run signoff/cde_slice.toml --record` (SIGNOFF PASS), `make checks-slice` and the scan shift
  simulation of its final netlist.
- **Top build `0f25cc3`:** the top built from synthesis with the flow of commit `0f25cc3` (routing
  obstructions beside the upper row of slices, placement density 0.40 and the top's own repair stage) on
  the views of the signed-off slice of `e89dbb4`, then `signoff run signoff/cde_top.toml --record`,
  `make checks-top`, `make flat-timing` and the scan shift simulation (`runs/post_route_repair.rst`,
  `runs/cde_top_global_route.rst`).
- **Slice ECO on `e89dbb4` with one clock net held:** `make eco-slice eco-slice-views` on that slice with a
  version of `eco/eco.tcl` that held the wires of one clock leaf net through the reroute and fed the SRAM
  clock rail a second time, then `signoff run signoff/cde_slice_eco.toml` and `make checks-slice-eco`
  (`runs/cde_slice_eco.rst`). The script has since gone back to routing every net again and gained a setup
  pass of flavour swaps after routing; that version has not run in one piece.
- **Full build `d6796e5`:** every level built from an empty folder, then `make signoff`
  (`runs/signoff_release.rst`). Rows that name it were not rerun since: power and the cell counts of the
  whole.

The figure sheet `doc/figures.rst` was generated from the runs above by `scripts/figures.py`; its top ECO
column reads "not run". The function rows come from `make function` at commit `e26c80f`, run again by the landing checks. The SRAM has a typical-only Liberty view
with a 10% derate, so every figure that includes it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update acceptance | 100% of cycles | 100% | bench `+test=workload` (`bench_accept_pct`) |
| Egress drain with packets waiting | 100% of cycles | 100% | bench `+test=drain` (`bench_drain_beat_pct`) |
| Ingress to egress latency | 16 cycles, counting one cycle for each register stage | 16, with or without a channel move, every slice and channel | bench `+test=latency` (`bench_latency_cycles`) |
| Bench runs | all pass | 16 of 16 | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | `make function` |
| RTL coverage | 90% of lines and branches | 100% and 100% | `make function` |
| No control output unknown after reset | none | none, each reset alone and both | `tests/four_state/run.sh` |
| Slice setup at SS, routed | WNS at least 0 | +15.6 ps | slice build `e89dbb4`, sign-off run (SIGNOFF PASS) |
| Slice hold at SS / TT / FF, routed | WNS at least 0 | +15.2 / +10.9 / +5.4 ps | slice build `e89dbb4`, sign-off run |
| Slice routing, DRC, LVS | 0, clean | no open net and no routing marker; no DRC marker judged in 36 of 153 windows (11,850 in the 14 rules that stock blocks break too, which sign-off does not judge); LVS clean (metal and vias traced to the cells' pins) | slice build `e89dbb4`, sign-off run |
| Slice IR drop, power | 1% of the 3% per rail | 0.69% (4.86 mV) VDD, 0.91% (6.36 mV) VSS; 60.1 mW at TT | slice build `e89dbb4`, sign-off run |
| Slice data slew | 120 ps | 0 pins over at every corner; 187 pins on 45 nets over 90 ps at SS | slice build `e89dbb4`, sign-off run and `data_slew` |
| Slice clock slew at every tree pin | 90 ps at every corner and mode | 66.7 ps worst | slice build `e89dbb4`, `clock_slew` |
| SRAM clock lead at SS | about 40 to 60 ps (checked at 35 to 65) | 41.8 to 56.1 ps | slice build `e89dbb4`, `sram_lead` |
| Slice hold buffers, SLVT share | within 10% of cell area; at most 35% | 4.0%, 8.6% | slice build `e89dbb4`, `hold_buffers`, `slvt_share` |
| Slice utilization and outline | 48%, cells and macros over the core; 2:1; die at most 13,832 um2 | 166.32 x 83.16 um, 13,831 um2 | slice build `e89dbb4`, `outline`, sign-off goals |
| Slice cells (synthesis) | planned 26,000 | 32,697 | slice build `e89dbb4`, sign-off `synth_cells` |
| Slice ECO setup at SS | WNS at least 0 | +0.7 ps (-7.8 in the run before; the swaps after routing, since added, were tried only on that run's database, where they gave +2.2) | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Slice ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | +2.6 ps at FF | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Slice ECO data slew | 90 ps | 0 pins over | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst`, `data_slew` |
| Slice ECO clock-pin slew at TT | 60 ps | 62.4 ps (9 of 5,493 pins, on the held net's partial parasitics); 60.3 ps in the run before, with every net routed again | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Slice ECO changes | at most 3% of instances, no new flops | 414, 1.02% by the ECO's count; 432 by sign-off's (372 added, 42 resized, 18 moved); frozen and equivalence pass | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Slice ECO IR drop, routing, DRC, LVS | 1% per rail; clean | VSS 0.58% and VDD 0.69% with the rail feed; DRC passes; the held clock net `clknet_4_15_0_update.merged_clock` is left open, so routing, parasitics and LVS fail | slice ECO on `e89dbb4` with one clock net held, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Scan chains | at most 2,500 flops, every chain shifts | slice 1,374, 1,374, 1,374, 1,371, all four shift in `e89dbb4`; top 2,130, 2,129, 133, all shift in `0f25cc3` | `scripts/scan_shift/run.sh` on the final netlists |
| Top setup, routed | WNS at least 0 at every corner and mode | +16.5 ps at SS, +160.6 at TT, +225.1 at FF in functional mode | top build `0f25cc3`, sign-off run |
| Top hold at SS / TT / FF, routed | WNS at least 0 | +17.1 / +9.2 / +2.7 ps; 9 endpoints under 5 ps in the final stage's report | top build `0f25cc3`, sign-off run |
| Top data slew | 120 ps | 31 pins over at SS (worst 220 ps at `hold28213/A`), 18 at TT, 16 at FF, all but one on `in_data` nets whose routes run down a slice's free margin beside a channel; 342 pins on 169 nets over 90 ps at SS | top build `0f25cc3`, sign-off run and `data_slew`; `runs/post_route_repair.rst` |
| Top clock slew and skew | 90 ps at every tree pin, 60 ps at clock pins at TT; port registers within the skew bound | 65.4 ps worst at SS, clock pins pass at TT; `egress.eg_data[14]` is 56.5 ps from the mean against 47.2 (1 of 404 port registers) | top build `0f25cc3`, sign-off run and `clock_slew` |
| Top router violations, DRC, LVS | 0, clean | routing passes; no DRC marker judged in 287 of 1,431 windows (282,598 in the 16 rules that stock blocks break too, which sign-off does not judge); LVS clean, the slices traced to their pins; macros and levels pass | top build `0f25cc3`, sign-off run |
| IR drop per rail | 3% shared, slice 1% and top 2% | slice 0.69% VDD and 0.91% VSS; top 1.16% VDD and 0.90% VSS, with each slice drawing the 60.15 mW of its own run | slice build `e89dbb4`, top build `0f25cc3`, sign-off runs |
| Top cells | about 14,000 | 12,773 synthesized, 26,264 in the final layout | top build `0f25cc3`, sign-off `synth_cells` and `placed_cells` |
| Total cells, six slices | about 222,000 as placed | 207,779 synthesized, 228,486 placed, 267,819 routed | full build `d6796e5` |
| Top power | none set | 370.7 mW at TT, with 60.15 mW for each slice from its own run | top build `0f25cc3`, sign-off run |
| Flat timing, setup | WNS at least 0 | at SS inside slices +15.6 ps, slice to top +36.5, top to slice -9.6 (3 endpoints, the ingress register into slice 0's configuration), inside the top +151.9; ports -54.8 (reported, not judged, since the mean register arrival takes in the slices' registers); TT and FF pass | top build `0f25cc3` with the slice of `e89dbb4`, `make flat-timing` |
| Flat timing, hold | WNS at least 0 | at FF inside slices +5.4 ps, slice to top +37.6, top to slice +9.1, inside the top +2.7; SS and TT pass | top build `0f25cc3` with the slice of `e89dbb4`, `make flat-timing` |
| Channels between slices | at most 12 um | 11.66 um between every pair of columns | top build `0f25cc3`, `channels` |
| Top hold buffers, SLVT share | within 10% of cell area; at most 35% | 6.57%, 5.2% | top build `0f25cc3`, `hold_buffers`, `slvt_share` |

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
| `make signoff` | `make all`, `make eco` and `make handoff`, then `signoff run` on the four configurations, the project's own checks and the figure sheet (`scripts/signoff.sh`), for hours |
| `make figures` | `doc/figures.rst`, base against ECO at each level, from the sign-off runs and checks under `build/` (`scripts/figures.py`) |
| `make checks-slice`, `make checks-top`, `make check-faults` | the project's own checks on the final layouts, and each on a bad input |
| `make flat-timing` | setup and hold across the hierarchy, every corner and mode |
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

## Open items

What is not met stands in `signoff/pending` with its figure.

- Top data slew: 31 pins stay over 120 ps at SS, 30 of them on `in_data` nets, at the ports and at the hold
  and repair buffers that they drive at the spine's north edge. Those nets' guides run down M3 or M5 in the
  1.08 um margin that the slice's abstract leaves free beside a channel, and read 27 to 34 fF and 2.3 to
  4.0 kohm against about 10 fF and 1.2 kohm straight down M7 (`runs/post_route_repair.rst`). The flow now
  extends the channel obstructions over those margins. Judged at global route, no north net keeps a long
  vertical guide below M7 with them, against 29 after the repair stage of build `0f25cc3`; the top has not
  been built through detailed routing with them.
- Top port-register skew: `egress.eg_data[14]` is clocked 56.5 ps before the mean at SS against a bound of
  47.2 ps (1 of 404 port registers).
- Flat timing misses setup by 9.6 ps at SS on three paths from the ingress register into slice 0's
  configuration registers, while the top on the slice's views meets it with +16.5 ps. Traced on one path,
  the 26.2 ps lie wholly in the view's setup arc at `cfg_addr[0]`. The views leave out the SDC's derates
  inside the slice (a view written with every derate at 1.0 is identical), which come to about 16 ps here,
  and the arc is a single value whatever the pin's input slew (`runs/post_route_repair.rst`). The top on the
  views is thus optimistic at the slice pins, and flat timing is the reference there. Hold passes flat at every corner.
- A detailed route over kept wires diverges when the changes reach many routing windows (the top's repair,
  3,241 changed nets: 185,000 violations at 20% of the first pass; the slice ECO with every clock net kept:
  58,000 at 60%), so both repair stages and the ECO route every signal net again from their guides. The top
  keeps its repair because those guides are CUGR's for every net that the repair left alone.
- The stepping-B ECO of the slice is not signed off. Its last run held one clock leaf net's wires, and the
  router left that net open; the script has gone back to routing every net again, with a second feed for
  an SRAM clock rail (VSS 0.58%) and flavour swaps for setup after routing, and has not run in one piece.
  The clock-pin slew at TT (60.3 ps with every net routed again, against 60) has no ECO fix yet, since its
  net is a leaf of the frozen tree (`runs/cde_slice_eco.rst`).
- The top's ECO, the ECO hand-off and a release run of `make signoff` from an empty folder have not been run
  on these builds.
- One control mutant survives: `remaining[2]` of the top's arbiter stuck at 0. The slices close packets of
  one to four beats, so the count is loaded with 0 to 3 and bit 2 is never set in the full design; no
  bench case can reach it, and the RTL is left as it is.
- The steady-stream bench case bounds another channel's wait only while the streaming channel sometimes
  has nothing to pick. If credit runs short while a streaming instrument stays pickable, the tracker
  stays, as the specification allows; no case has shown a longer wait (worst 20 cycles in 32 phases).
- Review items A4, A5 and A7 are documented. A1 is fixed in the RTL.
- The design as a whole is not signed off. The slice alone gives SIGNOFF PASS.
