Slice stages after placement
============================

The slice goes from its detailed placement to GDS by ``make tmu_slice-gds``: scan stitch, clock
tree, global route, detailed route, then filler, the final database, its netlist and the GDS. Timing
in the stage reports is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and
30 ps of setup and 8 ps of hold uncertainty. Until global routing the wires are estimated; the final
figures are on extracted routes. Excerpts: ``clock_tree.txt`` (skew and insertion delay),
``congestion.png`` and ``congestion.txt`` (global-route usage), ``route_timing.txt`` (final timing).

Last run
--------

=============  ==========  =========  =========  =======  =====  ===========================
Stage          WNS (ps)    Hold SS    Hold FF    Cells    SLVT   Note
=============  ==========  =========  =========  =======  =====  ===========================
5_dpl          +37.5       ---        ---        13,536   1.5%   ideal clocks
5_1_stitch     −0.6        ---        ---        13,536   1.5%   ``scan_out[3]``, below
5_2_cts        +19.0       +28.7      +15.1      14,233   2.7%   464 hold buffers
5_3_grt        +10.2       +32.3      +15.2      14,258   3.0%   no overflow
5_4_route      ---         ---        ---        ---      ---    0 violations
6_final        +16.5       +32.1      +15.2      14,279   3.0%   extracted, 21 hold buffers
=============  ==========  =========  =========  =======  =====  ===========================

TNS is 0 from ``5_2_cts`` on. Utilisation is 56.1% at ``6_final``.

Figures are the last lines of ``build/tmu_slice/<stage>.log``; cells leave out 1,478 taps and
endcaps, the four banks and the filler.

Scan chains
-----------

All 861 flip-flops are on ``clk``. The stitch stage cuts a snake through them (5 um bands, west to
east and back) into four chains of 216, 216, 216 and 213 flip-flops on ``scan_in[3:0]`` and
``scan_out[3:0]``. Each ``scan_out`` keeps the port buffer that synthesis gave it; its input moves from
the tie cell to the last flip-flop's ``QN``, and the tie cell goes. ``scan_in`` gets a ``BUFx2`` beside
the port. SDFH has only ``QN``, so each flip-flop inverts: chains of 216 pass a bit unchanged, the chain
of 213 inverts it. ``build/tmu_slice/chains.txt`` lists each chain's order and the inversions from
``scan_in`` to every ``QN``.

Stitching took the worst setup slack from +37.5 to −0.6 ps: the last flip-flop of chain 3 drives
``scan_out[3]`` against the 680 ps output budget through the port buffer at the south edge. Repair
after the clock tree buffers it.

Clock tree
----------

The banks leave the clock net while the tree is built, so that the tree builder does not give them a
macro tree of their own. In the first trial each bank then joined the nearest register leaf. All four
landed on one leaf 57 to 100 um away, bank 0's clock arrived at 506 ps against 112 to 278 ps at the
registers, and the read path from bank 0 to ``ret_data[32]`` missed setup by 256.8 ps. Each bank now gets a ``BUFx12f`` of its own beside its clock
pin, fed from the net of the nearest clock gate. The banks are then clocked ahead of the registers,
which suits their read paths (239.8 ps clock to output into 650 ps of logic); the paths into the banks
had 122 ps of setup slack and 8.8 ps of hold at FF before repair.

Insertion delay and skew, late arrival of the rising edge with estimated wires
(``make tmu_slice-clock-report``, ``clock_tree.txt``):

=======  ==========  ======  =========  =======
Corner   Sinks       Count   Mean (ps)  Spread
=======  ==========  ======  =========  =======
SS       registers   861     255.3      38.1
SS       banks       4       193.1      3.8
FF       registers   861     140.3      21.2
FF       banks       4       109.7      3.7
=======  ==========  ======  =========  =======

On the extracted routes sign-off reads 223.2 ps of latency and 28.1 ps of skew at SS.

Global route
------------

