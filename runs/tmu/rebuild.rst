Top rebuilt on the slice's new views
====================================

The slice was rebuilt with its port buffers at its pins, and its views now read its own extraction
(``runs/tmu_slice/boundary.rst``). The top reruns from synthesis on these views, with two changes: a
clock hub for the four slices, and, in one trial, more of M2 and M3 kept back at global route. Threads
are 12 in every stage.

Clock hub for the slices
------------------------

In the first pass each slice's clock pin had a buffer beside it, fed from the tree's tap nearest to the
wanted arrival, a picosecond counted for each micron away. The taps differed, and the flat block read
the west copies' pins 24.2 to 33.3 ps after the east copies' at SS. ``attach_by_hub``
(``flow/scripts/clock_balance.tcl``) now builds one root buffer on the die's centre line, 6.5 um north
of the pins' centre and clear of the sensor's halo, and one column buffer a side at the pins' centre
height, so that each column buffer reaches the pin above and the pin below over equal wires. The root
is then tapped where the slices' registers meet the mean of the top's.

Three runs of the clock-tree stage, each stopped or kept on its log:

=====================  ==================  ===========  ==========================================
Root's tap             Pins wanted (SS)    Pins (SS)    Outcome
=====================  ==================  ===========  ==========================================
nearest tap            205 ps              194.0–194.4  old views (insertion 171 ps), a trial only
nearest tap            170 ps              200.9–201.3  new views (insertion 205 ps): 31 ps late
clock port's net       170 ps              182.4–182.8  kept: 12.5 ps late, the earliest possible
=====================  ==================  ===========  ==========================================

The new views carry the slice's clock wires, so the slice's insertion grew from 171 to 205 ps. Even the
clock port's own net, taken to the hub with no buffer between, leaves the slices' registers 12.5 ps
after the top's mean of 374 ps. The stage then read setup +20.0 ps at SS and hold +10.9 ps at SS and
+9.8 ps at FF on placement parasitics, 44,614 cells.

Global route with more of M2 and M3 kept back
---------------------------------------------

The first pass's detailed route took 3 h 12 min. Its first pass left 30,309 violations, 18,344 of them
on M2, where global route had used 50% of the tracks and M7 5%. One trial kept back 45% of M2 and 35%
of M3 (0.25 elsewhere), to move global routes up. Global route did not converge:

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

After 163 extra iterations in 79 minutes the overflow remained, and the run was stopped. The spine's
M2 and M3 are needed where they are. The setting went back to 0.25 on every layer, which routed the
first pass without overflow; the rerun from the scan stitch follows.

Rebuild from an empty build folder
----------------------------------

The build folder was empty, so every level was built again from committed files.

* The slice, ``make macro-views tmu_slice-gds FLOW_THREADS=10``, took 18 minutes to GDS. Its sign-off
  (``runs/tmu_slice/signoff.txt``) gives every figure of the sign-off at ``22e8d7f``: setup +3.2 ps at
  SS, hold +14.2 ps at FF, 12.372 mW.
* The slice's views are now released into ``views/tmu_slice`` (``make tmu_slice-release-views``), and
  the top reads them, so the top no longer waits for the slice. ``make check-slice-views`` compares them
  with a rebuilt slice's, byte for byte below their header: PASS on this build.
* The top, ``make tmu-layout FLOW_THREADS=8`` at ``6c92af4``: placement +37.7 ps at SS (40,132 cells,
  rows 49.3%). The clock tree stage gives the figures of ``5fae49a`` at 12 threads: setup +20.0 ps at
  SS, hold +10.9 ps at SS and +9.8 ps at FF, 44,614 cells.

Global route loses setup when it reroutes its repairs
-----------------------------------------------------

The stage at ``6c92af4`` ended at -38.8 ps at SS (TNS -305.8 ps), with no overflow. A scratch session
took the stage apart step by step from the same clock tree:

=====================================  ==============  ============
Step                                   Setup, SS       Hold
=====================================  ==============  ============
global route                           -43.4 ps        -7.7 ps
slew and load repair, reroute          -20.3 ps        -7.7 ps
setup repair                           +22.5 ps        -13.5 ps
hold repair (261 buffers)              +22.5 ps        +10.0 ps
reroute of the moved and new cells     -38.8 ps        +10.0 ps
=====================================  ==============  ============

Setup repair reads the nets of its new and resized cells as estimates until they are routed again. The
worst path runs from the pick's ``issue_valid[1]`` to the enable of the intake's head clock gate
(``u_front.u_intake/u_head_gate.u_cell/ENA``): the gate is clocked at 195 ps and the register at 407
ps, and the buffer ``place5556`` behind a rerouted net gave 127 ps.

