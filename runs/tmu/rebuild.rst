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

Not run here
------------

The detailed route, finish stage, final ECO and sign-off of the rebuilt top, and the flat block's
merge, timing, clock report, boundary check and sign-off.