No gcell overflows. Usage by layer: M2 37.7%, M3 33.3%, M4 14.8%, M5 9.8%, M6 21.6%, 23.9% in all
(``build/tmu_slice/5_3_grt.log``). The banks show as full in the map, since their obstructions take
every track. ASAP7 has no antenna rules, so antenna repair found nothing.

Hold on extracted routes
------------------------

The first routed run read hold at −20.8 ps (SS) and −11.0 ps (FF) on extracted routes, against +22.1
and +10.1 ps at global route, all on ``fill_data`` inputs whose flip-flops are clocked 28 ps after the
register that the port budgets count from. The final stage now reads the routed database's own SPEF,
and where hold misses the margin it adds hold buffers as an ECO and routes the touched nets again. In
that run 14 buffers went in, 130 nets were routed again, and the final hold was +23.9 ps (SS) and
+10.4 ps (FF). Sign-off then read +6.8 ps at FF, 3.6 ps below the flow, so the hold margin went from
10 to 15 ps.

Sign-off
--------

``signoff run signoff/tmu_slice.toml --out build/signoff/tmu_slice_full -j 8`` on this run
(``build/signoff/tmu_slice_full.log``): 27 checks pass and ``record`` fails, since
``runs/signoff.csv`` has no row for the slice yet.

==========================  ==================
Figure                      Value
==========================  ==================
setup slack, func, SS       +16.2 ps
setup slack, func, FF       +186.8 ps
hold slack, func, SS        +21.0 ps
hold slack, func, FF        +9.1 ps
setup slack, shift, SS      +7,370 ps
clock latency, SS           223.2 ps
clock skew                  28.1 ps
port skew                   15.3 ps
router violations           0
DRC (beyond stock rules)    0, 10,061 stock markers
IR drop                     0.24% (1.7 mV)
power                       12.35 mW
placed cells                14,279
cell area                   1,684.4 um²
utilisation                 56.1%
==========================  ==================

The run before the power grid gained straps between the banks failed ``grid``, ``lvs`` and ``ir``:
the VSS rails between banks 2 and 3 reached no strap (1,162 pins cut off). It read +19.5 ps of setup
and +6.8 ps of hold at FF with a hold margin of 10 ps.

Hold at FF: finish stage against sign-off
-----------------------------------------

In the clean build at ``dab5234`` the finish stage reads +15.2 ps of hold at FF (``fill_data[13]``) and
sign-off +5.7 ps (``fill_data[119]``, ``runs/tmu_slice/signoff.txt``). Four scratch sessions on the
slice's ``6_final.odb`` read the hold path from ``fill_data[119]`` at FF with the flow's own
constraints (not flow stages; the figures are from their logs):

============================================  ==============  ==============  ========
Parasitics in the session                     Port net (fF)   Port delay      Slack
============================================  ==============  ==============  ========
route stage's SPEF, SS and FF loaded          14.32           26.3 ps         +15.3 ps
sign-off's SPEF, SS and FF loaded             11.18           20.1 ps         +6.5 ps
sign-off's SPEF, FF alone                     11.18           20.1 ps         +6.5 ps
``extract_parasitics``, SS and FF loaded      0.47            0.7 ps          −11.0 ps
============================================  ==============  ==============  ========

* The corners loaded change nothing (+6.5 ps either way).
* The finish stage times FF on the route stage's SPEF, read before its ECO. Its own
  ``extract_parasitics`` annotates one corner only: the FF corner of a session without a SPEF is left
  with pin capacitance alone (last row). The ECO's incremental route shortened the port net (14.32 to
  11.18 fF, 6.2 ps less port delay); in all the path reads 8.8 ps less hold on sign-off's SPEF.
* The last 0.8 ps: sign-off's port budgets count from another register nearest the mean arrival
  (``g_bank[1].access_multiples[93]``, 114.9 ps, against ``g_bank[0].access_multiples[19]``, 115.7 ps).

The finish stage's own FF figures after an ECO are therefore not final; sign-off's are. The stage's
report is left as it is until the next change of the finish stage (it would rerun both levels' finish
stages); the item is listed in the README.
