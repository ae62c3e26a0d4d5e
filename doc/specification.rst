Indus-TMU specification
=======================

Indus-TMU is the footprint sampler of a texture unit. Taps for incoherent rays enter on the west edge,
four a cycle. Each tap is expanded into the four texels of its bilinear footprint. A scheduling window
issues up to four taps a cycle to four texel slices without bank conflicts. Each slice reads its banks,
weights the texels and returns partials. The top sums the partials of each lane, writes a reorder buffer
and returns whole warps of RGBA8 results on the east edge. The design runs at 1.0 GHz in ASAP7.

This document is the reference for the RTL, the cycle model in ``model/`` and the testbench. What is seen
at the ports and registers is restated, with the outcome of every collision, in the interface
specification (``doc/interface.rst``).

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

Top ports
---------

All signals are sampled and driven on the rising edge of their clock.

West edge, ``clk``:

=====================  =====  ==========================================================
Port                   Dir    Meaning
=====================  =====  ==========================================================
``tap_valid[3:0]``     in     tap *k* of the beat is valid
``tap_data[191:0]``    in     tap *k* in bits [48k+47:48k] (tap word below)
``tap_ready``          out    the block takes the beat at this edge
``fill_valid``         in     a fill beat is offered
``fill_addr[9:0]``     in     {slice[1:0], tile index[5:0], quad[1:0]}
``fill_data[127:0]``   in     the quad's four texels, texel of bank *b* in [32b+31:32b]
``fill_ready``         out    the block takes the fill beat at this edge
=====================  =====  ==========================================================

East edge, ``clk``. There is no backpressure.

=====================  =====  ==========================================================
Port                   Dir    Meaning
=====================  =====  ==========================================================
``res_valid``          out    a result beat is driven
``res_warp[3:0]``      out    warp tag of the beat
``res_beat[2:0]``      out    beat number, lane[4:2] of its four lanes
``res_data[127:0]``    out    result of lane 4·beat+m in [32m+31:32m], RGBA8
=====================  =====  ==========================================================

South edge, at the mouth of the channel between the south slices:

========================  =====  ==========  ===============================================
Port                      Dir    Clock       Meaning
========================  =====  ==========  ===============================================
``clk``                   in     ---         core clock
``ring_clk``              in     ---         register-ring clock
``rst_n``                 in     async       reset, active low
``ring_in_valid``         in     ring_clk    a ring word is offered
``ring_in_ready``         out    ring_clk    the node takes the word at this edge
``ring_in_data[15:0]``    in     ring_clk    ring word
``ring_out_valid``        out    ring_clk    the node offers a word
``ring_out_ready``        in     ring_clk    the next node takes the word at this edge
``ring_out_data[15:0]``   out    ring_clk    ring word
``scan_en``               in     static      1 in ``shift``, 0 in ``func``
``scan_in[24:0]``         in     clk/ring    scan chain inputs
``scan_out[24:0]``        out    clk/ring    scan chain outputs
========================  =====  ==========  ===============================================

Scan chains: bits [4s+3:4s] are the four chains of slice *s*; bits [23:16] are the top's ``clk`` chains;
bit 24 is the top's ``ring_clk`` chain. In the RTL the scan outputs are tied low and the chains are
stitched in the layout.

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
the top guarantees it and the slice asserts it.

Data formats and mapping
------------------------

Tap word, 48 bits:

=========  =======  ===============================================
Bits       Field    Meaning
=========  =======  ===============================================
[47:44]    warp     warp tag, 0 to 15
[43:39]    lane     lane, 0 to 31
[38:36]    slot     texture slot, 0 to 7
[35:26]    u        integer texel column, 0 to 1023
[25:16]    v        integer texel row, 0 to 1023
[15:8]     fu       horizontal fraction, in 1/256
[7:0]      fv       vertical fraction, in 1/256
=========  =======  ===============================================

Footprint. A tap reads the texels (u, v), (u+1, v), (u, v+1) and (u+1, v+1), coordinates modulo 1024.
The texel at (u+dx, v+dy) has corner c = {dy, dx}.

Tile. Tiles are 4 × 4 texels. A texel (x, y) lies in tile tx = x[9:2], ty = y[9:2] of its slot.

Slice. slice = (tx[1:0] + 2·ty[0]) mod 4. Four consecutive tiles of a row lie in four slices and the next
row is rotated by two, as in the bank mapping of "Fast frame memory access method for H.264/AVC",
section 3. Horizontally, vertically and diagonally adjacent tiles are in different slices.

