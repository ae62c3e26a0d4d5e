# Indus-TMU

Indus-TMU is the footprint sampler of a data-center GPU's texture unit, in ASAP7 at 1.0 GHz. Taps for
incoherent rays enter on the west edge, four a cycle. Each tap is expanded into its four bilinear texels,
scheduled through a 16-entry window to four texel slices without bank conflicts, weighted in the slices,
summed at the top and returned as whole warps of RGBA8 results on the east edge. The block holds four
copies of one hardened slice partition (`tmu_slice`, four 256x32 banks each), four 64x64 reorder-buffer
macros and a droop-sensor black box.

Release 1.1 adds a software intake stop: firmware sets `CTRL[2]` `FORCE_STOP` through the register
ring to hold tap intake without the sensor, and clears it to resume (`doc/interface.rst`, section
Software intake stop). It is a functional ECO on release 1.0: the RTL and bench changes are patches in
`eco/force_stop/`, and the ECO stage works on the top's 1.0 routed database.

![Flat block: the top and four slice copies](runs/tmu_flat_reset_alone/cells.png)

Release 1.2 mends two faults of the resets alone that releases 1.0 and 1.1 have: a core reset alone
cleared `ALERT_COUNT` and `WARP_COUNT`, set `ALERT_SEEN` and could show the ring a count that the
counter never held, and a ring reset alone changed the sensor's thresholds while its `en` was still 1
(review R6-1 and R6-2; interface specification, sections Reset and Crossings). It is an ECO on release
1.1's top, with its patches and scripts in `eco/reset_alone/`.

The flat layout of release 1.2, the ECO's top (`9_final`) with the four slice copies, drawn without
fill, taps and the layers above M4 (`make reset-eco-picture`). The slices' banks lie at the four corners,
the reorder-buffer macros at the east end of the spine and the sensor at its centre.
`runs/tmu_flat_reset_alone/route.png` shows the same layout with the straps of M5 to M7,
`runs/tmu_flat_force_stop/cells.png` release 1.1's and `runs/tmu_flat/cells.png` release 1.0's.

## Status

Release 1.2 is laid out. Its flat block gives **SIGNOFF PASS** (29 checks) at `79ef076`, and with
`--release` (30 checks) at `883d897`; its top gives SIGNOFF OPEN at `9b9f69e`: 29 checks pass, and `rtl`
stays open on a `tool:` row (below), so release 1.2 is not signed off at the top. The ECO on release
1.1's `9_final` copies the changed cones whole from the 1.2 synthesis down to registers, ports and
macros: 253 gates and 18 scan flip-flops in, 188 gates of the replaced cones out, 3 cells resized, none
moved, 591 nets rerouted, all within the ECO's targets (`runs/tmu_reset_alone/eco.rst`). Setup is +12.6
ps at SS and hold +5.0 ps at FF at the top, +1.9 ps and +5.0 ps flat; chain flush, reset-X, flat timing,
boundary, own checks, hand-off and model check pass (`runs/release.rst`, section Release 1.2).

The mend's tests: on release 1.1's RTL the bench's run `reset` fails with 18 errors, among them
`ALERT_COUNT` read 0x00 for 0x05 and `STATUS` 0x01 for 0x00 after a core reset alone, and with the mend
every run passes, with coverage 100% of 532 lines and 166 branches and mutants 29 of 30 and 20 of 20
(`make reset-eco-function`, `runs/tmu_reset_alone/tests_before_after.txt`). The assertion beside the
sensor, added to 1.1's RTL in a scratch copy, fails at 1,661 ns in the same run. Both sign-off runs
pass `bench`, `gatesim`, `coverage`, `mutants`, `equiv` and `crossings` on the 1.2 netlists.

`rtl` at the top (pending `tmu_reset_alone:rtl`, reason `tool:`). The check pairs the RTL registers that
synthesis merged into others (`slice_reset_n[1]` to `[3]`, `u_back.u_rob.result_count[2]` to `[15]` and
more, 79 in all) by a random draw. On this design some draws pair none of them and then read 1,372
registers and `u_slice1/rst_n` to `u_slice3/rst_n` as differing, and sign-off's default draw on the 1.2
top is one of them. At `e7b5d24`, the same check on the same netlist with `--seed` 1, 3, 5 to 9, 11 and
12 proves all 6,255 registers equal to the RTL; it fails with `--seed` 0 (the default), 2, 4 and 10. The
1.2 synthesis fails the same way with `--seed` 1 and 16, and release 1.1's signed-off top with 3, 4 and
8, so the failure does not come from the ECO's netlist (`runs/tmu_reset_alone/rtl_draws.txt`). Sign-off
is the default draw alone, so the row stays and release 1.2's top is not signed off. The flat block's
`rtl` proves the same top netlist, with the slices' netlists, equal to the RTL, and the top's `equiv`
proves it equal to the 1.2 synthesis. No own check stands in beyond those sign-off checks.

