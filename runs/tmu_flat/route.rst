Flat block from the routed levels
=================================

The routed top (``build/tmu/6_final.odb``, finish stage at ``4a3e445``) and four copies of the routed
slice (``build/tmu_slice/6_final.odb``, clean build) merged by ``flow/scripts/flat_merge.py`` into
``build/tmu_flat/6_final.odb``, and the top's GDS with the slice's layout in its four places into
``build/tmu_flat/6_final.gds`` (``make tmu_flat-merge tmu_flat-gds``, logs
``build/tmu_flat/6_final_merge.log`` and ``6_final_gds.log``).

* Merge: 604,926 instances (filler and taps included) and 102,656 nets; copies ``u_slice0`` R0,
  ``u_slice1`` MY, ``u_slice2`` MX, ``u_slice3`` R180.
* Cells: 102,309 standard cells less filler and taps, 2,972 SLVT (2.9%; ``make check-slvt``).

Flat timing
-----------

``make tmu_flat-timing``: one session a mode and corner, the flat SPEF from ``flow/tmu_flat/extract.tcl``
(the kit's cut resistances), the SDC read after the parasitics, propagated clocks. Figures from
``6_final_timing.txt``:

======================================  ============  ======================================
Check                                   Slack         Worst path
======================================  ============  ======================================
setup, func, SS                         +11.0 ps      window ``free[6]`` to a pair register
hold, func, SS                          +24.2 ps      ``scan_in[20]`` to the return crossbar
hold, func, FF                          −0.4 ps       ``fill_data[110]`` to the intake
setup into the slices, func, SS         +163.1 ps     request crossbar to ``u_slice3``
setup out of the slices, func, SS       +126.0 ps     ``u_slice0`` chain end to ``scan_out[3]``
hold into the slices, func, FF          +16.5 ps      ``slice_fill_valid[0]`` to ``u_slice0``
hold out of the slices, func, FF        +34.4 ps      ``u_slice3`` to the return crossbar
flop A to ``tap_ready``, func, SS/FF    +659.8 ps / +93.3 ps (hold)
setup, shift, SS                        +121.9 ps     ``rst_n`` to the reset synchroniser
hold, shift, SS / FF                    +17.5 ps / +5.2 ps
======================================  ============  ======================================

The shift sessions stop at ``u_slice0`` with "no setup path out of u_slice0" (SS) and "no hold path
out of u_slice0" (FF): in shift mode no timed path leaves a slice for a top register, and the script
requires one. The shift figures across the slices' boundaries are therefore missing; the target
fails (exit 2).

Clock across both levels
------------------------

``make tmu_flat-clock`` (its recipe, run by hand beside another make; ``clock_tree.txt``): late
arrival of the rising ``clk`` at each sink on the flat SPEF.

==================  ===============  ===============  ===============  ===============
Sinks               Mean, SS (ps)    Spread, SS (ps)  Mean, FF (ps)    Spread, FF (ps)
==================  ===============  ===============  ===============  ===============
top registers       371.4            74.8             218.8            70.8
``u_slice0``        409.4            30.5             246.0            17.8
``u_slice1``        376.2            30.6             216.2            17.8
``u_slice2``        400.4            30.5             237.3            17.9
``u_slice3``        376.5            30.6             216.4            18.0
macros (21)         321.7            156.6            193.5            103.0
==================  ===============  ===============  ===============  ===============

The west copies' registers are clocked 23.9 to 33.2 ps (SS) and 20.9 to 29.8 ps (FF) after the east
copies', and ``u_slice0``'s 38.0 ps after the top's registers at SS. The layout picture is ``route.png`` (``make tmu_flat-picture``).

Flat sign-off
-------------

``signoff run signoff/tmu_flat.toml --out build/signoff/tmu_flat -j 4 --only`` every check but
coverage, mutants, drc and record (38 minutes, beside the top's run): 22 pass, among them lvs, routing,
clocks (16 of 16), gatesim (24 of 24), bench, equiv, electrical, grid, power (77.68 mW at TT) and ir.
Three fail:

* ``slack``: hold −0.42 ps at FF in both modes, 1 of 20,253 endpoints (``fill_data[110]``); setup
  +11.0 ps at SS.
* ``parasitics``: 1,639 of 102,567 loaded nets have no or partial parasitics at each corner, the first
  ``net219`` (``input220/Y`` to ``u_slice0/scan_in[0]``): the nets that join the top to a slice pin.
  The merge writes each such net as one wire of three paths (the top's part, the pin's metal and the
  slice's part) that meet at no common point, so extraction reads the parts apart.
* ``rtl``: 2,414 of 9,659 registers' next states differ from the RTL, and 12 of 1,282 macro inputs
  (the banks' ``ce_in`` in three slices); 32 registers of the netlist (slice return registers, such as
  ``u_slice0.g_bank[0].u_return.ret_data[16]``) and 379 of the RTL (such as
  ``u_back.u_rob.result_count[2][3]``) have no partner. The flat netlist is the top's and the slice's
  synthesised netlists side by side (``build/tmu_flat/1_synth.v``); the cause is not found.

Full flat sign-off
------------------

``signoff run signoff/tmu_flat.toml --out build/signoff/tmu_flat -j 8 --record`` on the same merge,
every check (``signoff.txt``, ``worst_paths.txt``, ``ir.txt``; 38 minutes): 25 pass, drc (3 of 3; the
deck on 79 of the die's 392 windows), coverage, mutants, lvs, routing, clocks, gatesim and ir among
them; ``slack``, ``parasitics`` and ``rtl`` fail as above, with the same figures.

===================  =================================
Figure               Value
===================  =================================
setup, func, SS      +11.0 ps
hold, func, FF       −0.4 ps (``fill_data[110]``)
hold, shift, FF      −0.4 ps
power, TT            77.68 mW on the workload run
IR drop, TT          1.328% VDD (9.3 mV), 1.023% VSS
sensor pins          0.84% VDD, 0.80% VSS (``make check-sensor-drop``)
===================  =================================
