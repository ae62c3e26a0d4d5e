# First full pass: results as the README gave them at commit 8ce3a98

This record keeps the targets table, verification notes and closed and open items of the first full pass (slice and top SIGNOFF PASS, flat block SIGNOFF FAIL on electrical and clocks). The layouts it describes were rebuilt after the slice-boundary and clock-hub changes (runs/tmu_slice/boundary.rst); its figures stand for those layouts only.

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
| Top detailed route | 0 violations | 0 violations after 9 iterations (3 h 12 min, 12 threads); the finish ECO's route ended with 370 router markers (clock roots' spacing to the rails), which sign-off's `routing` and `drc` do not count; the final ECO's route ended with 0 after 5 iterations (51 min, 12 threads) | `dab5234` route, finish `4a3e445`, final ECO (`runs/tmu/route.rst`) |
| Top timing on the first routed top, before its finish stage (sign-off's timer, scratch run) | ≥ 0 | setup −39.8 ps (SS, 98 endpoints); hold −5.8 ps (FF, 12 endpoints); 105 slew and 8 clock-slew misses | `1321935` route, `runs/tmu/route_signoff_before_finish.txt` |
| Top on the clean build's routed top without its ECO (scratch sign-off run, no drc) | ≥ 0; limits | setup −24.6 ps (SS, 20 endpoints), hold −3.5 ps (FF, 14 endpoints, `fill_data[110]` input), 25 pins over 0.32 ns of slew; clocks (clock slew) 16 of 16, gatesim 24 of 24, lvs, routing, grid, ir and power pass | `dab5234` route, `runs/tmu/route_signoff_scratch.txt` |
| Top sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF PASS: setup +11.0 ps (SS), hold +5.1 ps (FF); drc, routing, lvs, clocks, gatesim, bench, coverage, mutants, rtl, ir, power pass | final ECO `7_eco`, sign-off at `cf9373f`, `runs/tmu/signoff.txt`, `runs/tmu/worst_paths.txt` |
| Flat sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF FAIL: electrical (450 slice input pins over 320 ps of slew at SS, worst 1.462 ns; 5 drivers over their capacitance limit), clocks (port skew 50.24 ps at SS); slack (setup +11.0 ps SS, hold +5.1 ps FF), parasitics, rtl, drc, lvs, routing, gatesim, ir pass | merge of `7_eco`, sign-off at `cf9373f`, `runs/tmu_flat/signoff.txt`, `runs/tmu_flat/route.rst` |
| Flat timing, extracted, both levels | ≥ 0 | setup +11.0 ps (func SS); hold +5.1 ps (func FF), +5.0 ps (shift FF); into the slices +108.3 ps setup (SS), +16.4 ps hold (FF); out of them +99.5 ps setup, +51.6 ps hold | `make tmu_flat-timing` at `ffe8d86` on the merge of `7_eco`, `runs/tmu_flat/6_final_timing.txt` |
| Workload power, TT (sign-off's `power`) | stated | slice 12.35 mW (traffic run); top 78.76 mW, of which the four slices 49.40 mW at the figure of their own run; flat block 78.60 mW | slice `runs/tmu_slice/ir.txt`; top `runs/tmu/ir.txt`; flat `runs/tmu_flat/ir.txt` (sign-off at `cf9373f`) |
| Static IR drop | 3% a rail, shared 1.0% slice, 2.0% top | slice 0.242% VDD, 0.229% VSS at TT; top 1.268% VDD, 1.003% VSS at TT; flat block 1.329% VDD, 1.024% VSS (sign-off, the plan's bump map as `power.sources`) | `runs/tmu_slice/ir.txt`, `runs/tmu/ir.txt`, `runs/tmu_flat/ir.txt` (sign-off at `cf9373f`); shares by `make check-ir-share`, `runs/checks.txt` |
| Sensor supply-pin drop | ≤ 2% | 0.85% VDD (5.94 mV), 0.81% VSS (5.64 mV), from the flat block's IR | `make check-sensor-drop` at `ffe8d86`, `runs/checks.txt` |
| Slice utilisation at RTL freeze | 54% | 54.6% placed; 56.1% routed | `8556652`, `runs/checks.txt` |
| Outline, west to east | 2:1 | 273.672 × 136.620 um (2.003) | `1321935`, `make check-outline` on the floorplan |
| Channels between slices | ≤ 12 um | 10.152 um | `8556652`, `runs/checks.txt` |
| Sensor halo and M1–M3 blockage | 2 um; no routing | 2.000 um each side; 0 of 46,460 routed signal nets have M1 to M3 metal over the sensor (routed top `7_eco`) | `runs/checks.txt` |
| SLVT share | ≤ 28% a level | slice 3.0%, top 2.8% (`7_eco`), flat 2.9% (routed) | `make check-slvt` at `ffe8d86`, `runs/checks.txt` |
| Alert path, sensor to flop A to `tap_ready` | one cycle each hop | +721.0 ps and +781.8 ps at SS (routed top `7_eco`, extracted parasitics, propagated clocks); flat +659.8 ps | `make check-alert` at `ffe8d86`, `runs/checks.txt`; `runs/tmu_flat/6_final_timing.txt` |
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
| `tmu` (top logic) | 16,000 | 40,850 (RVT 30,360, LVT 10,490) | 40,230 | 45,254 routed (2.8% SLVT) |
| whole block | 104,000 | 94,162 (4 × 13,328 + 40,850) | 94,374 | 102,370 routed (flat block) |

Synthesis and placement counts come from the release build at `8556652` (the RTL of the freeze); routed
counts from the clean build at `dab5234` (the top's finish stage at `4a3e445`, `make check-slvt`). Cell counts leave out taps,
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
  netlist (4 chains, clean build at `dab5234`) and on the top's final netlist (`7_eco.v`) with the
  slice's final netlist in each copy (25 chains, 1,510 shift cycles; run at `01dc282`)
  (`runs/tmu_slice/scan_flush.txt`, `runs/tmu/scan_flush.txt`).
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
- Sign-off of the top: `SIGNOFF PASS tmu`, every check in both modes, on its final ECO (`7_eco`, run at
  `cf9373f`, `runs/tmu/signoff.txt`): gatesim 24 of 24, bench 16 of 16, coverage, mutants, rtl, equiv and
  drc pass.
- Sign-off of the flat block, every check in both modes (`runs/tmu_flat/signoff.txt`): 26 checks pass,
  slack, parasitics, rtl and drc among them; `electrical` and `clocks` fail (see Open).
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
| `make tmu-eco` | the top's final ECO on its finish stage's database: hold at FF timed as sign-off times it (`7_eco`, the top's final database) |
| `make tmu-port-eco` | the slice ports' ECO on `7_eco`: the slice's views loaded with each input's wire, a buffer beside each shared or heavy slice input (`8_ports`; its first run was stopped, not part of the final database) |
| `make tmu_flat-clock`, `make runs/tmu_flat/route.png` | flat clock report across both levels; flat layout picture |
| `make LEVEL-route-clock-report` | skew and insertion delay on the level's final routed database |
| `make worst-paths LEVEL=...` | the worst setup and hold path of each mode at SS and FF from a sign-off run, into `runs/LEVEL/worst_paths.txt` |

## Closed and open

Closed:

- Specification, interface specification and review table (`doc/`).
- Cycle model, fold check and protocol models.
- RTL of both levels, with every memory, the sensor, scan ports and clock gates; RTL freeze at `86d815c`.
- Top-level bench: 12 runs pass, with rate 11.74, latency 13 and alert stop 3; coverage 100% of lines and
  branches; mutants 29 of 30 and 20 of 20.
- Window pick in one cycle: top placed at +38.1 ps at SS (`runs/tmu/place.rst`); routed at +11.0 ps at SS
  on sign-off's timer (DR-9).
- Constraints for `func` and `shift` at all three levels.
- Slice: scan stitch, clock tree, route, GDS and `SIGNOFF PASS` (clean build at `dab5234`,
  `runs/tmu_slice/signoff.txt`); chain flush on its final netlist.
- Top: floorplan recomputed from the measured top area (45.9 um spine, 5.616 um end strips), placement,
  scan stitch (25 chains), clock tree, global route without overflow (DR-7, `runs/tmu/congestion.png`),
  detailed route, finish stage with Vt swaps and an ECO, final ECO that times hold as sign-off does
  (61 hold buffers, route with 0 violations), GDS, and `SIGNOFF PASS` in both modes (setup +11.0 ps at
  SS, hold +5.1 ps at FF; `runs/tmu/signoff.txt`); chain flush on its final netlist.
- Flat block: merged routed layout and GDS in which every top-to-slice net reads as one net
  (`parasitics` passes), flat timing with extracted parasitics across both levels in both modes
  (`runs/tmu_flat/6_final_timing.txt`), a clock report across both levels, and a recorded sign-off run
  in which 26 checks pass (`runs/tmu_flat/route.rst`). `rtl` passes with a `[[retimed]]` entry for the
  reorder buffer's counts, which synthesis packs into two words.
- Power grids to M9 with the plan's bump map as `power.sources`; IR of each level and of the flat block.
- Own checks on the routed databases: SLVT share, slice utilisation, outline, channels, sensor halo and
  M1–M3 blockage, sensor supply-pin drop from the flat IR, IR shares, alert path, floorplan targets
  (`runs/checks.txt`).

Open (signoff/pending lists each):

- Flat `electrical`: 450 pins over the 320 ps slew limit at SS (the worst `u_slice1/input42/A`,
  1.462 ns) on 117 of the 136 fill nets, and 5 drivers over their capacitance limit (119.2 fF of
  92.16). The slice's views give each input only its cells' pin capacitance (0.52 fF on
  `fill_data[122]`) where the routed slice carries up to 14.41 fF of wire behind the pin, and each fill
  net reaches all four slices from one top buffer. The top alone reads no miss. The port ECO
  (`make tmu-port-eco`: loaded views, a buffer beside each shared or heavy slice input, 594 buffers)
  was stopped at 26,510 route violations in its first iteration; the buffers crowd the rows along the
  slices' inner edges. What is left to try: views with each input's wire load (`flow/scripts/
  loaded_views.py`) from the top's synthesis on, so that placement and repair size and spread the fill
  drivers; or one fill register a slice in the RTL, called for by this report.
- Flat `clocks`: port skew 50.24 ps of 50 at SS in func, on `u_slice0`'s chain end at a `scan_out`
  port. The top's tree reaches the west copies' clock pins 24.2 to 33.3 ps after the east copies'; the
  top's own check passes on the slice's view.
- The flow's own stage reports at FF after an ECO are read on the route stage's SPEF:
  `extract_parasitics` annotates one corner of a session with several (slice: +15.2 ps against
  sign-off's +5.7 ps, `runs/tmu_slice/backend.rst`). The final ECO reads the SDC after the parasitics
  and one corner a session; the finish stage does not.
- The top's finish stage took 2 h 1 min on 12 threads; its route ended with 370 router markers, which
  sign-off's routing and drc do not count; the final ECO's route ended with none.
- IR-drop shares (review case R2-5): the locked limits give 3% to each level, and a configuration cannot
  tighten a locked limit (`signoff validate` refuses it). The shares of 1.0% (slice) and 2.0% (top) are held
  by `make check-ir-share` (slice 0.242%, top 1.268%).
- The rate has 2.3% margin against the 12 cycles of the requirements, not the plan's 4% (see Size).
- One surviving mutant at `tmu`, the slice return register's load enable (see Verification).
- Hold at FF has little margin: the slice signs off at +5.7 ps (an input, `fill_data[119]`), the top at
  +5.1 ps.