Bank. bank = {y[0], x[0]}. The four texels of a footprint always use four different banks. The texel of
bank *b* of tap (u, v) has dx = b[0] XOR u[0] and dy = b[1] XOR v[0].

Tile index. Inside a slice, tx[0] and tx[1] XOR ty[0] are fixed by the slice. The tile index folds the
slot, tx[7:2] and ty[7:0] into six bits. The residency tracker uses exactly these equations:

============  ==================================================
Index bit     Equation
============  ==================================================
idx[0]        tx[2] XOR tx[5] XOR slot[0]
idx[1]        tx[3] XOR tx[6] XOR slot[1]
idx[2]        tx[4] XOR tx[7] XOR ty[3] XOR slot[2]
idx[3]        ty[0] XOR ty[3] XOR ty[5]
idx[4]        ty[1] XOR ty[4] XOR ty[6]
idx[5]        ty[2] XOR ty[7]
============  ==================================================

Tiles (tx, ty) and (tx+2, ty+1) of one slot lie in one slice and never share an index. The proof is by
exhaustion over every slot, tx and ty (``make check-fold``, run in CI). For the pair the bits idx[5:3]
differ: the sums of the columns of ty[0] up to ty[m] are non-zero for every m, and tx adds nothing to
idx[5:3]. Each aligned block of 16 × 16 tiles of one slot places its 64 tiles of each slice at 64
different indices.

Bank word. word = {tile index[5:0], y[1], x[1]}. Each slice holds 64 tiles, the block 256.

Fill beat. A fill beat writes one 2 × 2 quad of one tile: quad = {y[1], x[1]}. ``fill_addr`` =
{slice, tile index, quad}; the texel of bank *b* is in ``fill_data[32b+31:32b]``, so a fill writes one
word in each bank of one slice.

Texel. RGBA8: R [7:0], G [15:8], B [23:16], A [31:24].

Arithmetic
----------

Weights. Each slice computes the four 9-bit weights of a tap from its fractions:

* w11 = (fu·fv + 128) >> 8
* w10 = fu − w11 (corner 1, dx = 1)
* w01 = fv − w11 (corner 2, dy = 1)
* w00 = 256 − fu − fv + w11 (corner 0)

The four weights lie in 0 to 256 and sum to exactly 256.

Partial. For each channel, partial = channel × weight of the texel's corner, 17 bits. A texel gives four
partials, 68 bits.

