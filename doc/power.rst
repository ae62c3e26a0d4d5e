Power and IR drop
=================

The block has one supply, ``VDD`` with ground ``VSS``, at 0.7 V in the typical corner at which power and
static IR drop are judged. The top's M8 and M9 mesh takes the supply from the GPU's bumps and carries it
down through M7 to the spine's own straps and to the M6 supply pins of the four slices. Each slice spreads
it from its M6 pins over M5 straps to the cell rails and the banks.

Limits
------

Static drop is judged on each rail, as a share of the supply (the Indus-TMU requirements, sections 2
and 4, and the design review's case R2-5). The two levels' drops add, so the 3% of the requirements is
shared out between them. Each share is the locked limit ``ir_drop_pct`` of its level, and sign-off's
``ir`` check holds it.

==================================  ========  ==================================================
Path                                Limit     Judged by
==================================  ========  ==================================================
slice: M6 pins to cells and banks   1.0%      sign-off ``ir`` of ``tmu_slice``
top: bumps to slice pins and cells  2.0%      sign-off ``ir`` of ``tmu``
block: bumps to every cell          3.0%      sign-off ``ir`` of ``tmu_flat``
sensor supply pins                  2%        ``make check-sensor-drop`` on the ``tmu_flat`` run
==================================  ========  ==================================================

The recorded sign-off runs judged every level against 3%. Their drops at TT are within the shares:

=========  ==========  ==========  =================================================
Level      ``VDD``     ``VSS``     Run
=========  ==========  ==========  =================================================
tmu_slice  0.242%      0.229%      sign-off of the clean build at ``dab5234``
tmu        1.268%      1.003%      sign-off of the final ECO ``7_eco`` at ``cf9373f``
tmu_flat   1.329%      1.024%      sign-off of the merge of ``7_eco`` at ``cf9373f``
=========  ==========  ==========  =================================================

The next sign-off run of each level judges its drop against its share.

Power figures for IR analysis
-----------------------------

======================================  =========================================================
Instance                                Power
======================================  =========================================================
``fakeram7_256x32`` (bank)              1.5 mW each, from ``power.macro_mw`` in the locked limits
``fakeregfile_64x64`` (reorder buffer)  2 mW each, from ``power.macro_mw`` in the locked limits
``droop_sensor``                        1 mA: its Liberty's leakage of 1 mA × the corner's supply
                                        (0.7 mW at TT)
``tmu_slice`` at the top                the power of the slice's own sign-off run, for each copy
standard cells                          Liberty at TT with the activity of the workload
======================================  =========================================================

Sign-off adds ``power.macro_mw`` to the power that the macro's Liberty gives, and the kit's Liberty files
of both memories carry internal power and leakage. With the kit's files, the four banks of the routed
slice drew 17.65 mW together, 4.4 mW each, of which 1.5 mW is the figure of the requirements
(``runs/tmu_slice/ir.txt``), and each reorder-buffer macro about 7.5 mW at the placement's default
activity. Sign-off therefore reads copies of the two Liberty files with the internal power groups and the
leakage removed and the timing unchanged (``make macro-views``, ``flow/scripts/macro_power_view.py``, into
``build/views/``), so that each macro's power is the requirements' figure alone.

Activity. The ``power`` check of sign-off simulates the final netlist on a run of the level's own bench
and takes each pin's activity from it. Its ``[power]`` table names the run and a time window, and reads
no VCD or SAIF file, so none is written.

* ``tmu`` and ``tmu_flat``: the run ``test=workload`` between the bench's figures ``taps_start_ns`` and
  ``taps_end_ns`` (4,120 ns and 6,681 ns). The bench first loads the 256 tiles and then offers taps until
  the block is idle, so the window holds the taps alone. The load is about 60% of the run and is not the
  sustained workload.
* ``tmu_slice``: the run ``test=traffic,seed=1`` of the slice's bench, which keeps the banks 60% and then
  100% busy. The incoherent workload keeps them about 70% busy: 32 taps of 4 texels in 11.4 cycles over
  16 banks.

Bump map
--------

The bumps are modelled as points on M9, each held at the supply: a 40 um array on each rail, with the
``VSS`` array 20 um from the ``VDD`` array in x and in y. The array is placed so that the sensor, at the
die centre (136.836, 68.31), is 20 um from the nearest bump of either rail. The array is then also
symmetric about the centre, so the four slice copies see mirrored feeds.

======  ============================================  ==============================  =====
Rail    x (um)                                        y (um)                          Bumps
======  ============================================  ==============================  =====
VDD     36.836, 76.836, 116.836, 156.836, 196.836,    28.31, 68.31, 108.31            18
        236.836
VSS     16.836, 56.836, 96.836, 136.836, 176.836,     8.31, 48.31, 88.31, 128.31      28
        216.836, 256.836
======  ============================================  ==============================  =====

These points are ``power.sources`` in ``signoff/tmu.toml`` and ``signoff/tmu_flat.toml``. Each lies on an
M8-M9 via array of its rail. ``flow/scripts/power_sources.py`` writes them from the top's database and
fails if a bump misses its rail.

Slice feed points. The slice is fed where the top's M7 straps cross its M6 supply pins, at the V6 via
arrays that the top's grid places. In the slice's own frame these lie on each M6 pin every 5.4 um. The
east copies (``u_slice1`` MY, ``u_slice3`` R180) have 216 points on ``VDD`` (x = 1.376 + 5.4 k) and 207 on
``VSS`` (x = 2.24 + 5.4 k). The west copies have 216 on each rail (x = 1.864 + 5.4 k and 1.0 + 5.4 k). The
sign-off of the slice uses the east copies' points, which are the fewer. The same script writes them
(``--slice u_slice1``).

Power grid
----------

Slice (``flow/tmu_slice/pdn.tcl``):

======  ===================  ===========  ==========================================================
Layer   Width / spacing      Pitch        Use
======  ===================  ===========  ==========================================================
M1, M2  0.018 (rails)        0.54         follow the rows
M5      0.12 / 0.072         5.4          straps; over the banks they meet the M4 supply pins
M5      0.12 / 0.072         one pair     at the centre of each gap between banks that no regular
                                          pair falls into
M6      0.288 / 0.096        5.4          straps; the slice's supply pins
======  ===================  ===========  ==========================================================

The rows between two banks are about 4 um long, less than the 5.4 um strap pitch. Between banks 2 and 3
the regular ``VSS`` strap falls on the row ends, where pdngen removes its vias (PDN-0195), and the
``VSS`` rails of those rows reached no strap. The script adds a strap pair to each such gap.

Top (``flow/tmu/pdn.tcl``):

======  ===================  ===========  ==========================================================
Layer   Width / spacing      Pitch        Use
======  ===================  ===========  ==========================================================
M1, M2  0.018 (rails)        0.54         follow the rows in the spine and channels
M5      0.12 / 0.072         5.4          straps in the spine and channels
M5      0.12 / 0.072         1.08         over the reorder-buffer macros, to their M4 supply pins
M6      0.288 / 0.096        5.4          straps in the spine and channels
M7      0.544 / 0.32         5.4          over the whole block; to the slices' M6 pins
M8      2.0 / 2.0            8            mesh; ``VDD`` at y = 4.310 + 8 k, ``VSS`` 4 um above
M9      2.0 / 2.0            8            mesh and supply pins; ``VDD`` at x = 4.836 + 8 k, ``VSS``
                                          4 um east
======  ===================  ===========  ==========================================================

The sensor's M4 supply pins meet the regular M5 straps only, so that M5 over the sensor stays open to the
crossbar's wires. The mesh pitch is a fifth of the bump pitch, so every bump of a rail lies on a strap of
that rail on M8 and on M9. M8 and M9 straps are at the 2.0 um maximum width of the rules. The V6 and V8
connections have a cut pitch (0.34 × 0.08 um and 0.114 um) that keeps pdngen's via arrays within the
deck's rules.

Estimates before routing
------------------------

Sign-off cannot judge power or IR drop before routing: it extracts parasitics from the routed wires. The
grids above were sized on the placed databases (``5_dpl``) with OpenROAD's ``analyze_power_grid`` at TT,
the kit's sheet and via resistances as sign-off takes them, the bump and feed points above, and the
tool's default activity (0.1 on the inputs). These are estimates, not sign-off figures. The record is in
``runs/tmu/power_grid.rst``.

=========  ======================================  ==========  ===============  ===============
Level      Macro and slice power                   Power (mW)  VDD drop         VSS drop
=========  ======================================  ==========  ===============  ===============
tmu_slice  banks 1.5 mW                            14.8        4.1 mV (0.58%)   4.2 mV (0.60%)
tmu        macros at the stated figures; slices    86.0        13.5 mV (1.92%)  11.7 mV (1.68%)
           14.8 mW
tmu        macros at Liberty and the stated        143         22.8 mV (3.26%)  20.1 mV (2.86%)
           figures; slices 23.6 mW
=========  ======================================  ==========  ===============  ===============

The worst drop of the top is at the reorder-buffer macros at the east end of the spine, where the nearest
``VDD`` bump column is 31 um from the edge. The sensor's supply pins dropped 9.6 mV (1.37%) on each rail
in the second row, and 10.6 mV (1.51%) on ``VDD`` and 10.1 mV (1.44%) on ``VSS`` in the third.

Sign-off on the first routed slice, whose grid still lacked the gap pair, measured 23.64 mW on the
traffic run and 3.04 mV (0.435%) of ``VDD`` drop. Its ``VSS`` could not be judged: the ``grid`` check found
1,162 pins and shapes of ``VSS`` cut off, in the rows between banks 2 and 3 (``runs/tmu_slice/ir.txt``).

As sign-off counts the macros, the top's estimate exceeds its 2.0% share, and on ``VDD`` the block's 3%. Within the
40 um bump array, the rules' 2.0 um limit on M8 and M9, and M7 shared with the top's signals, no grid
that was tried closes the gap. The top's figure is therefore open until the macro power that sign-off
counts is settled against the requirements' figures.
