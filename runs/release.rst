Release 1.0
===========

Release 1.0 is commit ``08d96fb``. Its databases:

=============  ===========================================  ==========================================
Level          Database                                     Built
=============  ===========================================  ==========================================
``tmu_slice``  ``build/tmu_slice/6_final.odb``              from an empty build folder at ``6c92af4``,
                                                            FLOW_THREADS=10, 18 minutes
``tmu``        ``build/tmu/7_eco.odb``                      synthesis to detailed placement in the
                                                            build from an empty folder of ``ab789c1``;
                                                            scan stitch to the final ECO at ``1eaac72``
                                                            and ``74360c3``, FLOW_THREADS=8
``tmu_flat``   ``build/tmu_flat/6_final.odb``               ``make tmu_flat-merge tmu_flat-gds`` of the
                                                            two above
=============  ===========================================  ==========================================

Each stage reruns when the content of its inputs changes (``flow/flow.mk``, ``flow_stamp``). The flow
inputs of every stage above equal those of the release commit: the later commits change records,
documents and ``signoff/pending`` only. ``make signoff`` from an empty build folder in one piece was not
run for this release; on this machine it takes about 4 h 30 min at 8 threads (slice 18 min, top 1 h
25 min to the final database, flat merge and sign-off runs about 1 h, hand-off and own checks about
25 min), longer where the final ECO reroutes.

Sign-off runs with ``--release`` (``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``), on the databases above, with ``signoff/pending`` of ``1b58f55``:

=============  ============================================  ==========  ==========  ==========
Level          Verdict                                       Setup, SS   Hold, FF    Power, TT
=============  ============================================  ==========  ==========  ==========
``tmu_slice``  SIGNOFF PASS, 28 checks, release bars pass    +3.2 ps     +14.2 ps    12.37 mW
``tmu``        SIGNOFF PASS, 29 checks, release bars pass    +11.5 ps    +4.2 ps     78.59 mW
``tmu_flat``   SIGNOFF PASS, 28 checks, release bars pass    +1.9 ps     +0.7 ps     78.35 mW
=============  ============================================  ==========  ==========  ==========

``report.json`` of each run reads ``"verdict": "PASS"`` and ``"release": true``. The runs without
``--release`` on the same databases give the same figures (``runs/LEVEL/signoff.txt``), and
``runs/signoff.csv`` holds them (``signoff run --record``).

On the same databases (``runs/checks.txt``): ``make checks`` and ``make check-utilisation RTL_FROZEN=1``
pass; ``make checks-selftest`` 29 of 29; ``make scan-flush reset-x LEVEL=tmu`` pass; ``make handoff``
writes every view and ``make check-handoff-model`` passes (worst 2.4 ps of 5 at SS, 2.1 ps at FF).

Items that stay pending and that sign-off does not judge: ``rate-margin`` (11.74 cycles a warp, 2.3%
under the 12 of the requirements, where the plan wanted 4%) and ``mutants-survivors`` (one surviving
mutant at ``tmu``, review R3-4).

Release 1.1
===========

Release 1.1 is commit ``d7a8c32``: release 1.0 with the software intake stop (``CTRL[2]``
``FORCE_STOP``) as a functional ECO on the top's 1.0 database (``tmu_force_stop/eco.rst``). Its
databases:

========================  ==============================================  ==================================
Level                     Database                                        Built
========================  ==============================================  ==================================
``tmu_slice``             ``build/tmu_slice/6_final.odb``                 as in release 1.0
``tmu`` (1.1)             ``build/eco/force_stop/9_final.odb``            ``make eco-layout`` at ``76bf739``
                                                                          on the 1.0 databases,
                                                                          FLOW_THREADS=8
``tmu_flat`` (1.1)        ``build/eco/force_stop/flat/6_final.odb``       ``make eco-flat`` of the two above
========================  ==============================================  ==================================

The commits from ``76bf739`` to ``d7a8c32`` change no input of those stages (``d7a8c32`` adds
``make eco-ndr-spacing`` and takes two rows out of ``signoff/pending``).

Sign-off runs with ``--release`` (``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``) at ``3488bed``, on the databases above, with ``signoff/pending`` of
``d7a8c32``:

