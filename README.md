# Indus-TMU

Indus-TMU is the footprint sampler of a data-center GPU's texture unit, in ASAP7 at 1.0 GHz. Taps for
incoherent rays enter on the west edge, four a cycle. Each tap is expanded into its four bilinear texels,
scheduled through a 16-entry window to four texel slices without bank conflicts, weighted in the slices,
summed at the top and returned as whole warps of RGBA8 results on the east edge. The block holds four
copies of one hardened slice partition (`tmu_slice`, four 256x32 banks each), four 64x64 reorder-buffer
macros and a droop-sensor black box.

![Top placement](runs/tmu/place.png)

The design is **not signed off**. The slice partition passes sign-off (`SIGNOFF PASS tmu_slice`, clean build
at `dab5234`). The top, on a floorplan recomputed from its measured area, is placed, clocked and globally
routed without overflow in the clean build at `dab5234`, with the repairs that the first routed top
called for moved ahead of the detailed route: a split of far clock leaves in the clock-tree stage, and
slew, load and setup margins at global route (`runs/tmu/route.rst`). Its detailed route ends with 0
violations; its finish stage (setup −24.6 ps at SS, hold −1.8 ps and 25 slew misses on the extracted
routes; its ECO's incremental route stopped on a pin without an access point), GDS and sign-off, and
the flat block's merge, timing and sign-off, are not finished at the figures below (see Closed and
open). The first routed top (`1321935`) read setup −39.8 ps at SS, hold −5.8 ps at FF,
105 slew and 8 clock-slew misses in a scratch sign-off run before its finish stage
(`runs/tmu/route_signoff_before_finish.txt`).

## Targets and results