Two scratch sessions tried a cure:

* the repairs inside one incremental global route (``global_route -start_incremental`` before them,
  ``-end_incremental`` after the legalisation): -46.6 ps, no better;
* repair and reroute again, up to four rounds: -38.8, -4.8, +7.2 and +14.5 ps.

The stage now repairs and reroutes again until setup reaches 10 ps, at most four rounds
(``route_repair_rounds``, ``route_repair_target`` in ``flow/tmu/backend_settings.tcl``; commit
``ab789c1``). The slice keeps one round, and its global route gave a byte-identical database. The top's
stage at ``ab789c1``: +14.5 ps at SS, hold +10.0 ps at FF, 44,980 cells, no overflow.

A detailed route had started on the stage of ``6c92af4``; it was stopped in its third iteration when
the stage changed. On 8 threads it read 31,462 violations after iteration 0 (18 minutes) and 8,790 after
iteration 1 (22 minutes), against 30,309 and 9,268 in the first pass.

Trial: lower placement density and one site of padding
------------------------------------------------------

The first pass's detailed route spent 3 h 12 min, most of its first-iteration violations on M2 at the
cells' pins. A trial on a branch of its own (not in the flow) placed the top at a density of 0.60 in
place of 0.70, with one site of padding on each side of every cell at each legalisation, 6 threads:

=====================  ==============  =================================================
Stage                  Flow (0.70)     Trial (0.60, padding 1)
=====================  ==============  =================================================
Placement, SS          +37.7 ps        +42.0 ps
Clock tree, SS         +20.0 ps        -0.3 ps (45,110 cells, hold +8.6 ps at FF)
Global route           no overflow     overflow after 2 rounds of 50 extra iterations;
                                       clock nets' spacing rules dropped; stopped at 34 min
=====================  ==============  =================================================

The overflow's place and cause were not traced; the trial was dropped.

Detailed route, finish stage and final ECO at ``ab789c1``
---------------------------------------------------------

``make tmu-layout FLOW_THREADS=8`` from the global route above. The detailed route ended with 0
violations after 9 iterations in 1 h 28 min (stage log ``build/tmu/5_4_route.log``):

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          30,913      16 min
1          8,908       24 min
2          8,678       21 min
3          798         13 min
4          71          4 min
5 to 7     9, 3, 3     6 min
8          0           4 min
=========  ==========  ==========

The finish stage (2 minutes) read its route's SPEF with both corners loaded. Vt swaps took setup from
below zero to +10.1 ps at SS (324 cells) and one slew miss under the limit (1 driver). Hold read -11.6
ps; 35 swaps did not move it, and hold is left to the final ECO (``c9a94a4``), so no incremental route
ran here, where the first pass's finish stage spent about two hours on one.

The final ECO read hold at FF alone on sign-off's extraction: -2.1 ps before its repair
(``reports/7_eco_input_hold.txt``). It put in 4 hold buffers, and its incremental route met DRT-1231 (a
pin without an access point, on nets it had not touched) twice; each time the stage destroyed that
net's wires and routed again. The last route ran the router's 64 iterations and ended with 475 router
markers: 467 metal spacing, 6 shorts, 2 to recheck, most between the clock tree's root nets, which
carry double spacing by their non-default rule, and the VDD and VSS rails (287 of the markers name a
rail), as in the first pass's finish stage (370). The stage took 1 h 22 min. On its own extraction, one
corner a session: setup +10.2 ps at SS, hold +4.5 ps at FF (``make tmu-final-report``).

Scratch sign-off of the finish stage
------------------------------------

Before the final ECO ended, a scratch sign-off run judged ``6_final`` (its database and GDS linked in
place of ``7_eco``; ``route_signoff_6_final.txt``; not a run of record). 28 checks pass, among them drc,
routing, lvs, electrical (13 of 13), gatesim, bench, coverage, mutants, ir (1.325% VDD, 1.039% VSS at
TT), power (78.72 mW at TT), setup +10.1 ps at SS. Two fail:

* ``slack``: hold -2.1 ps at FF, 1 of 13,657 endpoints, ``scan_in[16]`` to
  ``u_core_reset_sync.reset_sync_stage1``; the final ECO's repair.
* ``clocks``: clock slew 65.9 ps at TT (at most 60) at 5 of 6,016 register clock pins. They are five
  request-crossbar registers (``slice_fill_addr[2]``, ``[4]`` to ``[7]``) 46 um east of their leaf buffer
  (``clknet_4_10__leaf_u_front.u_request_xbar/fill_clk``: 7 loads, 19.3 fF of wire, 3.0 fF of pins). The
  tree moves leaf sinks to a copy of their buffer only beyond 50 um. In a scratch session the buffer's
  faster Vt (SLVT for LVT) gave 64.9 ps: the wire sets the slew. 54 leaf sinks lie 30 to 50 um from their
  buffer, 24 of them beyond 35 um.

