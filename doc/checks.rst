Own checks
==========

The ``signoff`` command judges the function, timing, layout, power grid and IR drop of every level. Some
targets of the Indus-TMU requirements lie outside it: the Vt mix, the slice utilisation, the outline
ratio, the channel widths, the sensor's keep-out, the drop at the sensor's supply pins, the slack of the
alert path, and the floorplan and scan settings that the requirements (section "Verification and
sign-off") hold the placed design to in CI. The scripts in ``checks/`` judge these on the databases that
the flow writes. No script repeats a check of ``signoff``. The limits are constants in the scripts, each
with the section of the requirements that sets it, because the locked limits files have no key for them.

Each check reads the newest stage database of its level, which is the file ``build/LEVEL/N_NAME.odb`` with
the highest stage number *N*, unless a database is named. It prints one ``PASS`` or ``FAIL`` line for each
part and exits with status 1 if any part failed. A check that cannot run fails. A missing database or result
file, a database that is not routed where wires are judged, an unreadable row and a crash are failures.

The top's databases of releases 1.1 and 1.2, ``build/eco/force_stop/9_final.odb`` and
``build/eco/reset_alone/9_final.odb``, are not stages of ``build/tmu``. The checks of each release name
its database (``CHECKS_TOP_DATABASE``) with the IR results of its flat block's sign-off (``CHECKS_IR``),
and the chain flush takes its netlist and chain table (``SCAN_NETLIST``, ``SCAN_CHAINS``). ``make
check-slvt`` counts the newest stage of each level and so does not see those databases.

Running
-------

* ``make checks`` runs every check and fails if any failed. ``make check-slvt`` and the other targets in the
  table run one check. Each writes its output to ``build/checks/``.
* ``make checks-selftest`` runs every check on its bad input (``checks/selftest.sh``). It passes only if each
  check fails with its own ``FAIL`` line and exit status 1. A crash, or a failure of another part of the same
  check, does not count. Six controls repair one part of a bad input and must pass it. The run takes about
  3 minutes with 4 threads.
* ``make signoff-verdicts`` reads the last line of each configuration's sign-off output,
  ``build/signoff/NAME.log``, which ``make signoff`` writes, and fails unless every one of the seven
  configurations reads ``SIGNOFF PASS``. A missing log, ``SIGNOFF OPEN``, ``SIGNOFF PARTIAL`` and
  ``SIGNOFF FAIL`` fail it. ``SIGNOFF_VERDICTS`` names another folder of logs.
* ``CHECKS_SLICE_DATABASE``, ``CHECKS_UTILISATION_DATABASE``, ``CHECKS_TOP_DATABASE``,
  ``CHECKS_FLAT_DATABASE`` and ``CHECKS_IR`` name other inputs, and ``CHECKS_BUILD`` another output
  folder. ``CHECKS_LEVELS`` lists the levels whose Vt mix is counted (default ``tmu_slice tmu
  tmu_flat``).
* ``make eco-checks`` runs every check on the databases of release 1.1: the ECO's top database
  ``build/eco/force_stop/9_final.odb``, the flat block merged from it and the 1.0 slice, with the sensor's
  drop from ``build/signoff/tmu_flat_force_stop/ir``. Its output goes to ``build/eco/force_stop/checks/``.
  ``make reset-eco-checks`` does the same for release 1.2 (``build/eco/reset_alone/``,
  ``build/signoff/tmu_flat_reset_alone/ir``).

Definitions
-----------

* A cell is an instance of a standard cell of LEF class CORE, tie cells included. Fill and decap (CORE
  SPACER), taps and endcaps (CORE WELLTAP, ENDCAP) and macros and hardened blocks (BLOCK) are not cells. The
  Vt flavour is the suffix of the ASAP7 cell name (``_R``, ``_L``, ``_SL``). Each level is counted alone. In
  ``tmu`` the slices are blocks, so only the top's own cells count.
* Utilisation is the area of the cells, taps and macros over the core area, as ``signoff`` counts its
  figure ``utilisation_pct``. Fill and decap do not count. The check reads the slice's detailed placement
  (``build/tmu_slice/5_dpl.odb``), before the clock tree and repair add cells, and passes only within 1
  point of 54%.
* Flop A is every register whose data input is in the fan-out of the sensor's ``alert`` pin. The
  ``tap_ready`` register is every register in the fan-in of the ``tap_ready`` port. The check times the
  sensor to flop A and flop A to the ``tap_ready`` register, setup at SS with the flow's libraries and
  functional constraints. A placed database gets parasitics estimated from the placement and ideal clocks.
  A routed one gets parasitics extracted with the kit's rules and propagated clocks.
* The drop at the sensor is read from the voltage files that the ``ir`` check of the ``tmu_flat`` sign-off
  run writes (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The drop on each rail is taken against
  the supply of the sensor's typical Liberty (0.7 V), which is the corner of that check.
* The routing layers are those that the flow's ``set_routing_layers`` stores in the database, for signals
  and for clocks.
* A register is a cell with a ``CLK`` input and a ``Q`` or ``QN`` output. A scan register also has ``SI`` and
  ``SE``. Every register must be a scan register from the scan swap (stage 3) on.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 14 32

   * - Check
     - Target
     - Limit
     - Script
     - Seen to fail on
   * - SLVT share
     - ``check-slvt``
     - At most 28% of the cells of each level are SLVT (requirements, section 4).
     - ``vt_share.py``
     - ``slvt_heavy``, the slice with the first third of its cells swapped to SLVT, gave 33.3% on the placed slice.
   * - Slice utilisation
     - ``check-utilisation``
     - 54% at RTL freeze, within 1 point (section 4). Before the freeze, 45% to 60%.
     - ``slice_utilisation.py``
     - ``utilisation_low``, the slice with cells removed to 40.0%, fails before freeze.
       ``utilisation_near``, cells removed to 52.0%, fails at freeze and passes before it.
   * - Outline ratio
     - ``check-outline``
     - Die width over height 2 within 1% (section 4).
     - ``outline_ratio.py``
     - ``outline_tall``, the top's die made 5% taller, gave 1.913.
   * - Channel widths
     - ``check-channels``
     - At most 12 um between the north slices and between the south slices (section 4).
     - ``channel_width.py``
     - ``channel_wide``, the east slices moved 3 um east, gave 13.152 um in both channels.
   * - Sensor halo and blockage
     - ``check-sensor-halo``
     - A hard placement blockage or an instance halo reaches at least 2 um past ``u_sensor`` on each side.
       M1, M2 and M3 are blocked over its whole outline. No row cell overlaps the halo (section 2).
     - ``sensor_halo.py``
     - ``halo_missing`` has the blockage removed. ``halo_intruder`` has a cell 1 um west of the sensor.
       ``sensor_no_obstructions`` is built from the sensor's LEF without its OBS section.
   * - Sensor wires
     - ``check-sensor-wires``
     - In the routed database, no signal or clock metal on M1 to M3 (a via at its lower metal) overlaps the
       sensor's outline (section 2, exit criteria).
     - ``sensor_wires.py``
     - ``wire_m2`` has an M2 wire across the sensor. A placed database fails as not routed.
   * - Sensor supply drop
     - ``check-sensor-drop``
     - At most 2% of the supply at the sensor's ``VDD`` and at its ``VSS`` pins, flat IR results (section 2).
     - ``sensor_drop.py``
     - ``sensor_drop_high``, hand-written voltage files, gave 21 mV (3.0%) on ``VDD``. A missing run
       fails with "no IR results".
   * - Alert path slack
     - ``check-alert``
     - Setup slack not negative at SS from the sensor to flop A and from flop A to the ``tap_ready``
       register. A missing path fails (section 2, exit criteria).
     - ``alert_slack.tcl``
     - ``alert_far``, the path's cells moved alternately to the west and east edges, gave -1386.6 ps.
       ``alert_cut``, the ``tap_ready`` register's D input cut, has no path.
   * - Floorplan and scan targets
     - ``check-floorplan``
     - Top ports ``tap_*`` and ``fill_*`` on the west edge, ``res_*`` east, ``ring_*``, ``clk``, ``rst_n`` and
       ``scan_*`` south. Slice ports on the south edge of the R0 image, east half. Macros in R0, MX, MY or
       R180. ``u_slice0`` R0 north-west, ``u_slice1`` MY north-east, ``u_slice2`` MX south-west,
       ``u_slice3`` R180 south-east. Sensor centre within one site (0.054 um) across and one row (0.27 um)
       up or down of the die centre. Signal and clock layers set, at most M6 in the slice and M7 in the top.
       Every register a scan register (sections 2, 4 and 5).
     - ``floorplan_targets.py``
     - One case a part. ``pin_east`` has a ``tap_data`` pin on the east edge, ``macro_turned`` a
       reorder-buffer macro in R90, ``slice_unmirrored`` ``u_slice1`` in R0, ``sensor_off_centre`` the
       sensor 1 um east, ``layers_high`` layers up to M8 and ``scan_plain`` one SDFH flip-flop swapped back
       to DFFHQN.

   * - Hand-off timing model
     - ``check-handoff-model``
     - Every port's setup and hold slack, and every output's late and early clock-to-output, on the
       block's timing model in a wrapper netlist within 5 ps of the flat block on its extraction, at SS
       and FF (the integration note, section Timing model). Both sides must time the same ports.
     - ``model_check.sh``, ``model_ports.tcl``, ``model_compare.py``
     - ``model_late_setup``, the SS model with the first input's setup arc 20 ps longer. The model as
       written is the control.

   * - Released slice views
     - ``check-slice-views``
     - The slice's views in ``views/tmu_slice``, which the top reads, equal to a rebuilt slice's views byte
       for byte below their generator header (LEF, Liberty at SS, TT and FF).
     - ``flow/scripts/release_views.py``
     - ``views_changed``, the released SS view with its first pin capacitance set to 9.999 fF. The views as
       released are the control.

The model check reads the views of ``make handoff`` and is not part of ``make checks``, whose checks
judge the design. Its session on the flat block takes about 2.5 minutes a corner, and its table is kept
until the flat database, its extraction or the check's scripts change.

The bad inputs are made by ``tests/cases/checks/plant.py``, which plants one fault in a copy of the newest
stage database, by ``alert_path.tcl`` for the alert path, and by ``sensor_alone.py``, which builds a block of
the sensor alone from its LEF. The voltage files of the drop check are written by hand. All copies go to
``build/checks/cases/``.

Not covered
-----------

* Scan chains are not traced. Stitching, chain lengths (at most 1,200 flip-flops) and chains that mix
  clocks are not judged until the flow has a stitch stage.
* The routing blockage over the sensor counts one obstruction that covers the outline on each layer. Several
  obstructions that cover it together are not joined.
* The alert path is timed with ideal clocks until the database is routed.

Netlist simulations
-------------------

Two simulations of netlists cover the scan and reset items of the Indus-TMU requirements (section
"Verification and sign-off"): a shift through every scan chain, and a four-state simulation in which no
control output is unknown after reset. The scripts are in ``tb/netlist/``. The standard cells are modelled
from the kit's typical Liberty files by Yosys ``read_liberty``. That command skips the clock gate, whose
function is a state table, so the clock gate is the model in ``tb/cells/``. The memories and the sensor use
the models in ``views/``. The top's netlist gets the slice's netlist in each slice instance.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Target
     - Simulator
     - Netlist
     - Passes when
   * - ``make scan-flush LEVEL=L``
     - Verilator
     - The newest stage database of each level, written out without taps and fill, or ``SCAN_NETLIST`` and
       ``SLICE_SCAN_NETLIST``
     - Every scan flip-flop of the netlist is on exactly one chain of ``build/L/chains.txt``, every scan
       port has a chain, and every chain returns the pattern after exactly its length, with its parity.
   * - ``make reset-x LEVEL=L``
     - Icarus
     - ``build/L/1_synth.v`` and, for the top, ``build/tmu_slice/1_synth.v``, or ``RESET_NETLIST`` and
       ``SLICE_RESET_NETLIST``
     - No control output is X or Z in any cycle of the check window.
   * - ``make netlist-selftest``
     - both
     - The slice and the top with one fault planted
     - Each test fails on each of its bad inputs with its own ``FAIL`` line and exit status 1.

Scan flush. ``scan_en`` is 1 and the clocks run at the shift rate, 10 ns. The functional inputs are 0, so
the clock gates' enables are low and only their ``SE`` pins let the gated registers shift. Every chain is
shifted at once with 0011 repeated until the longest chain is full, then eight zeros, one walking one and
zeros until the longest chain has emptied. For a chain of length *n*, the output in cycle *t* ≥ *n* must
equal the input of cycle *t* − *n*, inverted when the chain's parity is 1. The length and the parity come
from the stitch stage's ``chains.txt``, or from the table that ``SCAN_CHAINS`` names (``make eco-scan-flush``
takes the ECO's). The parity is the length modulo 2, because the scan flip-flop
(``SDFH``) has only ``QN``. At the top, chain 4\ *s*\ +\ *k* is chain *k* of slice *s* and takes its row
from the slice's ``chains.txt``.

The test prints one ``PASS`` or ``FAIL`` line a chain, with the length, the number of wrong bits and the
cycle at which the walking one left the chain. A chain table that is missing, a line of it that cannot be
read, a scan port without a chain and a build error are failures. Verilator has two states, so an open
``SI`` reads as 0, and the pattern finds it because it carries ones. With ``SE`` open on the slice's 13
clock gates, all four chains failed. With 2 threads (``NETLIST_THREADS``) Verilator builds the slice in about
30 s and the top with its four slices in about 200 s, and each shift takes under 3 s. The build is kept while
its sources are unchanged.

Reset. ``rst_n`` is low from time 0, the clocks run at the functional rates (``clk`` 1.0 ns, ``ring_clk``
4.0 ns and 0.3 ns apart from ``clk``), the valid inputs are 0 and the data inputs are X.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Level
     - Reset held
     - Check window
     - Control outputs
   * - ``tmu_slice``
     - 6 ``clk`` cycles (its ``rst_n`` is a register of the top, whose synchroniser is 2 deep, plus 4)
     - 16 ``clk`` cycles from the release
     - ``ret_valid[3:0]``
   * - ``tmu``
     - 6 ``ring_clk`` cycles (synchroniser depth 2, plus 4)
     - 32 ``clk`` cycles (8 ``ring_clk`` cycles) from the release
     - ``tap_ready``, ``fill_ready``, ``res_valid``, ``ring_in_ready``, ``ring_out_valid``

``ring_out_ready`` is an input of the top, so it is driven (1) and not checked. The test prints the control
outputs at 0.1 ns, before the first edge, to show that they start unknown. Icarus builds and runs the slice in
about 5 s and the top in 25 to 40 s.

Bad inputs. ``tests/cases/netlist/plant.py`` writes a copy of a netlist with one fault, under
``build/netlist/cases/``. The run takes about 50 s.

============================  ==================================================  ==============================
Case                          Fault                                               Seen to fail
============================  ==================================================  ==============================
``scan_input_open``           ``SI`` of the middle stitched flip-flop (file       ``FAIL chain 3``: 109 of 243
                              order) of the slice left open                       bits wrong, no walking one
``scan_flop_unlisted``        The middle scan flip-flop of the slice renamed,     ``FAIL chain table``: 1 scan
                              so that no chain lists it                           flip-flop on no chain
``reset_register_open``       ``D`` of the register behind ``ret_valid[0]`` in    ``FAIL ret_valid``: unknown in
                              the slice's synthesised netlist left open           16 of 16 cycles
``top_reset_register_open``   ``D`` of the ``tap_ready`` register in the flat     ``FAIL tap_ready``: unknown in
                              netlist of the top's newest database left open      30 cycles, from cycle 2
============================  ==================================================  ==============================