=========================  ============================================  ==========  ==========  ==========
Configuration              Verdict                                       Setup, SS   Hold, FF    Power, TT
=========================  ============================================  ==========  ==========  ==========
``tmu_force_stop``         SIGNOFF PASS, 31 checks, release bars pass    +12.7 ps    +5.3 ps     78.59 mW
``tmu_flat_force_stop``    SIGNOFF PASS, 30 checks, release bars pass    +1.9 ps     +5.3 ps     78.35 mW
=========================  ============================================  ==========  ==========  ==========

``report.json`` of each run reads ``"verdict": "PASS"`` and ``"release": true``
(``tmu_force_stop/signoff_release.txt``, ``tmu_flat_force_stop/signoff_release.txt``). The runs
without ``--release`` at ``d7a8c32`` give the same figures (``tmu_force_stop/signoff.txt``,
``tmu_flat_force_stop/signoff.txt``), recorded in ``signoff.csv``.

One piece from an empty build folder. ``make signoff FLOW_THREADS=8 JOBS=8`` on a clean clone of
``d7a8c32`` with an empty build folder and an empty HOME started at 14:56 UTC. Its DEFs of the slice
(``6_final``), the 1.0 top (``7_eco``) and the 1.1 top (``9_final``), and the 1.1 netlist, are byte for
byte those of the build above (the same SHA-256), and its ECO logs read the same lines (162 nets with
their rules off, 77 routed, 6 moved, one Vt swap to +12.7 ps). All five sign-off runs read SIGNOFF PASS
(``tmu_slice`` 28 checks, ``tmu`` 29, ``tmu_flat`` 28, ``tmu_force_stop`` 30, ``tmu_flat_force_stop``
29) by 19:20 UTC, 4 h 24 min into the run. The run ended at 20:29 UTC with exit status 0 after 5 h 33
min (peak memory 19.9 GB): the 1.0 and 1.1 own checks (25 of 25 pass on the 1.1 databases), scan flush
and reset-X, flat timing, hand-off and the hand-off model check (10 of 10, worst 2.4 ps at SS and 2.1 ps
at FF) passed, and the run tables that it rewrites (``tmu_flat/6_final_timing.txt`` and the 1.1 flat
block's timing, boundary, clock and picture files) came out byte for byte as committed. Its ``lock``
check read not applicable: the clone stood in a folder without the locked copy that the check compares
against, so nothing was compared; the runs in the project's folder pass it.

After release 1.1
=================

Commit ``3dc64ea`` adds to the bench's run ``alert`` a part that sets ``STOP_EN`` while the alert holds,
and reads the first beat after a ``STOP_EN`` clear from the beats' edges (review R5-1); the patch
``eco/force_stop/tb.patch`` carries the alert count that the new part raises. Commit ``fa8e0f8`` adds
``make tmu_slice-view-drivers`` (review R5-2). Neither changes an input of a layout stage.

Rebuild on a new machine. The build folder of the earlier runs was gone, so ``make signoff
FLOW_THREADS=8 JOBS=8`` ran at ``f2cc403`` in the project's folder, with an empty build folder and an
empty HOME, from 21:05 UTC. Its stages, by the files' times: the slice's GDS at 21:29, the 1.0 top's
final database and GDS (``7_eco``) at 00:05 (its detailed route took about two hours), the 1.0 flat block
at 00:06, the ECO (``8_eco``, ``9_final``) from 00:08 to 00:28 and the 1.1 flat block at 00:28.
``make check-slice-views`` passed, so the rebuilt slice's views equal the released ones. The ECO's logs
read the lines of the release build: 10 dead gates removed, the rules off 162 nets for the route, 77
nets routed again, 162 with the same shapes and 6 moved (``wires.py``), setup +11.4 ps at SS and +12.7
ps after one Vt swap. SHA-256 of the rebuilt databases, for the next rebuild to compare:

========================================  ================================================================
File                                      SHA-256
========================================  ================================================================
``build/tmu_slice/6_final.def``           ``058f43b7de8167db9e3a8011536853be0bf87d084dac11a1ae1e9d1f70289d9b``
``build/tmu/7_eco.def``                   ``1b8920cd054bb23ec678390e48802a7f97760d58d0f3d0b9a6b27bff3e78fe59``
``build/eco/force_stop/9_final.def``      ``11b5ef6174206cd1c5404bf75e0e207e9945fe19303c6c9c5c59d9fa4a9b0027``
``build/eco/force_stop/9_final.v``        ``e18e0cce5212008c5167f20dd8af2fb6221feafdb6e68457d94812a26e7a99c4``
========================================  ================================================================

Its sign-off runs, in the order that ``make signoff`` takes them, each with ``record`` passing (every
main figure within 2% of ``signoff.csv``):

========================  ==================================  ==========  ==========  ==========
Configuration             Verdict                             Setup, SS   Hold, FF    Power, TT
========================  ==================================  ==========  ==========  ==========
``tmu_slice``             SIGNOFF PASS, 29 checks, 00:34      +3.2 ps     +14.2 ps    12.37 mW
``tmu``                   SIGNOFF PASS, 30 checks, 01:08      +11.5 ps    +4.2 ps     78.59 mW
``tmu_flat``              SIGNOFF PASS, 29 checks, 01:38      +1.9 ps     +0.7 ps     78.35 mW
``tmu_force_stop``        SIGNOFF PASS, 31 checks, 02:11      +12.7 ps    +5.3 ps     78.59 mW
========================  ==================================  ==========  ==========  ==========

The run was still going at 02:30 UTC (the sign-off of ``tmu_flat_force_stop``, then own checks, scan
flush, reset-X, flat timing and hand-off), and this record ends there: its exit status and its last
steps are not recorded. Detailed routing of the 1.0 top took about two hours here, against about 1 h 30
min in the release build, so the whole run would take over 6 h on this machine.

Sign-off at ``fa8e0f8``. The bench of ``3dc64ea`` was signed off in a second checkout of ``fa8e0f8``,
whose build folder links the rebuilt databases above, while the rebuild went on, with ``-j 3`` or 4
beside it:

====================  =================================  ==========  ==========  ==========
Configuration         Verdict                            Setup, SS   Hold, FF    Power, TT
====================  =================================  ==========  ==========  ==========
``tmu_slice``         SIGNOFF PASS, 29 checks            +3.2 ps     +14.2 ps    12.37 mW
``tmu``               SIGNOFF PASS, 30 checks            +11.5 ps    +4.2 ps     78.59 mW
``tmu_force_stop``    SIGNOFF PASS, 31 checks            +12.7 ps    +5.3 ps     78.59 mW
====================  =================================  ==========  ==========  ==========

In the runs of ``tmu`` and ``tmu_force_stop``, the bench's 12 runs pass (run ``alert`` with the new
part), ``gatesim`` 24 of 24 on the synthesised and final netlists, coverage 100% of lines and branches
(524 and 525 lines, 162 branches), and mutants 29 of 30 and 20 of 20, the survivor being that of review
R3-4; ``frozen`` and ``goals`` of ``tmu_force_stop`` pass as at ``d7a8c32``. The flat configurations ``tmu_flat`` and
``tmu_flat_force_stop`` were not signed off at ``fa8e0f8``: both runs were killed for memory (out of
memory beside the rebuild's own sign-off runs, which were kept) and were not run again. Their last
SIGNOFF PASS stands at ``74360c3`` and ``d7a8c32`` with the bench before ``3dc64ea``; the new bench's
runs pass in the two top runs above, but the flat netlists' gate simulations of it were not run.

Release 1.2 work
================

Rebuild on a new machine. The build folder was empty again, so the layouts were built with ``make
macro-views tmu_slice-gds``, ``check-slice-views``, ``tmu-layout``, ``eco-layout``, ``tmu_flat-merge
tmu_flat-gds`` and ``eco-flat`` at ``FLOW_THREADS=8`` in a checkout of ``25d5742``, from 08:24 UTC. The
top's detailed route took about 1 h 30 min. ``make check-slice-views`` passed, and the databases are
byte for byte those of the rebuild after release 1.1 (the SHA-256 of ``6_final.def``, ``7_eco.def``,
``9_final.def`` and ``9_final.v`` in the table of that section).

Sign-off in the same checkout, whose inputs for these configurations ``8439355`` keeps:

========================  ==================================  ==========  ==========  ==========
Configuration             Verdict                             Setup, SS   Hold, FF    Power, TT
========================  ==================================  ==========  ==========  ==========
``tmu_slice``             SIGNOFF PASS, 29 checks             +3.2 ps     +14.2 ps    12.37 mW
``tmu_flat_force_stop``   SIGNOFF PASS, 30 checks             +1.9 ps     +5.3 ps     78.35 mW
========================  ==================================  ==========  ==========  ==========

The flat run is the first of ``tmu_flat_force_stop`` with the bench of ``3dc64ea``, so its ``gatesim``
now covers the ``STOP_EN`` parts on the 1.1 flat netlists. ``tmu_flat`` was not run.

Release 1.2's ECO (``make reset-eco-layout``) on 1.1's ``9_final``: the patch of ``cones.py`` holds 200
gates and 18 flip-flops for 133 changed endpoints. The first run stopped at ``reg:u_sensor:thr_droop:0``
(``endpoint not found``), because 1.1's script knows no macro input as an endpoint. The second placed
the flip-flops, removed 127 gates that drove nothing and stopped in the chains
(``u_ring.sensor_threshold_droop[3]$_DFFE_PN_ would end chain 24``), because
``u_ring.threshold_droop[3]`` drives ``scan_out[24]``. The script now takes macro inputs and puts a new
flip-flop before a neighbour that ends its chain. The third run had passed the chains and was still
going when this record was written.

The third run completed ``8_eco`` (364 nets routed again, 164 of them back on their old shapes) and
stopped in the Vt swap stage, which read a setup miss that 1.1 never had and needed a variable of the
finish stage (``can't read "eco_setup_margin"``). The miss is a wrong connection. ``8_eco_timing.txt``:

::

   Startpoint: ring_in_valid (input port clocked by ring_clk)
   Endpoint: u_count_reset_sync.reset_sync_stage1$_DFF_P_
     ^ _0797_/Y (AND3x1_ASAP7_75t_R)
     ^ _0807_/Y (OR3x1_ASAP7_75t_R)
     ^ reset_eco_0820/Y (BUFx2_ASAP7_75t_L)
                            -983.6   slack (VIOLATED)

The patch's buffer for ``ring_reset_n`` reads "the old gate ``_0800_``". ``cones.py`` names old gates
after its first netlist, which here was the 1.1 resynthesis (``build/eco/force_stop/1_synth.v``). For
1.1's own ECO the first netlist was the 1.0 synthesis, from which the 1.0 database was built, so the
names agreed. The 1.1 database is not built from the 1.1 resynthesis, and there ``_0800_`` is another
gate. The cones must be taken against the netlist of 1.1's layout (``9_final.v``); ``cones.py`` on that
netlist had not finished after 10 minutes and was stopped. The extraction also names the new
flip-flops with escaped brackets, which the ECO does not give them, so ``read_spef`` found no
parasitics for their nets (``STA-1650``). Neither database of release 1.2 is valid, and none was signed
off.

Release 1.2
===========

The ECO again, at ``9b9f69e``, with ``eco/reset_alone/cones.py``, which copies each changed cone whole
down to registers, ports and macros and shares no gate of the 1.1 resynthesis (``runs/tmu_reset_alone/eco.rst``).
The earlier script's wait on 1.1's routed netlist came from its reader: its pattern for an instance
ends at a line holding only ``);``, which Yosys writes and OpenROAD's ``write_verilog`` does not, so
each match ran on through the file. The build folder kept release 1.1's databases of the rebuild above.
Stages at ``FLOW_THREADS=8``, from 15:36 UTC: ``make build/eco/reset_alone/8_eco.odb`` 14 minutes,
``make reset-eco-layout reset-eco-report`` and ``make reset-eco-flat`` about 18 minutes together.

========================  ============================================  ==========  ==========  ==========
Configuration             Verdict                                       Setup, SS   Hold, FF    Power, TT
========================  ============================================  ==========  ==========  ==========
``tmu_reset_alone``       SIGNOFF OPEN, 29 checks pass, ``rtl`` open    +12.6 ps    +5.0 ps     78.60 mW
                          (``tool:`` row in ``signoff/pending``)
``tmu_flat_reset_alone``  SIGNOFF PASS, 29 checks pass                  +1.9 ps     +5.0 ps     78.36 mW
========================  ============================================  ==========  ==========  ==========

The top ran at ``9b9f69e`` and the flat block at ``79ef076``, each with ``--record`` (their rows of
``runs/signoff.csv``). The flat block with ``--release``, in a checkout of ``883d897`` on the same
databases: SIGNOFF PASS, 30 checks, the release bars and ``record`` (24 of 24) among them
(``runs/tmu_flat_reset_alone/signoff_release.txt``). ``frozen`` and ``goals`` against release 1.1: 271 cells added (at most 281), 188
removed (200), 3 resized (8), 0 moved (0), 591 nets rerouted (760). The flat block's first run, without
the power section that its configuration lacked until ``79ef076``, passed every other check and failed
``record`` only (no row yet).

``rtl`` at the top. With the slices as black boxes, sign-off's ``rtl`` pairs none of the 79 RTL
registers that synthesis merged into others (``slice_reset_n[1]`` to ``[3]`` into ``slice_reset_n[0]``,
``u_back.u_rob.result_count[2]`` to ``[15]``, bit 7 of each Gray count into its count) and reports
1,372 of 5,961 registers and ``u_slice1/rst_n`` to ``u_slice3/rst_n`` as differing. The flat block's
``rtl``, which reads the same top netlist with the slices' netlists in place, proves it equal to the RTL
(7 of 7 items), and the top's ``equiv`` proves it equal to the 1.2 synthesis (6 of 6).

The check pairs merged registers by a random draw. Runs of ``--only rtl`` over its draws (``--seed``)
in a checkout of ``e7b5d24``, on the same databases (``runs/tmu_reset_alone/rtl_draws.txt``): the 1.2
top fails at draws 0 (the default), 2, 4 and 10 and proves all 6,255 registers at 1, 3, 5 to 9, 11 and
12; the 1.2 synthesis, in a scratch configuration that differs from the top's in ``files.odb`` alone,
fails at 1 and 16 of 0 to 16; release 1.1's top, signed off at the default draw, fails at 3, 4 and 8 of
0 to 8; the 1.0 top passes at 0 to 4. Every failing run reads the same 79 registers without a partner.
The 1.2 top's databases before routing and after the routed ECO stage, and copies of ``9_final`` with
its ring registers or its nets renamed, read the same at the default draw. So the failure is not in the
ECO's netlist, and the row stays open with a ``tool:`` reason: sign-off is the default draw, and on the
1.2 top that draw fails. Earlier scratch runs, the top with the nets ``threshold_droop[*]``,
``threshold_temp[*]`` and ``u_warp_counter.increment`` renamed, and release 1.1's netlist against the
1.2 RTL, read the same 79 registers too; the second also has real differences at the sensor's
thresholds, so neither tells the RTL from the netlist.

Own checks and netlist simulations of release 1.2 (``make reset-eco-release`` steps):

- ``reset-eco-scan-flush``: 25 chains flushed, chain 16 of 746 and chain 24 of 97 (parity 1),
  ``runs/tmu_reset_alone/scan_flush.txt``; ``reset-eco-reset-x`` passes (``reset_x.txt``).
- ``reset-eco-flat-timing``: all sessions pass, setup +1.9 ps at SS (inside ``u_slice3``), hold +5.0 ps
  at FF (inside ``u_back``), ``runs/tmu_flat_reset_alone/6_final_timing.txt``; ``reset-eco-flat-clock``
  (``clock_tree.txt``); ``reset-eco-check-boundary``: 28 of 28 within 10% (``boundary_loads.txt``).
- ``reset-eco-checks``: every own check passes on the 1.2 databases, with the sensor's supply-pin drop
  read from the flat sign-off's IR (0.85% VDD, 0.80% VSS) and the alert path's setup slack 673.6 ps and
  613.1 ps at SS (``runs/tmu_reset_alone/checks.txt``).
- ``reset-eco-handoff``: the 1.2 views, read back (22 items pass); ``reset-eco-check-handoff-model``:
  the timing model within 2.4 ps of the 1.2 flat layout at SS and 2.1 ps at FF.

Further figures of the two runs: top port skew 31.4 ps at SS, clock slew 46.0 ps at TT, static drop
1.318% VDD and 1.033% VSS at TT; flat port skew 39.1 ps at SS, drop 1.358% VDD and 1.059% VSS. Power is
78.60 mW at the top (each slice at the 12.37 mW of its own run) and 78.36 mW for the flat block.

``tmu_flat``, the 1.0 flat block, on the rebuilt databases in a checkout of ``c42425a``: SIGNOFF PASS,
29 checks (+1.9 ps at SS, +0.7 ps at FF, 78.35 mW, ``record`` within its rows), its first run with the
bench of ``3dc64ea`` (``runs/tmu_flat/signoff_3dc64ea_bench.txt``). ``make checks-selftest`` in the
same checkout, with the 1.0 hand-off built by ``make handoff``: 28 of 28 cases pass. ``.ci/run`` in a
clean clone of ``c42425a`` with an empty HOME: exit 0 in 933 s, while a sign-off run on 4 threads shared
the machine.
