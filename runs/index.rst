Runs
====

One row a run that decided something. WNS and TNS are setup at SS (0.63 V, 100 C) on ``clk`` in
``func``, with scan flip-flops, clock gates, 5% OCV and 30 ps uncertainty, ideal clocks and placement
parasitics. Hold, overflow and DRC columns stay empty until clock trees and routing exist.

=========  =======  ==========  ========  ========  =====  ========  ===  =======================
Level      Commit   Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Cells (area)
=========  =======  ==========  ========  ========  =====  ========  ===  =======================
tmu_slice  1ae36b9  5_dpl       +37.5     0         ---    ---       ---  13,536 placed, 54.6%
tmu        1ae36b9  3_scan      −1,165.3  −810,329  ---    ---       ---  42,968 (unplaced)
tmu        1ae36b9  4_gpl       −641.3    −242,694  ---    ---       ---  stopped during repair
tmu        86d815c  4_gpl       +40.1     0         ---    ---       ---  40,254, 0.6% SLVT
tmu        86d815c  5_dpl       +38.1     0         ---    ---       ---  40,254, rows 64.3%
tmu_slice  8556652  5_1_stitch  −0.6      −0.6      ---    ---       ---  13,536
tmu_slice  8556652  5_2_cts     +19.0     0         +15.1  ---       ---  14,233, 2.7% SLVT
tmu_slice  8556652  5_3_grt     +10.2     0         +15.2  0         ---  14,258
tmu_slice  8556652  6_final     +16.5     0         +15.2  0         0    14,279, 3.0% SLVT
tmu_slice  8556652  sign-off    +16.2     0         +9.1   ---       0    SIGNOFF PASS
tmu        8556652  5_dpl       +38.1     0         ---    ---       ---  40,230
tmu        8556652  5_2_cts     +24.6     0         +9.1   ---       ---  44,479, 1.4% SLVT
tmu        8556652  5_3_grt     ---       ---       ---    yes       ---  stopped: no convergence
tmu        1321935  5_dpl       +39.6     0         ---    ---       ---  39,929, rows 49.1%
tmu        1321935  5_2_cts     +4.7      0         +9.3   ---       ---  44,364, rows 53.1%
tmu        1321935  5_3_grt     +9.1      0         −5.8   0         ---  45,601, 1.2% SLVT
tmu        1321935  5_4_route   −39.8     −1,146    −5.8   ---       0    sign-off's timer, before finish
tmu_slice  dab5234  5_3_grt     +10.2     0         +15.2  0         ---  14,258
tmu_slice  dab5234  6_final     +16.5     0         +15.2  0         0    14,279, 3.0% SLVT, 21 hold buffers
tmu_slice  dab5234  sign-off    +16.3     0         +5.7   ---       0    SIGNOFF PASS
tmu        dab5234  5_2_cts     +4.7      0         +9.3   ---       ---  44,370, rows 53.1%
tmu        dab5234  5_3_grt     +10.6     0         +9.5   0         ---  45,146, 2.6% SLVT
tmu        dab5234  5_4_route   −24.6     −188      −3.5   ---       0    sign-off's timer, no ECO (scratch)
tmu        4a3e445  6_final     +10.9     0         +5.0   ---       370  45,193, 2.8% SLVT, stage's reading
tmu        4a3e445  sign-off    +11.0     0         −4.5   ---       0    SIGNOFF FAIL (hold, FF)
tmu_flat   4a3e445  timing      +11.0     0         −0.4   ---       ---  102,309, 2.9% SLVT
tmu_flat   4a3e445  sign-off    +11.0     0         −0.4   ---       0    SIGNOFF FAIL (hold, parasitics, rtl)
tmu        cf9373f  7_eco       ---       ---       +5.1   ---       0    45,254, 2.8% SLVT, stage's reading at FF
tmu        cf9373f  sign-off    +11.0     0         +5.1   ---       0    SIGNOFF PASS
tmu_flat   cf9373f  sign-off    +11.0     0         +5.1   ---       0    SIGNOFF FAIL (electrical, clocks)
tmu_slice  22e8d7f  5_dpl       +37.5     0         ---    ---       ---  13,536, 526 port buffers held
tmu_slice  22e8d7f  6_final     +3.2      0         +14.2  0         0    14,271, own extraction
tmu_slice  22e8d7f  sign-off    +3.2      0         +14.2  ---       0    SIGNOFF PASS
tmu        5fae49a  5_2_cts     +20.0     0         +9.8   ---       ---  44,614, slice pins 182.4–182.8 ps
tmu        5fae49a  5_3_grt     ---       ---       ---    yes       ---  stopped: M2 0.45, M3 0.35
tmu_slice  6c92af4  sign-off    +3.2      0         +14.2  ---       0    SIGNOFF PASS, rebuilt in 18 min
tmu        6c92af4  5_dpl       +37.7     0         ---    ---       ---  40,132, rows 49.3%
tmu        6c92af4  5_2_cts     +20.0     0         +9.8   ---       ---  44,614, as at 5fae49a
tmu        6c92af4  5_3_grt     −38.8     −305.8    +10.0  0         ---  44,971, repairs lost on reroute
tmu        ab789c1  5_3_grt     +14.5     0         +10.0  0         ---  44,980, 4 rounds of repair
tmu        ab789c1  5_4_route   ---       ---       ---    ---       0    9 iterations, 1 h 28 min
tmu        ab789c1  7_eco       +10.2     0         +4.5   ---       475  44,984, 3.5% SLVT, own extraction
tmu        ab789c1  sign-off    +10.2     0         +4.5   ---       0    SIGNOFF FAIL (clock slew, 5 pins)
tmu_flat   ab789c1  sign-off    +1.9      0         +4.5   ---       0    SIGNOFF FAIL (clocks open)
tmu        f33dd01  5_2_cts     +20.0     0         +9.8   ---       ---  44,615, leaf reach 35 um
tmu        1eaac72  5_2_cts     +20.1     0         +9.9   ---       ---  44,212, gates to 20 ps of the mean
tmu        1eaac72  5_3_grt     +32.3     0         +10.0  0         ---  44,553, 1 round of repair
tmu        1eaac72  5_4_route   ---       ---       ---    ---       0    5 iterations, 1 h 42 min
tmu        74360c3  7_eco       +11.5     0         +4.2   ---       0    44,553, 2.4% SLVT, no ECO needed
tmu        74360c3  sign-off    +11.5     0         +4.2   ---       0    SIGNOFF PASS, release bars pass
tmu        513979f  8_eco       +10.8     0         +4.4   ---       0    release 1.1 ECO, stock route: 597 nets rerouted
tmu        513979f  sign-off    +10.8     0         +4.4   ---       0    SIGNOFF FAIL (equiv: ring_out_data[2]), trial
tmu        9479038  8_eco       ---       ---       ---    ---       347  held route (not landed): stopped on DRT-1231
tmu        1295844  8_eco       +10.8     0         +4.4   ---       0    stock route, 7 iterations, 44,572 cells
tmu        1295844  9_final     +12.4     0         +4.4   ---       0    one Vt swap, 44,573 cells, 2.4% SLVT
tmu        1295844  sign-off    +12.4     0         +4.4   ---       0    SIGNOFF OPEN (nets_rerouted 586)
tmu_flat   1295844  sign-off    +1.9      0         +4.4   ---       0    SIGNOFF OPEN (nets_rerouted 586)
tmu        76bf739  8_eco       +11.4     0         ---    ---       0    rules off the held nets: 4 iterations, 92 rerouted
tmu        76bf739  9_final     +12.7     0         +5.3   ---       0    one Vt swap, 44,573 cells, 2.4% SLVT
tmu        d7a8c32  sign-off    +12.7     0         +5.3   ---       0    SIGNOFF PASS (nets_rerouted 92)
tmu_flat   d7a8c32  sign-off    +1.9      0         +5.3   ---       0    SIGNOFF PASS (nets_rerouted 92)
tmu_flat   74360c3  sign-off    +1.9      0         +0.7   ---       0    SIGNOFF PASS, release bars pass
tmu        9b9f69e  8_eco       +5.0      0         +17.1  ---       0    release 1.2 ECO: 253 gates, 18 flops, 188 removed
tmu        9b9f69e  9_final     +12.6     0         +5.0   ---       0    two Vt swaps and a slew swap, 44,656 cells
tmu        9b9f69e  sign-off    +12.6     0         +5.0   ---       0    SIGNOFF OPEN (rtl, tool row), 591 rerouted
tmu_flat   79ef076  sign-off    +1.9      0         +5.0   ---       0    SIGNOFF PASS (nets_rerouted 591)
=========  =======  ==========  ========  ========  =====  ========  ===  =======================

