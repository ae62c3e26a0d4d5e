Integration
===========

``tmu`` is one hardened block of the GPU's texture unit, placed once in each shader multiprocessor. It
contains four copies of the slice ``tmu_slice``, four reorder-buffer macros and the droop sensor. It is
handed over as one flat block with one outline, one set of pins and one timing model. This note gives
what the GPU top needs to place, connect, time and power it.

The views are written by ``make handoff`` into ``build/handoff/`` from the final databases of the three
levels and their extractions, in about 13 minutes with ``make -j2``. It builds every database and
extraction that it reads when that is missing or its inputs have changed. The views of release 1.1 are
written the same way by ``make eco-handoff`` into ``build/eco/force_stop/handoff/``, from the ECO's top
database (``8_eco``) and the flat block merged from it. Figures below marked *run* come from the hand-off views of the flat block merged from the top's
final ECO (``7_eco``) and the slice's final database, the databases of release 1.0 (the top at commit
``74360c3``, the slice at ``6c92af4``; the run table, Runs). They change when those databases are rebuilt. The files named
with each figure are written by ``make handoff`` and hold the current values.

The block is signed off: ``tmu_slice``, ``tmu`` and the flat block ``tmu_flat`` each read SIGNOFF PASS,
and ``signoff run --release`` passes at each (the record Release 1.0).

Release 1.1 adds a software intake stop to the register ring by an ECO on the top (section Release 1.1),
and release 1.2 mends the counts and thresholds through a reset of one domain by an ECO on release 1.1
(section Release 1.2). Figures marked *run* before those sections are of release 1.0; the sections give
those of releases 1.1 and 1.2.

Views
-----

============================  ==============================================================================
File                          Content
============================  ==============================================================================
``tmu.gds``                   the flat block's layout, the four slices in place
``tmu.lef``                   abstract: outline, signal pins, supply pins on M8 and M9, obstructions M1 to M7
``tmu_pins.txt``              the abstract's signal pins by port, edge and layer, and its supply straps
``tmu_ss.lib``, ``_tt``,      timing model, functional mode, late clock-to-output; one library a corner
``_ff``
``tmu_ss_early.lib``,         the same with the early clock-to-output of each output, for the corner's
``_tt_early``, ``_ff_early``  minimum (hold) analysis
``tmu.v``                     hierarchical netlist: module ``tmu``, then module ``tmu_slice``
``tmu.spef``                  the top's extraction, the slices as blocks
``tmu_slice.spef``            the slice's extraction, for each of the four copies
``tmu_func.sdc``,             the block's constraints of each mode, standing alone
``tmu_shift.sdc``
``tmu_slice_func.sdc``,       the slice's constraints of each mode, standing alone
``tmu_slice_shift.sdc``
``tmu_slice_budgets.txt``     the slice's port budgets by mode, with their clock and reference register
``droop_sensor.lef``,         the sensor's abstract and Liberty as the project wrote them
``droop_sensor_*.lib``
``readback.txt``              every view read back: the GDS's cells and extent, the abstracts with the
                              technology LEF, each library, and the netlist, SPEFs and each mode's SDC
                              together, with their slack
============================  ==============================================================================

ASAP7 has one set of extraction rules for every corner, so each SPEF is one extraction, with the kit's
cut resistances, that serves SS, TT and FF alike. There is no per-corner extraction.

The hierarchical netlist reads with ``read_spef tmu.spef`` for the top and ``read_spef -path u_sliceN
tmu_slice.spef`` for each copy. On the run, read so at SS with ``tmu_func.sdc``, it gives setup +3.2 ps and
hold +17.7 ps, against +1.9 ps and +17.8 ps on the flat block's own extraction (``readback.txt``;
``make tmu_flat-timing`` at ``74360c3`` on the merge of ``7_eco``). The SDC files are written from a
session on the final database, so they hold each budget with its reference register and need none of
the flow's Tcl.

Outline and pins
----------------

The outline is 273.672 × 136.620 um (2.003 to 1), R0 with the west edge facing the ray-tracing unit.
The slices fill the corners, two north and two south of a 45.9 um spine (the floorplan document, section
Top). Signal pins lie on three edges:

======  ==========  =============================================  ======================================
Edge    Layer       Ports                                          Place along the edge (run)
======  ==========  =============================================  ======================================
west    M4          ``tap_valid``, ``tap_data``, ``tap_ready``,     y = 51.900 to 84.156 um
                    ``fill_valid``, ``fill_addr``, ``fill_data``,
                    ``fill_ready``
east    M4          ``res_valid``, ``res_warp``, ``res_beat``,      y = 65.628 to 78.588 um
                    ``res_data``
south   M5, M7      ``clk``, ``ring_clk``, ``rst_n``, ``ring_*``,   x = 132.304 to 141.372 um, the mouth of
                    ``scan_en``, ``scan_in``, ``scan_out``          the channel between the south slices
======  ==========  =============================================  ======================================

By interface (run, ``tmu_pins.txt``):

==================  ======  =====  ====  =================================  ==========
Port                Edge    Layer  Pins  Span of pin centres (um)           Clock
==================  ======  =====  ====  =================================  ==========
``tap_data``        west    M4     192   y = 51.900 to 84.156               ``clk``
``tap_valid``       west    M4     4     y = 83.772 to 84.060               ``clk``
``tap_ready``       west    M4     1     y = 83.676                         ``clk``
``fill_valid``      west    M4     1     y = 57.660                         ``clk``
``fill_ready``      west    M4     1     y = 57.756                         ``clk``
``fill_data``       west    M4     128   y = 57.852 to 70.044               ``clk``
``fill_addr``       west    M4     10    y = 70.140 to 71.004               ``clk``
``res_data``        east    M4     128   y = 65.628 to 78.492               ``clk``
``res_beat``        east    M4     3     y = 68.316 to 78.588               ``clk``
``res_warp``        east    M4     4     y = 68.508 to 75.900               ``clk``
``res_valid``       east    M4     1     y = 71.868                         ``clk``
``clk``             south   M5     1     x = 132.348                        ---
``ring_clk``        south   M5     1     x = 139.068                        ---
``rst_n``           south   M5     1     x = 137.724                        async
``ring_in_valid``   south   M5     1     x = 138.300                        ``ring_clk``
``ring_in_ready``   south   M5     1     x = 137.244                        ``ring_clk``
``ring_in_data``    south   M5     16    x = 135.804 to 138.972             ``ring_clk``
``ring_out_valid``  south   M5     1     x = 135.036                        ``ring_clk``
``ring_out_ready``  south   M5     1     x = 134.844                        ``ring_clk``
``ring_out_data``   south   M5     16    x = 134.940 to 138.780             ``ring_clk``
``scan_en``         south   M5     1     x = 132.444                        static
``scan_in``         south   M5     17    x = 132.540 to 141.372             see Scan
                    south   M7     8     x = 132.432 to 134.224
``scan_out``        south   M5     17    x = 134.652 to 140.604             see Scan
                    south   M7     8     x = 132.304 to 134.096
==================  ======  =====  ====  =================================  ==========

The meaning of each port and the link rules are in the interface specification, section Top ports.
The abstract obstructs M1 to M7 over the whole outline, so the GPU top routes over the block on M8 and
M9 only, between the supply straps (section Power).

Clocks and modes
----------------

==============  ==========  ==========  ==========================================================
Clock           ``func``    ``shift``   Ports
==============  ==========  ==========  ==========================================================
``clk``         1,000 ps    10,000 ps   west and east edges, ``rst_n``, ``scan_*[23:0]``
``ring_clk``    4,000 ps    10,000 ps   ``ring_*``, ``scan_in[24]``, ``scan_out[24]``
==============  ==========  ==========  ==========================================================

* The two clocks are asynchronous. Every path between them inside the block ends on a two-flop
  synchroniser and is bounded by 1,000 ps without a hold check.
* ``scan_en`` selects the mode and is held static: 0 in ``func``, 1 in ``shift``. The SDC of each mode
  holds it by case analysis.
