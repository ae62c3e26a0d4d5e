Release 1.2: the counts and thresholds through a reset of one domain, as an ECO
===============================================================================

The change (``eco/reset_alone/rtl.patch``, after release 1.1's patch) is applied to a copy of the RTL
and resynthesised with the 1.0 settings: 40,907 cells against 40,825 for release 1.1. The ECO stage
(``eco/reset_alone/eco.tcl``) works on release 1.1's top, ``build/eco/force_stop/9_final.odb``, and
release 1.1's second stage (``eco/force_stop/setup.tcl``) writes ``9_final``, the top of release 1.2.
Threads are 8 in every stage. The run below is the one at the commit that adds this record.

Changed cones
-------------

``eco/reset_alone/cones.py`` compares the 1.1 resynthesis with the 1.2 synthesis as release 1.1's
script does: every endpoint of both netlists is simulated from the same biased random values at the
leaves, and an endpoint counts as changed only where its values differ. The report
(``build/eco/reset_alone/cones.txt``)::

  tmu: 5594 endpoints, 133 changed or new, 0 gone

The 133 endpoints are the inputs of the alert counter, the warp counter, the alert backlog and
``quiet``, the ring's count synchronisers and ``alert_count_previous``, the 18 new flip-flops
(``u_count_reset_sync``, ``u_ring.sensor_threshold_droop``, ``u_ring.sensor_threshold_temp``) and the
sensor's 16 threshold inputs. Every other module reports 0 changed endpoints.

Release 1.1's script takes a net of a new cone from the database where an old gate's output has the
same values, and names that gate as the first netlist names it. For release 1.1 the first netlist was
the 1.0 synthesis, from which the 1.0 database was built. Release 1.1's database was built from the 1.0
synthesis and 1.1's patch, so the names of the 1.1 resynthesis mean other gates there: the first run of
this ECO took ``_0800_`` for the ring's reset and gave ``u_count_reset_sync``'s first stage a ring-side
OR gate (-983.6 ps at SS; ``runs/release.rst``, section Release 1.2 work). The release 1.2 script
shares no old gate. Each cone is copied whole, down to leaves that the database names as the
synthesis does: ports, registers and macros. The one output of a kept module that a cone reads,
``u_back``'s ``warp_released``, is read at the gate that drives it in the module, ``u_back/_3377_``,
which in the database drives ``u_warp_counter.increment``. The patch is 253 gates and 18 scan
flip-flops (200 gates with old gates shared). Sign-off's ``equiv`` compares the final netlist with the
1.2 synthesis register by register.

Placement, chains, clock and hold
---------------------------------

The flip-flops are placed on their neighbours and legalised with every other cell locked:
``u_count_reset_sync`` beside ``u_alert.u_alert_counter.count[0]`` on ``clknet_leaf_59_clk_regs``, and
each threshold copy beside its threshold register on the ring's leaves. The two synchroniser stages
follow ``count[0]`` in chain 16 (744 to 746), and the 16 copies follow their threshold registers in
chain 24 (81 to 97). ``u_ring.threshold_droop[3]`` ends chain 24, so its copy goes before it. The 188
gates of the replaced cones drive nothing after the patch and are removed, 3 placement buffers among
them. Legalisation moved the 271 new cells by 5.1 um at most and no 1.1 cell.

Hold at FF on release 1.1's extraction, with a margin of 5 ps and the west inputs' 6 ps::

  before repair FF: worst hold slack 5.3 ps, worst setup slack 220.4 ps
  [INFO RSZ-0033] No hold violations found.

Routing
-------

The stage routes the changed nets with the non-default rules off the 162 clock nets that keep their
wires, as release 1.1's does, and nets that come back on the same shapes take their record from before
the route (``eco/force_stop/wires.py``)::

  eco: non-default rules off 162 nets for the route
  [INFO DRT-0199]   Number of violations = 386.   (then 41, 44, 1, 0)
  eco: 380 nets routed again, 0 routes again for pins without access
  wires.py: 164 nets with the same shapes and a new record, 23 moved
  eco: 164 nets take their wire record from before the route

The stage took 14 minutes. Sign-off's ``frozen`` counts 591 nets whose record differs from release
1.1's, against a target of 760 (twice the 380 nets that the stage routes again).

Setup after the route
---------------------

On the extraction of ``8_eco``, setup at SS read +5.0 ps, on a path from the core reset's synchroniser
through ``_0696_`` and its buffers into ``u_back/u_release.slot_freed[3]``: the copied cones read
``u_core_reset_sync.reset_n_sync`` and load its net. The second stage took one cell at a time of the
worst path to the next faster Vt (``build/eco/reset_alone/9_final.log``)::

  8_eco SS: worst setup slack 5.0 ps, worst hold slack 17.1 ps
  u_back/_4325_: AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, worst setup slack 5.0 to 9.9 ps
  u_front.u_request_xbar/_2426_: AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_SL, worst setup slack 9.9 to 12.6 ps
  9_final SS: worst setup slack 12.6 ps after 2 swaps

The finish settings swapped one slew driver too, so three cells changed size. On ``9_final``'s own
extraction setup reads +12.6 ps at SS and hold +5.0 ps at FF (``runs/tmu_reset_alone/route_timing.txt``).

Sign-off
--------

``tmu_reset_alone`` on ``9_final`` at ``9b9f69e``: SIGNOFF OPEN, 29 checks pass, ``rtl`` open on a
``tool:`` row (``runs/release.rst``, section Release 1.2). ``tmu_flat_reset_alone`` on the flat merge at
``79ef076``: SIGNOFF PASS, 29 checks. ``frozen`` against release 1.1, at both levels: 0 changes of ports,
pins, pin order, outline, placement and clock tree outside the listed new sinks and removed gates;
271 cells added, 188 removed, 3 resized, 0 moved, 591 nets rerouted.

==========================  ===================  ===================
Figure                      1.1 (``9_final``)    1.2 (``9_final``)
==========================  ===================  ===================
top setup, SS               +12.7 ps             +12.6 ps
top hold, FF                +5.3 ps              +5.0 ps
flat setup, SS              +1.9 ps              +1.9 ps
flat hold, FF               +5.3 ps              +5.0 ps
flat port skew, SS          39.2 ps              39.1 ps
top IR drop, VDD, TT        1.318%               1.318%
flat IR drop, VDD, TT       1.358%               1.358%
top cells                   44,573               44,656
==========================  ===================  ===================

Hold at FF at both levels is +5.0 ps on the scan input of ``u_back/u_return_xbar/crossbar_valid[1]``;
release 1.1's worst, +5.3 ps, was on ``u_back/u_accumulate.g_slot[1].lane[4]``.
