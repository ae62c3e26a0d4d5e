Top global route
================

With the 40 um spine (commit ``8556652``) the top's global route does not converge; with the spine of
45.9 um and the end strips (commit ``1321935``) it routes globally without overflow.

40 um spine
-----------

The top's global route at commit ``8556652`` does not converge. The run of ``make tmu-grt`` on the
release build (placed at +38.1 ps, clock tree at +24.6 ps setup and +9.1 ps hold) still had overflow after
the router's 50 rip-up iterations. The router then dropped the spacing rule of one clock net and started
another 50 iterations, one net at a time; the clock tree has 164 nets with such a rule. The run was stopped
after 55 minutes.

Diagnosis
---------

Two diagnosis runs from the same database (``5_2_cts.odb``) took the rule off every clock net, allowed
congestion, and stopped after 10 iterations, to read the overflow and the map. They are not flow stages.

=====================  ===========  ==========  ==========  ==========  ==========
Layer adjustment       Overflow     M2          M3          M4          M7 usage
=====================  ===========  ==========  ==========  ==========  ==========
0.25 (the flow's)      4,679        1,626       913         1,353       8.6%
0.15                   936          96          344         294         5.5%
=====================  ===========  ==========  ==========  ==========  ==========

With 0.25, 2,748 of 105,340 gcells are over 100%, the worst at 135%. The map (``congestion.png``, black
over 100%; the slices show full since their obstructions take every track) has two hot spots:

* the spine from about x = 95 to 109 um, over its whole height: the window, with its 16 entries of 61
  bits and its 120 pair registers, and the pick;
* the mouth of the north channel, above the spine near the centre, where the north slices' port groups
  meet the channel.

M5 to M7 are lightly used (41%, 52% and 9%), so the overflow is local to the lower layers where cells and
pins are dense. The top's rows are 69.4% full after the clock tree (6,356 um² of cells and 73 um² of taps
in 9,259 um² of rows). The slice routes without overflow at 45.6% of its rows.

Cause
-----

The die was sized from the slice at 54% utilisation, with a 40 um spine. The top's logic is 40,850 cells
at synthesis against the plan's 16,000, and its rows (9,259 um²) are smaller than the plan's 12,300 um²
of top regions, because the slice came out smaller than planned and the die shrank with it. The plan
recomputes the die at RTL freeze from the measured top area, keeping 2:1; that step was not taken.

Fix
---

The die is recomputed from the measured top area. About 55% of rows for the top needs about 11,700 um² of
rows. The spine of 45.9 um with strips of 5.616 um at the west and east ends keeps 2:1 (273.672 × 136.620
um, 2.003) and gives the top's cells 53% of its rows after the clock tree. Channels stay at 10.152 um.

45.9 um spine and end strips
----------------------------

Commit ``1321935``, build ``build/top_fp`` (the same synthesis and slice views as above):

==============================  =================  ================
Figure                          40 um spine        45.9 um spine
==============================  =================  ================
Outline (um)                    262.44 × 130.68    273.672 × 136.62
Rows full after the clock tree  69.4%              53.1%
WNS at 5_dpl, SS                +38.1 ps           +39.6 ps
WNS after the clock tree, SS    +24.6 ps           +4.7 ps
Hold after the clock tree, FF   +9.1 ps            +9.3 ps
Global-route overflow           4,679 (diagnosis)  0 (flow stage)
Usage M2 / M3 / M4              65 / 63 / 62%      50 / 44 / 47%
==============================  =================  ================

The overflow figure of the 40 um spine comes from the diagnosis run without the clock nets' spacing
rules; the 45.9 um figure from ``make tmu-grt`` itself, with them. The centre column and the window no
longer overflow (``congestion.png``).

Detailed route
--------------

``make tmu-gds FLOW_THREADS=8`` on the build ``build/top_fp`` (commit ``1321935``; stage log
``build/top_fp/tmu/5_4_route.log``). The router ran 9 iterations in 3 h 54 min on 8 threads, peak
19.0 GB:

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          30,509      42 min
1          9,215       62 min
2          8,526       60 min
3          767         42 min
4          88          14 min
5 to 7     36, 2, 2    10 min
8          0           4 min
=========  ==========  ==========

After iteration 0, 18,000 of the 30,509 violations were on M2 (end-of-line keep-out 10,182, shorts
2,741, spacing 852), at the cells' pins. Wire length is 438,381 um on 621,987 vias; M7 carries 6,406 um.
No antenna violation is found.