The slice utilisation at RTL freeze is now held at 54 ± 1% in CI and in `make signoff` (54.6% on the
placed slice, review R6-3), and `make signoff` fails unless all seven configurations read SIGNOFF PASS
(`make signoff-verdicts`, review R6-4). With the 1.2 top at SIGNOFF OPEN, `make signoff` therefore
fails at its verdict step.

Release 1.1 is commit `d7a8c32`: its top and flat block give **SIGNOFF PASS** on the ECO databases of
that commit, with every target of the ECO met. `make signoff` from a clean checkout of `d7a8c32` into an
empty build folder ran in one piece in 5 h 33 min and exited 0: SIGNOFF PASS at all five configurations,
own checks, netlist simulations, hand-off and model check passing, with DEFs byte for byte those of the
release build (`runs/release.rst`, section Release 1.1). Release 1.0
(commit `08d96fb`) is signed off at all three levels, and its configurations are unchanged.

After release 1.1, commit `3dc64ea` adds bench parts for `STOP_EN` written while the alert holds (review
R5-1), and `fa8e0f8` measures what the slice views' input drivers do to the top's arcs (review R5-2).
RTL, flow, layouts and limits are unchanged. At `fa8e0f8`, on databases rebuilt from an empty build
folder on a new machine (`runs/release.rst`, section After release 1.1): `tmu_slice`, `tmu` and
`tmu_force_stop` give SIGNOFF PASS with the figures of the release runs; bench, gate simulation,
coverage and mutants with the new bench parts pass in the two top runs. The flat configurations were not
signed off at `fa8e0f8` (below).

| Configuration | Verdict | Run |
|---|---|---|
| `tmu_slice` | SIGNOFF PASS, 29 checks pass, +3.2 ps, +14.2 ps, 12.37 mW | databases rebuilt from an empty build folder; run in a checkout of `25d5742`, whose slice inputs `8439355` keeps (`runs/release.rst`, section Release 1.2 work) |
| `tmu_flat_force_stop` with the bench of `3dc64ea` | SIGNOFF PASS, 30 checks pass, +1.9 ps, +5.3 ps, 78.35 mW | the same rebuild and checkout (`runs/release.rst`, section Release 1.2 work) |
| `tmu_reset_alone` (1.2 top) | SIGNOFF OPEN, 29 checks pass, `rtl` open (`tool:`), +12.6 ps, +5.0 ps, 78.60 mW | sign-off of the 1.2 `9_final` at `9b9f69e`, `--record` (`runs/tmu_reset_alone/signoff.txt`) |
| `tmu_flat_reset_alone` (1.2 flat block) | SIGNOFF PASS, 29 checks pass, +1.9 ps, +5.0 ps, 78.36 mW | sign-off of the 1.2 flat merge at `79ef076`, `--record` (`runs/tmu_flat_reset_alone/signoff.txt`) |
| `tmu_flat_reset_alone` with `--release` | SIGNOFF PASS, release bars pass (30 checks, `record` 24 of 24) | the same databases, checkout of `883d897` (`runs/tmu_flat_reset_alone/signoff_release.txt`) |
| `tmu_force_stop` (1.1 top) | SIGNOFF PASS, 30 checks pass | sign-off of `9_final` at `d7a8c32` (`runs/tmu_force_stop/signoff.txt`) |
| `tmu_flat_force_stop` (1.1 flat block) | SIGNOFF PASS, 29 checks pass | sign-off of the 1.1 flat merge at `d7a8c32` (`runs/tmu_flat_force_stop/signoff.txt`) |
| `tmu_force_stop`, `tmu_flat_force_stop` with `--release` | SIGNOFF PASS, release bars pass (31 and 30 checks) | at `3488bed` on the same databases (`runs/release.rst`, section Release 1.1) |
| `tmu_slice`, `tmu`, `tmu_force_stop` with the bench of `3dc64ea` | SIGNOFF PASS (29, 30 and 31 checks) | at `fa8e0f8` on the rebuilt databases (`runs/release.rst`, section After release 1.1) |
| `tmu_flat` (1.0 flat block) with the bench of `3dc64ea` | SIGNOFF PASS, 29 checks pass, +1.9 ps, +0.7 ps, 78.35 mW | rebuilt databases, checkout of `c42425a` (`runs/tmu_flat/signoff_3dc64ea_bench.txt`) |
| `tmu_slice`, `tmu`, `tmu_flat` (1.0) | SIGNOFF PASS, `--release` passes | sign-off at `74360c3` and `6c92af4` (`runs/release.rst`) |

Records: `runs/tmu_reset_alone/eco.rst` (the 1.2 ECO), `runs/tmu_force_stop/eco.rst` (the 1.1 ECO),
`runs/release.rst` (releases 1.0, 1.1 and 1.2), `runs/index.rst`
(run table), `runs/tmu/rebuild.rst` (the 1.0 build), `runs/first_pass.md` (the first full pass).

