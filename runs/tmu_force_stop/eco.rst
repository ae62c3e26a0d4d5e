Release 1.1: the software intake stop as an ECO
===============================================

The change (``CTRL[2]`` ``FORCE_STOP``, ``eco/force_stop/rtl.patch``) is applied to a copy of the 1.0
RTL and resynthesised with the 1.0 settings: 40,825 cells against 40,850. The ECO stage
(``eco/force_stop/eco.tcl``) works on the top's 1.0 final database, ``build/tmu/7_eco.odb``, and a
second stage (``eco/force_stop/setup.tcl``) writes ``9_final``, the top of release 1.1. Threads are 8
in every stage.

Changed cones
-------------

Yosys numbers its gates anew on every run, and the modules that follow the top in its order come back
restructured even where their RTL is the same (``u_pick``, ``u_rob`` and one write queue here). So
``eco/force_stop/cones.py`` simulates every endpoint of both synthesised netlists from the same values
at the leaves, which are matched by name, and takes an endpoint as changed only where its values
differ. A net of a new cone whose values equal those of a gate's output in the 1.0 netlist is taken
from the database rather than copied. The report (``build/eco/force_stop/cones.txt``)::

  tmu: 5558 endpoints, 8 changed or new, 0 gone
    changed: inst:u_front.u_intake:intake_stop:0 (cone of 1 gates)
    changed: reg:u_ring.force_stop:D:0 (cone of 3 gates)
    changed: reg:u_ring.ring_out_data[2]:D:0 (cone of 16 gates)

Every other module reports 0 changed endpoints. The patch is 22 gates and 3 scan flip-flops. Copied
whole down to the registers, the cones would have been about 80 gates.

The first patch drew 1,024 patterns of plain random values, and one net of the new cone of
``ring_out_data[2]`` matched an old net that differs from it only when a ring write to ``CTRL`` is taken,
a case that needs about ten leaves at once. Sign-off's ``equiv`` found it (``1 of 6019 registers' next
states differ ... u_ring.ring_out_data[2]``), and the gate-level ring run read ``word c15e leaves the
node, expected c15a``. The leaves now take biased values in 320 words of 64 patterns (1 with a
probability of 1/2, 1/4, 3/4, 1/16 or 15/16), and the same net no longer matches. ``equiv`` proves the
final netlist in every case, so a false match cannot pass.

Placement, chains, clock and hold
---------------------------------

The three flip-flops are placed on their neighbours and legalised with every other cell locked: the
synchroniser beside ``u_alert.u_stop_enable_sync``, on its clock leaf ``clknet_leaf_59_clk_regs``, and
``u_ring.force_stop`` beside ``u_ring.stop_enable`` on ``clknet_3_1__leaf_ring_clk``. They follow their
neighbours in chains 16 (742 to 744) and 24 (80 to 81). The inverter that drove ``intake_stop`` and the
nine gates of the old cone of ``ring_out_data[2]`` drive nothing after the patch and are removed.
Legalisation moved 23 cells by 0.8 um at most, none of them a 1.0 cell.

Hold is repaired at FF on sign-off's extraction of 1.0 with a margin of 5 ps, and the west-edge inputs
get 6 ps more by their minimum input delay, since the flat block's reference register is about 3.4 ps
earlier than the top's alone. Five hold buffers went in::

  before repair FF: worst hold slack -1.8 ps, worst setup slack 219.0 ps
  [INFO RSZ-0032] Inserted 5 hold buffers.

Routing
-------

=============================  ========  ==========  ===========================================
Route                          Nets      Time        Outcome
=============================  ========  ==========  ===========================================
stock router, first patch      73        47 min      0 markers after 7 iterations (556, 380,
                                                     365, 5, 4, 4, 0); 597 nets rerouted
stock router, second patch     73        stopped     stopped for the held route (569 markers
                                                     after iteration 0)
held route, second patch       77        66 min      590, 349, 347 markers, then DRT-1231 on
                                                     an SE pin; stopped
stock router, second patch     77        49 min      0 markers after 7 iterations (569, 372,
                                                     369, 8, 7, 7, 0); 586 nets rerouted
=============================  ========  ==========  ===========================================

The ECO's own target is at most 200 rerouted nets (``signoff/tmu_force_stop.toml``), twice the nets
whose pins change. The stock router also rips up neighbours to mend the spacing markers that the new
routes leave: the first route changed 597 nets where 73 had new pins (sign-off's ``goals``:
``nets_rerouted: 597 (at most 200)``).

The held route made every other routed net special for the route: its wire was detached and its
shapes stood as special wires, which the router never rips up, and its old guides were cleared. Pin
access had to run while every net was a signal net, and the route then ran with ``-no_pin_access``,
since the router's own pin access crashed on the held nets' pins (``dbITerm::setAccessPoint`` in
``updateDbAccessPoints``). On a trial with three unrouted nets it routed them in 3.5 minutes with 0
markers and left every other wire as it was. On the ECO's 77 nets it left 590 markers after its first
iteration, most of them spacing and shorts on M2 where the new clock leaves and scan enables meet held
wires, and no more than 349 and 347 after the next two, then stopped on a scan enable pin without an
access point. The stage went back to the stock router.

Setup after the route
---------------------

On the first route's extraction, setup at SS read +10.8 ps on the path that read +11.5 ps in 1.0
(``u_front.u_window/free[4]`` to ``entry[840]``), since the reroute moved neighbours' wires. The
second stage takes one cell at a time of the worst path to the next faster Vt, the one that gains most,
until setup is back at 12.0 ps (the 1.0 figure and 0.5 ps), at most 5 swaps, with no new wire::

  u_front.u_window/_10298_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, worst setup slack 10.8 to 12.4 ps

Release sign-off
----------------

On ``9_final`` at ``1295844``, one corner a session on sign-off's extraction:

==========================  ================  ================
Figure                      1.0 (``7_eco``)   1.1 (``9_final``)
==========================  ================  ================
top setup, SS               +11.5 ps          +12.4 ps
top hold, FF                +4.2 ps           +4.4 ps
flat setup, SS              +1.9 ps           +1.9 ps
flat hold, FF               +0.7 ps           +4.4 ps
flat port skew, SS          39.3 ps           39.3 ps
top IR drop, VDD, TT        1.318%            1.318%
flat IR drop, VDD, TT       1.358%            1.358%
top cells                   44,553            44,573
==========================  ================  ================

``signoff/tmu_force_stop.toml``: SIGNOFF OPEN, 29 checks pass, ``goals`` open on ``nets_rerouted: 586
(at most 200)``; the other ECO targets pass (30 cells added, 10 removed, 1 resized, 0 moved).
``signoff/tmu_flat_force_stop.toml``: SIGNOFF OPEN, 28 checks pass, the same item open. Both runs were
made with ``--record``. The flat hold figure moved from the input ``tap_valid[2]`` to a path inside
``u_back`` because of the 6 ps of extra margin on the west-edge inputs.

Not run: ``make signoff`` in one piece from an empty build folder for release 1.1, and a third route
method against the rerouted-nets target.
