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
rules off the held nets,       77        10 min      0 markers after 4 iterations (227, 32,
second patch (the stage now)                         15, 0); 92 nets rerouted
=============================  ========  ==========  ===========================================

The ECO's own target is at most 200 rerouted nets (``signoff/tmu_force_stop.toml``), twice the nets
whose pins change. Sign-off's ``goals`` counts a net as rerouted when its wire record differs from
1.0's.

Why the stock router moved 500 neighbours. A comparison of the DEFs of 1.0 (``7_eco``) and of the
stock route's ``8_eco`` net by net found 48 nets with new pins, 29 new nets, 9 gone and 502 others
rerouted. Of those 502, 123 are clock nets and they lie all over the die, far from the new cells;
471 have other shapes and 31 the same shapes with their segments marked otherwise (``TAPER``, the
kit's width and spacing in a net with a non-default rule). The router's first pass on the whole die
found 569 markers, 304 of them spacing on M2 and 41 on M1. With the 162 clock nets' non-default rules
off, the same pass found 227, 5 on M2 and none on M1: some 340 markers are the clock's double spacing
on wires that 1.0 left at the kit's spacing, which the kit's rules do not ask for and sign-off's
``drc`` does not count. The router mends them by rerouting the clock nets and their neighbours.

The held route (second row from the bottom) made every other routed net special for the route: its
wire was detached and its shapes stood as special wires, which the router never rips up, and its old
guides were cleared. Pin access had to run while every net was a signal net, and the route then ran
with ``-no_pin_access``, since the router's own pin access crashed on the held nets' pins
(``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``). On a trial with three unrouted nets it
routed them in 3.5 minutes with 0 markers and left every other wire as it was. On the ECO's 77 nets it
left 590 markers after its first iteration and no more than 349 and 347 after the next two, then
stopped on a scan enable pin without an access point. Those markers were read then as the new nets
failing to fit; by the count above most of them were the clock spacing of 1.0's own wires, which a held
route cannot mend.

The stage now (``eco/force_stop/eco.tcl``) takes the non-default rules off the 162 nets that carry
one while the changed nets are routed; none of the changed nets carries one, and the stage stops if
one does. It saves the database and its DEF before the route. The router still writes the record of
every net whose rule it saw change, with the same shapes, so after the route ``eco/force_stop/wires.py``
lists the nets whose shapes are the same as before the route and whose record is not, and their wires
are copied back from the saved database. The rules go back on the nets before the database is saved.
On this run::

  eco: non-default rules off 162 nets for the route
  [INFO DRT-0199]   Number of violations = 227.   (then 32, 15, 0)
  eco: 77 nets routed again, 0 routes again for pins without access
  wires.py: 162 nets with the same shapes and a new record, 6 moved
  eco: 162 nets take their wire record from before the route

Against 1.0's DEF, ``9_final`` has 45,793 nets with the same record, 48 with new pins, 29 new, 9 gone
and 6 moved (``_0092_``, ``_0415_`` and four more next to the new cells). ``wires.py`` fails on a DEF
cut short inside its NETS section and on one without a NETS section (both seen, exit 1).

What the change costs. The new wires keep the kit's spacing to the clock wires, not the clock's double
spacing. ``make eco-ndr-spacing`` (``eco/force_stop/ndr_spacing.py``, wire segments only) counts the
places where a wire runs nearer a clock wire than the clock's rule: 60 on the 1.0 top and 69 on the 1.1
top, 9 of them on wires of the changed nets (``runs/tmu_force_stop/ndr_spacing.txt`` lists the
1.1 places). This flow analyses no crosstalk onto those clock wires.

Setup after the route
---------------------

On the first route's extraction, setup at SS read +10.8 ps on the path that read +11.5 ps in 1.0
(``u_front.u_window/free[4]`` to ``entry[840]``), since the reroute moved neighbours' wires. With the
route that moves 6 neighbours it reads +11.4 ps. The second stage (``eco/force_stop/setup.tcl``) takes
one cell at a time of the worst path to the next faster Vt, the one that gains most, until setup is back
at 12.0 ps (the 1.0 figure and 0.5 ps), at most 5 swaps, with no new wire. On this run
(``build/eco/force_stop/9_final.log``)::

  8_eco SS: worst setup slack 11.4 ps, worst hold slack 25.9 ps
  u_front.u_window/_10298_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, worst setup slack 11.4 to 12.7 ps
  9_final SS: worst setup slack 12.7 ps after 1 swaps

Release sign-off
----------------

On ``9_final`` at ``d7a8c32``, one corner a session on sign-off's extraction (the runs of
``1295844``, with the stock route, in the last column):

==========================  ================  ================  ================
Figure                      1.0 (``7_eco``)   1.1 (``9_final``)  stock route
==========================  ================  ================  ================
top setup, SS               +11.5 ps          +12.7 ps          +12.4 ps
top hold, FF                +4.2 ps           +5.3 ps           +4.4 ps
flat setup, SS              +1.9 ps           +1.9 ps           +1.9 ps
flat hold, FF               +0.7 ps           +5.3 ps           +4.4 ps
flat port skew, SS          39.3 ps           39.2 ps           39.3 ps
top IR drop, VDD, TT        1.318%            1.318%            1.318%
flat IR drop, VDD, TT       1.358%            1.358%            1.358%
top cells                   44,553            44,573            44,573
rerouted nets               ---               92                586
==========================  ================  ================  ================

``signoff/tmu_force_stop.toml``: SIGNOFF PASS, 30 checks pass, among them ``frozen`` and ``goals`` (30
cells added, 10 removed, 1 resized, 0 moved, 92 nets rerouted). ``signoff/tmu_flat_force_stop.toml``:
SIGNOFF PASS, 29 checks pass. Both runs were made with ``--record``. The worst hold path at FF, at both
levels, is ``u_back/u_return_xbar/g_slot[1].lane[4]`` to ``u_back/u_accumulate.g_slot[1].lane[4]``;
the west-edge input ``tap_valid[2]``, the flat block's worst in 1.0, has the 6 ps of extra margin of the
ECO's hold repair.

The netlist ``9_final.v`` of ``d7a8c32`` is the same file as that of ``1295844`` (the same SHA-256),
since the route changes no cell; the scan flush and reset-X results of that netlist stand, and their
content stamps did not rerun them.

Not run: ``make signoff`` to its end in one piece from an empty build folder for release 1.1.
