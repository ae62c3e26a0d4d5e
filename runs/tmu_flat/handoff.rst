Hand-off views of the flat block
================================

``make -j2 handoff`` and ``make check-handoff-model`` on the flat block merged from the top's final ECO
(``7_eco``) and the slice's final database, the databases of the sign-off runs at ``cf9373f``. Every
session ran on 4 threads.

==========================================  ========================================================
Step                                        Time
==========================================  ========================================================
abstract and pin table                      0.5 min
timing model, one corner a session          4.4 to 4.8 min each (2.1 GB); 35 s of it in
                                            ``write_timing_model``, most in reading the flat SPEF
                                            twice (100 s each)
block SDC, one mode a session               2.3 min each
slice SDC, one mode a session               0.5 min each
readback in sta, one mode                   1.8 min each (1.5 GB)
whole ``make -j2 handoff``                  13.2 min
model check, flat block's session a corner  2.4 min (1.8 GB); the model's session 40 s
==========================================  ========================================================

The flat block's model took under 5 minutes a corner, so it stays the source of the model; the top's
model with the slices' views was not needed.

The timing model as OpenSTA writes it
-------------------------------------

The first model, written as the slice's views are (the functional SDC with ``::block_views``), failed
the model check at SS on every part but the port list:

.. code-block:: text

   FAIL handoff_model: SS setup of inputs: 380 ports, worst difference -23.7 ps at tap_valid[2] (layout 944.9 ps, model 921.2 ps), tolerance 5 ps
   FAIL handoff_model: SS hold of inputs: 379 ports, worst difference +19.9 ps at tap_valid[2] (layout -169.7 ps, model -149.9 ps), tolerance 5 ps
   FAIL handoff_model: SS late clock-to-output (setup slack) of outputs: 181 ports, worst difference -21.9 ps at res_beat[1] (layout 543.3 ps, model 521.4 ps), tolerance 5 ps
   FAIL handoff_model: SS early clock-to-output (hold slack) of outputs: 181 ports, worst difference +245.6 ps at res_valid (layout 412.8 ps, model 658.4 ps), tolerance 5 ps

Two causes were found.

* ``write_timing_model`` times each input from the SDC's driving cell, so each setup and hold arc holds
  the driver's delay into the port (7.3 ps on ``tap_data[5]``, read as the arrival at the model's pin in
  a wrapper). The GPU top's own driver then adds it again: setup is pessimistic and hold optimistic by
  that delay. The model writer now gives each data input the slew that the driver gave it and removes
  the driver.
* The model has one clock-to-output arc an output, the late one, and OpenSTA reads one arc for a pin
  pair: a second, early arc in the same library left the check's figures unchanged. On ``res_valid`` the late path starts at the
  core reset synchroniser and the early one at the result register: 412.8 ps against 639.7 ps at SS.
  ``make handoff`` now writes an early library a corner, with each output's table moved by its early
  arrival less its late one, to be read as the corner's minimum library.

The first model's late clock-to-output on ``res_beat[1]`` was 21.9 ps later than the layout's. The
model as now written reads within 1.9 ps there; the cause in the first session was not isolated.

The model check after the change (``make check-handoff-model``):

.. code-block:: text

   PASS handoff_model: SS setup of inputs: 380 ports, worst difference -1.9 ps at scan_in[12] (layout 1029.4 ps, model 1027.5 ps), tolerance 5 ps
   PASS handoff_model: SS hold of inputs: 379 ports, worst difference +3.1 ps at scan_in[12] (layout -102.5 ps, model -99.4 ps), tolerance 5 ps
   PASS handoff_model: SS late clock-to-output (setup slack) of outputs: 181 ports, worst difference +1.9 ps at scan_out[12] (layout 420.8 ps, model 422.7 ps), tolerance 5 ps
   PASS handoff_model: SS early clock-to-output (hold slack) of outputs: 181 ports, worst difference -1.8 ps at scan_out[12] (layout 548.6 ps, model 546.8 ps), tolerance 5 ps
   PASS handoff_model: FF setup of inputs: 380 ports, worst difference -1.7 ps at scan_in[12] (layout 1059.8 ps, model 1058.0 ps), tolerance 5 ps
   PASS handoff_model: FF hold of inputs: 379 ports, worst difference +2.5 ps at scan_in[12] (layout -90.0 ps, model -87.5 ps), tolerance 5 ps
   PASS handoff_model: FF late clock-to-output (setup slack) of outputs: 181 ports, worst difference +1.6 ps at scan_out[12] (layout 679.0 ps, model 680.6 ps), tolerance 5 ps
   PASS handoff_model: FF early clock-to-output (hold slack) of outputs: 181 ports, worst difference -1.6 ps at scan_out[12] (layout 307.7 ps, model 306.1 ps), tolerance 5 ps

