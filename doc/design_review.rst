Design review
=============

The plan was reviewed before any design work by reading only. The reviewers had the requirements and the
plan, worked concrete cases through them, and reported only faults they could show. A second reading of
the plan added the cases R2-1 to R2-6. The cases R3-1 to R3-4 came from the layouts and sign-off runs of
the three levels, and changed the slice boundary and the top's clock delivery. The cases R4-1 to R4-4
came from a rebuild of release 1.0 from a clean checkout and from reading its records and layout. The
software intake stop of release 1.1 changes the architecture, so its plan was reviewed before the ECO by
one reviewer, who read the plan of the change, the requirements and the released interface, RTL,
testbench and sign-off configuration. That review gave the cases E-1 to E-4. The cases from R5-1 came
after release 1.1, from reading its specification, bench and views, and R6-1 to R6-4 from reading its
RTL, crossing entries and ``make`` targets against the interface specification and the requirements. Every finding below has a fix, or the
reason for none, and a test or run that covers it. No requirement was eased.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - Warp A sends lane 0, warp B all 32 lanes, then A the rest. With release in first-tap order, B's first
       result leaves about 29 cycles after its last tap, over the 20-cycle bound, and tag reuse can deadlock.
     - High
     - Complete warps leave in order of completion, oldest first on a tie. ``res_warp`` names the warp.
     - Bench run ``interleave``
     - Passes
   * - DR-2
     - Lanes {0, 4, 8, 12} and then {16, 20, 24, 28} put 8 results into reorder-buffer bank 0 in two cycles.
       A 4-entry queue drops 3 and the warp never completes.
     - High
     - A credit per queue entry and result in flight, taken at issue and returned at the macro write.
       12 credits a bank.
     - Bench run ``bankpattern``; assertion ``write_queue_no_overflow``
     - Passes
   * - DR-3
     - A fill to tile index 5 of slice 1 is taken while an older tap to that tile waits. The fill issues
       first and the tap blends the new tile.
     - High
     - A fill issues after every older tap to its tile; younger taps to the tile wait for it.
     - Bench run ``fillorder``; protocol model
     - Passes
   * - DR-4
     - A fold of tx[7:2] and ty[7:1] maps tiles (tx, ty) and (tx+2, ty+1) of one texture to one place.
     - Medium
     - The fold uses the slot, tx[7:2] and ty[7:0], with the equations of the specification.
     - ``make check-fold`` (exhaustive); bench run ``alias``
     - Passes
   * - DR-5
     - The ring clears ``en`` to change a threshold. ``en`` falls anywhere in the ``clk`` cycle, and the
       alert can change outside its arc or go metastable at flop A.
     - High
     - ``en`` passes a two-flip-flop ``clk`` synchroniser; the ring takes threshold writes only while the
       enable register is low.
     - Sign-off check ``crossings``; bench run ``ring``
     - Passes: bench run ``ring``; ``crossings`` 6 of 6 in the top's sign-off at ``74360c3``
   * - DR-6
     - Reset asserts at edge e. A registered ``tap_ready`` is still 1 at e+1 and a beat is taken into
       logic in reset.
     - High
     - ``tap_ready``, ``fill_ready`` and ``ring_in_ready`` are low while their domain's synchronised reset
       is active.
     - Bench run ``reset``
     - Passes
   * - DR-7
     - About 906 wires cross the centre against about 954 adjusted tracks of a 25 um spine.
     - High
     - A 40 um spine, then 45.9 um from the measured top area; pre-add per half if the centre still
       overflows.
     - Global-route congestion map of the top (``runs/tmu/route.rst``)
     - Passes at global route and detailed route: with the 40 um spine 4,679 gcells overflowed, in the
       window west of the centre and at the north channel's mouth; with the die recomputed from the top's
       area (45.9 um spine, 5.616 um end strips) none does, the centre column's worst gcell is at 94.3%, and
       the detailed route ends with 0 violations after 9 iterations (``runs/tmu/route.rst``). The clean
       build at ``dab5234`` routes globally without overflow, with the centre column's worst gcell at
       94.1% (``runs/tmu/congestion.png``, ``congestion.txt``); its routed top passes sign-off's
       ``routing`` and ``drc`` (``runs/tmu/signoff.txt``).
   * - DR-8
     - The 28 um reorder-buffer macros with halo need 32 um; a 25 um spine cannot hold them upright.
     - Medium
     - Upright in the 40 um spine; macros only in R0, MX, MY and R180.
     - Top floorplan and its picture
     - Passes: 9 of 9 macros in R0, MX, MY or R180 in the routed top (``make check-floorplan``,
       ``runs/checks.txt``; picture ``runs/tmu/route.png``)
   * - DR-9
     - Four serial greedy rounds over 16 entries and a 16:1 select take about 1.26 ns at SS.
     - High
     - Conflicts stored at insert, no bypass, two rounds as three passes over stored bits; refill at the
       next edge; credit checked on the picks; the issued tap read from the window a cycle later.
     - Placed timing of the top at SS, worst pick path
     - Passes at placement: top worst setup slack +38.1 ps at SS (``86d815c``), the pick's issue register;
       +39.6 ps at placement and +10.6 ps at global route on the recomputed floorplan (clean build at
       ``dab5234``, ``runs/index.rst``); +11.0 ps at SS on the routed top in its sign-off run, the
       window's ``free[6]`` to a pair register (``runs/tmu/worst_paths.txt``).
   * - R2-1
     - A beat holds lanes 30 and 31 of tag 5's warp and lanes 0 and 1 of tag 5's next warp. Taken, the slot
       counts 34 taps; refused, the old warp never completes and the link stops.
     - High
     - Link rule: a tag's next warp starts in a later beat than its previous warp's last tap. The intake
       asserts it.
     - Assertion ``intake_one_warp_per_tag``; bench run ``interleave``; protocol model
     - Passes
   * - R2-2
     - Bins scanned in a fixed order let a tap whose footprint spans slices 3 and 0 lose slice 0 every cycle
       to a stream of taps at u = 0, v = 0.
     - High
     - No bins: the oldest eligible tap of the whole window always issues.
     - Bench run ``hotspot``; protocol model
     - Passes
   * - R2-3
     - A tap and a fill to the tap's tile taken at the same edge have no defined order.
     - Medium
     - Taps taken at the same edge as a fill are older than it and read the old contents.
     - Bench run ``fillorder``
     - Passes
   * - R2-4
     - The obvious fold tx[7:2] XOR ty[5:0] maps tiles (2, 0) and (4, 1) of slot 0, both in slice 2, to
       index 0. The tracker cannot know the block's fold.
     - Medium
     - The six index equations are in the specification and the interface specification.
     - ``make check-fold`` (fails on the obvious fold); bench run ``alias``
     - Passes
   * - R2-5
     - The slice drops 2.4% and the top 1.2%; each passes 3%, the assembled block drops 3.6%.
     - Medium
     - Budgets: 1.0% from the slice's M6 pins to its cells, 2.0% from the M9 feed points to the slice pins
       and top cells. Each level's sign-off holds its share.
     - Sign-off check ``ir`` at ``tmu_slice``, ``tmu`` and ``tmu_flat``, against the locked ``ir_drop_pct``
       of 1.0%, 2.0% and 3.0%
     - Passes: slice 0.243% of 1.0% (``6c92af4``), top 1.318% of 2.0% and flat block 1.358% of 3.0%
       ``VDD`` at TT (``74360c3``)
   * - R2-6
     - The ring node stays in reset for about 8 ns after ``rst_n`` rises and drops a word sent then.
     - High
     - ``ring_in_ready`` and ``ring_out_ready`` added; a sender holds each word until it is taken.
     - Bench run ``reset``
     - Passes
   * - R3-1
     - The slice's timing views were kinder than its layout. ``write_views`` extracted parasitics with
       ``extract_parasitics`` in its own session, which leaves OpenSTA without wire (``report_net`` reads
       0.00 fF of wire). The views gave ``fill_data[122]`` 0.52 fF where the routed slice carries 14.93 fF
       (read back through its SPEF), and every arc lacked its wire delay. The flat block then read 450 pins
       over 320 ps of slew at SS on 117 of the 136 fill nets (worst ``u_slice1/input42/A``, 1.462 ns) and
       5 drivers over their capacitance limit (119.2 fF of 92.16 fF).
     - High
     - The views read the SPEF of the slice's own extraction (``flow/scripts/write_views.tcl``). Every
       slice port's buffer is placed at its pin and held there (``flow/scripts/port_buffers.tcl``).
     - The slice's views (``make tmu_slice-views``); the flat sign-off's ``electrical``
       (``make tmu_flat-signoff``)
     - Passes: 526 port buffers within 1.77 um of their pins (slice at ``6c92af4``); 28 of 28 slice
       inputs within 0.5% in load and slew between the top alone and the flat block
       (``make check-boundary``); the flat sign-off's ``electrical`` passes every corner and mode at
       ``ab789c1`` (worst slew 314.5 ps of 320 at SS)
   * - R3-2
     - The top's clock tree did not balance the four slice clock pins. The west copies were clocked
       24.2 to 33.3 ps after the east copies at SS, and the flat block read a port skew of 50.24 ps
       against 50 ps at SS in ``func`` (``u_slice0``'s chain end on a ``scan_out`` port).
     - High
     - The four slice clock pins are driven from one point near the die centre with matched branches
       (``flow/tmu/clock_tree.tcl``). Gated branches move to a tap of the tree until their registers lie
       within 20 ps of the mean, in up to four rounds on fresh estimates (``flow/scripts/clock_balance.tcl``).
     - ``make tmu_flat-clock``; the flat sign-off's ``clocks``. Target: the four pins within 10 ps of
       each other at SS and at FF, and port skew at least 10 ps inside the limit
     - Passes at ``74360c3``: the four copies' registers within 6.5 ps at SS and 5.4 ps at FF; flat port
       skew 39.3 ps of 50 at SS (48.5 ps at ``ab789c1``, before the gate balance)
   * - R3-3
     - The flow's own reports after an ECO read stale or absent parasitics, by the cause of R3-1. The
       finish stage read hold -11.0 ps at FF on the old slice where sign-off read +5.7 ps.
     - Medium
     - Each routed stage's report comes from its own extraction, read back by ``read_spef``, one corner a
       session (``flow/scripts/report_extracted.tcl``).
     - ``make LEVEL-final-report`` against the level's sign-off
     - Passes: on the signed-off slice it read setup +16.3 ps at SS and hold +5.7 ps at FF, equal to
       sign-off's to 0.1 ps
   * - R3-4
     - The surviving mutant at ``tmu``, the load enable of ``u_slice3``'s bank-0 return register stuck at 1
       (``rtl/tmu_slice_return.sv``), breaks the rule that ``ret_data`` holds while ``ret_valid`` is low.
     - Low
     - The assertion ``ret_data_holds`` stands at the slice's return port (``rtl/tmu_slice.sv``). With the
       change made by hand, all 12 bench runs fail on it (a scratch run outside the mutant draw). Sign-off's
       mutant runs simulate the RTL as Yosys reads it, without assertions, and the top registers a slice's
       data only with its valid. So the mutant changes no top output, and it still survives at ``tmu``.
     - Sign-off's ``mutants`` at ``tmu`` (``make mutants``)
     - Open: 29 of 30 caught in the whole-design draw (at least 26) and 20 of 20 in the control draw;
       this mutant is the one survivor (sign-off's ``mutants`` on the RTL of ``8617ac4``)
   * - R4-1
     - Release 1.0 was built stage by stage over several commits, and ``make signoff`` had not run in one
       piece from an empty build folder.
     - Low
     - None needed: the run shows that the release rebuilds from its own checkout.
     - ``make signoff`` on a clean checkout of release 1.0 with an empty build folder
     - Passes in one run outside this repository's records: 3 h 39 min, exit status 0, SIGNOFF PASS at
       ``tmu_slice``, ``tmu`` and ``tmu_flat`` with the figures of the README. Release 1.1 at ``d7a8c32``
       (which builds 1.1 after 1.0): 5 h 33 min, exit status 0, SIGNOFF PASS at all five configurations,
       hand-off included (``runs/release.rst``, section Release 1.1)
   * - R4-2
     - ``make handoff`` on the build of R4-1 stops at its SPEF step (``handoff: no
       build/tmu/7_eco_cuts.spef``). Neither ``make signoff`` nor ``make handoff`` builds the
       ``_cuts.spef`` extractions of the top and the slice, so the hand-off cannot follow a clean build.
     - Medium
     - The two extractions become prerequisites of the hand-off.
     - ``make handoff`` after ``make signoff`` on an empty build folder
     - Partly run: with ``build/tmu/7_eco_cuts.spef`` deleted, ``make handoff`` extracted it again
       (35 s) and went on; the run from an empty build folder is still to come
   * - R4-3
     - The README's layout picture hides the banks, the macros, the sensor and the cell density under the
       power straps, fill and tap outlines.
     - Low
     - A picture without the layers above M7.
     - The flat block's picture (``make tmu_flat-cells-picture``, ``make eco-picture``)
     - Passes: the picture is drawn without fill, taps and the layers above M4 (the straps that hid the
       block were those of M5 to M7), and shows the banks, macros, sensor and cells
   * - R4-4
     - Flat hold at FF is +0.7 ps, from ``tap_valid[2]`` into ``u_front.u_intake/tail_shape[19]``. The top
       alone reads +4.2 ps on the same path, with a reference register 3.4 ps later than the flat
       block's. The capture clock is the cause: the intake register is clocked at 231.6 ps at FF, 48 ps
       after the reference register at 183.1 ps, behind ``clkbuf_leaf_10_clk_regs`` and six delay
       buffers, while the data path takes 62 ps.
     - Medium
     - A hold repair in the ECO of release 1.1 with a few picoseconds of margin beyond the limit on the
       west-edge inputs (``tap_*``, ``fill_*``), so that the flat figure does not rest on the reroute.
     - Hold at FF in the sign-off of ``signoff/tmu_force_stop.toml`` and
       ``signoff/tmu_flat_force_stop.toml``
     - Passes: five hold buffers; flat hold at FF +5.3 ps, now inside ``u_back``, and top +5.3 ps
       (sign-off at ``d7a8c32``; +4.4 ps at both levels with the stock route of ``1295844``)
   * - E-1
     - The released bench's ring run writes 0xFF to ``CTRL`` and expects 0x03. With ``CTRL[2]`` writable,
       the write sets ``FORCE_STOP``, reads back 0x07 and stops intake.
     - High
     - The bench patch of the ECO expects 0x07 and clears the bit. The interface specification and the
       integration note say that a write with bit 2 set now stops intake.
     - Bench run ``ring`` of the patched bench
     - Passes: 0xFF reads back 0x07, intake stops from edge 4 and resumes from edge 4 after the clear
       (sign-off's ``bench`` and ``gatesim`` at ``1295844`` and ``d7a8c32``)
   * - E-2
     - ``rst_n`` low for about 3 ns between two ``ring_clk`` edges resets the core alone, and the ring
       keeps ``FORCE_STOP`` = 1. A synchroniser that resets to 0 lets beats in at two or three edges after
       the core reset ends, up to 12 taps.
     - High
     - ``u_force_stop_sync`` resets to 1. The first tap after reset moves later, to the edge that the
       interface specification gives (section Software intake stop).
     - A bench run with a short ``rst_n`` pulse that resets the core alone while ``FORCE_STOP`` = 1, with
       taps offered at every edge
     - Passes: no beat is taken in 40 edges after a 3 ns core reset with ``FORCE_STOP`` = 1, and a
       synchroniser that resets to 0 fails the same run (bench run ``reset`` at ``1295844`` and ``d7a8c32``)
   * - E-3
     - The crossing patterns of release 1.0 match ``sensor_enable`` and ``stop_enable`` only, so the new
       path from ``ring_clk`` to ``clk`` is not listed. The ``[frozen]`` item ``logic`` allows no new
       register, and ``clock_tree`` counts an added flip-flop.
     - High
     - A crossing entry for ``force_stop``. The ECO configurations keep ports, pins, pin order, outline,
       placement and clock tree, with the new cells and sinks under ``except`` with their reason.
     - Sign-off of ``signoff/tmu_force_stop.toml`` and ``signoff/tmu_flat_force_stop.toml``
     - Passes: ``crossings`` (the ``force_stop`` synchroniser), ``frozen`` and ``goals`` pass at both
       levels, SIGNOFF PASS at ``d7a8c32`` (92 rerouted nets of at most 200; 586 with the stock route of
       ``1295844``)
   * - E-4
     - The floorplan check wants every register to be an ``SDFH`` flip-flop, and the chain flush wants
       every scan flip-flop on one chain. A new flip-flop that is not an ``SDFH`` flip-flop, or is on no
       chain, fails one of them.
     - High
     - ``SDFH`` flip-flops stitched into chain 24 (80 to 81, odd, so it inverts) and one top ``clk`` chain
       (742 to 744), never ending on a synchroniser's first stage. The chain tables of the specification
       and the integration note change.
     - ``make scan-flush`` on the ECO netlist; ``make check-floorplan`` on the ECO database
     - Passes: 25 chains flushed on the 1.1 netlist, chain 16 of 744 and chain 24 of 81 (parity 1)
       (``make eco-scan-flush``)

   * - R5-1
     - Setting ``STOP_EN`` while the alert holds had no row in the interface specification and no bench
       run. The row for clearing it named no edge, left out the stop register, and its run read the last
       beat taken by the time the write's response came back, which passes anywhere from edge 3 to edge 8
       after the write.
     - Low
     - Both writes in the interface specification (section Crossings, and the Collisions table): one
       register more than ``FORCE_STOP``, bound 6 edges after the ring edge that takes the write, edge 5
       in simulation. The bench reads the first beat after a clear from the edges of the beats taken,
       and a new run part sets ``STOP_EN`` while the alert holds, with taps offered at every edge.
     - Bench run ``alert`` (``stop_cleared_while_alert``, ``stop_set_while_alert``), in the released bench
       and in the patched one
     - Passes: first beat at edge 5 after the clear, first edge without a beat at edge 5 after the set.
       With the ``STOP_EN`` synchroniser bypassed in a scratch copy of the RTL, both parts fail (edge 3).
       Sign-off's ``bench`` and ``gatesim`` of ``tmu`` and ``tmu_force_stop`` at ``fa8e0f8``
   * - R5-2
     - The slice's released timing views are written from ``flow/sdc/tmu_slice_func.sdc``, which puts a
       ``BUFx2`` driving cell on every data input, and ``write_timing_model`` adds that driver's delay to
       each input's setup and hold arcs. The top, which drives the pins with its own cells, then reads
       hold into the slice better than it is, and setup worse: at FF the hold arcs are up to 3.77 ps too
       small (``req_corner``; ``rst_n`` 3.68 ps, the data buses about 1 ps), at SS up to 7.44 ps. The
       clock port's driver was already left out, and the hand-off model leaves out every driver.
     - Low
     - None in releases 1.0 and 1.1: the top is built and signed off against the released views, and new
       views would rebuild it. The flat block, whose sign-off times the top and the slices' routed
       netlists together, is the check of record for paths into the slices, and it passes at FF with
       +0.7 ps (1.0) and +5.3 ps (1.1), the worst of any path. A later release of the slice writes its
       views without the data inputs' drivers.
     - ``make tmu_slice-view-drivers`` (``runs/tmu_slice/view_drivers.txt``): the slice's models at SS
       and FF written without the drivers, one corner a session, against the released ones
     - Open: measured, not changed
   * - R6-1
     - A core reset alone reset both Gray counters in one ``clk`` edge, while the ring's count
       synchronisers are never reset. After five alert edges, a clear of ``STATUS`` and a 3 ns core
       reset, ``ALERT_COUNT`` reads 0x00 and ``STATUS`` 0x01, and above a count of 1 several Gray bits
       fall at once, so the ring can sample a value that the counter never held. The crossing entries'
       reason (one step in 8 cycles) does not hold through the reset, and the crossing check does not
       judge Gray coding.
     - High
     - Release 1.2: the counters and the alert backlog reset with the ring's reset through
       ``u_count_reset_sync``, and the count synchronisers and ``alert_count_previous`` reset with the
       node, so the clear falls on an edge at which the node holds them at 0. A core reset alone keeps
       both counts, and the warp counter steps only while the core is out of reset.
     - Bench run ``reset`` of release 1.2 (``core_reset_keeps_counts``, ``core_reset_with_alert_backlog``
       and the counts of ``core_reset_with_stop`` and ``ring_reset_with_stop``); sign-off of
       ``tmu_reset_alone`` and ``tmu_flat_reset_alone`` (``crossings``)
     - Mended in 1.2; present in releases 1.0 and 1.1. On 1.1's RTL the reset run fails, on 1.2's it
       passes (``runs/tmu_reset_alone/tests_before_after.txt``), and both 1.2 sign-offs pass ``bench``,
       ``gatesim`` and ``crossings`` on the 1.2 layout (``runs/release.rst``, section Release 1.2)
   * - R6-2
     - A ring reset alone reset ``THR_DROOP`` and ``THR_TEMP`` to 0xFF at the ring edge at which it
       cleared ``SENSOR_EN``, while the sensor's ``en``, two ``clk`` flip-flops behind, was still 1 for two
       more edges. The sensor then sampled thresholds that changed 0.25 ns before its clock edge on a
       path without a timing arc.
     - High
     - Release 1.2: the sensor reads copy registers in the node that take the thresholds only at an edge
       where ``SENSOR_EN`` was already 0, one ``ring_clk`` cycle after it fell. The assertion
       ``sensor_thresholds_static`` beside the sensor holds its thresholds while ``en`` is 1.
     - Bench run ``reset`` of release 1.2 (``ring_reset_with_sensor_on``) and the assertion in every run
     - Mended in 1.2; present in releases 1.0 and 1.1. On 1.1's RTL the run resumes intake at edge 4, and
       the assertion, added to 1.1's RTL in a scratch copy, fails at 1,661 ns; both 1.2 sign-offs pass
       ``bench`` and ``gatesim`` on the 1.2 layout
   * - R6-3
     - ``make check-utilisation`` passed any slice from 45% to 60% unless ``RTL_FROZEN=1`` was given, and
       neither CI nor ``make signoff`` gave it.
     - Medium
     - The check has one mode, 54 +/- 1% (the Indus-TMU requirements, section 4), on the slice's detailed
       placement, and CI and ``make signoff`` run it.
     - ``make check-utilisation``; ``make checks-selftest`` (planted slices at 40% and 52% fail)
     - Closed
   * - R6-4
     - Every sign-off run of ``make signoff`` ignored its exit status, and no step read the verdicts, so
       the target exited 0 with every configuration at SIGNOFF FAIL.
     - Medium
     - ``make signoff`` keeps each run's output in ``build/signoff/NAME.log``, goes on after a failed
       level, and ends with ``make signoff-verdicts``, which fails unless all seven read SIGNOFF PASS.
     - ``make signoff-verdicts`` on logs with one OPEN, one FAIL and one missing run: exit 2, each named
     - Closed

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 30 22 14

   * - Risk (the Indus-TMU requirements, section 6)
     - Answer
     - Test or run
     - State
   * - The 192-bit tap bus and sixteen 68-bit return paths converge on the spine, where the sensor and its
       keep-out sit
     - 45.9 um spine; crossbars around the sensor; slice port groups offset 10 um from the channel
     - Global-route congestion map of the top (``runs/tmu/route.rst``)
     - Global route without overflow and detailed route with 0 violations with the 45.9 um spine (DR-7);
       the routed top passes sign-off's ``routing`` and ``drc``
   * - The 20-cycle bound leaves few stations for the west-to-east crossing
     - 13 stations planned; each added station is entered in the latency table
     - Bench run ``latency``
     - Passes: 13 cycles
   * - The alert fans out from the centre to the west intake in 3 cycles
     - Two registered hops: flop A at the sensor, ``tap_ready`` at the intake
     - Bench run ``alert``; placed slack of flop A to ``tap_ready`` (``make check-alert``)
     - Passes: 3 cycles; slack +673.1 ps (sensor to A) and +628.4 ps (A to ``tap_ready``) at SS on the
       top's final database of ``74360c3``, extracted parasitics (``runs/checks.txt``). The OR of release
       1.1 adds one gate to the second path: +673.2 ps and +614.1 ps on ``9_final`` of ``d7a8c32``
       (``make eco-checks``, ``runs/tmu_force_stop/checks.txt``)
