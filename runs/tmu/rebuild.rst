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

Not run here
------------

The detailed route, finish stage, final ECO and sign-off of the rebuilt top, and the flat block's
merge, timing, clock report, boundary check and sign-off.
