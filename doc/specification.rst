Indus-TMU specification
=======================

Indus-TMU is the footprint sampler of a texture unit. Taps for incoherent rays enter on the west edge,
four a cycle. Each tap is expanded into the four texels of its bilinear footprint. A scheduling window
issues up to four taps a cycle to four texel slices without bank conflicts. Each slice reads its banks,
weights the texels and returns partials. The top sums the partials of each lane, writes a reorder buffer
and returns whole warps of RGBA8 results on the east edge. The design runs at 1.0 GHz in ASAP7.

This document is the reference for the RTL, the cycle model in ``model/`` and the testbench. The top's
ports, the link rules, the register ring and the outcome of every collision at the ports are specified in
the interface specification. It describes release 1.1, which adds a software intake stop to release 1.0
as an ECO on the top (section Release 1.1).

Levels and names
----------------

=====================  ================================================================
Item                   Name
=====================  ================================================================
Levels                 ``tmu_slice`` (slice partition), ``tmu`` (top with four hardened
                       slices), ``tmu_flat`` (assembled layout read flat)
Slice instances        ``u_slice0`` NW, ``u_slice1`` NE, ``u_slice2`` SW, ``u_slice3`` SE
Sensor instance        ``u_sensor`` (module ``droop_sensor``)
Memories               ``fakeram7_256x32`` (bank, 16), ``fakeregfile_64x64`` (reorder
                       buffer, 4)
Clocks                 ``clk`` (core, 1.0 ns), ``ring_clk`` (register ring, 4.0 ns,
                       asynchronous to ``clk``)
Modes                  ``func``, ``shift``
Reset                  ``rst_n``, active low, asynchronous at the pin, synchronised into
                       each clock domain
=====================  ================================================================

Slice ports
-----------

``tmu_slice`` has all its ports on the edge that faces the spine, in the half nearest the inner corner.
All are on ``clk``. Field group *b* belongs to bank *b*.

=====================  =====  ==========================================================
Port                   Dir    Meaning
=====================  =====  ==========================================================
``clk``                in     core clock
``rst_n``              in     synchronous reset from the top, active low
``req_valid[3:0]``     in     bank *b* has a read request
``req_addr[31:0]``     in     bank word, bits [8b+7:8b]
``req_frac[63:0]``     in     {fu, fv} of the request's tap, bits [16b+15:16b] (fu high)
``req_corner[7:0]``    in     corner {dy, dx} of the texel, bits [2b+1:2b]
``fill_valid``         in     write one quad into all four banks
``fill_addr[7:0]``     in     {tile index[5:0], quad[1:0]}
``fill_data[127:0]``   in     texel for bank *b* in [32b+31:32b]
``ret_valid[3:0]``     out    bank *b* returns a weighted texel
``ret_data[271:0]``    out    four 17-bit partials of bank *b* in [68b+67:68b], channel *c* in
                              [68b+17c+16:68b+17c]
``scan_en``            in     scan enable
``scan_in[3:0]``       in     scan chain inputs
``scan_out[3:0]``      out    scan chain outputs
=====================  =====  ==========================================================

A request presented on the slice ports in the cycle after edge *e* returns on ``ret_*`` in the cycle
after edge *e*\ +3 (three cycles port to port). A fill and a read never meet on one bank in one cycle;
the top guarantees it and the slice asserts it. While ``ret_valid[b]`` is low, ``ret_data[68b+67:68b]``
holds its last value (zero after reset), so that the return buses do not toggle on idle cycles.

Pipeline and latency
--------------------

Stations of a tap without conflicts. Edge 0 is the edge at which the last tap of the warp is taken.

======  =================================================================
Edge    Station
======  =================================================================
0       tap in the intake register
1       expanded, in the window
2       picked, issue register (4 slots, the picked entry of each)
3       request register at the centre, one for each slice bank port
4       slice input register
5       bank read; weight
6       partials, slice output register
7       return crossbar register: for each slot, partials of banks 0+1 and 2+3 added in pairs
8       sum and round, one result for each slot
9       write queue of the reorder-buffer bank
10      macro write
11      warp complete; first read issued
12      read data (227 ps clock to output)
13      ``res_*`` output register
======  =================================================================