A trial with the global-route adjustment raised to 0.5 on M2 and 0.35 on M3, meant to move wires off M2,
still had overflow after 30 of the router's 50 extra iterations and was stopped; it is not a flow stage.

Clean build with the repairs moved ahead of the route
-----------------------------------------------------

The first routed top (above) lost 49 ps of setup from global route to the extracted routes, had 105
pins over the slew limit and 8 clock pins over the clock-slew limit, and its finish-stage ECO took over
two hours of incremental routing without finishing. In the clean build at commit ``dab5234`` (build
``build/``, 12 threads for the top) the repairs come before the detailed route:

* clock tree: leaf sinks further than 50 um from their buffer move to a copy of it
  (``split_far_leaves``); 3 leaves of the request crossbar's ``fill_clk`` branch, 6 sinks;
* global route: ``repair_design`` with a 20% slew and load margin (111 slew violations, 59 cells
  resized, 53 buffers); setup repair to a 40 ps margin reached +23.4 ps (727 Vt swaps, 46 buffers);
  hold repair to 10 ps at SS and FF (675 buffers) left setup at +10.6 ps;
* finish: setup and hold misses go first to Vt swaps of the failing paths' cells, which keep every
  footprint and route (``flow/tmu/finish_settings.tcl``); the ECO with its incremental route runs only
  if a miss remains.

==============================  =================  =================
Figure                          ``1321935``        ``dab5234``
==============================  =================  =================
Cells after the clock tree      44,364             44,370
WNS after the clock tree, SS    +4.7 ps            +4.7 ps
Hold after the clock tree, FF   +9.3 ps            +9.3 ps
Global-route overflow           0                  0
Usage M2 / M3 / M4              50 / 44 / 47%      50 / 44 / 47%
WNS at global route, SS         +9.1 ps            +10.6 ps
Hold at global route, FF        −5.8 ps            +9.5 ps
Cells at global route           45,601             45,146
==============================  =================  =================

Figures from the stage reports ``build/tmu/reports/5_2_cts_corners.txt`` and ``5_3_grt_corners.txt``
and the stage logs. The congestion map and its table (``congestion.png``, ``congestion.txt``) are from
this build: no gcell over 100%; the centre column's worst gcell is at 94.1%.

Detailed route of the clean build: ``make tmu-gds FLOW_THREADS=12`` (stage log ``build/tmu/5_4_route.log``).
The router ran 9 iterations in 3 h 12 min on 12 threads, peak 21.0 GB, and ended with 0 violations:

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          30,309      38 min
1          9,268       49 min
2          8,485       41 min
3          879         25 min
4          142         10 min
5 to 7     42, 15, 15  16 min
8          0           13 min
=========  ==========  ==========

The finish stage's first reading on the extracted routes (``build/tmu/6_final.log``): setup −24.6 ps
at SS, hold −1.8 ps, 25 pins over the slew limit. Its Vt-swap step swapped no cell: it undid any swap
that left hold below zero, and hold was below zero before it started, a fault of the step. In a scratch
session with the step comparing against the slack that it started from (now in the flow), it swapped 152 cells for setup
(+10.9 ps) and 5 for hold (−0.1 ps), and left the 25 slew misses, so the ECO would have run either way.
The ECO ran: repair_design (2 buffers on 21 nets), setup repair (19 Vt swaps and a pin swap, +10.9 ps),
hold repair (52 buffers, +5.0 ps), legalisation (24.6 um in all, at most 1.7 um), then an incremental
route: 1,303 violations after its first iteration (24 min) and 457 after its second (20 min). In its
third iteration the router stopped with DRT-1231, a pin without an access point
(``u_back/u_accumulate.g_slot[0].warp[1]$_DFF_P_/D``, on net ``u_back/crossbar_warp[1]``), 62 minutes
into the route, and the stage gave no database. The finish stage now destroys the wires of such a
pin's net and routes again, up to 5 times (``route_eco``, ``flow/scripts/eco.tcl``, commit
``dc2e4f1``); that change and the Vt-swap fix have not run on the top yet.

