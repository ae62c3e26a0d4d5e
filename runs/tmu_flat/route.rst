Flat block from the routed levels
=================================

Final ECO of the top (``7_eco``)
--------------------------------

The top's final ECO (``build/tmu/7_eco.odb``) and four copies of the routed slice
(``build/tmu_slice/6_final.odb``) merged by ``flow/scripts/flat_merge.py`` at ``d9a64c9``
(``make tmu_flat-merge tmu_flat-gds``): 2,048 slice pins joined to their top wires, 80 with no top wire
(``ret_data`` bit 16 of each partial, which the top does not read).

Three changes since the run on the finish stage's database below:

* Merge (``d9a64c9``): the top's wire ended on a slice pin at another point than the slice's wire began,
  and the router's paths join only where their points coincide. The merge now writes the pin's metal as
  a path from the one end to the other. With it, sign-off's ``parasitics`` passes 3 of 3 items on the
  merge of ``6_final`` (a scratch run with ``--only parasitics``) and on this merge.
* ``rtl``: Yosys maps the reorder buffer's sixteen 5-bit counts (``result_count`` in ``rtl/tmu_rob.sv``)
  to two 40-bit words named ``result_count[0][0..39]`` and ``result_count[1][0..39]``. Their bit names
  fall on the RTL's counts of tags 0 and 1, so the flat check, which matches registers by name across
  both levels, lost the partners of 379 RTL registers, among them ``slice_reset_n[1..3]`` (synthesis kept
  one register for the four), and with them the 12 bank ``ce_in`` inputs of slices 1 to 3. A
  ``[[retimed]]`` entry in ``signoff/tmu_flat.toml`` names the counts; ``rtl`` then passes (a scratch run
  with ``--only rtl`` proved 9,821 of 9,837 points, the other 16 on random runs, and this run).
* Flat timing in shift (``01dc282``): OpenSTA passes no clock edge through an ICG whose SE is held at 1,
  so every register behind a clock gate was untimed in shift, the slices' chain ends among them. The
  shift sessions hold the scan flip-flops' SE at 1 and the gates' SE at 0 with the enable free.