Latency. ``latency_cycles`` is the number of edges from the edge at which a warp's last tap is taken to
the edge that loads the warp's first beat into the ``res_*`` register: 13 cycles without conflicts, 20 at
most (the Indus-TMU requirements, section 4). Without conflicts means that no two taps in flight need one
slice or one reorder-buffer lane bank in the same cycle, and that the east port is free when the warp
completes. The requirements bound this case at 20; contention adds cycles.

Sustained rate. ``warp_cycles`` is the mean number of cycles between the first result beats of
consecutive warps on the incoherent workload, measured over warps 16 to the last. It must be at most 12.

Window and pick
---------------

* The window holds W taps. W = 16 (set by the model; see Sizing).
* Each entry holds the tap's warp, lane, fractions and, for each bank *b*, the slice, word and corner of its
  texel. Entries are not ordered in storage. An age matrix records which entry is older.
* When a tap enters, its port conflicts with every other entry and with the taps entering with it are
  computed and stored. Two taps conflict if any bank *b* of both is in the same slice. The pick only
  combines stored bits. Nothing bypasses the window: a tap can issue at the earliest in the cycle after it
  enters.
* Each cycle, an entry is eligible if it is valid and no pending fill holds it (below). The pick then
  runs two rounds over the stored bits. In round 1 an eligible entry is picked if no older eligible entry
  conflicts with it. In round 2 an eligible entry that round 1 did not pick, and that conflicts with no
  round-1 pick, is picked if no older such entry conflicts with it. A picked entry issues if its lane bank
  has credit (below); a pick without credit stays in the window, and its ports stay unused in that cycle.
  The oldest eligible entry is always picked, and it issues once its lane bank has one free credit, so
  every tap issues within a bounded time: there is no starvation between slices. Picked taps never share
  one of the 16 (slice, bank) ports, and each uses four, so at most four issue a cycle.
* Credit is checked on the picks rather than in the eligibility, so that the credit count, which
  depends on the last cycle's issue, does not lead the three levels of the pick. The model gives 11.73
  cycles a warp for this rule against 11.70 with credit in the eligibility (W = 16, C = 12).
* Issue slots. Exactly one picked tap can have its bank-0 texel in slice k, so issue slot k holds that
  tap. No compaction is needed. With the bank-0 texel in slice k, the bank-1 texel is in slice k or
  k−1, the bank-2 texel in slice k or k+2 and the bank-3 texel in one of the four, so the return crossbar
  needs no select for bank 0.
