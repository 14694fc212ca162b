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

*cde_top after routing, from the build of commit `d6796e5`. Six slices stand in two rows facing the routed
spine, and the rulers on the north edge mark the egress, ingress and time-of-day pins, with their spans in
microns.*

**Status: not signed off.** Both levels have been routed to GDS and run through `signoff run` in both
modes and at every corner. What fails stands in `signoff/pending` with its figure. The RTL changed once
since the last full build, for review item A1 (the tracker's channel move), and the slice's layout
figures below come from the RTL before that change.

## Targets and results

Figures name the run that made them. Three sets of runs stand behind this table:

- **Full build `d6796e5`:** every level built from an empty folder by `make all` at commit `d6796e5`,
  then `make signoff` (record `runs/signoff_release.rst`). The top's figures come from here unless a row
  says otherwise.
- **Slice build `ecb0a1b`:** the slice rebuilt with the flow of commit `ecb0a1b` (repair after
  detailed routing, SRAM clock lead of 55 ps, views with every input undriven) on the RTL before the A1
  change, then its sign-off run and the project's checks.
- **Top runs:** the top's clock tree and global route of commit `910d253` on the slices of `d6796e5`, the
  new power grid rebuilt in the routed top of `d6796e5` and judged by sign-off's `ir` check
  (`runs/cde_top_power_grid.rst`), and the repair stage run on the routed top of `d6796e5`
  (`runs/post_route_repair.rst`). No top with all of these changes has been routed yet.

The function rows come from `make function` at commit `89a8537`. The SRAM has a typical-only Liberty view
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
| Slice setup at SS, routed | WNS at least 0 | +10.0 ps, but 30 nets are left unrouted (see routing), so they carry no parasitics | slice build `ecb0a1b`, sign-off run |
| Slice hold at SS / TT / FF, routed | WNS at least 0 | +10.0 / +6.7 / +3.3 ps | slice build `ecb0a1b`, sign-off run |
| Slice routing, DRC, LVS | 0, clean | 30 open nets and 4,743 rule markers on M2 to M5, nearly all corner spacing; DRC 9,482 V1 enclosure, 1,189 corner spacing on M2 and M3 (36 of 153 windows); LVS fails on the 30 opens. The build of `d6796e5`, without the repair stage, was clean | slice build `ecb0a1b`, sign-off run |
| Slice IR drop, power | 1% of the 3% per rail | 0.85% (5.95 mV), 59.98 mW at TT | slice build `ecb0a1b`, sign-off run |
| Slice data slew | 120 ps | 0 pins over at every corner | slice build `ecb0a1b`, sign-off run and `data_slew` |
| Slice clock slew at every tree pin | 90 ps at every corner and mode | 68.7 ps worst | slice build `ecb0a1b`, `clock_slew` |
| SRAM clock lead at SS | about 40 to 60 ps (checked at 35 to 65) | 44.2 to 64.7 ps | slice build `ecb0a1b`, `sram_lead` |
| Slice hold buffers, SLVT share | within 10% of cell area; at most 35% | 4.5%, 8.3% | slice build `ecb0a1b` |
| Slice utilization and outline | 48%, cells and macros over the core; 2:1; die at most 13,832 um2 | 48.2% on the scan netlist; 166.32 x 83.16 um, 13,831 um2 | slice build `ecb0a1b`, `outline`, sign-off goals |
| Slice cells (synthesis) | planned 26,000 | 32,501 | slice build `ecb0a1b` |
| Scan chains | at most 2,500 flops, every chain shifts | slice 1,375, 1,375, 1,375, 1,372, all four shift; top 2,130, 2,129, 133, all shift in `d6796e5` | `scripts/scan_shift/run.sh` on the final netlists |
| Top setup at SS, routed | WNS at least 0 | -76.4 ps (9 endpoints into slice 0); outputs -55.9 ps (4). The repair stage on this routed top reached +20.9 ps before routing again | full build `d6796e5`; `runs/post_route_repair.rst` |
| Top hold at SS / FF, routed | WNS at least 0 | -17.6 ps / -23.6 ps (47 endpoints, scan inputs of merge registers). The repair stage reached +10.1 ps at FF before routing again | full build `d6796e5`; `runs/post_route_repair.rst` |
| Top data slew | 120 ps | 1,175 pins over at SS (worst 760 ps on `eg_data[116]`); the repair stage fixed all 1,199 it found | full build `d6796e5`; `runs/post_route_repair.rst` |
| Top clock slew at every tree pin | 90 ps, and 60 ps at clock pins at TT | 100.7 ps at SS on `egress.head_gate`'s clock pin routed; 80.4 ps worst at global route with the new tree | full build `d6796e5`; top runs, `runs/cde_top_clock_tree.rst` |
| Top router violations, DRC, LVS | 0, clean | 0, 0, LVS clean | full build `d6796e5` |
| IR drop per rail | 3% shared, slice 1% and top 2% | top 0.90% (VDD) and 1.10% (VSS) with the new grid, 5.68% before | sign-off `ir` on the regridded routed top, `runs/cde_top_power_grid.rst` |
| Top cells | about 14,000 | 12,773 synthesized, 19,464 placed, 25,455 routed, without taps | full build `d6796e5` |
| Total cells, six slices | about 222,000 as placed | 207,779 synthesized, 228,486 placed, 267,819 routed | full build `d6796e5` |
| Top power | none set | 369.6 mW at TT, with 60.0 mW for each slice | full build `d6796e5` |
| Flat timing, setup at SS | WNS at least 0 | inside slices +8.6 ps, slice to top +29.8, top to slice -94.3 (12 endpoints), inside the top +48.7 | full build `d6796e5`, `flat_timing` |
| Flat timing, hold at FF | WNS at least 0 | inside slices -4.8 ps (198 endpoints), slice to top +14.5, top to slice +63.0, inside the top -23.6 (47) | full build `d6796e5`, `flat_timing` |
| Channels between slices | at most 12 um | 12.10 um and 11.66 um built; 11.66 um in the floorplan since | full build `d6796e5`, `channels` |
| Top hold buffers, SLVT share | within 10% of cell area; at most 35% | 6.5%, 5.4% | full build `d6796e5` |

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

- The repair stage breaks the slice's routing. Routed again from guides in the same session as the
  repair, the slice came out with 30 nets unrouted and about 4,700 spacing markers, though the router
  reported none, while the same router run as a stage of its own routed the base slice clean. The next
  attempt routes in a session of its own, as the base flow does. Until then the repaired slice is the
  better one for timing and the build of `d6796e5` the clean one.
- No top with the new clock tree, power grid, pin placement and repair stage has been routed. Its
  build of commit `910d253` reached global route (clock slew 80.4 ps, setup TNS -740.6 ps and hold
  -24.1 ps at FF before the repair stage) and was stopped in detailed routing to keep memory for the
  slice. The top's setup, hold, slew and clock-pin figures in the table are those of `d6796e5`.
- The repair stage routes every signal net again from guides, because detailed routing over the old
  wires diverged. On the top of `d6796e5` its detailed route reached 5 violations before the kernel
  killed it for memory, so the top's repair has no routed result yet. Detailed routes of the top need
  about 19 GB and must not run beside another one.
- The tracker change for A1 is in the RTL but not yet in a layout. It leaves 21 um2 of headroom under
  the area that the 166.32 x 83.16 um outline holds at 48%.
- One control mutant survives: `remaining[2]` of the top's arbiter stuck at 0. The slices close packets of
  one to four beats, so the count is loaded with 0 to 3 and bit 2 is never set in the full design; no
  bench case can reach it, and the RTL is left as it is.
- The steady-stream bench case bounds another channel's wait only while the streaming channel sometimes
  has nothing to pick. If credit runs short while a streaming instrument stays pickable, the tracker
  stays, as the specification allows; no case has shown a longer wait (worst 20 cycles in 32 phases).
- The steering broadcast from the ingress register into slice 0 misses setup by 76.4 ps on the routed
  top of `d6796e5` (94.3 ps in flat timing). The repair stage reached +20.9 ps on it before routing again.
- The east slices are clocked up to 190 ps after the top's register mean with the new tree (up to
  120 ps before), which costs their outputs at the top; flat timing has not been run on it.
- Review items A4, A5 and A7 are documented. A1 is fixed in the RTL.
- The stepping-B ECO (`eco/`, `signoff/cde_slice_eco.toml`, `signoff/cde_top_eco.toml`) ran on the
  slice of `d6796e5`: 920 cells changed (2.28% against 3%), every hold and slew target met, and
  sign-off's equivalence, frozen, electrical and slack checks pass (`runs/cde_slice_eco.rst`). It routes
  the same way as the repair stage, and DRC, LVS and routing were not run on it. The top's ECO stops at
  its change count, since the top's slew must close in its base flow first (`runs/cde_top_eco.rst`).
- Not signed off.