| Target (Indus-TMU requirements) | Limit | Result | Commit and run |
|---|---|---|---|
| Sustained rate, incoherent workload | ≤ 12 cycles a warp | 11.74 | `86d815c`, `make bench` (run `test=workload`) |
| Latency without conflicts | ≤ 20 cycles | 13 | `86d815c`, `make bench` (run `test=latency`) |
| Alert to tap stop | ≤ 3 cycles | 3 | `86d815c`, `make bench` (run `test=alert`) |
| Peak rate | 1 warp in 8 cycles | 8.00 | `86d815c`, `make bench` (run `test=peak`) |
| Setup slack at placement, `clk`, SS, scan, OCV 5%, 30 ps (trial netlist) | ≥ −50 ps | slice +37.5 ps; top +38.1 ps | slice `1ae36b9`, top `86d815c`; `make tmu_slice-place tmu-place` |
| Slice sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF PASS: setup +16.3 ps (SS), hold +5.7 ps (FF, `fill_data[119]` input) | `dab5234`, clean build, `runs/tmu_slice/signoff.txt` |
| Top setup and hold after the clock tree, SS and FF | ≥ 0 | setup +4.7 ps (SS); hold +24.4 ps (SS), +9.3 ps (FF); placement parasitics | `dab5234`, clean build, `make tmu-cts` (`runs/tmu/route.rst`) |
| Top global route | no overflow | 0 overflow; setup +10.6 ps (SS), hold +9.5 ps (FF) after repair on global-route parasitics | `dab5234`, clean build, `make tmu-grt` (`runs/tmu/route.rst`) |
| Top detailed route | 0 violations | 0 violations after 9 iterations (3 h 12 min, 12 threads); the finish stage's incremental route stopped on DRT-1231 | `dab5234`, clean build, `make tmu-gds` (`runs/tmu/route.rst`) |
| Top timing on the first routed top, before its finish stage (sign-off's timer, scratch run) | ≥ 0 | setup −39.8 ps (SS, 98 endpoints); hold −5.8 ps (FF, 12 endpoints); 105 slew and 8 clock-slew misses | `1321935` route, `runs/tmu/route_signoff_before_finish.txt` |
| Top on the clean build's routed top without its ECO (scratch sign-off run, no drc) | ≥ 0; limits | setup −24.6 ps (SS, 20 endpoints), hold −3.5 ps (FF, 14 endpoints, `fill_data[110]` input), 25 pins over 0.32 ns of slew; clocks (clock slew) 16 of 16, gatesim 24 of 24, lvs, routing, grid, ir and power pass | `dab5234` route, `runs/tmu/route_signoff_scratch.txt` |
| Top and flat sign-off | SIGNOFF PASS | not run in the clean build: the top's detailed route is not finished | — |
| Workload power, TT (sign-off's `power`) | stated | slice 12.35 mW (traffic run); whole block 78.74 mW on the top's workload run, each slice counted at its own 12.35 mW (clean build's routed top without its ECO, scratch run) | slice `dab5234`, `runs/tmu_slice/ir.txt`; top `runs/tmu/ir.txt` |
| Static IR drop | 3% a rail, shared 1.0% slice, 2.0% top | slice 0.242% VDD, 0.229% VSS at TT (sign-off, feed points of the top's bump map); top 1.27% VDD, 1.00% VSS at TT (sign-off's ir on the clean build's routed top without its ECO, scratch run) | slice `dab5234` sign-off, `runs/tmu_slice/ir.txt`; top `runs/tmu/ir.txt` |
| Sensor supply-pin drop | ≤ 2% | 1.51% VDD, 1.44% VSS (estimate on the placed top, not flat) | `runs/tmu/power_grid.rst` |
| Slice utilisation at RTL freeze | 54% | 54.6% placed; 56.1% routed | `8556652`, `runs/checks.txt` |
| Outline, west to east | 2:1 | 273.672 × 136.620 um (2.003) | `1321935`, `make check-outline` on the floorplan |
| Channels between slices | ≤ 12 um | 10.152 um | `8556652`, `runs/checks.txt` |
| Sensor halo and M1–M3 blockage | 2 um; no routing | 2.000 um each side; blocked (after the clock tree; not yet in a routed database) | `8556652`, `runs/checks.txt` |
| SLVT share | ≤ 28% a level | slice 3.0% (routed); top 1.4% (after the clock tree) | `8556652`, `runs/checks.txt` |
| Alert path, sensor to flop A to `tap_ready` | one cycle each hop | +660.9 ps and +627.5 ps at SS (placement parasitics, ideal clocks, top after its clock tree) | `8556652`, `make check-alert`, `runs/checks.txt` |
| Coverage, top bench | 90% lines and branches | 100% (524 lines), 100% (162 branches) | `86d815c`, `make coverage` |
| Mutants, top bench | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `315cba6` (bench) on the RTL of `86d815c`, `make mutants` |

Cycle model (`make rate`, commit `86d815c`): 11.73 cycles a warp at W = 16, C = 12 (worst of seeds 1 to
3: 11.76), latency 13, peak 8.00.

## RTL freeze

The RTL is frozen at commit `86d815c` (the window pick that fits one cycle, called for by the top's
placement record `runs/tmu/place.rst`). A later change to `rtl/` names the report, review finding or
failing test that calls for it. CI runs coverage from the freeze on.

## Size

| Level | Planned cells | Synthesis (ORFS) | Placed | After the clock tree, or routed |
|---|---|---|---|---|
| `tmu_slice` | 22,000 | 13,328 (RVT 10,771, LVT 2,557) | 13,536 | 14,279 routed |
| `tmu` (top logic) | 16,000 | 40,850 (RVT 30,360, LVT 10,490) | 40,230 | 44,479 after the tree (2,991 hold buffers) |
| whole block | 104,000 | 94,162 (4 × 13,328 + 40,850) | 94,374 | 101,595 |

Counts come from the release build at `8556652` (the RTL of the freeze). Cell counts leave out taps,
filler, the banks, the reorder-buffer macros, the sensor and the slices at the top.
W = 16 and C = 12 credits a reorder-buffer bank. The plan's rule sets W by rate margin first (at least
4%, 11.52 cycles a warp), then the top nearest 16,000 cells. With the pick that fits one cycle (refill at
the next edge, credit checked on the picks) no W in 4 to 16 has 4% margin: W = 16 gives 11.73 cycles
(2.3% margin), W = 15 gives 11.91 and W = 14 gives 12.13. W = 16 is the only size with any margin. The slice
is smaller than planned and the top larger; the whole block is 9.5% under the plan's total.

## Verification

- `make bench`: 12 runs of the top-level bench, written from the specification, all pass under
  `signoff run --only lock,design,bench`.
- The slice's own bench passes `signoff run signoff/tmu_slice.toml --only design,bench,coverage,mutants`
  (commit `d9952b4`): 100% of lines and branches, mutants 30 of 30 and 20 of 20.
- `make check-fold`: the tile-index fold is checked exhaustively and fails on the obvious fold.
- `make scan-flush`: a shift through every chain of a netlist. Passes on the signed-off slice's final
  netlist (4 chains, clean build at `dab5234`) and on the top after its clock tree with the slice netlist
  of `8556652` in each copy (25 chains) (`runs/tmu_slice/scan_flush.txt`, `runs/tmu/scan_flush.txt`).
  `make reset-x`: a four-state simulation in Icarus in which no control output is unknown after reset;
  passes on both levels' netlists. `make netlist-selftest` shows both fail on planted faults.
- Gate-level runs of the top (sign-off's `gatesim`): at power-up the top's registers hold random values
  and the slice's reset input is itself a top register, so the slice's assertions fired before the
  top's reset had reached the slices (2 to 3 ns). The bench turns the design's assertions off for the 20
  reset cycles and on again before `rst_n` rises (`tb/tmu_tb.sv`, commit `7b1ea5a`). With it, a scratch
  sign-off run passed gatesim 24 of 24 on the synthesised and first routed top netlists; the bench's
  figures are unchanged. No recorded top sign-off run has gatesim yet.
- Sign-off of the slice: `SIGNOFF PASS tmu_slice`, every check in both modes (clean build at `dab5234`,
  `runs/tmu_slice/signoff.txt`).
- `make model`: Rumur models of the link and window (`doc/protocol_check.rst`); outside CI.
- Mutants at `tmu` (`make mutants` at `315cba6`, RTL of the freeze `86d815c`): 29 of 30 in the
  whole-design draw, 20 of 20 in the control draw. The bankpattern run compares the edge at which each warp's
  first beat is loaded with a model of the specification's pick rules (`pick_model` in `tb/tmu_tb_pkg.sv`);
  it kills the mutant with the same-lane-bank bit of window entries 2 and 7 stuck at 1
  (`rtl/tmu_window.sv`), 4 cycles late in its directed case. One mutant survives:
  - The load enable of slice 3's return register for bank 0 stuck at 1 (`rtl/tmu_slice_return.sv`). The
    register then loads while `ret_valid` is low, which the specification forbids (section Slice ports:
    `ret_data` holds while `ret_valid` is low). The top's return crossbar registers a slice's data only
    with its valid, so no top output changes, and sign-off's bench may not look inside the design. The
    slice's own bench compares `ret_data` in every cycle; with this change made by hand its traffic run
    fails with 10 `ret_data` mismatches (a scratch run outside the mutant draw). The top has no test
    that kills it.
  - The pick model covers runs from an idle block without fills; the workload, fillorder and random runs
    are not compared with it. It fixes two orders that the specification leaves open (taps of one beat are
    older in lane-position order; results reaching one write queue at one edge queue in issue-slot order),
    both as the cycle model does.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (12 runs), slice bench, sensor stimulus package |
| `model/` | cycle model, fold check, Rumur models of the link and window |
| `views/` | droop-sensor LEF and Liberty, behavioural models of the macros |
| `flow/` | ORFS configuration, own Tcl stages, SDC by level and mode |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations; `*.limits.toml` are locked |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface specification, design review, floorplan, constraints, checks |
| `runs/` | layout pictures, worst-path excerpts, run table and records (`runs/index.rst`) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-
scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU Make, and `rumur` for `make model` (outside CI). `.ci/install` checks them.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: fold check, bench, mutants, coverage, early runs, floorplan checks |
| `make check-fold` | exhaustive check of the tile-index fold, and its failure on the obvious fold |
| `make bench` | `signoff run signoff/tmu.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutant draw and coverage at `tmu` |
| `make rate` | cycle model sweep of W and credits |
| `make model` | Rumur models of the link and window (about 5 minutes) |
| `make tmu_slice-place` | slice: synthesis, floorplan, scan swap, global and detailed placement |
| `make tmu-place` | top: the same, with the routed slice's views |
| `make LEVEL-stitch`, `-cts`, `-grt`, `-route`, `-final`, `-gds` | stages after placement: scan stitch, clock tree, global route, detailed route, filler and final database, GDS |
| `make tmu_flat-merge`, `tmu_flat-gds`, `tmu_flat-timing` | the flat block: merged database, GDS, flat timing across both levels |
| `make signoff` | every level from a clean checkout to GDS, sign-off, own checks and netlist simulations (hours) |
| `make scan-flush LEVEL=...`, `make reset-x LEVEL=...` | chain flush and four-state reset simulation on a level's netlist |
| `make macro-views` | the memories' Liberty without power, for sign-off's power and IR |
| `make early` | `signoff run --early`: slice on its placed database, top on its netlist |
| `make checks` | every own check on the newest databases |
| `make checks-selftest` | each own check fails on its planted bad input |

## Closed and open

Closed:

- Specification, interface specification and review table (`doc/`).
- Cycle model, fold check and protocol models.
- RTL of both levels, with every memory, the sensor, scan ports and clock gates; RTL freeze at `86d815c`.
- Top-level bench: 12 runs pass, with rate 11.74, latency 13 and alert stop 3; coverage 100% of lines and
  branches; mutants 29 of 30 and 20 of 20.
- Window pick in one cycle: top placed at +38.1 ps at SS (`runs/tmu/place.rst`).
- Constraints for `func` and `shift` at all three levels.
- Slice: scan stitch, clock tree, route, GDS and `SIGNOFF PASS` (clean build at `dab5234`,
  `runs/tmu_slice/signoff.txt`); chain flush on its final netlist.
- Top: floorplan to the plan, recomputed from the measured top area (45.9 um spine, 5.616 um end strips),
  placement, scan stitch (25 chains, flushed at `8556652`), clock tree with positive setup and hold at SS
  and FF on placement parasitics, global route without overflow with setup +10.6 ps at SS and hold +9.5 ps
  at FF (clean build at `dab5234`), and detailed route with 0 violations on the first routed top at
  `1321935` (`runs/tmu/route.rst`; DR-7).
- Power grids to M9 with the plan's bump map, and the memories counted at the requirements' power.
- Own checks of the floorplan and scan targets, Vt mix, utilisation, outline, channels, sensor halo and
  alert path (`runs/checks.txt`).

Open:

- The top's finish stage, GDS and sign-off in the clean build are not finished. Its detailed route ended
  with 0 violations; on the extracted routes setup read −24.6 ps at SS, hold −1.8 ps and 25 pins over
  the slew limit. The finish stage's Vt-swap step (`flow/tmu/finish_settings.tcl`) swapped no cell, by a
  fault: it undid any swap that left hold below zero, and hold was already below zero. The ECO then
  repaired with 2 buffers, 19 Vt swaps and 52 hold buffers; its incremental route stopped 62 minutes in,
  in its third iteration (457 violations after the second), with DRT-1231: a pin without an access
  point (`u_back/u_accumulate.g_slot[0].warp[1]$_DFF_P_/D`). The stage gave no final database
  (`runs/tmu/route.rst`). Commit `dc2e4f1` makes the finish stage destroy such a pin's net's wires and
  route again, and fixes the Vt-swap step (compare with the slack that it started from; a scratch
  session on the routed top swapped 152 cells for setup, −24.6 to +10.9 ps, and 5 for hold, −1.8 to
  −0.1 ps; its slew step swapped no driver, cause not found). Neither has run on the top yet; both
  rerun the finish stage of the slice (its inputs changed; no change of its result is expected) and
  of the top.
  On the first routed top (`1321935`) sign-off's timer read setup −39.8 ps at SS (window entry to the
  request crossbar's valid, through an SDFHx1 and an INVx1 on long wires), hold −5.8 ps at FF
  (`tap_data` to the intake), 105 pins over 0.32 ns of slew (placement buffers on long nets) and 8 clock
  pins of the request crossbar's gated branch at 64.8 ps against 60 ps at TT. The clean build splits
  the far leaves of that branch in its clock-tree stage (3 leaves, 6 sinks) and repairs at global route
  with slew, load and setup margins; no sign-off run has judged the result yet.
- Sign-off's `gatesim` of the top has passed only in scratch runs (24 of 24 on the first routed top and
  on the clean build's routed top; see Verification), not yet in a recorded run.
- The flat block has no merged routed layout, flat timing with extracted parasitics, clock report
  (`make tmu_flat-clock`) or sign-off run. The flat merge, GDS and timing scripts are tried only on the
  placed levels (`runs/tmu_flat/place.rst`).
- Detailed routing of the top takes 3 h 54 min on 8 threads (first routed top), and an incremental route
  of an ECO over two hours: most of the router's first iterations went to M2 end-of-line and short
  violations at cell pins. On 12 threads the clean build's route took 3 h 12 min, its first iteration 38 minutes.
- IR drop of the top: sign-off's `ir` read 1.27% VDD and 1.00% VSS at TT on the clean build's routed top
  without its ECO (scratch run, `runs/tmu/ir.txt`); no recorded run yet. The drop at the sensor's pins is
  an estimate on the placed top; the flat block's IR is not run. `make check-ir-share` and
  `make check-sensor-drop` need those runs.
- IR-drop shares (review case R2-5): the locked limits give 3% to each level, and a configuration cannot
  tighten a locked limit (`signoff validate` refuses it). The shares of 1.0% (slice) and 2.0% (top) are held
  by `make check-ir-share`; the slice's 0.242% meets its share.
- The rate has 2.3% margin against the 12 cycles of the requirements, not the plan's 4% (see Size).
- One surviving mutant at `tmu`, the slice return register's load enable (see Verification).
- The sensor's routing blockage is checked in the placed top only (`check-sensor-wires` needs a routed
  database); the alert path's slack and the chain flush are from the top after its clock tree, not routed.
- Hold at FF has little margin: the slice signs off at +5.7 ps (an input, `fill_data[119]`), and flat
  timing of a block is 4 to 6 ps worse than the block alone.