A scratch sign-off run on the routed database with filler and the last global_connect, without the
ECO (``route_signoff_scratch.txt``; drc, bench, coverage, mutants and rtl left out) read setup −24.6 ps
at SS (20 endpoints; the worst from ``issue_select[62]`` to the request crossbar), hold −3.5 ps at FF
(14 endpoints; the worst from the input ``fill_data[110]`` to the intake) and 25 pins over the 0.32 ns slew limit, the worst nine at the request
crossbar's drivers (0.335 to 0.360 ns). Clock slew passes (``clocks`` 16 of 16, after the leaf split), as do
gatesim (24 of 24), lvs, routing, grid, power (78.74 mW at TT) and ir (1.27% VDD, 1.00% VSS at TT,
``ir.txt``).

Finish stage at ``4a3e445``
---------------------------

The finish stage ran again on the same routed database (``build/tmu/6_final.log``, 12 threads), with
the slew step reading the checker's report (it had read nothing). The Vt swaps, on the route stage's
SPEF:

=======================  =========  =================================
Step                     Cells      After it
=======================  =========  =================================
setup                    152        setup +10.9 ps at SS
hold                     5          hold −0.1 ps
slew                     21         0 pins over the slew limit
=======================  =========  =================================

Hold below zero started the ECO: no setup or slew repair was needed, and hold repair put in 47
buffers (+5.0 ps on the stage's reading). The incremental route stopped again in its third iteration
with DRT-1231 at ``u_back/u_accumulate.g_slot[0].warp[1]$_DFF_P_/D``, the same pin as before. That
pin's net (``u_back/crossbar_warp[1]``, from ``u_back/u_return_xbar/_4215_``) was destroyed and the
route ran again (``route_eco``): 839 violations after its first iteration, 738 after its third.

A scratch copy of the stage with the Vt swaps alone and no ECO (``build/scratch/tmu_vt``; not a flow
stage) and a scratch sign-off run on it without drc, rtl, coverage and mutants
(``build/signoff/tmu_vt``) read:

* setup +10.95 ps at SS; hold −3.5 ps at FF in both modes, 7 of 13,657 endpoints, 11.5 ps in all, the
  worst from the input ``fill_data[110]`` to the intake, which the Vt swaps cannot reach (the path
  holds only the input buffer);
* clocks 16 of 16, electrical (slew) 13 of 13, gatesim 24 of 24, bench 16 of 16, lvs, routing,
  grid, ir, power and equiv pass;
* ``levels`` fails: the slice's GDS was written again by its finish stage's rerun (same database),
  and no slice run had judged the new file.

The retried route ended after the router's 64 iterations with 370 markers of its own
(``build/tmu/reports/6_final_drc.rpt``): 359 metal spacing, 289 of them on M2 and 70 on M1, most
between the clock tree's root nets (``clknet_0_*``, double spacing by their non-default rule) and the
VDD and VSS rails; 6 end-of-line keep-out, 3 shorts, 2 end-of-line spacing. The stage then filled and
wrote ``6_final.odb`` (45,193 cells; setup +10.9 ps at SS on its own reading).

Sign-off of the finish stage's database
---------------------------------------

``signoff run signoff/tmu.toml --out build/signoff/tmu -j 8 --record`` on ``6_final`` at ``4a3e445``
(every check, drc included; 32 minutes): 27 checks pass, among them drc (3 of 3), routing (6 of 6:
sign-off holds non-default-rule nets to the LEF's spacing), lvs, clocks (16 of 16), gatesim (24 of 24),
bench (16 of 16), coverage, mutants, ir, power and rtl. Two fail:

* ``slack``: hold −4.5 ps at FF in both modes, 8 of 13,657 endpoints, 17.0 ps in all, the worst from
  the input ``fill_data[110]`` to the intake; setup +11.0 ps at SS;
* ``levels``: the slice's new sign-off run (same database, rewritten GDS) had not finished when the
  top's run read it.

The finish stage had read +5.0 ps of hold at FF after its 47 hold buffers. Scratch sessions on
``6_final`` traced the 9.5 ps to the port budgets: the flow's sessions read the SDC before the
parasitics, so ``at_mean_arrival`` picks its register on an unannotated clock tree
(``u_back/u_return_xbar/g_stage[4].lane[13]``, 198.5 ps at FF on the extracted routes), while sign-off
reads the parasitics first and picks ``u_front.u_request_xbar/slice_req_frac[15]`` (187.4 ps). With one
corner loaded or two, the flow's session read +6.7 ps on that path.

Final ECO (``7_eco``)
---------------------

``flow/scripts/final_eco.tcl`` times hold at FF as sign-off does: the FF corner alone, the kit's cut
resistances (``flow/scripts/cuts.tcl``), the SDC read after the extracted parasitics. On ``6_final``
it read −4.5 ps at FF on ``fill_data[110]``, sign-off's figure, and hold repair to 5 ps put in 61
buffers.

* An earlier form at ``4817a27``, with both corners loaded and the SDC read first, read +4.6 ps at FF
  and changed nothing; it confirmed that the cut resistances alone do not explain the gap.
* The form at ``6a5e7bc`` extracted in the same session as its route. Extraction drops the router's
  patches, so the incremental route's first iteration read 2,559,889 violations, and the session
  crashed (exit 139) at its end (``build/tmu/7_eco.log`` of that run).
* At ``8279c98`` the SPEF comes from a session of its own (``flow/scripts/extract_cuts.tcl``). A first
  run on 6 threads read −4.5 ps at FF before its repair and was ended by the machine's stop in its
  route's third iteration.
* The run of record (``make tmu-eco FLOW_THREADS=12``, scripts of ``8279c98``, on ``6_final`` of
  ``4a3e445``; 56 minutes) read −4.5 ps at FF before its repair (``reports/7_eco_input_hold.txt``), put
  in 61 hold buffers (61 endpoints below the 5 ps margin, 122 nets routed again) and routed them.

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          423         17.9 min
1          192         19.5 min
2          184         6.9 min
3          4           5.8 min
4          0           0.7 min
=========  ==========  ==========

The route ended with 0 router markers, where the finish stage's route had ended with 370 (clock-root
spacing to the rails); the cause of the difference was not traced. On its own extraction (no cut
resistances) the stage reads hold +5.1 ps at FF and setup +252.4 ps at FF; 45,254 cells, 2.8% SLVT.
``7_eco`` is the top's final database (``tmu_FINAL`` in ``flow/flow.mk``, ``signoff/tmu.toml``).

Sign-off of the final ECO
-------------------------

``signoff run signoff/tmu.toml --out build/signoff/tmu -j 7 --record`` on ``7_eco`` at ``cf9373f``
(every check; 36 minutes beside the flat block's run): SIGNOFF PASS, 29 checks pass
(``signoff.txt``, ``worst_paths.txt``, ``ir.txt``). Setup +11.0 ps at SS (``free[6]`` of the window to
a pair register), hold +5.1 ps at FF in both modes (into a reorder-buffer macro's write data), drc (3 of
3), routing, lvs, clocks (16 of 16), gatesim (24 of 24), bench (16 of 16), coverage, mutants, rtl, equiv,
power 78.76 mW at TT (of which 49.40 mW are the four slices at the 12.35 mW of their own run), IR 1.268%
VDD and 1.003% VSS at TT. Scan flush on ``7_eco.v`` with the slice's final netlist: 25 chains pass
(``scan_flush.txt``). Clock at SS (``route_clock_tree.txt``): registers 371.1 ps mean, 74.8 ps spread;
the slices' clock pins ``u_slice0`` 215.1 ps, ``u_slice1`` 181.8 ps, ``u_slice2`` 206.1 ps, ``u_slice3``
181.9 ps. ``route_timing.txt`` stays the finish stage's: the final ECO's own report times FF only.

Slice ports' ECO (``8_ports``), first run
-----------------------------------------

The flat block fails ``electrical`` on the fill nets (``runs/tmu_flat/route.rst``). ``make
tmu-port-eco`` (``flow/scripts/port_eco.tcl``) times the top with the slice's views loaded with each
input's wire (``flow/scripts/loaded_views.py``): at SS it read 32 slew and 5 capacitance misses on
``7_eco``, where the plain views read none. Resizing the drivers alone (``repair_design``, a scratch
session) left 21 slew misses, so the stage puts a BUFx2 beside each slice input on a net that reaches
two or more slices or carries more than 3 fF inside the slice: 594 buffers, legalised within 3.6 um.
Its incremental route read 26,510 violations at 60% of its first iteration, 28 minutes in, against 423
after the whole first iteration of the final ECO; the run was stopped there. The buffers stand in the
rows along the slices' inner edges, where every top wire to a slice pin arrives. The stage is not part
of the top's final database.