The first two rows come from a clean checkout of commit ``1ae36b9`` built with ``make early ci-checks``
(logs ``build/tmu_slice/5_dpl.log`` and ``build/tmu/3_scan.log``). The third row is the first line of
``repair_timing`` in ``build/tmu/4_gpl.log`` of the same build; the run was stopped after 15 minutes of
repair and gave no database. The rows of ``86d815c`` come from ``make tmu-place FLOW_THREADS=4``
(``build/tmu/4_gpl.log``, ``build/tmu/reports/5_dpl_timing.txt``).

The rows of ``1321935`` come from the build in ``build/top_fp`` with the recomputed floorplan. Its
``5_3_grt`` row is the stage's own report after repair (``reports/5_3_grt_corners.txt``; +10.4 ps before
the hold repair); its ``5_4_route`` row is a scratch sign-off run on the routed database before the finish
stage (``tmu/route_signoff_before_finish.txt``), whose DRC column is the router's count. The rows
of ``8556652`` come from the release build in ``build/top_run`` (stage logs
``build/top_run/LEVEL/STAGE.log``, the slice's stages from ``build/tmu_slice/``). Hold is the worst of SS
and FF; from the clock tree on, clocks are propagated. The slice's sign-off row is
``runs/tmu_slice/signoff.txt``.

The rows of ``dab5234`` come from a clean build of that commit in ``build/`` (the slice on 8 threads,
the top on 12; stage reports ``build/LEVEL/reports/STAGE_corners.txt``). The slice's stages equal those
of ``8556652`` up to its route; its finish stage added 21 hold buffers, since hold at FF read +3.9 ps
after the route. Its sign-off row is ``tmu_slice/signoff.txt``. Sign-off's worst hold at FF (+5.7 ps) is on an input
path, ``fill_data[119]``; the stage report reads +15.2 ps at FF. The 9.5 ps between the two come from the
parasitics: the stage times FF on the route stage's SPEF, from before its ECO, and on sign-off's SPEF the
same session reads +6.5 ps (``tmu_slice/backend.rst``, section Hold at FF). The top's ``5_4_route`` row of ``dab5234`` is a scratch sign-off run on its routed
database with filler and without the finish stage's ECO, whose incremental route stopped on DRT-1231
(``tmu/route_signoff_scratch.txt``); its DRC column is the router's count.

The rows of ``4a3e445`` are the top's finish stage run again on the routed database of ``dab5234``
(12 threads; stage report ``build/tmu/reports/6_final_corners.txt``, whose FF figures are read on the
route stage's SPEF), its recorded sign-off run (``tmu/signoff.txt``; the DRC column there is sign-off's
drc, the stage's is the router's markers), and the flat block merged from it and the slice
(``tmu_flat/route.rst``).

The rows of ``cf9373f`` are the top's final ECO (``7_eco``, ``make tmu-eco`` on 12 threads with the
scripts of ``8279c98``, on ``6_final`` of ``4a3e445``; the stage reads hold at FF on its own extraction
and does not time setup at SS), its recorded sign-off run (``tmu/signoff.txt``) and the flat block
merged from it by the merge of ``d9a64c9`` (``tmu_flat/signoff.txt``, ``tmu_flat/route.rst``).