* Refill. The intake holds up to two beats. Its oldest beat enters the window at an edge where the
  entries free at the start of the cycle number at least its taps. A picked entry is free from the edge
  after its pick, so its tap can be read from the entry in the cycle after the pick. The issue register
  holds, for each slot, which entry was picked, and the slot's tap is selected from the window in that
  cycle. Refilling round-1 picks at the edge of their pick gives 11.46 cycles a warp in the model, but puts
  the pick, the refill placement and the pair compares of the new entries in one cycle: 1.19 ns at SS
  after placement (run record of the top's placement). Refill at the next edge gives 11.70.
* Credit. Bank r of the reorder buffer (lane[1:0] = r) has C credits, C = 12. A credit is taken at issue
  and returned at the macro write. An entry of lane bank r has credit if bank r has at least 4 free
  credits, or if it has at least one and the entry is the oldest valid entry of lane bank r.
* Fill. A fill goes through the intake with the youngest beat taken at or before its edge, and enters
  the window's fill slot at the edge that beat enters the window.
  The window holds one fill. Entries valid when it enters that read the fill's slice and tile index are
  older than it and the fill waits until each of them has issued. Entries that enter later and read that
  tile are younger and are not eligible until the fill has issued. When no older entry remains, the fill
  issues: it takes all four ports of its slice for one cycle, and no tap that uses that slice issues in
  that cycle. The fill travels with the same latency as a read, so bank order equals issue order.
* Fill settling. The fill waits one cycle in its slot before it can issue, while the tile compare
  against the stored entries is registered; it issues at the earliest two cycles after it enters. An
  entry that enters while a settled fill waits cannot issue in its first cycle. This keeps the tile
  compare off the insertion path. The cycle model does not yet have this cycle.

Sizing. The plan sets W to the value in 4 to 16 that meets 12 cycles per warp on the incoherent workload
with at least 4% margin (11.52 cycles) and brings the top nearest its first-cut size of 16,000 cells. With refill at the next
edge and credit checked on the picks, no W in the range has that margin: W = 16 gives 11.73 cycles in the
model (2.3% margin; worst seed 11.76), so W = 16, the largest the requirements allow. The model's figures and the synthesis counts are in the README.

Reorder buffer
--------------

* Four ``fakeregfile_64x64`` macros, one for each lane bank r = lane[1:0]. Word = {warp[3:0], lane[4:3]};
  half = lane[2], selected by the write mask.
* Each bank has a write queue of 10 entries. It takes up to four results an edge and writes one a cycle
  to its macro. With C = 12 credits the largest occupancy is C − ceil(C/4) + 1 = 10: twelve taps of one lane
  bank issued as 4, 4 and 4 on three edges arrive with only two macro writes between them. The queue
  asserts that it never overflows (``write_queue_no_overflow``).
* Each tag counts its taps taken and its results written. A warp is complete when 32 results are written.
  Complete tags join a release queue in the order above.
* A warp's release reads word {warp, beat[2:1]} of all four macros for beat 0 to 7 and selects half
  beat[0]. The slot frees after beat 7.

Droop sensor and alert
----------------------

``droop_sensor`` is a black box of 10 × 6 um at the centre of the spine. Its LEF has pins on M4 on its west
side (``clk``, ``en``, ``thr_droop[7:0]``, ``thr_temp[7:0]``, ``alert``; supplies ``VDD`` and ``VSS``),
an obstruction over M1 to M3 of the whole cell, and a 2 um placement halo set by the floorplan. Its
Liberty, at SS, TT and FF: ``alert`` 150 ps after the rising edge of ``clk``; ``en`` has setup and hold to
``clk``; the thresholds have no arc; leakage 1 mA × the corner's supply.

Bench model. The sensor reads ``droop_stim_pkg::droop_level`` and ``droop_stim_pkg::temp_level`` (int, 0
unless the testbench sets them). While ``en``
is 1, ``alert`` is registered on ``clk`` as (droop level > ``thr_droop``) OR (temperature >
``thr_temp``); while ``en`` is 0 it is 0.

Alert stop. The alert rises after edge *n*. Flop A beside the sensor captures it at edge *n*\ +1, and the
stop register beside it takes the alert ANDed with the synchronised ``STOP_EN`` at the same edge. The
``tap_ready`` register at the west intake falls at edge *n*\ +2. No tap is taken at edge *n*\ +3 or later
while the alert holds. ``alert_stop_cycles`` is the largest number of edges from *n* to the first edge
without a taken beat, with taps offered at every edge. It must be at most 3. Fills are not stopped.

Software stop. The ring's ``FORCE_STOP`` bit (``CTRL[2]``, release 1.1) reaches ``clk`` through the
synchroniser ``u_force_stop_sync`` in ``u_alert``. Its output is ORed with the stop register into
``tap_stop``, which drives the intake's ``intake_stop`` input, and the ``tap_ready`` register reads that
input. The OR therefore lies after the stop register and before the ``tap_ready`` register. The alert
still reaches the ``tap_ready`` register at edge *n*\ +2, so ``alert_stop_cycles`` stays 3, and the path
from the stop register gains one gate. ``SENSOR_EN`` and ``STOP_EN`` do not gate the software stop. Its
bound in ``clk`` edges after the ring write, both ways, is given in the interface specification, section
Software intake stop.

Clock crossings
---------------

``clk`` and ``ring_clk`` are asynchronous. Every signal that passes between them, and ``rst_n`` from
its pin, goes through a synchroniser of two flip-flops in the receiving domain or is static while it
can be sampled:

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 34 12

   * - Signal
     - From
     - To
     - Synchroniser
     - Reset value
   * - ``rst_n``
     - pin
     - ``clk``
     - ``u_core_reset_sync``
     - ---
   * - ``rst_n``
     - pin
     - ``ring_clk``
     - ``u_ring_reset_sync``
     - ---
   * - ``SENSOR_EN``
     - ``u_ring``
     - sensor ``en``
     - ``u_alert.u_sensor_enable_sync``, beside the sensor
     - 0
   * - ``STOP_EN``
     - ``u_ring``
     - stop register
     - ``u_alert.u_stop_enable_sync``
     - 0
   * - ``FORCE_STOP`` (release 1.1)
     - ``u_ring``
     - ``tap_stop``
     - ``u_alert.u_force_stop_sync``
     - 1
   * - ring reset
     - ``u_ring_reset_sync``
     - counters' reset
     - ``u_count_reset_sync`` (release 1.2)
     - ---
   * - ``ALERT_COUNT``, Gray code
     - ``u_alert``
     - ``u_ring``
     - ``u_ring.u_alert_count_sync``, each bit
     - 0 with the ring
   * - ``WARP_COUNT``, Gray code
     - ``u_warp_counter``
     - ``u_ring``
     - ``u_ring.u_warp_count_sync``, each bit
     - 0 with the ring
   * - flop A
     - ``u_alert``
     - ``ALERT_NOW``
     - ``u_ring.u_alert_now_sync``
     - 0
   * - ``THR_DROOP``, ``THR_TEMP``
     - ``u_ring``
     - sensor thresholds
     - none, static while ``en`` is 1
     - ---

* The path into the first stage of each synchroniser must arrive within 1,000 ps, one core period, and
  has no hold check.
* Each Gray count changes at most once in 8 ``clk`` cycles, so at most one bit changes between two
  ``ring_clk`` samples and the synchronised count is always a value that the counter held.
* The counters reset only with the ring node, through ``u_count_reset_sync`` (release 1.2), so a core
  reset alone keeps both counts and ``ALERT_SEEN``. The clear is the only change of more than one bit. It
  comes at the third or fourth ``clk`` edge after the ring's synchronised reset asserts, so by the first
  ``ring_clk`` edge that holds the node in reset. At that edge the count synchronisers and
  ``alert_count_previous`` are held at 0, and at the next they sample the settled count, so the node never
  samples the clear and leaves reset with both counts at 0 and no change to see.
* The ring takes a threshold write only while its ``SENSOR_EN`` register is 0. The sensor reads the node's
  copy of the thresholds (``u_ring.sensor_threshold_droop``, ``u_ring.sensor_threshold_temp``), which
  takes their value only at a ``ring_clk`` edge where ``SENSOR_EN`` was already 0 before the edge
  (release 1.2). The sensor's ``en`` synchroniser falls within 3 ``clk`` edges of ``SENSOR_EN``, before
  the next ``ring_clk`` edge, so the thresholds at the sensor change only while ``en`` is 0, also in a
  ring reset alone that clears ``SENSOR_EN`` and the thresholds at one edge.

Reset
-----

``rst_n`` is asynchronous at the pin. ``u_core_reset_sync`` and ``u_ring_reset_sync`` take it into
``clk`` and ``ring_clk`` through two flip-flops each. The scan flip-flops have no asynchronous reset, so
the assertion of reset also takes two edges of the domain's clock. Every other flip-flop resets
synchronously from its domain's synchronised reset. A register beside each slice drives the slice's
``rst_n`` one edge after the core reset.

``tap_ready``, ``fill_ready`` and ``res_valid`` are register outputs ANDed with the synchronised core
reset, and ``ring_in_ready`` is ANDed with the synchronised ring reset, so each is low from the edge at
which its domain's reset asserts. Each domain's reset acts alone. A ``rst_n`` pulse of a few
nanoseconds can reset the core and not the ring, because the 4 ns clock need not sample it.

The configuration synchronisers reset with the core. ``u_sensor_enable_sync`` and
``u_stop_enable_sync`` reset to 0. ``u_force_stop_sync`` resets to 1, so it holds intake closed after
every core reset until the ring's ``FORCE_STOP`` has passed both its stages. After a core reset alone
with ``FORCE_STOP`` = 1 no edge opens for taps (review E-2). With ``FORCE_STOP`` = 0 the same two stages
move the first tap after reset two edges later than in release 1.0, and the first fill does not move.
The edges are given in the interface specification, section Software intake stop.

Modes, scan and clock gating
----------------------------

* ``func``: ``scan_en`` = 0, ``clk`` 1.0 ns, ``ring_clk`` 4.0 ns. ``shift``: ``scan_en`` = 1, both clocks
  10.0 ns. Uncertainty 30 ps setup and 8 ps hold in both modes. OCV derates 5% early and late on cells and
  nets; 10% on macros with only a typical view.
* Full scan. Every flip-flop is a scan flip-flop (``SDFH``); the flow swaps and stitches them by its own
  database stages. Chains never mix clocks and hold at most 1,200 flip-flops. No chain ends on a
  synchroniser's first stage. ``SDFH`` has only an inverted output, so a chain inverts once for each
  flip-flop and a chain of odd length inverts its data. The stitch stage writes each chain's order and
  parity.

  ==========================  ===============================  =========================================
  Ports                       Chain                            Flip-flops
  ==========================  ===============================  =========================================
  slice ``scan_*[3:0]``       the slice's ``clk`` flip-flops   216, 216, 216, 213
  top ``scan_*[15:0]``        chain k of slice s at 4s + k     as the slice
  top ``scan_*[23:16]``       the top's ``clk`` flip-flops     746 in chain 16, which holds the two
                                                               flip-flops of ``u_force_stop_sync`` and
                                                               the two of ``u_count_reset_sync``, 742
                                                               in the other seven
  top ``scan_*[24]``          the ring's ``ring_clk`` flops    97, with the ``FORCE_STOP`` register and
                                                               the sensor's 16 threshold copies
  ==========================  ===============================  =========================================

  In release 1.0 every top ``clk`` chain held 742 flip-flops and chain 24 held 80; in release 1.1
  chain 16 held 744 and chain 24 held 81. Chain 24 is odd, so it inverts its data, as slice chain 3
  does.

* Clock gating. Register groups with a common load enable are clocked through ``tmu_clock_gate``, an
  ``ICGx1_ASAP7_75t_R`` wrapper whose ``SE`` is driven by ``scan_en``, so gated flip-flops shift.

Incoherent workload
-------------------

The workload that sets ``warp_cycles`` and the power figures:

* Texture slot 0 holds 16 × 16 tiles at tx, ty = 0 to 15, loaded before the taps (64 tiles a slice, every
  index used once). Texel colours are random.
* Each warp has 32 taps, one for each lane, in a random order, four a beat; each beat carries four taps
  of one warp. Warps use tags 0 to 15 in turn.
* u and v are uniform in 0 to 62, so every footprint stays inside the loaded tiles; fu and fv are
  uniform in 0 to 255.
* Taps are offered at every edge. One fill beat every 16 cycles rewrites a quad of a loaded tile with its
  own contents, so it takes bank cycles and does not change results.
* At least 200 warps are run.

Sizes and budgets
-----------------

The plan's sizes were corrected at RTL freeze from the first synthesis. The locked limits of each level
hold them: ``cells``, which sign-off's ``size`` allows up to 1.5 times, ``ir_drop_pct``, the level's share
of the static drop, and a goal on ``die_area_um2``.

===============  ==================  ======================  ==========================================
Item             Plan                First cut               Judged by
===============  ==================  ======================  ==========================================
slice cells      13,500              22,000                  ``size`` of ``tmu_slice``, at most 20,250
top cells        41,000              16,000                  ``size`` of ``tmu``, at most 61,500
block cells      95,000              104,000                 ``size`` of ``tmu_flat``, at most 142,500
slice outline    at most 5,722 um²   about 6,870 um²         goal ``die_area_um2`` of ``tmu_slice``
block outline    at most 37,390 um²  39,762 um² (282 × 141)  goal ``die_area_um2`` of ``tmu`` and
                                                             ``tmu_flat``
slice IR drop    1.0% a rail                                 ``ir`` of ``tmu_slice``
top IR drop      2.0% a rail                                 ``ir`` of ``tmu``
block IR drop    3.0% a rail         3% a rail               ``ir`` of ``tmu_flat``
===============  ==================  ======================  ==========================================

* Cells. The first cut was the estimate of the Indus-TMU requirements (section 1), made while the window
  was planned at 8 taps. The first synthesis at W = 16 gave 13,328 cells in the slice and 40,850 in the
  top: the slice is smaller and the top larger than first planned. The plan takes 13,500 and 41,000, and
  4 × 13,500 + 41,000 = 95,000 for the block.
* Outline. The slice holds its content at 54% utilisation, and the block is 2:1 with the spine that the
  top's measured area needs (floorplan document, section Block outline). The slice is 126.144 × 45.360 um
  (5,721.9 um²) and the block 273.672 × 136.620 um (37,389.1 um²). The goals hold these outlines.
* IR drop. The drops of the two levels add, so the 3% of the requirements is shared out: 1.0% from the
  slice's M6 pins to its cells and banks, 2.0% from the bumps to the slice pins and the top's cells.
  These are now the locked limits, and each level's sign-off holds its share. The limits locked before
  gave every level the whole 3%, and an own script held the shares. The sensor's supply pins are held
  to 2% by an own check.

Power and IR drop
-----------------

The supply, the bump map, the power grids of the slice and the top and the power figures for IR analysis
are specified in the power document.

Release 1.1
-----------

Release 1.1 adds the software intake stop (``CTRL[2]`` ``FORCE_STOP``) as a functional ECO on the top's
final database of release 1.0 (``7_eco`` of ``74360c3``). The RTL and flow scripts of release 1.0 stay as
they are, so that ``make`` still rebuilds the 1.0 databases. The RTL change is the patch
``eco/force_stop/rtl.patch``, which ``make`` applies to a copy of the RTL under
``build/eco/force_stop/``:

* ``tmu_ring_node``: the ``force_stop`` register, reset 0, written and read as bit 2 of ``CTRL``.
* ``tmu_sync2``: a ``RESET_VALUE`` parameter, 0 by default, so the existing synchronisers do not change.
* ``tmu_alert``: ``u_force_stop_sync`` with ``RESET_VALUE`` 1, and ``tap_stop`` = ``intake_stop`` OR
  ``force_stop``, which now drives the intake's ``intake_stop`` input.
* ``tmu``: the connections between them.

The patched RTL is synthesised with the settings of release 1.0 for the checks that read a synthesised
netlist. The layout is not rebuilt from it.

The ECO keeps the following as in release 1.0:

* the ports, the pins and their order, and the outline
* the placement of every cell of release 1.0
* the clock tree, apart from the new sinks
* the slices, the macros, the sensor with its halo and routing blockage

The function adds three flip-flops and a few gates: the ``force_stop`` register in the ring node, on
``ring_clk``, and the two flip-flops of ``u_force_stop_sync``, on ``clk``. Each is an ``SDFH`` scan
flip-flop, placed beside the registers of its kind (the other ``CTRL`` registers and the other
synchronisers of ``u_alert``) and clocked by the leaf buffer of those neighbours. No new cell lies in the
sensor's 2 um halo, and no new wire on M1 to M3 passes over the sensor. The ring flip-flop joins chain
24 and the synchroniser's two join one top ``clk`` chain (section Modes, scan and clock gating).

The ECO also repairs hold on the west-edge inputs (``tap_*``, ``fill_*``) with a few picoseconds of
margin beyond the limit, so that the flat block's hold does not rest on how the reroute falls (review
R4-4). The ECO routes the nets whose pins change; the router may move a few neighbours, within the
ECO's target on rerouted nets.

