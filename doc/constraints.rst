Constraints
===========

Each level has one SDC file a mode in ``flow/sdc/``. Times are in ps and capacitances in fF, the units of
the ASAP7 cell libraries. The flow times the functional mode. Sign-off reads every mode at every corner.

=============  ==========================  ==========================================================
Level          Files                       Use
=============  ==========================  ==========================================================
``tmu_slice``  ``tmu_slice_func.sdc``,     the slice alone, with port budgets from the top
               ``tmu_slice_shift.sdc``
``tmu``        ``tmu_func.sdc``,           the top, with the slices as hardened blocks
               ``tmu_shift.sdc``
``tmu_flat``   ``tmu_flat_func.sdc``,      the assembled block; the top's files and the banks' derate
               ``tmu_flat_shift.sdc``
=============  ==========================  ==========================================================

Clocks and modes
----------------

============  ============  ============  =========================================================
Clock         ``func``      ``shift``     Source
============  ============  ============  =========================================================
``clk``       1000 ps       10000 ps      port ``clk``
``ring_clk``  4000 ps       10000 ps      port ``ring_clk`` (top and flat levels only)
============  ============  ============  =========================================================

* Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes.
* ``scan_en`` is held by case analysis: 0 in ``func``, so the scan multiplexers select D and the clock
  gates follow their enables, and 1 in ``shift``, so the multiplexers select SI and the clock gates pass
  every edge.
* The flow's own sessions set ``::flow_scan_free`` before reading the functional SDC, which then leaves
  ``scan_en`` free. Its net (an SE pin on every flip-flop) is then buffered like any other, and the
  shift paths are timed at the functional period. Held at 0, the net was left unbuffered and reached a
  slew of 8.3 ns in the placed slice.
* Clocks are ideal until the clock tree is built. The port budgets then follow the tree (below).

Derates
-------

================================  ==============  ==============================================
Object                            Early / late    Reason
================================  ==============  ==============================================
every cell and net                0.95 / 1.05     on-chip variation
``fakeram7_256x32`` cells         0.90 / 1.10     the bank has a typical view only
``fakeregfile_64x64`` cells       0.90 / 1.10     the reorder-buffer macro has a typical view only
``droop_sensor`` cells            0.90 / 1.10     the sensor's views give one figure at every
                                                  corner, so they count as a typical view
================================  ==============  ==============================================

The slice's timing models are written without derates. The top derates the models' arcs as it
derates its own cells, so that no arc is derated twice.

Drivers and loads
-----------------

Every input, the clock ports included, is driven by ``BUFx2_ASAP7_75t_R``. Every output carries 4 fF,
except ``res_*``, which carries 8 fF. The slice's ports take the same driver and load, which stand for
the top's registers and buffers beside the slice's port group.

The timing models of the slice are written with the clock port's driver left out
(``::block_views``), because ``write_timing_model`` adds the driver to every arc of the model and the
top's own driver would then be counted twice.

Port budgets
------------

Budgets count from the mean clock arrival at the registers: each SDC sources ``/opt/signoff/sdc.tcl``
and uses ``at_mean_arrival``, which gives ``-clock`` before the tree and adds a reference pin after it.

Top, functional mode (the Indus-TMU requirements, section 4):

========================================================  ============  ========  ========  ========
Ports                                                     Clock         Input     Output    Edge
========================================================  ============  ========  ========  ========
``tap_valid``, ``tap_data``, ``fill_valid``,              ``clk``       450       ---       west
``fill_addr``, ``fill_data``
``tap_ready``, ``fill_ready``                             ``clk``       ---       450       west
``res_valid``, ``res_warp``, ``res_beat``, ``res_data``   ``clk``       ---       500       east
``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   ``ring_clk``  1600      ---       south
``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``  ``ring_clk``  ---       1600      south
``rst_n``, ``scan_in[23:0]``                              ``clk``       450       ---       south
``scan_out[23:0]``                                        ``clk``       ---       500       south
``scan_in[24]``                                           ``ring_clk``  450       ---       south
``scan_out[24]``                                          ``ring_clk``  ---       500       south
========================================================  ============  ========  ========  ========

Minimum delays are 0 on every port. In ``shift`` every port has 2000 ps each way, the tester's share of
the 10 ns shift cycle; chain 24 and the ring ports count from ``ring_clk``, the rest from ``clk``.

Slice, functional mode: inputs 350 ps, outputs 680 ps, minimum 0, all on ``clk``. The derivation is in
the floorplan document, section "Slice port budgets".

Exceptions
----------

Each exception has its reason written above it in the SDC.

=====================================================  ===========  ==========================================
Exception                                              Levels       Reason
=====================================================  ===========  ==========================================
``set_case_analysis 0/1 scan_en``                      all          selects the mode
``set_max_delay 1000 -ignore_clock_latency`` between   top, flat    the clocks are asynchronous; every path
``clk`` and ``ring_clk``, both ways                                 between them ends on a two-flop
                                                                    synchroniser, so it is bounded by one
                                                                    core period
``set_false_path -hold`` between ``clk`` and           top, flat    the same paths have no hold relation
``ring_clk``, both ways
``set_max_delay 1000``                                 top, flat    ``rst_n`` is asynchronous at the pin and
``-ignore_clock_latency -from rst_n``                               enters only the two reset synchronisers
``set_false_path -hold -from rst_n``                   top, flat    as above
=====================================================  ===========  ==========================================

There are no clock groups and no false paths inside a clock. The longest bound is 1000 ps, the
specification's limit for a crossing or an asynchronous input.
