Slice placement
===============

The slice is placed by ``make tmu_slice-place``: synthesis through ORFS, then the flow's own floorplan,
scan swap, global and detailed placement stages. Timing is at SS (0.63 V, 100 C) with scan flip-flops,
clock gates, 5% OCV and 30 ps of uncertainty, with ideal clocks and placement parasitics. The worst paths
of the last run are in ``place_timing.txt`` and the layout in ``place.png``.

Last run
--------

=============  ==========  ===========  =======  ========  ===========
Stage          WNS (ps)    TNS (ps)     Cells    SLVT      Utilisation
=============  ==========  ===========  =======  ========  ===========
synthesis      ---         ---          13,328   0.0%      ---
2_floorplan    -17.0       -48.2        13,335   0.0%      53.0%
3_scan         -3181.7     -2,778,081   13,335   0.0%      54.2%
4_gpl          +40.6       0            13,536   1.5%      54.6%
5_dpl          +37.5       0            13,536   1.5%      54.6%
=============  ==========  ===========  =======  ========  ===========

The cell counts leave out 1,478 taps and endcaps and the four banks. Utilisation counts cells, taps and
banks over the core. ``3_scan`` is the netlist just after the swap, whose ``scan_en`` net drives 861
SE pins before any buffer; ``4_gpl`` buffers it. ``signoff run signoff/tmu_slice.toml --early
build/tmu_slice/5_dpl.odb`` passes lock, placement (taps), constrained, exceptions and sdc.

Decisions
---------

Vt. Synthesis maps to RVT and LVT only, and setup repair after global placement brings SLVT in where a
path needs it. Mapped with SLVT allowed, the same RTL and flow gave 23.1% SLVT at synthesis and 14.8%
after placement (WNS +38.1 ps), against 1.5% (WNS +37.5 ps) the flow's way: the same slack for a tenth
of the SLVT cells. The limit is 28% a level, and an earlier version of the RTL went past it when mapped
with SLVT.

Setup margin. Repair aims 40 ps above zero slack to leave room for the clock tree and routing.

============================  ==========  ========
Repair target                 WNS 5_dpl   SLVT
============================  ==========  ========
0 ps                          +2.0 ps     0.0%
40 ps                         +36.6 ps    0.5%
============================  ==========  ========

(both on one netlist, before the budgets below were revised.)

Scan enable. With ``scan_en`` held at 0 by case analysis in the flow's sessions, neither ``buffer_ports``
nor ``repair_design`` touched its net, and the placed slice had a slew of 8.3 ns at the 861 SE pins
(limit 320 ps). The flow's sessions now leave ``scan_en`` free (``::flow_scan_free``), so the net gets a
buffer tree and the shift paths are timed. Sign-off's modes still hold it by case analysis.

Port budgets. The budgets follow the top's share of each path, measured in the top's placement
(``runs/tmu/slice_ports.txt``):

==============================  =========================  ==========================
Top's placement                 Top's share (worst bit)    Slice budget in / out
==============================  =========================  ==========================
first plan                      not measured               400 / 450 ps
return crossbar select only     in 214 ps, out 226 ps      300 / 450 ps
return crossbar adds partials   in 246 ps, out 582 ps      350 / 680 ps
==============================  =========================  ==========================

In the third row the return crossbar adds each slot's partials in pairs ahead of its register, so the top
takes 582 ps of the cycle after the slice port. The slice's output registers need about 200 ps of the
290 ps that an output budget of 680 ps leaves them. The last top placement measured 262 ps in and
602 ps out, which the budgets still hold with 64 ps or more on each side (floorplan document, slice port
budgets).