## Release 1.2 targets and results

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Core reset alone, five alert edges, `STATUS` cleared before it | `STATUS` 0x00 after it | 0x00; `ALERT_COUNT` keeps 0x05 | bench run `reset` (`core_reset_keeps_counts`), both 1.2 sign-offs; fails on 1.1's RTL |
| Ring reset alone with `SENSOR_EN` = 1 | thresholds static while `en` is 1 | `sensor_thresholds_static` holds in every run | bench run `reset` (`ring_reset_with_sensor_on`), both 1.2 sign-offs |
| Sustained rate, latency, alert stop, peak | ≤ 12, ≤ 20, ≤ 3 cycles, 8 | 11.74, 13, 3, 8.00 | sign-off's `bench`, top at `9b9f69e`, flat at `79ef076` |
| Coverage and mutants, patched design | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30, 20 of 20 | both 1.2 sign-offs |
| Equivalence and RTL match of the final netlist | proved | `equiv` 6 of 6 (top and flat); `rtl` 7 of 7 flat, open at the top (`tool:`); `gatesim` 24 of 24 | both 1.2 sign-offs |
| Frozen against 1.1 | ports, pins, order, outline, placement, clock tree | 0 changes outside the new sinks and removed gates | both 1.2 sign-offs |
| ECO targets | added ≤ 281, removed ≤ 200, resized ≤ 8, moved 0, rerouted ≤ 760 | 271, 188, 3, 0, 591 | both 1.2 sign-offs (`goals`) |
| Top setup and hold, both modes | ≥ 0; the setup stage holds SS at 12.0 ps | +12.6 ps (SS), +5.0 ps (FF) | top sign-off at `9b9f69e` |
| Flat setup and hold, both modes | ≥ 0 | +1.9 ps (SS, inside `u_slice3`), +5.0 ps (FF, inside `u_back`) | flat sign-off at `79ef076`; `make reset-eco-flat-timing` agrees |
| Top clock slew TT, port skew SS | ≤ 60 ps, ≤ 50 ps | 46.0 ps, 31.4 ps | top sign-off at `9b9f69e` |
| Flat port skew, SS | ≤ 40 ps | 39.1 ps | flat sign-off at `79ef076` |
| Static IR drop, TT | top ≤ 2.0%, flat ≤ 3.0% a rail | top 1.318% VDD, 1.033% VSS; flat 1.358%, 1.059% | both 1.2 sign-offs |
| Workload power, TT | stated | top 78.60 mW, flat block 78.36 mW | both 1.2 sign-offs |
| Alert path, Vt mix, sensor halo, wires and drop | as in 1.1 | setup slack 673.6 and 613.1 ps; top 2.4%, flat 2.8% SLVT; halo intact, 0 nets over the sensor; 0.85% VDD, 0.80% VSS | `make reset-eco-checks` (`runs/tmu_reset_alone/checks.txt`) |
| Scan chains and reset, 1.2 netlist | flush and known outputs | 25 chains flushed (chain 16: 746, chain 24: 97, parity 1); reset-X passes | `make reset-eco-scan-flush reset-eco-reset-x` (`runs/tmu_reset_alone/scan_flush.txt`, `reset_x.txt`) |
| Slice inputs, 1.2 top alone against flat | within 10% | 28 of 28 pass | `make reset-eco-check-boundary` (`runs/tmu_flat_reset_alone/boundary_loads.txt`) |
| Hand-off timing model against the 1.2 flat layout | within 5 ps | worst 2.4 ps (SS), 2.1 ps (FF) | `make reset-eco-check-handoff-model` |

The own checks, netlist simulations and hand-off ran on the databases built at `9b9f69e`, whose inputs
`79ef076` keeps.
Everything not in this table is unchanged from 1.1.

