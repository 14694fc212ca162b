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

**Status: not signed off as a whole.** The slice `cde_slice` gives SIGNOFF PASS (slice build of commit
`e89dbb4`). The top `cde_top` does not: its routed build misses setup, hold and data slew, and was built on
the slice views of an older slice. The stepping-B ECO of the slice misses setup by 7.8 ps and the clock-pin
slew at TT by 0.3 ps, and the top's ECO has not been run. What fails stands in `signoff/pending` with its
figure, and the open items below say why.

## Targets and results

Figures name the run that made them. These runs stand behind this table:

- **Slice build `e89dbb4`:** the slice built from synthesis with the RTL of the A1 change, through the
  repair stage and the slew stage after detailed routing (`runs/post_route_repair.rst`), then
  `signoff run signoff/cde_slice.toml --record` (SIGNOFF PASS), `make checks-slice` and the scan shift
  simulation of its final netlist.
- **Top build `ae1a875`:** the top built from synthesis with the new power grid, clock tree and pin
  placement, through the repair stage, on the slice views of the full build of `d6796e5`, then its
  sign-off run and `make checks-top` with the slice of `e89dbb4` in place. LVS and the macro check fail on that mismatch, since
  the top's GDS holds the older slice.
- **Slice ECO on `e89dbb4`:** `make eco-slice eco-slice-views` on that slice, then its sign-off run
  (`runs/cde_slice_eco.rst`).
- **Full build `d6796e5`:** every level built from an empty folder, then `make signoff`
  (`runs/signoff_release.rst`). Rows that name it were not rerun since: power and the cell counts of the
  whole.