Release 1.1 is signed off with its own configurations, ``signoff/tmu_force_stop.toml`` and
``signoff/tmu_flat_force_stop.toml``. Each must have:

* the locked limits of its level, as in release 1.0
* a crossing entry for ``force_stop``
* a ``[frozen]`` table against the 1.0 database that keeps the items above, with the new and resized
  cells and the new sinks as exceptions, each with its reason
* the ECO's own targets on the frozen figures (cells added, cells moved, nets rerouted)

The configurations of release 1.0 still judge the 1.0 databases.

The reference model in ``model/`` has nothing to follow. The cycle model and the two Murphi models hold
no register ring, sensor or alert stop, and they start with the intake open, without the edges of
reset. With ``FORCE_STOP`` = 0 the change moves only the first tap after reset, which the model does not
represent.

Release 1.2
-----------

Release 1.2 mends two faults of the resets alone, as a functional ECO on the top's final database of
release 1.1 (``9_final`` of ``eco/force_stop``). The RTL and scripts of releases 1.0 and 1.1 stay as they
are. The RTL change is the patch ``eco/reset_alone/rtl.patch``, which ``make`` applies after the patch of
release 1.1 to a copy of the RTL under ``build/eco/reset_alone/``:

* ``tmu``: ``u_count_reset_sync`` takes the ring's synchronised reset into ``clk`` and resets the two
  Gray counters in place of the core reset, so a core reset alone keeps ``ALERT_COUNT``, ``WARP_COUNT``
  and ``ALERT_SEEN`` (section Clock crossings). The warp counter steps only while the core is out of
  reset, as ``res_valid`` is gated, so it counts a warp only once its beat 7 has left. The assertion
  ``sensor_thresholds_static`` beside the sensor holds its thresholds stable at every ``clk`` edge with
  ``en`` = 1.