## Release 1.1 targets and results

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Sustained rate, latency, alert stop, peak | ≤ 12, ≤ 20, ≤ 3 cycles, 8 | 11.74, 13, 3, 8.00 | patched bench in sign-off at `d7a8c32` |
| `FORCE_STOP` bound k, set and clear | no tap from edge 5; taps again by edge 5 | first edge without a tap 4, first tap after a clear 4 (7 of each) | patched bench, runs `alert`, `ring`, `reset` (`bench_force_stop_edge`, `bench_force_resume_edge`) |
| First tap after reset | edge a+5 | a+5 (full reset); none after a core-only reset while `FORCE_STOP` = 1 | patched bench, run `reset` (`bench_tap_after_reset_edges`) |
| Coverage and mutants, patched design | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30, 20 of 20 | sign-off at `d7a8c32` |
| Equivalence and RTL match of the final netlist | proved | `equiv` 6 of 6, `rtl` 6 of 6, `gatesim` 24 of 24 | sign-off at `d7a8c32` |
| Frozen against 1.0 | ports, pins, order, outline, placement, clock tree | 0 changes outside the new sinks and removed gates | sign-off at `d7a8c32` |
| ECO targets | added ≤ 32, removed ≤ 12, resized ≤ 5, moved 0, rerouted ≤ 200 | 30, 10, 1, 0, 92 | sign-off at `d7a8c32` (`frozen`) |
| Top setup and hold, both modes | ≥ 1.0's +11.5 ps (SS), +4.2 ps (FF) | +12.7 ps (SS), +5.3 ps (FF) | sign-off at `d7a8c32` |
| Flat setup and hold, both modes | ≥ 1.0's +1.9 ps (SS), +0.7 ps (FF) | +1.9 ps (SS, inside `u_slice3`), +5.3 ps (FF, inside `u_back`) | flat sign-off at `d7a8c32`; `make eco-flat-timing` (`runs/tmu_flat_force_stop/6_final_timing.txt`) |
| Top clock slew TT, port skew SS | ≤ 60 ps, ≤ 50 ps | 46.0 ps, 31.7 ps | sign-off at `d7a8c32` |
| Flat port skew, SS | ≤ 40 ps | 39.2 ps | flat sign-off at `d7a8c32` |
| Static IR drop, TT | top ≤ 2.0%, flat ≤ 3.0% a rail | top 1.318% VDD, 1.033% VSS; flat 1.358%, 1.059% | sign-offs at `d7a8c32` |
| Workload power, TT | stated | top 78.59 mW, flat block 78.35 mW | sign-offs at `d7a8c32` |
| Alert path (sensor to flop A, flop A to `tap_ready`) | meets its cycles | setup slack 673.2 ps and 614.1 ps at SS | `make eco-checks` at `d7a8c32` (`runs/tmu_force_stop/checks.txt`) |
| Scan chains and reset, 1.1 netlist | flush and known outputs | 25 chains flushed (chain 16: 744, chain 24: 81, parity 1); reset-X passes | `make eco-scan-flush eco-reset-x` at `1295844` (`runs/tmu_force_stop/scan_flush.txt`); the netlist of `d7a8c32` is the same file (the same SHA-256), so their content stamps kept these results |
| Slice inputs, 1.1 top alone against flat | within 10% | 28 of 28 pass | `make eco-check-boundary` at `d7a8c32` (`runs/tmu_flat_force_stop/boundary_loads.txt`) |
| Hand-off timing model against the 1.1 flat layout | within 5 ps | worst 2.4 ps (SS), 2.1 ps (FF) | `make eco-check-handoff-model` at `d7a8c32` |
| Vt mix | ≤ 28% SLVT | top 2.4%, flat block 2.8% | `make eco-checks` at `d7a8c32` |
| Sensor halo, no M1 to M3 over the sensor, supply-pin drop | intact, 0 nets, ≤ 2% | intact, 0 of 45,785 nets, 0.85% VDD and 0.80% VSS | `make eco-checks` at `d7a8c32` on `9_final` and the 1.1 flat sign-off's IR |

Everything not in this table is unchanged from 1.0: the slice, the outline, the channels, the ports
and pins, and the 1.0 rows below. Release 1.1 has the two faults of the resets alone that release 1.2
mends (review R6-1 and R6-2).

## Release 1.0 targets and results