Result. For each channel, result = (sum of the tap's four partials + 128) >> 8, 8 bits. The sum is at most
65,280 + 128, so no result overflows. A constant texture returns its colour exactly.

Link rules
----------

Taps.

* A beat is taken at an edge where ``tap_ready`` = 1 and ``tap_valid`` is not zero. Every tap whose valid
  bit is set is taken.
* A warp is 32 taps, one for each lane, in any order and in any beats. The block holds at most 16 warps,
  one for each tag.
* The first tap of a warp opens its tag's slot. The slot closes when it has taken 32 taps. It frees after
  the warp's last result beat has left.
* A tap of a tag's next warp must come in a later beat than the last tap of the tag's previous warp. A
  beat holds at most one warp of each tag. The intake asserts this rule (``intake_one_warp_per_tag``).
* ``tap_ready`` is low while the synchronised core reset is active, while the intake cannot take a beat,
  while a tap waiting in the intake belongs to a closed slot, and while the alert stop holds (below).
  ``tap_ready`` is a register output.

Fills.

* A fill beat is taken at an edge where ``fill_valid`` = 1 and ``fill_ready`` = 1. ``fill_ready`` is low
  while the synchronised core reset is active and while an earlier fill has not issued. It is a register
  output.
* A fill takes effect in link order. Every tap taken at an earlier edge, or at the same edge, is older than
  the fill and reads the tile as it was before the fill. Every tap taken at a later edge reads it after.
* The residency tracker guarantees that every footprint's tiles are resident when its tap is taken, and
  that a fill never writes a tile whose taps are still needed unless it orders them as above.

Results.

* A warp's results leave when all 32 are in the reorder buffer. Complete warps leave in order of
  completion. Two warps complete at the same edge leave oldest first, the oldest being the one whose first
  tap was taken first; where both first taps came in one beat, the lower tag leaves first.
* A warp leaves as 8 beats on 8 consecutive cycles, beat 0 first. ``res_data[32m+31:32m]`` is the result
  of lane 4·beat+m. The next warp can follow on the next cycle.

Register ring. See the register ring section.

Reset.

* ``rst_n`` is asynchronous at the pin. It is synchronised by two flip-flops into ``clk`` and into
  ``ring_clk``. Every flip-flop then uses a synchronous reset.
* The core leaves reset 2 ``clk`` cycles after ``rst_n`` rises; the ring node leaves it 2 ``ring_clk``
  cycles after. Each domain's reset acts alone: the core in reset holds the ring node's registers, and
  the ring node in reset holds the core's state. A configuration register reaches the core through its
  synchroniser after both are out of reset.
* ``tap_ready``, ``fill_ready`` and ``ring_in_ready`` are low while their domain's synchronised reset is
  active, so no port takes a transfer into logic in reset. Taps, fills and results in flight when reset
  asserts are dropped. No result beat leaves while the core is in reset.

Pipeline and latency
--------------------

Stations of a tap without conflicts. Edge 0 is the edge at which the last tap of the warp is taken.

======  =================================================================
Edge    Station
======  =================================================================
0       tap in the intake register
1       expanded, in the window
2       picked, issue register (4 slots)
3       request register at the centre, one for each slice bank port
4       slice input register
5       bank read; weight
6       partials, slice output register
7       return crossbar register, four partials of each slot
8       sum and round, one result for each slot
9       write queue of the reorder-buffer bank
10      macro write
11      warp complete; first read issued
12      read data (227 ps clock to output)
13      ``res_*`` output register
======  =================================================================

Latency. ``latency_cycles`` is the number of edges from the edge at which a warp's last tap is taken to
the edge that loads the warp's first beat into the ``res_*`` register: 13 cycles without conflicts, 20 at
most (the Indus-TMU requirements, section 4).

Sustained rate. ``warp_cycles`` is the mean number of cycles between the first result beats of
consecutive warps on the incoherent workload, measured over warps 16 to the last. It must be at most 12.

Window and pick
---------------

* The window holds W taps. W = 12 (set by the model; see Sizing).
* Each entry holds the tap's warp, lane, fractions and, for each bank *b*, the slice, word and corner of its
  texel. Entries are not ordered in storage. An age matrix records which entry is older.
* When a tap enters, its port conflicts with every other entry and with the taps entering with it are
  computed and stored. Two taps conflict if any bank *b* of both is in the same slice. The pick only
  combines stored bits. Nothing bypasses the window: a tap can issue at the earliest in the cycle after it
  enters.
* Each cycle, an entry is eligible if it is valid, its lane bank has credit (below) and no pending fill
  holds it (below). An eligible entry issues if no older eligible entry conflicts with it. The oldest
  eligible entry therefore always issues, and every tap issues within a bounded time: there is no
  starvation between slices or bins. Each issuing tap uses four of the 16 (slice, bank) ports and no two
  issuing taps share a port, so at most four issue. Issuing taps fill the issue slots oldest first.
* Credit. Bank r of the reorder buffer (lane[1:0] = r) has C credits, C = 12. A credit is taken at issue
  and returned at the macro write. An entry of lane bank r has credit if bank r has at least 4 free
  credits, or if it has at least one and the entry is the oldest valid entry of lane bank r.
* Fill. A fill enters the window in the cycle after it is taken, with the taps taken at the same edge.
  The window holds one fill. Entries valid when it enters that read the fill's slice and tile index are
  older than it and the fill waits until each of them has issued. Entries that enter later and read that
  tile are younger and are not eligible until the fill has issued. When no older entry remains, the fill
  issues: it takes all four ports of its slice for one cycle, and no tap that uses that slice issues in
  that cycle. The fill travels with the same latency as a read, so bank order equals issue order.

Sizing. W is the value in 4 to 16 that meets 12 cycles per warp on the incoherent workload with at least
4% margin (11.52 cycles) and brings the top nearest 16,000 cells. The model's figures and the synthesis
counts are in the README.

Reorder buffer
--------------

* Four ``fakeregfile_64x64`` macros, one for each lane bank r = lane[1:0]. Word = {warp[3:0], lane[4:3]};
  half = lane[2], selected by the write mask.
* Each bank has a write queue of C entries. It takes up to four results an edge and writes one a cycle to
  its macro. Credits make overflow impossible; the queue asserts it (``write_queue_no_overflow``).
* Each tag counts its taps taken and its results written. A warp is complete when 32 results are written.
  Complete tags join a release queue in the order above.
* A warp's release reads word {warp, beat[2:1]} of all four macros for beat 0 to 7 and selects half
  beat[0]. The slot frees after beat 7.

Register ring
-------------

The block is one node of a ring of 16-bit words on ``ring_clk``. Each port has a valid and ready
handshake; a word moves at an edge where both are high. ``ring_in_ready`` is high while the node's
output register is empty and the ring reset is not active. The node holds a word on ``ring_out_*`` until
``ring_out_ready`` takes it.

Ring word:

=========  =========  ===================================================
Bits       Field      Meaning
=========  =========  ===================================================
[15]       resp       1 in a word returned by the addressed node
[14]       write      1 for a write, 0 for a read
[13:12]    hop        nodes to pass before the addressed node
[11:8]     addr       register address
[7:0]      data       write data; in a response, the register after the access
=========  =========  ===================================================

A word with resp = 1 passes unchanged. A word with hop ≠ 0 passes with hop − 1. A word with hop = 0 and
resp = 0 is executed, and leaves as {1, write, 0, addr, value after the access}. Each word leaves one
``ring_clk`` cycle after it is taken at the earliest.

Registers:

======  ===============  ======  =======  ==================================================
Addr    Name             Access  Reset    Fields
======  ===============  ======  =======  ==================================================
0x0     ``CTRL``         RW      0x02     [0] ``SENSOR_EN``, [1] ``STOP_EN``
0x1     ``THR_DROOP``    RW      0xFF     droop threshold; a write is ignored while
                                          ``SENSOR_EN`` = 1
0x2     ``THR_TEMP``     RW      0xFF     temperature threshold; as ``THR_DROOP``
0x3     ``STATUS``       R/W1C   0x00     [0] ``ALERT_SEEN``, sticky, cleared by writing 1;
                                          [1] ``ALERT_NOW``, read only
0x4     ``ALERT_COUNT``  RO      0x00     alert rising edges at flop A, modulo 256
0x5     ``WARP_COUNT``   RO      0x00     warps released, modulo 256
======  ===============  ======  =======  ==================================================

Other addresses read 0 and ignore writes. A write to ``CTRL`` that sets ``SENSOR_EN`` together with a new
threshold is not possible, because thresholds are separate registers; thresholds change only while the
sensor is off.

Crossings:

* ``SENSOR_EN`` reaches the sensor's ``en`` through a two-flip-flop ``clk`` synchroniser beside the sensor.
  ``STOP_EN`` reaches the alert stop through a two-flip-flop ``clk`` synchroniser.
* The thresholds go to the sensor directly. They are static: they change only while ``en`` is low.
* ``ALERT_COUNT`` and ``WARP_COUNT`` are counted in ``clk`` in Gray code and synchronised into
  ``ring_clk`` by two flip-flops a bit. Each count changes at most once in 8 ``clk`` cycles; an alert edge
  that comes sooner is counted when the 8 cycles have passed. ``ALERT_SEEN`` sets when the synchronised
  alert count changes; ``ALERT_NOW`` is flop A synchronised into ``ring_clk``.

Droop sensor and alert
----------------------

``droop_sensor`` is a black box of 10 × 6 um at the centre of the spine. Its LEF has pins on M4 on its west
side (``clk``, ``en``, ``thr_droop[7:0]``, ``thr_temp[7:0]``, ``alert``; supplies ``VDD`` and ``VSS``),
an obstruction over M1 to M3 of the whole cell, and a 2 um placement halo set by the floorplan. Its
Liberty, at SS, TT and FF: ``alert`` 150 ps after the rising edge of ``clk``; ``en`` has setup and hold to
``clk``; the thresholds have no arc; leakage 1 mA × the corner's supply.

Bench model. The sensor reads a droop level and a temperature from a package of the bench. While ``en``
is 1, ``alert`` is registered on ``clk`` as (droop level > ``thr_droop``) OR (temperature >
``thr_temp``); while ``en`` is 0 it is 0.

Alert stop. The alert rises after edge *n*. Flop A beside the sensor captures it at edge *n*\ +1. The
``tap_ready`` register at the west intake falls at edge *n*\ +2 while ``STOP_EN`` = 1. No tap is taken at
edge *n*\ +3 or later while the alert holds. ``alert_stop_cycles`` is the largest number of edges from *n*
to the first edge without a taken beat, with taps offered at every edge; it must be at most 3. Fills are
not stopped.

Modes, scan and clock gating
----------------------------

* ``func``: ``scan_en`` = 0, ``clk`` 1.0 ns, ``ring_clk`` 4.0 ns. ``shift``: ``scan_en`` = 1, both clocks
  10.0 ns. Uncertainty 30 ps setup and 8 ps hold in both modes. OCV derates 5% early and late on cells and
  nets; 10% on macros with only a typical view.
* Full scan. Every flip-flop is a scan flip-flop (``SDFH``); the flow swaps and stitches them by its own
  database stages. Chains never mix clocks and hold at most 1,200 flip-flops. No chain ends on a
  synchroniser's first stage.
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

Review table
------------

See ``doc/design_review.rst``.