* The block was closed with 30 ps of setup and 8 ps of hold uncertainty on both clocks, 5% OCV on
  cells and nets, and 10% on the macros, whose views are typical only (section Estimates).

Insertion delay from the clock port to the registers, late arrival of the rising edge across both
levels, with 5% OCV and a ``BUFx2_ASAP7_75t_R`` driving the port (the record Flat block from the
routed levels at ``74360c3``; ``make tmu_flat-clock``, ``runs/tmu_flat/clock_tree.txt``):

===================  ===============  ===============  ===============  ===============
Sinks                Mean, SS (ps)    Spread, SS (ps)  Mean, FF (ps)    Spread, FF (ps)
===================  ===============  ===============  ===============  ===============
``clk``, top         385.8            77.2             220.3            57.3
``clk``, slices      360.4 to 366.9   31.8 to 32.1     205.0 to 210.4   17.9 to 18.1
``clk``, macros      306.8            64.1             179.4            38.3
``ring_clk``         74.9             2.5              42.4             2.6
===================  ===============  ===============  ===============  ===============

The timing model carries the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` and ``ring_clk``, measured without derates and without a driver at the port. On the run, rising
edge:

==============  ======================  ======================
Clock           SS, min / max (ps)      FF, min / max (ps)
==============  ======================  ======================
``clk``         200.7 / 340.6           126.6 / 215.4
``ring_clk``    44.8 / 51.6             28.0 / 32.5
==============  ======================  ======================

The model's setup and hold arcs already hold this insertion delay. The GPU top balances its own tree
to the ports and times the model's arcs with the clock arriving at ``clk`` and ``ring_clk``.

Port budgets
------------

The block closed its port paths against these external delays. Each counts from the clock's mean
arrival at the block's registers, not from the clock port: ``tmu_func.sdc`` and ``tmu_shift.sdc`` name
the register nearest that mean as ``-reference_pin``. On the run this was
``u_back/g_lane_bank[0].u_write_queue/g_column[1].g_row[0].stored[19]$_DFF_P_/CLK`` for ``clk`` and
``u_ring.threshold_droop[1]$_SDFF_PN1_/CLK`` for ``ring_clk`` in ``func``.

Functional mode (the Indus-TMU requirements, section 4; the constraints document, section Port budgets):

========================================================  ============  ===========  ============
Ports                                                     Clock         Input (ps)   Output (ps)
========================================================  ============  ===========  ============
``tap_valid``, ``tap_data``, ``fill_valid``,              ``clk``       450          ---
``fill_addr``, ``fill_data``
``tap_ready``, ``fill_ready``                             ``clk``       ---          450
``res_valid``, ``res_warp``, ``res_beat``, ``res_data``   ``clk``       ---          500
``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   ``ring_clk``  1,600        ---
``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``  ``ring_clk``  ---          1,600
``rst_n``, ``scan_in[23:0]``                              ``clk``       450          ---
``scan_out[23:0]``                                        ``clk``       ---          500
``scan_in[24]``                                           ``ring_clk``  450          ---
``scan_out[24]``                                          ``ring_clk``  ---          500
========================================================  ============  ===========  ============

Shift mode: every port has 2,000 ps each way, the tester's share of the 10 ns cycle. The ring ports and
chain 24 count from ``ring_clk``, the rest from ``clk``. ``rst_n`` keeps 450 ps.

Minimum delays are 0 on every port in both modes, so every port path meets hold against an outside
path of no delay. Inputs are driven by ``BUFx2_ASAP7_75t_R``. Outputs carry 4 fF, ``res_*`` 8 fF.
``rst_n`` is asynchronous at the pin and has a 1,000 ps bound without a hold check.

Slice budgets
-------------

The slice has one set of budgets for its four placements, set by the worst copy (the floorplan
document, section Slice port budgets). Every slice port is on ``clk``:

==============================================================  =========  ==========  ===========
Ports                                                           Direction  ``func``    ``shift``
==============================================================  =========  ==========  ===========
``req_*``, ``fill_*``, ``rst_n``, ``scan_en``, ``scan_in``      in         350 ps      2,000 ps
``ret_valid``, ``ret_data``, ``scan_out``                       out        680 ps      2,000 ps
==============================================================  =========  ==========  ===========

Minimum delays are 0. ``tmu_slice_budgets.txt`` lists every port group with its budgets by mode, its
clock and its reference register. It is written from ``tmu_slice_func.sdc`` and
``tmu_slice_shift.sdc``, which hold the slice's constraints as the timer reads them on the slice's final
database.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Two reset synchronisers of two flip-flops each take
it into ``clk`` (the core) and ``ring_clk`` (the ring node). Every flip-flop then uses a synchronous
reset. The core leaves reset 2 ``clk`` cycles after ``rst_n`` rises, and the ring node 2 ``ring_clk``
cycles after. Each domain's reset acts alone (the interface specification, section Link rules, Reset).

==================================  ==========  ==================================================
Port                                Domain      During its domain's reset
==================================  ==========  ==================================================
``tap_ready``                       core        low from the edge at which the reset asserts; no
                                                tap is taken
``fill_ready``                      core        low, as ``tap_ready``; no fill is taken
``res_valid``                       core        low: ``result_valid`` ANDed with the synchronised
                                                reset, so no result beat leaves
``res_warp``, ``res_beat``,         core        not valid while ``res_valid`` is low
``res_data``
``tap_*``, ``fill_*`` inputs        core        ignored, since the ready outputs are low
``ring_in_ready``                   ring        low; no ring word is taken
``ring_out_valid``                  ring        low from the first ``ring_clk`` edge of the
                                                synchronised reset
``ring_out_data``                   ring        not valid while ``ring_out_valid`` is low
``ring_in_*``, ``ring_out_ready``   ring        ignored
==================================  ==========  ==================================================

Taps, fills and results in flight when the core reset asserts are dropped. A configuration register
reaches the core through its synchroniser once both domains are out of reset. ``make reset-x`` shows that
no control output is unknown after reset on the netlists of both levels.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``). ``scan_en`` at 1 shifts every chain. ``SDFH`` has only
an inverted output, so a chain inverts once for each flip-flop and a chain of odd length inverts its
data. Chains never mix clocks. Lengths from the chain flush of the top's final netlist with the slice's
final netlist in each copy (``make scan-flush LEVEL=tmu``, run on the databases of ``74360c3``):

====================  ==================================  ============  =====================
Ports                 Chains                              Clock         Flip-flops, parity
====================  ==================================  ============  =====================
``scan_*[4s+3:4s]``   the four chains of slice *s*,       ``clk``       216, 216, 216 (even),
                      s = 0 to 3                                        213 (odd)
``scan_*[23:16]``     the top's ``clk`` chains            ``clk``       742 each (even)
``scan_*[24]``        the ring node's chain               ``ring_clk``  80 (even)
====================  ==================================  ============  =====================

There are 25 chains and 9,460 scan flip-flops (6,016 of the top and 861 in each slice). A full load
takes 742 shift cycles of 10 ns.

Power
-----

The block has one supply, ``VDD`` with ground ``VSS``, 0.7 V at TT, where power and static IR drop are
judged. Its supply pins are the straps of the top's M8 and M9 mesh (run, ``tmu_pins.txt``):

=======  =====  ======  ======  ============================================
Net      Layer  Straps  Width   Centres (um)
=======  =====  ======  ======  ============================================
``VDD``  M9     34      2.000   x = 4.836 + 8k, k = 0 to 33, full height
``VSS``  M9     33      2.000   x = 8.836 + 8k, k = 0 to 32, full height
``VDD``  M8     17      2.000   y = 4.310 + 8k, k = 0 to 16, full width
``VSS``  M8     16      2.000   y = 8.310 + 8k, k = 0 to 15, full width
=======  =====  ======  ======  ============================================

Feed points. The block assumes bumps on a 40 um array for each rail, with the ``VSS`` array 20 um from
the ``VDD`` array in x and in y, each bump on an M8-M9 via array of its rail (the power document,
section Bump map):

======  ==============================================================  ==================  =====
Rail    x (um)                                                          y (um)              Bumps
======  ==============================================================  ==================  =====
VDD     36.836, 76.836, 116.836, 156.836, 196.836, 236.836              28.31, 68.31,       18
                                                                        108.31
VSS     16.836, 56.836, 96.836, 136.836, 176.836, 216.836, 256.836      8.31, 48.31,        28
                                                                        88.31, 128.31
======  ==============================================================  ==================  =====

IR share. The block's static drop is judged from these points, each held at the supply, to every cell:
at most 3% of the supply on each rail (the Indus-TMU requirements, section 4), shared out as 1.0% in the
slice and 2.0% at the top (the power document, section Limits). Drop outside the block, in the bumps,
the package and the GPU's grid, is not in these figures and comes on top of them.

===================  ==================  ==================  ==========================================
Level                ``VDD`` drop, TT    ``VSS`` drop, TT    Source
===================  ==================  ==================  ==========================================
slice                0.242%              0.229%              slice sign-off, clean build ``dab5234``
top                  1.268%              1.003%              top sign-off at ``cf9373f``
flat block           1.329% (9.31 mV)    1.024% (7.17 mV)    flat sign-off at ``cf9373f``
===================  ==================  ==================  ==========================================

Power on the incoherent workload at TT is 78.60 mW for the flat block, of which sign-off counts
34.09 mW in the macros (flat sign-off at ``cf9373f``). The banks are taken at 1.5 mW and the
reorder-buffer macros at 2 mW each, the requirements' figures. The timing model carries no power.

Droop sensor
------------

``u_sensor`` (``droop_sensor``, 10 × 6 um) is centred on the die centre (136.836, 68.310), R0, with its
signal and supply pins on M4 on its west side. The GPU top does not reach it: it sits inside the
block's obstruction.

==================================  =============================================================
Item                                Figure
==================================  =============================================================
placement halo                      2 um on each side, a hard placement blockage; rows cut 2 um
                                    from it (the floorplan document, section Top)
routing blockage                    M1, M2 and M3 over the whole cell (its LEF's obstruction)
measured in the routed top          2.000 um of halo on each side; 0 of 46,460 routed signal nets
                                    with M1 to M3 metal over it (own checks at ``ffe8d86``)
``alert``                           150 ps after the rising edge of ``clk``, every corner
``en``                              setup 30 ps, hold 20 ps to ``clk``
``thr_droop``, ``thr_temp``         no timing arc; held static by the ring registers ``THR_DROOP``
                                    (0x1) and ``THR_TEMP`` (0x2), reset 0xFF, which ignore writes
                                    while ``SENSOR_EN`` = 1
draw                                1 mA, its Liberty's leakage of 1 mA × the corner's supply
supply-pin drop                     0.85% ``VDD`` (5.94 mV), 0.81% ``VSS`` (5.64 mV) of 0.7 V at TT,
                                    limit 2% (own checks at ``ffe8d86``, on the flat IR)
alert stop                          3 ``clk`` edges from the alert to the first edge without a
                                    taken tap, limit 3 (``make bench``, run ``test=alert``)
==================================  =============================================================

The sensor's views (``droop_sensor.lef``, ``droop_sensor_ss.lib``, ``_tt``, ``_ff``) are handed over
as the project wrote them, to the requirements' figures (section 2).

Timing model
------------

``tmu_CORNER.lib`` and ``tmu_CORNER_early.lib`` are written by OpenSTA's ``write_timing_model`` from the
flat block's netlist and extraction, one corner a session, in functional mode, with propagated clocks.

* Setup and hold arcs of each input to its clock are scalar, with the clock tree's insertion delay in
  them. They were measured with each input at the slew that a ``BUFx2_ASAP7_75t_R`` gives it, but
  without that driver's delay, which the GPU top's own driver supplies.
* Each clocked output has a clock-to-output table on its load. The late library holds the late
  clock-to-output. The early library holds the early one. On the run, the rising early arrival is 11.9 to
  32.4 ps before the late one at SS (5.2 to 14.8 ps at FF) on the outputs other than the three below, and
  201.7 to 267.5 ps (141.9 to 164.1 ps at FF) on ``tap_ready``, ``fill_ready`` and ``res_valid``, whose late path starts at the core reset
  synchroniser. Read the early library as the corner's minimum library (OpenSTA ``read_liberty -min``),
  or hold at the outputs is judged from the late arrival.
* The arcs carry no derate and no uncertainty. The GPU top derates the model as its own cells.
* ``scan_en`` has no arc, since it is held at 0. ``rst_n`` has setup arcs to both clocks and no hold
  arc, since its hold check is cut.
* ``VDD`` and ``VSS`` are supply pins at the corner's voltage. The area is the outline's.

``make check-handoff-model`` times every port of the model in a wrapper netlist and of the flat block
on its extraction, at SS and FF, with both clocks at their ports, each port at its clock's edge, the
drivers and loads above, and neither derate nor uncertainty. It holds each port's setup and hold slack,
and each output's late and early clock-to-output, to within 5 ps of the flat block. 5 ps is 0.5% of the
core period and less than the 8 ps of hold uncertainty in the requirements (section 3). On the run:

==========  ===============================  ===============================
Corner      Figure                           Worst difference, model less flat
==========  ===============================  ===============================
SS          setup, 380 inputs                −1.6 ps (``tap_data[106]``)
SS          hold, 379 inputs                 +2.4 ps (``tap_valid[3]``)
SS          late clock-to-output, 181        +1.9 ps slack (``scan_out[12]``)
SS          early clock-to-output, 181       −1.7 ps slack (``scan_out[12]``)
FF          setup, 380 inputs                −1.9 ps (``tap_valid[3]``)
FF          hold, 379 inputs                 +2.1 ps (``tap_valid[3]``)
FF          late clock-to-output, 181        +1.4 ps slack (``scan_out[12]``)
FF          early clock-to-output, 181       −1.5 ps slack (``scan_out[12]``)
==========  ===============================  ===============================

Release 1.1
-----------

Release 1.1 adds ``FORCE_STOP``, bit 2 of ``CTRL``, with which firmware can hold tap intake without the
sensor, for example while it recalibrates the sensor or changes a rail. The change is a functional ECO on
the top's final database of release 1.0. The slices, the outline, the ports and the pins do not change
(the specification, section Release 1.1).

``CTRL`` (ring address 0x0) in release 1.1:

=======  ==============  ======  =====  ====================================================
Bits     Field           Access  Reset  Meaning
=======  ==============  ======  =====  ====================================================
[0]      ``SENSOR_EN``   RW      0      sensor enabled, as in release 1.0
[1]      ``STOP_EN``     RW      1      the alert stops intake, as in release 1.0
[2]      ``FORCE_STOP``  RW      0      1 stops tap intake (new in release 1.1)
[7:3]    ---             ---     0      read 0, writes ignored
=======  ==============  ======  =====  ====================================================

Software. ``CTRL`` still resets to 0x02, and a write sets all three bits from data bits [2:0]. Software
that writes 0x00 to 0x03, as for release 1.0, leaves ``FORCE_STOP`` at 0 and sees no change. A write with
bit 2 set stops tap intake. A write of 0xFF, which read back 0x03 in release 1.0, now reads back 0x07 and
holds intake until bit 2 is cleared, so code that writes 0xFF to set both enables must write 0x03. While
``FORCE_STOP`` is 1, ``tap_ready`` is low. Fills go on, every warp already taken completes, and the alert
registers do not change. Counted in ``clk`` edges after the ``ring_clk`` edge that takes the write, no tap
is taken from edge 5 after a set, and taps can be taken again from edge 5 at the latest after a clear (k = 5,
the interface specification, section Software intake stop). A write to ``STOP_EN`` while the alert holds
passes one register more: no tap from edge 6 after a set, taps again from edge 6 at the latest after a
clear, as in release 1.0 (the interface specification, section Crossings).

Reset. ``FORCE_STOP`` reaches the core through a synchroniser that resets to 1 with the core. With the
bit at 0, the first tap after reset can be taken at edge a+5, where edge a is the first ``clk`` edge that
samples ``rst_n`` high. Release 1.0 took it at edge a+3. The first fill is still taken at edge a+3. A
core reset alone, for example a ``rst_n`` pulse of about 3 ns, leaves ``CTRL`` as it was, and with
``FORCE_STOP`` = 1 no tap is taken after it until software clears the bit. A ring reset clears the bit.
A sender that follows ``tap_ready`` needs no change.

Scan chains. The three new flip-flops are scan flip-flops on the chains of their clocks:

====================  ==================================  ============  ===============================
Ports                 Chains                              Clock         Flip-flops, parity
====================  ==================================  ============  ===============================
``scan_*[4s+3:4s]``   the four chains of slice *s*        ``clk``       216, 216, 216 (even), 213 (odd),
                                                                        as in release 1.0
``scan_*[23:16]``     the top's ``clk`` chains            ``clk``       744 (even) in chain 16, which holds
                                                                        the ``FORCE_STOP`` synchroniser,
                                                                        742 (even) in the other seven
``scan_*[24]``        the ring node's chain               ``ring_clk``  81 (odd), 80 in release 1.0
====================  ==================================  ============  ===============================

Chain 24 now inverts its data, so a tester pattern for it must expect the inverted stream. The block
holds 9,463 scan flip-flops (6,019 of the top), and a full load takes 744 shift cycles of 10 ns.

Views. What changes for the GPU top against release 1.0:

====================================  ============================================================
View                                  In release 1.1
====================================  ============================================================
``tmu.gds``                           changed: the top's new cells and rerouted nets
``tmu.v``                             module ``tmu`` changed; module ``tmu_slice`` as in release 1.0
``tmu.spef``                          changed, extracted from the top's ECO database
``tmu_slice.spef``                    as in release 1.0
``tmu.lef``, ``tmu_pins.txt``         as in release 1.0: outline, ports, pins, pin order,
                                      obstructions and supply straps
``tmu_CORNER.lib``,                   the same ports and arcs, written again from the flat block of
``tmu_CORNER_early.lib``              the ECO, with their figures held to that layout within 5 ps by
                                      ``make check-handoff-model`` (section Timing model)
``tmu_func.sdc``, ``tmu_shift.sdc``   the budgets and exceptions of release 1.0, written again from
                                      the flat block of the ECO
slice constraints and budgets         as in release 1.0
sensor views                          as in release 1.0
====================================  ============================================================

The new crossing from ``ring_clk`` to ``clk`` lies inside the block and falls under the bound between
the two clocks (section Clocks and modes), so the GPU top constrains nothing new. The sensor, its halo
and its routing blockage are as in release 1.0. No new cell lies in the halo, and no new wire on M1 to
M3 passes over the sensor.

Release 1.1 is judged by its own sign-off configurations, ``signoff/tmu_force_stop.toml`` and
``signoff/tmu_flat_force_stop.toml``, with the locked limits of release 1.0. Both read SIGNOFF PASS at
``d7a8c32``, the ECO's own targets included (92 rerouted nets of at most 200). Its figures on that run:

=====================================  ==============================================
Figure                                 Release 1.1
=====================================  ==============================================
setup at SS, top alone and flat        +12.7 ps, +1.9 ps
hold at FF, top alone and flat         +5.3 ps, +5.3 ps
port skew at SS, top alone and flat    31.7 ps, 39.2 ps
IR drop at TT, VDD, top and flat       1.318%, 1.358%
workload power at TT, flat block       78.35 mW
scan chains                            25 flushed on the 1.1 netlist (``make eco-scan-flush``)
timing model against the layout        worst 2.4 ps at SS, 2.1 ps at FF (``make eco-check-handoff-model``)
=====================================  ==============================================

``make eco-handoff`` writes the 1.1 views into ``build/eco/force_stop/handoff/``.

Release 1.2
-----------

Release 1.2 mends two faults of the resets alone, as a functional ECO on the top's final database of
release 1.1 (the specification, section Release 1.2). The slices, the outline, the ports, the pins and
the register map do not change. What software and the GPU top see:

* ``ALERT_COUNT`` and ``WARP_COUNT`` reset with the ring node, not the core. A core reset alone keeps
  both counts and ``ALERT_SEEN``; in releases 1.0 and 1.1 it cleared the counts, set ``ALERT_SEEN`` and
  could show the ring for one ``ring_clk`` cycle a count that the counter never held (the interface
  specification, section Reset). Software that cleared ``STATUS`` before a core reset alone reads 0x00
  after it, unless an alert came.
* The sensor reads a copy of ``THR_DROOP`` and ``THR_TEMP`` that changes only while its ``en`` is low,
  also in a ring reset alone (the interface specification, section Crossings). A threshold write still
  takes effect only while ``SENSOR_EN`` is 0.
* The new ``clk`` synchroniser of the ring's reset, ``u_count_reset_sync``, lies inside the block and
  falls under the bound between the two clocks, so the GPU top constrains nothing new.

Scan chains in release 1.2, from the chain flush of the ECO's netlist (``make reset-eco-scan-flush``,
``runs/tmu_reset_alone/scan_flush.txt``):

====================  ==================================  ============  ===============================
Ports                 Chains                              Clock         Flip-flops, parity
====================  ==================================  ============  ===============================
``scan_*[4s+3:4s]``   the four chains of slice *s*        ``clk``       216, 216, 216 (even), 213 (odd),
                                                                        as in release 1.0
``scan_*[23:16]``     the top's ``clk`` chains            ``clk``       746 (even) in chain 16, which holds
                                                                        the ``FORCE_STOP`` synchroniser and
                                                                        ``u_count_reset_sync``, 742 (even)
                                                                        in the other seven
``scan_*[24]``        the ring node's chain               ``ring_clk``  97 (odd), with the sensor's 16
                                                                        threshold copies; 81 in release 1.1
====================  ==================================  ============  ===============================

The block holds 9,481 scan flip-flops (6,037 of the top), and a full load takes 746 shift cycles of
10 ns.

The views change as in release 1.1: ``tmu.gds``, ``tmu.v`` (module ``tmu``), ``tmu.spef`` and the timing
model and SDC written again from the 1.2 flat block; ``tmu.lef``, ``tmu_pins.txt``, the slice views and
constraints and the sensor views are as in release 1.0. ``make reset-eco-handoff`` writes them into
``build/eco/reset_alone/handoff/``. Release 1.2 is judged by ``signoff/tmu_reset_alone.toml`` and
``signoff/tmu_flat_reset_alone.toml`` (the README, section Status, gives their verdicts and the run).

Estimates
---------

These views rest on typical-only or abstract views, and figures from them are estimates:

* ``fakeram7_256x32`` (the banks) and ``fakeregfile_64x64`` (the reorder buffer) have a typical view
  only, used at every corner with 10% derate. The timing model is measured on the flat netlist with
  these views in it.
* The sensor's views give one figure at every corner, so they count as typical, with 10% derate.
* Power and IR drop take the macros at the requirements' figures (1.5 mW a bank, 2 mW a reorder-buffer
  macro) and the sensor at 1 mA. Sign-off marks its power and IR figures as estimates for this reason.
* The top's sign-off times the slices by their own timing models. The block's model is written from the
  flat netlist and does not rest on them.

Open items
----------

* The model covers functional mode only. Shift-mode timing at the ports is in ``tmu_shift.sdc`` with
  the netlist and SPEFs.
* The model's checks are scalars at the characterisation slew. An input driven with another slew
  shifts its first stage's delay, which the model does not follow.
* OpenSTA reads one clock-to-output arc for a pin pair: a second arc in the same library was not read
  on the run. The early clock-to-output therefore stands in a library of its own beside the late one.
* The top's M9 straps reach 9 nm past the north and south edges in ``tmu.gds`` (its extent is (0, −0.009)
  to (273.672, 136.629) um on the run, ``readback.txt``). The abstract's shapes end at the outline.
* Two plan items stay pending, neither judged by sign-off: the sustained rate of 11.74 cycles a warp
  holds 2.3% of margin against the 12 of the requirements, where the plan wanted 4%; one mutant of
  the top bench's draw survives (the README, Verification).