| Target (Indus-TMU requirements) | Limit | Result | Commit and run |
|---|---|---|---|
| Sustained rate, incoherent workload | ≤ 12 cycles a warp | 11.74 | sign-off's `bench` at `74360c3` (`runs/tmu/signoff.txt`, run `test=workload`) |
| Latency without conflicts | ≤ 20 cycles | 13 | sign-off's `bench` at `74360c3` (run `test=latency`) |
| Alert to tap stop | ≤ 3 cycles | 3 | sign-off's `bench` at `74360c3` (run `test=alert`) |
| Peak rate | 1 warp in 8 cycles | 8.00 | sign-off's `bench` at `74360c3` (run `test=peak`) |
| Coverage, top bench | 90% lines and branches | 100%, 100% | `86d815c`, `make coverage` |
| Mutants, top bench | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | RTL of `8617ac4`, sign-off's `mutants` |
| Slice setup and hold, SS and FF, both modes | ≥ 0 | setup +3.2 ps (SS), hold +14.2 ps (FF) | sign-off at `6c92af4`, `runs/tmu_slice/worst_paths.txt` |
| Slice cells (locked `cells` 13,500, `size` allows 1.5 times) | ≤ 20,250 | 13,328 synthesised, 14,271 routed | sign-off at `6c92af4` |
| Slice outline (goal `die_area_um2`) | ≤ 5,722 um² | 126.144 × 45.360 um, 5,721.9 um² | sign-off at `6c92af4` |
| Slice static IR drop, TT | ≤ 1.0% a rail | 0.243% VDD, 0.229% VSS | sign-off at `6c92af4` |
| Slice utilisation at RTL freeze | 54% | 54.6% placed, 56.1% routed | sign-off at `6c92af4` (`utilisation_pct`); `make check-utilisation` |
| Slice workload power, TT | stated | 12.37 mW | sign-off at `6c92af4` |
| Slice port buffers at their pins | at the pin | 526 held, the farthest 1.77 um away | build of `6c92af4`, `build/tmu_slice/5_dpl.log` |
| Top setup and hold, SS and FF, both modes | ≥ 0 | setup +11.5 ps (SS), hold +4.2 ps (FF) | sign-off at `74360c3`, `runs/tmu/worst_paths.txt` |
| Top clock slew, TT | ≤ 60 ps | 46.0 ps | sign-off at `74360c3` (`clock_slew_ps`) |
| Top port skew, SS | ≤ 50 ps | 31.7 ps | sign-off at `74360c3` (`port_skew_ns`) |
| Top static IR drop, TT | ≤ 2.0% a rail | 1.318% VDD, 1.033% VSS | sign-off at `74360c3`, `runs/tmu/ir.txt` |
| Top workload power, TT | stated | 78.59 mW, each slice counted at the 12.37 mW of its own run | sign-off at `74360c3` |
| Top outline (goal `die_area_um2`) | ≤ 37,390 um² | 37,389 um² | sign-off at `74360c3` (`goals`) |
| Four slice copies' clocks, flat block, routed | within 10 ps at SS and FF | register insertion 360.4 to 366.9 ps at SS (6.5 ps), 205.0 to 210.4 ps at FF (5.4 ps) | `make tmu_flat-clock` at `74360c3` (`runs/tmu_flat/clock_tree.txt`) |
| Flat port skew, SS | ≤ 40 ps (10 ps inside the limit of 50) | 39.3 ps | flat sign-off at `74360c3` (`port_skew_ns`) |
| Slice inputs, top alone against flat | within 10% | 28 of 28 inputs within 4.5% in load and slew; highest slew 207.3 ps at SS | `make check-boundary` at `74360c3` (`runs/tmu_flat/boundary_loads.txt`) |
| Flat setup and hold, SS and FF, both modes | ≥ 0 | setup +1.9 ps (SS, inside `u_slice3`), hold +0.7 ps (FF, input `tap_valid[2]`) | flat sign-off at `74360c3`, `runs/tmu_flat/worst_paths.txt`; `make tmu_flat-timing` agrees (`runs/tmu_flat/6_final_timing.txt`) |
| Flat static IR drop, TT | ≤ 3.0% a rail | 1.358% VDD, 1.059% VSS | flat sign-off at `74360c3`, `runs/tmu_flat/ir.txt` |
| Hand-off timing model against the flat layout | within 5 ps | worst 2.4 ps (SS), 2.1 ps (FF) | `make check-handoff-model` at `74360c3` |
| Outline, west to east | 2:1 | 273.672 × 136.620 um (2.003) | `make checks` at `74360c3` (`runs/checks.txt`) |
| Channels between slices | ≤ 12 um | 10.152 um | `runs/checks.txt` |
| Vt mix | ≤ 28% SLVT a level | slice 3.0%, top 2.4%, flat block 2.8% | `make checks` at `74360c3` (`runs/checks.txt`) |
| Sensor supply-pin drop, TT | ≤ 2% | 0.85% VDD, 0.80% VSS | `make checks` at `74360c3` |
| Alert path (sensor to flop A, flop A to tap stop) | meets its cycles | setup slack 673.1 ps and 628.4 ps at SS | `make checks` at `74360c3` |
| Scan chains and reset, final netlists | flush and known outputs | 25 chains flushed; 5 outputs known 32 cycles after reset | `make scan-flush reset-x LEVEL=tmu` at `74360c3` (`runs/checks.txt`) |

Release 1.0's RTL is frozen, and release 1.0 has two defects that release 1.2 mends: a core reset
alone clears `ALERT_COUNT` and `WARP_COUNT`, sets `ALERT_SEEN` and can show the ring a count that the
counter never held (review R6-1), and a ring reset alone changes the sensor's thresholds while its `en`
is still 1 (review R6-2).

The first full pass's rows stand in `runs/first_pass.md` for those layouts only.

## Size

| Level | Planned cells (locked `cells`) | First cut | Synthesis | Routed |
|---|---|---|---|---|
| `tmu_slice` | 13,500 | 22,000 | 13,328 | 14,271 |
| `tmu` (top logic) | 41,000 | 16,000 | 40,850 | 44,553 (`7_eco` at `74360c3`) |
| whole block | 95,000 | 104,000 | 94,162 | 101,637 (flat block at `74360c3`) |

The first cut was made with the window planned at 8 taps. The first synthesis at W = 16 gave 13,328
slice cells and 40,850 top cells, and the plan now takes the corrected figures, which the locked limits
hold. W = 16 and C = 12 credits a reorder-buffer bank give 11.73 cycles a warp in the cycle model, 2.3%
under the 12 of the requirements; no W in 4 to 16 reaches the plan's 4% (pending `rate-margin`).

## Verification

- `make ci` (the CI test command): fold check; one sign-off run of bench, coverage and mutants; sign-off's
  early runs of the slice (placed), the top and the flat block (synthesised netlists); floorplan checks.
- The slice's return port carries the assertion `ret_data_holds` (`ret_data` holds while `ret_valid` is
  low). With the return register's load enable stuck at 1 by hand, every run of the top bench fails on
  it. Sign-off's mutant runs simulate the RTL without assertions, and the top registers slice data only
  with its valid, so that mutant still survives at `tmu` (pending `mutants-survivors`). No bench can watch
  the slice's return port from the top instead: sign-off's `design` check counts the places where a bench
  reaches inside the design (`bench/inside`, 0 here), and its mutant runs simulate a flattened netlist in
  which that port has no name.