Flat block of the finish stage (scratch)
----------------------------------------

The same ``6_final`` merged with four slices, extracted, and read by ``flow/tmu_flat/clock.tcl`` and
``flow/tmu_flat/boundary.tcl`` (scratch folder; not runs of record):

* slice boundary (finding 1): 28 of 28 slice inputs agree between the top alone and the flat block
  within 0.5% in load and slew; the highest slew is 182.5 ps at SS (``u_slice2/fill_data[0]``, 24.68 fF),
  against 1,462 ps in the first pass;
* slice clocks (finding 2): mean insertion of each copy's 861 registers, flat, extracted:

  ============  ==========  ==========
  Copy          SS          FF
  ============  ==========  ==========
  ``u_slice0``  371.5 ps    214.3 ps
  ``u_slice1``  362.1 ps    205.5 ps
  ``u_slice2``  371.7 ps    214.4 ps
  ``u_slice3``  362.6 ps    206.0 ps
  ============  ==========  ==========

  The four copies lie within 9.6 ps at SS and 8.9 ps at FF (first pass: west copies 24.2 to 33.3 ps
  after east). The west copies are the later ones; the cause was not traced.

Sign-off at ``ab789c1``
-----------------------

``tmu`` (``signoff run signoff/tmu.toml --out build/signoff/tmu -j 8``, ``runs/tmu/signoff.txt``):
SIGNOFF FAIL, 29 checks pass and ``clocks`` fails, on the clock slew of the five pins above (65.9 ps at
TT). Setup +10.2 ps at SS, hold +4.5 ps at FF, drc 3 of 3, routing 6 of 6 (the 475 router markers are
not sign-off violations), lvs, electrical 13 of 13, ir 1.325% VDD and 1.039% VSS at TT, power 78.72 mW.

``tmu_flat`` (``signoff run signoff/tmu_flat.toml --out build/signoff/tmu_flat -j 10``,
``runs/tmu_flat/signoff.txt``): SIGNOFF FAIL. ``electrical`` passes every corner and mode (worst slew
314.5 ps of 320 at SS, worst load 2.3 fF of 5) and fails only on its pending row, which nothing fails
under any more; the row is removed. ``clocks`` is open: the same five pins, and port skew 48.5 ps at SS
(at most 50; ``slice_req_frac[122]`` of the request crossbar at 287.5 ps against a mean of 336.0 ps),
33.2 ps at TT and 23.9 ps at FF. Setup +1.9 ps at SS (inside ``u_slice3``), hold +4.5 ps at FF, ir
1.365% VDD and 1.065% VSS at TT.

Flat block of the final ECO (``make tmu_flat-clock check-boundary tmu_flat-timing``): the four copies'
registers at a mean of 371.9 (``u_slice0``), 362.5 (``u_slice1``), 372.1 (``u_slice2``) and 363.0 ps
(``u_slice3``) at SS, 205.9 to 214.7 ps at FF; 28 of 28 boundary inputs within 0.5%; flat timing passes in both modes at SS
and FF.

Next run
--------

The leaf reach at the clock tree goes from 50 to 35 um (``flow/tmu/backend_settings.tcl``). The top
reruns from its clock tree: on this machine about 2 h 50 min at 8 threads to the final ECO (clock tree
4 min, global route 7 min, detailed route 1 h 28 min, finish 2 min, final ECO 1 h 22 min), then the
flat merge and the sign-off runs of both levels (about 35 minutes).

The clock-tree stage at ``f33dd01`` (``make tmu-layout FLOW_THREADS=8``, stopped after it): two leaves
split, among them ``clknet_4_10__leaf_u_front.u_request_xbar/fill_clk``, whose 5 sinks beyond 35 um
moved to ``clkbuf_4_10__f_u_front.u_request_xbar/fill_clk_far``; setup +20.0 ps at SS, hold +10.9 ps at
SS and +9.8 ps at FF, 44,615 cells. Its global and detailed route have not run.

Clock tree: gated branches balanced to 20 ps
--------------------------------------------

The top alone read port skew 47.3 ps of 50 at SS at ``ab789c1``, and the flat block 48.5 ps; the review
wants at least 10 ps inside the limit. On the routed top (``7_eco``, the flow's extraction, a scratch
session) the 416 registers behind the request crossbar's gate were clocked 46.2 ps ahead of the mean
of the top's 5,936 registers (mean 363.8 ps at SS), and the gated groups' means spread from -54.9 to
+41.3 ps. ``balance_gates`` moved only gates beyond 40 ps, twice, and timed its second round on the
estimates of before its first moves: a moved gate loads its new net, which those estimates leave out.