The rows of ``22e8d7f`` are the slice rebuilt with its port buffers held at its pins, its final
figures read on its own extraction (``make tmu_slice-final-report``) and its sign-off
(``tmu_slice/signoff.txt``). The rows of ``5fae49a`` are the top rebuilt on the slice's new views
(``tmu/rebuild.rst``).

The rows of ``1eaac72`` and ``74360c3`` are the top rebuilt from its scan stitch with the gate balance
of ``1eaac72`` (``make tmu-layout FLOW_THREADS=8``; stage reports ``build/tmu/reports/STAGE_corners.txt``;
``tmu/rebuild.rst``), whose finish stage ran with the fix of ``74360c3``; its final ECO read hold
+4.2 ps at FF on its own extraction, above the 2 ps trigger, and changed nothing. The sign-off rows
are ``tmu/signoff.txt``, ``tmu_flat/signoff.txt`` and the release runs (``release.rst``).

The rows of ``513979f``, ``9479038``, ``1295844``, ``76bf739`` and ``d7a8c32`` are release 1.1's ECO
on the top's 1.0 database (``tmu_force_stop/eco.rst``): its stages' logs
(``build/eco/force_stop/8_eco.log``, ``9_final.log``) and the sign-off runs
(``tmu_force_stop/signoff.txt``, ``tmu_flat_force_stop/signoff.txt``). The DRC column of the held route
is the router's marker count when it was stopped.

Records: ``tmu_slice/boundary.rst`` (slice boundary and timing views), ``tmu/rebuild.rst`` (top on the
new views: clock hub, stopped global route, gate balance), ``release.rst`` (release 1.0), ``first_pass.md`` (results of the first full pass),
``tmu_slice/place.rst`` (slice placement), ``tmu_slice/backend.rst`` (slice clock tree and
route), ``tmu/place.rst`` (top placement and its miss), ``tmu/route.rst`` (top global and detailed route),
``tmu/power_grid.rst`` (grids and IR estimates), ``tmu_flat/place.rst`` (flat block on placed levels),
``tmu_flat/route.rst`` (flat block on routed levels), ``tmu_flat/handoff.rst`` (hand-off views and the
timing model's check).

The rows of ``9b9f69e`` and ``79ef076`` are release 1.2's ECO on release 1.1's ``9_final``: the ECO
stage's own readings (``build/eco/reset_alone/reports/8_eco_timing.txt``, SS, on its extraction; its
hold column is SS), the setup stage's (``9_final.log``; hold at FF on its own extraction,
``runs/tmu_reset_alone/route_timing.txt``) and the recorded sign-off runs (``tmu_reset_alone/eco.rst``,
``release.rst``, section Release 1.2). The top's ``rtl`` over the check's draws, at ``e7b5d24``:
``tmu_reset_alone/rtl_draws.txt``.