- Limits of the 1.1 bench: no flip-flop goes metastable in simulation, so the runs see intake stop and
  resume at edge 4 and never at edge 5, the upper end of the bound k = 5, which rests on the
  synchroniser's timing (interface specification, section Software intake stop). The ring reset alone
  is made by holding `clk` low through an `rst_n` pulse, since with `clk` running the core sees the pulse
  too.
- `STOP_EN` written while the alert holds (review R5-1): run `alert` sets it with taps offered at every
  edge and checks the first edge without a taken beat, edge 5 after the ring edge that takes the write
  (bound 6), and clears it and checks the first beat, edge 5, in the released bench and the patched one.
  With the `STOP_EN` synchroniser bypassed in a scratch copy of the RTL, both parts fail at edge 3.
- `make scan-flush`, `make reset-x`: chain flush and four-state reset simulation on each level's netlist.
- `make checks`, `make checks-selftest`: the own checks (`doc/checks.rst`) and their planted failures.
- `make check-boundary`: slice-input load and slew, top alone against the flat block, within 10%. On the
  first pass 17 of 28 inputs fail (`fill_data[122]`: 60.70 fF and 627 ps at the top, 118.97 fF and
  1,412 ps in the flat block).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (12 runs), slice bench, sensor stimulus package |
| `model/` | cycle model, fold check, Rumur models of the link and window |
| `views/` | droop-sensor LEF and Liberty, behavioural models of the macros; `views/tmu_slice`: the routed slice's views, generated by `make tmu_slice-release-views` |
| `flow/` | ORFS configuration, own Tcl stages, SDC by level and mode |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations; `*.limits.toml` are locked |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface specification, design review, floorplan, constraints, checks, integration |
| `runs/` | layout pictures, worst-path excerpts, run table and records (`runs/index.rst`) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-
scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU Make, and `rumur` for `make model` (outside CI). `.ci/install` checks them.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: fold check, one sign-off run of bench, coverage and mutants, early runs of the three levels, floorplan checks, and the same function checks and early runs for the 1.1 and 1.2 patched designs (`.ci/run` in a clean clone of `c42425a` with an empty HOME: 933 s, exit 0, beside a sign-off run on 4 threads) |
| `make check-fold` | exhaustive check of the tile-index fold, and its failure on the obvious fold |
| `make bench` | `signoff run signoff/tmu.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutant draw and coverage at `tmu` |
| `make function` | `signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants`, the checks side by side (CI) |
| `make rate` | cycle model sweep of W and credits |
| `make model` | Rumur models of the link and window (about 5 minutes) |
| `make tmu_slice-place` | slice: synthesis, floorplan, scan swap, global and detailed placement |
| `make tmu-place` | top: the same, with the routed slice's released views (`views/tmu_slice`) |
| `make tmu_slice-release-views` | the routed slice's views (LEF, Liberty at SS, TT, FF, one corner a session) written into `views/tmu_slice` for the top |
| `make check-slice-views` | the released slice views against a rebuilt slice's, byte for byte below their header |
| `make LEVEL-stitch`, `-cts`, `-grt`, `-route`, `-final`, `-gds` | stages after placement: scan stitch, clock tree, global route, detailed route, filler and final database, GDS |
| `make tmu_flat-merge`, `tmu_flat-gds`, `tmu_flat-timing` | the flat block: merged database, GDS, flat timing across both levels |
| `make signoff` | every level from a clean checkout to GDS, sign-off, own checks and netlist simulations (hours) |
| `make scan-flush LEVEL=...`, `make reset-x LEVEL=...` | chain flush and four-state reset simulation on a level's netlist |
| `make macro-views` | the memories' Liberty without power, for sign-off's power and IR |
| `make early` | `signoff run --early`: slice on its placed database, top and flat block on their synthesised netlists |
| `make checks` | every own check on the newest databases |
| `make checks-selftest` | each own check fails on its planted bad input |
| `make tmu-eco` | the top's final ECO on its finish stage's database: hold at FF timed as sign-off times it (`7_eco`, the top's final database) |
| `make handoff` | the hand-off views for chip integration into `build/handoff/`: GDS, abstract, timing model, netlist, SPEF, SDC, slice budgets, sensor views (`doc/integration.rst`); builds the databases and extractions that it reads |
| `make check-handoff-model` | the block's timing model against the flat block's layout at SS and FF |
| `make tmu_slice-view-drivers` | the slice's timing models at SS and FF written without the data inputs' driving cell, against the released views (`runs/tmu_slice/view_drivers.txt`, review R5-2) |
| `make LEVEL-final-report` | the level's final database timed on its own extraction, one corner a session |
| `make check-boundary` | load and slew at 7 slice inputs of each copy, top alone against the flat block, within 10% |
| `make tmu_flat-clock`, `make tmu_flat-picture` | flat clock report across both levels; flat layout picture with the straps (`runs/tmu_flat/route.png`) |
| `make tmu_flat-cells-picture` | the flat layout without fill, taps and the layers above M4, which shows the banks, macros, sensor and cell density (`runs/tmu_flat/cells.png`) |
| `make LEVEL-route-clock-report` | skew and insertion delay on the level's final routed database |
| `make signoff-verdicts` | fails unless each configuration's last sign-off line, in `build/signoff/NAME.log`, is SIGNOFF PASS |
| `make worst-paths LEVEL=...` | the worst setup and hold path of each mode at SS and FF from a sign-off run, into `runs/LEVEL/worst_paths.txt` |

Release 1.1 (`eco/force_stop/`) patches a copy of the RTL and bench under `build/eco/force_stop/`,
resynthesises it, runs the ECO on the top's 1.0 database (`8_eco`), brings setup back by Vt swaps
(`9_final`), and takes `9_final` and the 1.0 routed slice through the same steps as 1.0 takes `7_eco`.
Each step reruns when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make eco-sources`, `make eco-synth` | the patched RTL and bench, and the patched top's synthesis |
| `make eco-patch` | the changed cones between the 1.0 and the patched synthesis (`cones.py`, `patch.json`, `cones.txt`) |
| `make eco-layout`, `make eco-report` | the ECO stage (`8_eco`), the setup swaps (`9_final`), their GDS, extraction and timing at SS and FF |
| `make eco-function`, `make eco-early-synth`, `make eco-flat-early-synth` | CI: the patched design's bench, coverage and mutants, and early runs of its synthesis |
| `make eco-signoff` | sign-off of `signoff/tmu_force_stop.toml` and `signoff/tmu_flat_force_stop.toml` |
| `make eco-flat` | the 1.1 flat block: merged database, GDS, extraction and both levels' synthesised netlists (`build/eco/force_stop/flat/`) |
| `make eco-flat-timing`, `make eco-flat-clock` | flat timing across both levels (`6_final_timing.txt`) and the flat clock report (`clock_tree.txt`) |
| `make eco-check-boundary` | slice-input load and slew, the ECO's top alone against the 1.1 flat block (`boundary_loads.txt`) |
| `make eco-picture` | the 1.1 flat layout, without fill and straps (`cells.png`) and as drawn for 1.0 (`route.png`) |
| `make eco-checks` | every own check on the 1.1 databases; the sensor's drop needs the 1.1 flat sign-off run's `ir` results |
| `make eco-scan-flush`, `make eco-reset-x` | chain flush with the ECO's chain table and four-state reset on the ECO's netlist (`build/eco/force_stop/netlist/`) |
| `make eco-handoff`, `make eco-check-handoff-model` | the 1.1 hand-off views into `build/eco/force_stop/handoff/`, and their timing model against the 1.1 flat block |
| `make eco-route-timing` | the worst setup and hold paths of `9_final` on its own extraction (`runs/tmu_force_stop/route_timing.txt`) |
| `make eco-ndr-spacing` | places where a wire runs nearer a clock wire than the clock's non-default spacing, 1.0 top and 1.1 top (`runs/tmu_force_stop/ndr_spacing.txt`) |
| `make eco-release` | all of the above, each going on when another fails |