* ``tmu_ring_node``: the count synchronisers and ``alert_count_previous`` reset with the ring, and the
  sensor reads the new copy registers ``sensor_threshold_droop`` and ``sensor_threshold_temp`` in place of
  the threshold registers.
* ``tmu_alert``: the alert counter and its backlog reset with ``u_count_reset_sync``, so alert edges that
  wait to be counted are kept through a core reset alone.

The ECO keeps the ports, pins, outline, slices, macros, the sensor with its halo, the clock tree apart
from the new sinks, and the place of every cell of release 1.1 that it does not remove. The changed
cones are copied whole from the 1.2 synthesis down to registers, ports and macros, since the gate names
of the 1.1 resynthesis are not those of the 1.1 database (``eco/reset_alone/cones.py``). Its new
flip-flops are ``SDFH`` scan flip-flops beside their like registers, on the chains of their clocks. Its
sign-off configurations are ``signoff/tmu_reset_alone.toml`` and ``signoff/tmu_flat_reset_alone.toml``,
which carry the locked limits, the crossing entry for ``u_count_reset_sync``, a ``[frozen]`` table
against release 1.1 and the ECO's own targets.

Review table
------------

The findings of the design review, and the test or run that answers each, with its state.

.. include:: design_review.rst
   :start-after: Findings