Full sign-off of this merge (``signoff.txt``, ``worst_paths.txt``, ``ir.txt``; ``signoff run
signoff/tmu_flat.toml --out build/signoff/tmu_flat -j 7 --record`` at ``cf9373f``, 41 minutes beside the
top's run): SIGNOFF FAIL, 26 checks pass, two fail.

* ``electrical``: 450 pins over the 320 ps slew limit at SS (246 at TT, 213 at FF), the worst
  ``u_slice1/input42/A`` at 1.462 ns; 5 drivers over their capacitance limit, ``place4682/Y`` 119.2 fF
  (at most 92.16). Most of the pins are the slices' own input and hold buffers on the fill nets. The
  slice's views (``write_timing_model``) give an input only its cells' pin capacitance, 0.52 fF on
  ``fill_data[122]``, where the routed slice carries 14.41 fF of wire behind that pin
  (``flow/scripts/loaded_views.py`` on the slice's extraction: 252 inputs, 0.08 to 14.41 fF, mean
  1.57 fF). Each fill net reaches all four slices: on ``fill_data[121]`` the top alone reads 61.7 fF and
  7,968 ohm, the flat block 90.4 fF and 13,743 ohm. The merge of ``6_final`` passed ``electrical``
  only because those nets were read apart.
* ``clocks``: port skew 50.24 ps at SS in func (at most 50): ``u_slice0/g_bank[3].access_multiples[27]``,
  a chain end on a ``scan_out`` port, at 402.6 ps against the port registers' mean of 352.4 ps. The top's
  tree delivers ``u_slice0``'s clock later than the other copies' (clock record below).

Flat timing on this merge (``make tmu_flat-timing`` at ``ffe8d86``, ``6_final_timing.txt``; one
session a mode and corner on the flat SPEF, the SDC read after it, propagated clocks): every item passes.

======================================  ============  ==============================================
Check                                   Slack         Worst path
======================================  ============  ==============================================
setup, func, SS                         +11.0 ps      window ``free[6]`` to a pair register
hold, func, FF                          +5.1 ps       return crossbar to its stage 4 (SI)
setup into the slices, func, SS         +108.3 ps     ``slice_fill_data[122]`` to ``u_slice1``
setup out of the slices, func, SS       +99.5 ps      ``u_slice0`` chain end to ``scan_out[1]``
hold into the slices, func, FF          +16.4 ps      ``slice_req_valid[2]`` to ``u_slice0``
hold out of the slices, func, FF        +51.6 ps      ``u_slice3`` to the return crossbar
setup, flop A to ``tap_ready``, SS      +659.8 ps     ``u_alert.intake_stop`` to the intake
hold, flop A to ``tap_ready``, FF       +93.3 ps      the same path
hold, shift, SS                         +17.5 ps      ``scan_in[22]`` to the reorder buffer (SI)
hold, shift, FF                         +5.0 ps       ``scan_in[22]`` to the reorder buffer (SI)
setup into the slices, shift, SS        +7,609.1 ps   ``scan_in[5]`` to ``u_slice1``
setup out of the slices, shift, SS      +7,579.0 ps   ``u_slice0`` chain end to ``scan_out[1]``
hold into the slices, shift, FF         +30.7 ps      ``scan_in[11]`` to ``u_slice2``
hold out of the slices, shift, FF       +117.8 ps     ``u_slice3`` chain end to ``scan_out[14]``
======================================  ============  ==============================================

Setup into the slices fell from +163.1 ps to +108.3 ps at SS against the merge of ``6_final``: the fill
nets now carry the slices' wire. The shift sessions hold the scan flip-flops' SE at 1 and the gates'
SE at 0, and leave out the scan flip-flops' D checks (``flow/tmu_flat/timing.tcl``).

Clock across both levels on this merge (``make tmu_flat-clock``, ``clock_tree.txt``), late arrival
of the rising ``clk``:

==================  ===============  ===============  ===============  ===============
Sinks               Mean, SS (ps)    Spread, SS (ps)  Mean, FF (ps)    Spread, FF (ps)
==================  ===============  ===============  ===============  ===============
top registers       371.1            74.8             218.6            70.7
``u_slice0``        419.4            30.5             253.6            17.8
``u_slice1``        386.0            30.6             223.7            17.9
``u_slice2``        410.5            30.5             244.9            17.9
``u_slice3``        386.4            30.6             223.9            18.0
macros (21)         329.3            166.8            199.2            110.8
==================  ===============  ===============  ===============  ===============

The copies' registers read 10.0 ps later at SS than on the merge of ``6_final``, whose clock-pin nets
were read apart. The west copies (``u_slice0``, ``u_slice2``) are clocked 24.1 to 33.4 ps after the
east copies at SS; the top's tree reaches their clock pins 24.2 to 33.3 ps later (``runs/tmu/
route_clock_tree.txt``), which the top's own sign-off, timing the slice by its view, passes.

Every other check passes: slack (setup +11.0 ps at SS, hold +5.1 ps at FF, both modes), parasitics,
rtl, drc (3 of 3; the deck on 79 of 392 windows), lvs, routing, gatesim (24 of 24), bench, coverage,
mutants, power (78.60 mW at TT) and ir (1.329% VDD, 1.024% VSS at TT).

Earlier: on the finish stage's database (``4a3e445``)
-----------------------------------------------------

The routed top (``build/tmu/6_final.odb``, finish stage at ``4a3e445``) and four copies of the routed
slice merged by the merge before ``d9a64c9``.

* Merge: 604,926 instances (filler and taps included) and 102,656 nets; copies ``u_slice0`` R0,
  ``u_slice1`` MY, ``u_slice2`` MX, ``u_slice3`` R180.
* Cells: 102,309 standard cells less filler and taps, 2,972 SLVT (2.9%; ``make check-slvt``).

Flat timing
~~~~~~~~~~~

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
flop A to ``tap_ready``, func, SS       +659.8 ps     setup
flop A to ``tap_ready``, func, FF       +93.3 ps      hold
setup, shift, SS                        +121.9 ps     ``rst_n`` to the reset synchroniser
hold, shift, SS                         +17.5 ps
hold, shift, FF                         +5.2 ps
======================================  ============  ======================================

The shift sessions stopped at ``u_slice0`` with "no setup path out of u_slice0" (SS) and "no hold path
out of u_slice0" (FF): behind a clock gate whose SE was held at 1 no register was timed (fixed at
``01dc282``, above). The shift figures across the slices' boundaries are therefore missing; the target
fails (exit 2).

Clock across both levels
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