Release 1.2 (`eco/reset_alone/`) applies its patches after those of release 1.1 and runs its ECO on
1.1's `9_final`. Its targets are those of release 1.1 with the prefix `reset-eco-` (`make
reset-eco-function`, `reset-eco-layout`, `reset-eco-flat`, `reset-eco-release` and the rest), and
`make reset-eco-before-sources` builds 1.1's RTL with 1.2's bench, on which the new bench parts fail. Its
`make reset-eco-patch` runs `eco/reset_alone/cones.py`, which copies each changed cone whole, and `make
reset-eco-route-timing` writes `runs/tmu_reset_alone/route_timing.txt`. The 1.2 sign-off runs are
`signoff run signoff/tmu_reset_alone.toml` and `signoff run signoff/tmu_flat_reset_alone.toml`, which
`make signoff` includes.

## Closed and open

Closed in release 1.1:

- `CTRL[2]` `FORCE_STOP` specified (interface specification, section Software intake stop; review rows
  E-1 to E-4), RTL and bench patches in `eco/force_stop/`, resynthesis, the changed cones found by
  simulation of both netlists and copied into the 1.0 database (22 gates, 3 scan flip-flops, 5 hold
  buffers, 10 gates removed), setup restored by one Vt swap (`runs/tmu_force_stop/eco.rst`).
- `make signoff` in one piece from an empty build folder at `d7a8c32`: 5 h 33 min, exit 0.
- SIGNOFF PASS of both ECO configurations at `d7a8c32`, among them `frozen`, `goals` (92 rerouted nets
  of at most 200), `equiv`, `rtl`, `crossings` (the `force_stop` synchroniser), `gatesim`, `drc`, `lvs`.
- Rerouted nets, from 586 to 92 (third route). The stock router had moved about 500 nets across the
  die to mend some 340 markers of the clock nets' double spacing on 1.0's own wires. The ECO now routes
  the changed nets with the non-default rules off the 162 clock nets that keep their wires, and nets that
  come back on the same shapes take their record from before the route (`eco/force_stop/wires.py`).
  The cost: 9 places where a new wire keeps the kit's spacing, not the clock's double spacing, to a
  clock wire (69 such places on the 1.1 top, 60 on 1.0's; `make eco-ndr-spacing`,
  `runs/tmu_force_stop/ndr_spacing.txt`). This flow analyses no crosstalk.
- Flat hold at FF from +0.7 ps to +5.3 ps (review R4-4): the ECO's hold repair gave the west-edge inputs
  6 ps more margin (`tap_valid[2]` now holds with margin; the worst path is inside `u_back`).
- The hand-off builds the extractions that it reads (review R4-2); the README's picture shows banks,
  macros, sensor and cells (review R4-3); 1.1 hand-off and model check (`make eco-handoff`).

After release 1.1:

- `STOP_EN` set while the alert holds specified and run, and the first beat after a `STOP_EN` clear read
  from the beats' edges (review R5-1; bound 6 edges, edge 5 in simulation).
- The slice views' input drivers measured (review R5-2, `runs/tmu_slice/view_drivers.txt`).
- `make signoff` at `f2cc403` from an empty build folder on a new machine: every layout rebuilt, with the ECO's logs as in the
  release build; `tmu_slice`, `tmu`, `tmu_flat` and `tmu_force_stop` SIGNOFF PASS with the release figures
  (`runs/release.rst`, section After release 1.1). The run's last steps (the 1.1 flat block's sign-off,
  own checks, netlist simulations, hand-off) are not recorded.

Closed in release 1.2:

- Reviews R6-1 and R6-2 mended as an ECO on 1.1's `9_final` (`eco/reset_alone/`): the changed cones
  copied whole from the 1.2 synthesis down to registers, ports and macros (253 gates, 18 scan
  flip-flops, 188 gates removed, no hold buffer), setup restored by two Vt swaps; its bench tests fail
  on 1.1's RTL and pass on 1.2's (`runs/tmu_reset_alone/eco.rst`, `tests_before_after.txt`).
- `tmu_flat_reset_alone` SIGNOFF PASS at `79ef076` (29 checks, `frozen` and `goals` among them);
  `tmu_reset_alone` passes 29 checks at `9b9f69e`, with `rtl` open (above). Own checks, chain flush,
  reset-X, flat timing, boundary, hand-off and model check of release 1.2 pass (`runs/release.rst`,
  section Release 1.2).

Closed after release 1.1, toward release 1.2:

- `tmu_flat` (1.0 flat block) SIGNOFF PASS with the bench of `3dc64ea` (29 checks, +1.9 ps, +0.7 ps,
  78.35 mW), on the rebuilt databases in a checkout of `c42425a` (`runs/tmu_flat/signoff_3dc64ea_bench.txt`).

- The interface specification and specification: the intake's room behind a beat that waits for a
  closed slot, tiles through a reset, when `WARP_COUNT` counts a warp, latency without conflicts,
  withdrawn offers, the bench model's sensor variables and the slice mapping's citation (`21856c3`).
- Review R6-3: `make check-utilisation` has one mode, 54 ± 1% on the placed slice; its planted bad
  slices at 40% and 52% fail it (`make checks-selftest`: 28 of 28 cases pass, with the 1.0 hand-off
  built by `make handoff` for the two hand-off model cases, at `c42425a`).
- Review R6-4: `make signoff-verdicts`, seen to fail (exit 2) on logs with an OPEN, a FAIL and a missing
  run, and to pass on seven PASS lines.
- `tmu_flat_force_stop` SIGNOFF PASS with the bench of `3dc64ea`, so the new bench parts now also ran
  on the 1.1 flat netlists.

Open, outside `signoff/pending`:

- `tmu_reset_alone:rtl` (in `signoff/pending`, reason `tool:`): sign-off's `rtl` pairs merged
  registers by a random draw, and its default draw fails on the 1.2 top, so the top reads SIGNOFF OPEN,
  release 1.2 is not signed off at the top, and `make signoff` fails at its verdict step (section
  Status). A one-piece `make signoff` of release 1.2 from an empty build folder has not been run.
- `eco/reset_alone/eco.tcl`, `cones.py` and `release.mk` repeat most of release 1.1's ECO script, cone
  extraction and make file, with the new registers' neighbours and names and cones copied whole,
  because 1.1's scripts stay as they ran.
- Bench weaknesses of the reset run: the part aimed at beat 7 has run at the bench's 1 ns clock only,
  and a failing `sensor_thresholds_static` stops the whole run.

- Review R5-2: the released slice views carry a `BUFx2` driver on each data input, so the top reads hold
  into the slice up to 3.77 ps better at FF than the slice gives (7.44 ps at SS), and setup up to 4.63
  ps worse at FF (9.50 ps at SS). The flat block's sign-off, which times both levels' routed netlists,
  passes at both releases; new views would rebuild the top, so they wait for a later slice release.

Open (`signoff/pending`):

- `rate-margin`: 2.3% margin against the 12 cycles a warp of the requirements, not the plan's 4%.
- `mutants-survivors`: one mutant at `tmu` (review R3-4); it survives on the patched design too.