Runs of the clock-tree stage from the same ``5_1_stitch`` (scratch folder, 6 threads), each measured
in a scratch session on placement estimates at SS, every clocked register of the top (5,936):

======================================================  ==============  =========  ==================
Gate balance                                            Spread, ps      SD, ps     Request crossbar
======================================================  ==============  =========  ==================
40 ps, two rounds, stale estimates (``f33dd01``)         -47.6 to +39.3  22.0       -38.6 ps
20 ps, four rounds, fresh estimates                      -29.3 to +31.8  15.6       +13.1 ps
the same, one gate a tap a round                         stopped: round 4 left window gates 48 and 71 ps off
20 ps, four rounds, three gates a tap a round, a move   -28.0 to +25.5  13.5       +16.1 ps
only where it brings the gate nearer its need
======================================================  ==============  =========  ==================

The last is committed (``1eaac72``; ``flow/scripts/clock_balance.tcl``, ``flow/tmu/clock_tree.tcl``).
Its rounds moved 26, 9, 8 and 5 gates. With all gates moved at once, the 16 window gates had gone to
one leaf together and loaded it until they were late again, round after round.

Its clock-tree stage: setup +20.1 ps at SS, hold +9.9 ps at FF, 44,212 cells. Global route (8 threads,
one repair round): setup +32.3 ps at SS, hold +10.0 ps at FF, 44,553 cells; on global-route parasitics
the registers spread -36.2 to +35.0 ps about the mean, and the request crossbar's lie +9.9 to +33.1 ps.

Detailed route at ``f33dd01`` (35 um leaf reach, 40 ps gate balance): 0 violations in 1 h 36 min at 8
threads (beside the global and detailed route of ``1eaac72``). Its finish stage stopped in
``slew_violation_drivers``: the checker's report prints ``u_front.u_window/entry[579]$_DFF_P_/SI``
with bare brackets, and the database holds the name with escaped ones. Fixed in ``74360c3``. A scratch
session of the fixed finish steps on that route read 105 Vt swaps for setup (+12.9 ps at SS), 25 for
hold (-6.6 ps at FF, left to the final ECO) and 2 slew drivers swapped (0 pins over the limit). That
run was not continued: the run of ``1eaac72`` carries the same leaf reach.

Route, finish and sign-off at ``74360c3``
-----------------------------------------

``make tmu-layout FLOW_THREADS=8`` went on from that global route (detailed route beside the route of
``f33dd01`` for its first 55 minutes):

* detailed route: 0 violations after 5 iterations, 1 h 42 min;
* finish stage (with the fix of ``74360c3``): 22 Vt swaps for setup (+11.5 ps at SS) and 3 slew drivers
  swapped in two rounds (0 pins over the limit), no incremental route;
* final ECO: hold +4.2 ps at FF on sign-off's extraction, above its 2 ps trigger, so ``7_eco`` is the
  finish stage's database; 44,553 cells, 2.4% SLVT.

Sign-off of ``tmu`` (``runs/tmu/signoff.txt``): SIGNOFF PASS, 29 checks. Clock slew 46.0 ps at TT (at
``ab789c1`` 65.9), port skew 31.7 ps at SS (47.3), register clock skew 71.0 ps (96.7), setup +11.5 ps
at SS, hold +4.2 ps at FF, IR 1.318% VDD and 1.033% VSS at TT, 78.59 mW. Its first run on this
database failed only on the stale pending row ``tmu:clocks`` and on ``levels`` and ``record``, since the
slice's sign-off run was not in that build folder (power counted 29.10 mW without the slices' own
runs); with the row gone and the slice's run of ``6c92af4`` in place, the run above passed.

Sign-off of ``tmu_flat`` (``runs/tmu_flat/signoff.txt``): SIGNOFF PASS, 28 checks. Port skew 39.3 ps at
SS (at ``ab789c1`` 48.5), clock slew 46.0 ps, setup +1.9 ps at SS inside ``u_slice3``, hold +0.7 ps at
FF on the input ``tap_valid[2]``, IR 1.358% VDD and 1.059% VSS.

Flat block (``make tmu_flat-clock check-boundary tmu_flat-timing``): the four copies' registers at a
mean of 365.3, 360.4, 366.9 and 360.9 ps at SS (6.5 ps apart) and 205.0 to 210.4 ps at FF (5.4 ps);
the top's 5,936 registers spread 77.2 ps at SS (103.7 at ``ab789c1``); 28 of 28 boundary inputs within
4.5%; flat timing passes in both modes at SS and FF.