=======================================  =============  =============
Worst difference, model less layout, SS  First model    As written
=======================================  =============  =============
setup of inputs                          −23.7 ps       −1.9 ps
hold of inputs                           +19.9 ps       +3.1 ps
late clock-to-output                     −21.9 ps       +1.9 ps
early clock-to-output                    +245.6 ps      −1.8 ps
=======================================  =============  =============

The TT model is written the same way and is not checked.

Abstract and SDC
----------------

``write_abstract_lef -bloat_occupied_layers`` gave ``VDD`` and ``VSS`` their M9 straps and, on M1, M2,
M6 and M8, only the stubs where a wire meets the outline (1,124 and 1,125 shapes). It obstructed every
layer up to M9, and its rectangles reached 9 nm past the die, where the grid's straps end. The abstract
now has the M8 and M9 straps as the supply pins (34 and 17 for ``VDD``, 33 and 16 for ``VSS``, 2.0 um
each), obstructions on M1 to M7 only, and every shape inside the outline.

``write_sdc`` names each library cell with its library, which for the sensor is the corner's
(``droop_sensor_ss``), so the derate on it would match nothing at another corner. The written SDC names
them as ``*/droop_sensor`` and so on, as the flow's SDC does.

Readback of the netlist, both SPEFs and each mode's SDC in sta, the SDC alone:

.. code-block:: text

   PASS handoff_readback: func: worst setup slack 11.0 ps at SS, build/handoff/tmu.spef and build/handoff/tmu_slice.spef in each copy
   PASS handoff_readback: func: worst hold slack 29.2 ps at SS, build/handoff/tmu.spef and build/handoff/tmu_slice.spef in each copy
   PASS handoff_readback: shift: worst setup slack 122.0 ps at SS, build/handoff/tmu.spef and build/handoff/tmu_slice.spef in each copy
   PASS handoff_readback: shift: worst hold slack 17.5 ps at SS, build/handoff/tmu.spef and build/handoff/tmu_slice.spef in each copy

The flat block on its own extraction reads setup +11.0 ps and hold +30.4 ps in ``func`` at SS, and hold
+17.5 ps in ``shift`` at SS (``make tmu_flat-timing`` at ``ffe8d86``). The readback leaves 813 drivers
without parasitics: 806 are the clock tree's dummy loads (``clkload*``), whose outputs drive no net, and
the other 7 were not examined.
The readback was not run at FF.

Extractions on a clean build
----------------------------

On a build folder without the final extractions, ``make handoff`` stopped before its first extraction
was read:

.. code-block:: text

   handoff: no build/tmu/7_eco_cuts.spef; make build/tmu/7_eco_cuts.spef writes it

Neither ``make signoff`` nor ``make handoff`` wrote ``build/tmu/7_eco_cuts.spef`` or
``build/tmu_slice/6_final_cuts.spef``, and the hand-off only tested that they were there and newer than
their databases. Each hand-off step now takes the databases, extractions and netlists that it reads as
prerequisites, so ``make handoff`` builds them first. With ``build/tmu/7_eco_cuts.spef`` removed,
``make build/handoff/spef.hash`` extracted the top again (35 s) and went on.

==============================  ==========================  ==========================
``make handoff``                Before                      After
==============================  ==========================  ==========================
extraction missing              stops with the line above   extracts, then writes views
views of the databases of 1.0   every view                  every view, 11.5 min on 4 threads
readback, ``func`` at SS        setup +3.2, hold +17.7 ps   setup +3.2, hold +17.7 ps
==============================  ==========================  ==========================

``make checks-selftest`` passed 29 of 29 on these views. A run from an empty build folder was not made.