The function rows come from `make function` at commit `e26c80f`, run again by the landing checks. The SRAM has a typical-only Liberty view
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
| Slice ECO setup at SS | WNS at least 0 | -7.8 ps (2 endpoints, the tracker's move path) | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml` |
| Slice ECO hold, 10 ps uncertainty | WNS at least 0 at every corner | passes; +3.7 ps at FF in the ECO's own report | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml`; `runs/cde_slice_eco.rst` |
| Slice ECO data slew | 90 ps | 0 pins over | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml`, `data_slew` |
| Slice ECO clock-pin slew at TT | 60 ps | 60.3 ps (3 of 5,493 pins) | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml` |
| Slice ECO changes | at most 3% of instances, no new flops | 417 (372 added, 45 resized), 1.02%; frozen, equivalence and LVS pass | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml` |
| Slice ECO IR drop, routing, DRC | 1% per rail; clean | VSS 1.03% (7.2 mV, base 0.91%), VDD passes; routing and DRC pass | slice ECO on `e89dbb4`, sign-off run of `signoff/cde_slice_eco.toml` |
| Scan chains | at most 2,500 flops, every chain shifts | slice 1,374, 1,374, 1,374, 1,371, all four shift in `e89dbb4`; top 2,130, 2,129, 133, all shift in `d6796e5` | `scripts/scan_shift/run.sh` on the final netlists |
| Top setup at SS, routed | WNS at least 0 | -92.3 ps (23 endpoints, ingress register into the slices); outputs -92.7 ps (`eg_data[106]`). The repair stage reached +20.0 ps before routing every net again | top build `ae1a875`, sign-off run; `runs/post_route_repair.rst` |
| Top hold at TT / FF, routed | WNS at least 0 | -8.9 ps (17 endpoints) / -18.9 ps (97, scan inputs of the column merge registers). The repair stage reached +10.0 ps before routing again | top build `ae1a875`, sign-off run; `runs/post_route_repair.rst` |
| Top data slew | 120 ps | 871 pins over at SS (worst 631 ps on `eg_data[106]`, an 86 um run from a port buffer in the spine to the north edge) | top build `ae1a875`, sign-off run |
| Top clock slew at every tree pin | 90 ps, and 60 ps at clock pins at TT | 72.4 ps at TT at `merge.column[2].data[66]` (8 of 4,392 pins over 60); 95.4 ps worst at SS in the stage's report; port-register skew 47.9 ps against 47.2 (4 of 403) | top build `ae1a875`, sign-off run |
| Top router violations, DRC, LVS | 0, clean | routing passes; LVS stops because the top's GDS holds the slice of `d6796e5`, not the signed-off one | top build `ae1a875`, sign-off run |
| IR drop per rail | 3% shared, slice 1% and top 2% | slice 0.69% VDD and 0.91% VSS. Top 0.90% (VDD) and 1.10% (VSS) with the new grid in the regridded routed top of `d6796e5`; the top build `ae1a875` reads 0.57% and 0.59%, but without the slices' current, since sign-off takes it from a slice run that has judged the GDS in the top, and the top holds the older slice | slice build `e89dbb4`; `runs/cde_top_power_grid.rst`; top build `ae1a875`, sign-off run |
| Top cells | about 14,000 | 12,773 synthesized, 19,464 placed, 25,455 routed, without taps | full build `d6796e5` |
| Total cells, six slices | about 222,000 as placed | 207,779 synthesized, 228,486 placed, 267,819 routed | full build `d6796e5` |
| Top power | none set | 369.6 mW at TT, with 60.0 mW for each slice | full build `d6796e5` |
| Flat timing, setup at SS | WNS at least 0 | inside slices +15.6 ps, slice to top +39.0, top to slice -135.6 (32 endpoints), inside the top -41.4 (1), ports -94.7 (13) | top build `ae1a875` with the slice of `e89dbb4`, `make flat-timing` |
| Flat timing, hold at FF | WNS at least 0 | inside slices +5.4 ps, slice to top -9.6 (2), top to slice -20.9 (20), inside the top -18.9 (89); at TT inside the top -8.9 (17) | top build `ae1a875` with the slice of `e89dbb4`, `make flat-timing` |
| Channels between slices | at most 12 um | 11.66 um between every pair of columns | top build `ae1a875`, `channels` |
| Top hold buffers, SLVT share | within 10% of cell area; at most 35% | 6.5%, 8.4% | top build `ae1a875`, final stage report |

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

- The top has not been rebuilt on the signed-off slice. Its build of commit `ae1a875` used the slice views
  of `d6796e5`, so its LVS and macro checks fail on the slice's layout, and its timing at the slice pins
  rests on the older views.
- At the top, the repair stage's full reroute undoes its repair. On the extracted routes it reached
  +20.0 ps of setup and +10.0 ps of hold and fixed all 1,175 slew misses; CUGR then routed every net again
  from new guides, clock nets included, and the final top misses setup by 92.3 ps, hold by 18.9 ps at FF
  and slew at 871 pins, with a worst clock slew of 95.4 ps (`runs/post_route_repair.rst`). The stage must
  route only the changed nets and keep the rest. A detailed route over kept wires diverged on the slice
  each time a net had changed (982,000 violations halfway through the first pass), while the same route of
  an unchanged slice stood at 104 violations after that pass, so the divergence comes from the changed
  nets, and its cause is not yet found.
- The north nets from the top's spine cross the upper row of slices to the north edge, and their port
  buffers stand in the spine: `eg_data[106]` reads 631 ps of slew over its 86 um run. They need drivers
  sized for that run, or buffers at the north edge.
- The steering broadcast from the ingress register into the slices misses setup by up to 92.3 ps at the
  top. The repair reached +20.0 ps on it before routing again; a copy of the register for each column is
  the RTL change to weigh if that does not hold.
- The stepping-B ECO of the slice misses setup by 7.8 ps on the tracker's move path, after slew buffers
  took 21.6 ps from it, the clock-pin slew at TT by 0.3 ps, because it routes the clock nets again, and
  the VSS drop by 0.03% (`runs/cde_slice_eco.rst`). Routing, DRC, LVS, equivalence and the frozen items
  pass, with 1.02% of the cells changed. The top's ECO and the ECO hand-off have not been run, since the
  top's base is not closed.
- Flat timing reads the top into the slices 43 ps worse than the top on the slice's views (-135.6 against
  -92.3 ps at SS). The views come from the signed-off slice while the top was repaired on the older
  slice's views; the difference has not been traced path by path yet.
- One control mutant survives: `remaining[2]` of the top's arbiter stuck at 0. The slices close packets of
  one to four beats, so the count is loaded with 0 to 3 and bit 2 is never set in the full design; no
  bench case can reach it, and the RTL is left as it is.
- The steady-stream bench case bounds another channel's wait only while the streaming channel sometimes
  has nothing to pick. If credit runs short while a streaming instrument stays pickable, the tracker
  stays, as the specification allows; no case has shown a longer wait (worst 20 cycles in 32 phases).
- The east slices were clocked up to 190 ps after the top's register mean with the new tree at global
  route of `910d253` (120 ps before). In flat timing of the top build `ae1a875`, paths from the slices
  to the top keep +39.0 ps of setup at SS and miss hold by 9.6 ps at FF (2 endpoints).
- Review items A4, A5 and A7 are documented. A1 is fixed in the RTL.
- The figure sheet `doc/figures.rst` was generated from the runs above. Its top power (10.2 mW) and IR
  drop (0.59%) leave out the slices, for the reason in the IR row, and its top ECO column is not run.
- The design as a whole is not signed off. The slice alone gives SIGNOFF PASS.
