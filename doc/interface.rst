Interface specification
=======================

This document specifies what is seen at the ports and registers of ``tmu``. It gives the outcome, or says
that the order is free, wherever two requests can meet on one address or resource. The slice's ports and
the internal design are in the Indus-TMU specification.

It describes release 1.2. Release 1.1 adds the software intake stop, ``CTRL[2]`` ``FORCE_STOP``, as a
functional ECO on release 1.0. Release 1.0 had only ``CTRL[1:0]``, and its first tap after reset came two
edges earlier. Release 1.2, an ECO on release 1.1, keeps the counts through a core reset alone and the
sensor's thresholds through a ring reset alone. Releases 1.0 and 1.1 cleared ``ALERT_COUNT`` and
``WARP_COUNT`` with the core, set ``ALERT_SEEN`` after a core reset alone, and changed the sensor's
thresholds at the edge at which a ring reset clears ``SENSOR_EN``. Each difference is marked where it
applies.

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
row is rotated by two, after the bank mapping of "Fast frame memory access method for H.264/AVC",
section 3, with one tile in place of its group of four macroblocks. Horizontally, vertically and diagonally adjacent tiles are in different slices.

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
  while the alert stop holds, and while the synchronised ``FORCE_STOP`` is 1 (register ring section). ``tap_ready`` is a register output ANDed with
  the synchronised reset, so it is low from the edge at which that reset asserts.

Fills.

* A fill beat is taken at an edge where ``fill_valid`` = 1 and ``fill_ready`` = 1. ``fill_ready`` is low
  while the synchronised core reset is active and while an earlier fill has not issued. It is a register output ANDed with the
  synchronised reset.
* A fill takes effect in link order. Every tap taken at an earlier edge, or at the same edge, is older than
  the fill and reads the tile as it was before the fill. Every tap taken at a later edge reads it after.
* The residency tracker guarantees that every footprint's tiles are resident when its tap is taken, and
  that a fill never writes a tile whose taps are still needed unless it orders them as above.
* ``tap_ready`` and ``fill_ready`` do not depend on the offer at the same edge, so a sender may change or
  withdraw an offer while ready is low.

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
* ``ALERT_COUNT`` and ``WARP_COUNT`` are counted in the core but reset with the ring node (release 1.2). A
  core reset alone keeps both counts, with the alert edges still waiting to be counted, and leaves
  ``ALERT_SEEN`` as it was. A warp whose beat 7 a core reset masks is not counted. A ring reset clears
  both counts and ``ALERT_SEEN``. Warps and alert edges are not counted during the ring reset and for up
  to 3 ``clk`` edges after the node leaves it.
* ``tap_ready``, ``fill_ready`` and ``ring_in_ready`` are low while their domain's synchronised reset is
  active, so no port takes a transfer into logic in reset. Taps, fills and results in flight when reset
  asserts are dropped. No result beat leaves while the core is in reset. The banks are not reset: tiles
  keep their contents through a reset, and a fill in flight may or may not be written.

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
0x0     ``CTRL``         RW      0x02     [0] ``SENSOR_EN``, [1] ``STOP_EN``,
                                          [2] ``FORCE_STOP`` (release 1.1)
0x1     ``THR_DROOP``    RW      0xFF     droop threshold; a write is ignored while
                                          ``SENSOR_EN`` = 1
0x2     ``THR_TEMP``     RW      0xFF     temperature threshold; as ``THR_DROOP``
0x3     ``STATUS``       R/W1C   0x00     [0] ``ALERT_SEEN``, sticky, set only by an alert edge,
                                          cleared by writing 1;
                                          [1] ``ALERT_NOW``, read only
0x4     ``ALERT_COUNT``  RO      0x00     alert rising edges at flop A, modulo 256
0x5     ``WARP_COUNT``   RO      0x00     warps whose beat 7 has left, modulo 256
======  ===============  ======  =======  ==================================================

Other addresses read 0 and ignore writes. A write to ``CTRL`` that sets ``SENSOR_EN`` together with a new
threshold is not possible, because thresholds are separate registers; thresholds change only while the
sensor is off.

A write to ``CTRL`` sets all three fields from data bits [2:0], and bits [7:3] are ignored and read 0.
Software that writes 0x00 to 0x03, as for release 1.0, leaves ``FORCE_STOP`` at 0. A write with bit 2 set
stops tap intake: a write of 0xFF now reads back 0x07, where release 1.0 read 0x03.

Software intake stop
--------------------

``FORCE_STOP`` = 1 holds tap intake without the sensor, for example while firmware recalibrates the
sensor or changes a rail. While its synchronised value is 1, ``tap_ready`` is low and no beat is taken.
Taps already taken, fills, the window, the slices and the results go on, so every warp already in the
block completes. ``SENSOR_EN`` and ``STOP_EN`` do not gate it, and ``ALERT_SEEN``, ``ALERT_NOW`` and
``ALERT_COUNT`` do not change with it. Intake runs only while both the alert stop and ``FORCE_STOP``
allow it.

``FORCE_STOP`` reaches ``clk`` through a two-flip-flop synchroniser whose flip-flops reset to 1 with the
core. Its output and the alert stop register are ORed into the ``tap_ready`` register's input, so the
alert path keeps its 3 edges.

Bound. Let the ring write be taken at ``ring_clk`` edge R, and number the ``clk`` edges after R from 1.
The synchroniser's first stage takes the new value at edge 1, or at edge 2 where it goes metastable, and
the ``tap_ready`` register follows two edges later.

=========================  =============================================  =================
Write                      Taps at ``clk`` edges after R                  Bound k
=========================  =============================================  =================
``FORCE_STOP`` 0 to 1      may be taken up to edge 4; none from edge 5    k = 5
``FORCE_STOP`` 1 to 0      none before edge 4; taken from edge 5 at the   k = 5
                           latest, where the intake has room and the
                           alert stop does not hold
=========================  =============================================  =================

In simulation, where no flip-flop goes metastable, the first edge without a taken beat after a set is
edge 4, and the first edge at which a beat can be taken after a clear is also edge 4.

First tap after reset. Let edge a be the first ``clk`` edge that samples ``rst_n`` high. The core is out
of reset from edge a+2 on. The synchroniser still holds 1 at edges a+2 and a+3, so with ``FORCE_STOP`` = 0
the ``tap_ready`` register rises at edge a+4 and the first beat can be taken at edge a+5. Release 1.0
took it at edge a+3. The first fill can still be taken at edge a+3. With ``FORCE_STOP`` = 1 in the ring
no beat is taken after a core reset.

Resets alone:

* A core reset alone, for example a ``rst_n`` pulse of about 3 ns between two ``ring_clk`` edges that the
  ring's synchroniser does not see, leaves ``CTRL`` as it was. With ``FORCE_STOP`` = 1 no beat is taken
  during the reset or after it, until software clears the bit.
* A ring reset alone resets ``CTRL`` to 0x02 and so clears ``FORCE_STOP``. Intake resumes within the
  bound k, counted from the ``ring_clk`` edge at which the ring's synchronised reset first holds the node.
  Taps taken before are not affected.

Crossings:

* ``SENSOR_EN`` reaches the sensor's ``en`` through a two-flip-flop ``clk`` synchroniser beside the sensor.
  ``STOP_EN`` reaches the alert stop through a two-flip-flop ``clk`` synchroniser. ``FORCE_STOP`` has a
  two-flip-flop ``clk`` synchroniser of its own beside them, which resets to 1.
* A write to ``STOP_EN`` while the alert holds passes the synchroniser, the stop register and the
  ``tap_ready`` register, one register more than ``FORCE_STOP``. Counted as in the table of the bound k
  above, from the ``ring_clk`` edge R that takes the write:

  =========================  =============================================  =================
  Write, alert held          Taps at ``clk`` edges after R                  Bound
  =========================  =============================================  =================
  ``STOP_EN`` 0 to 1         may be taken up to edge 5; none from edge 6    6
  ``STOP_EN`` 1 to 0         none before edge 5; taken from edge 6 at the   6
                             latest, where the intake has room and
                             ``FORCE_STOP`` = 0
  =========================  =============================================  =================

  In simulation the first edge without a taken beat after a set is edge 5, and the first beat after a
  clear is taken at edge 5.
* The sensor reads a copy of the thresholds in the ring node (release 1.2), which takes their value only
  at a ``ring_clk`` edge after ``SENSOR_EN`` has been 0 for a whole cycle. The sensor's ``en`` has fallen
  by then, so the sensor's thresholds are static: they change only while ``en`` is low, also in a ring
  reset alone, which clears ``SENSOR_EN`` and resets the thresholds at one edge.
* ``ALERT_COUNT`` and ``WARP_COUNT`` are counted in ``clk`` in Gray code and synchronised into
  ``ring_clk`` by two flip-flops a bit. Each count changes at most once in 8 ``clk`` cycles; an alert edge
  that comes sooner is counted when the 8 cycles have passed. ``ALERT_SEEN`` sets when the synchronised
  alert count changes, which only an alert edge makes it do (Reset above); ``ALERT_NOW`` is flop A
  synchronised into ``ring_clk``.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A tap and a fill to the tap's tile, taken at the same edge
     - The tap is older and reads the tile as it was before the fill.
   * - A tap taken after a fill to its tile
     - The tap reads the filled quad.
   * - A tap taken before a fill to its tile, still waiting in the window
     - The fill waits until the tap has issued. The tap reads the old contents.
   * - Two fills to one quad
     - The second is taken only after the first has issued, so the second stands.
   * - Two taps of one warp for one lane
     - Not allowed. The warp's results are then undefined; other warps are not affected.
   * - The last taps of a tag's warp and the first of its next warp in one beat
     - Not allowed (link rule above). The intake assertion ``intake_one_warp_per_tag`` fails.
   * - A beat with a tap of a tag whose slot is closed
     - The whole beat waits in the intake until the slot frees. The intake takes at most one beat behind
       it; then ``tap_ready`` stays low until the slot frees.
   * - Two warps complete at the same edge
     - The warp whose first tap was taken first leaves first; for first taps in one beat, the lower tag.
   * - A warp completes while another warp's beats are leaving
     - It leaves on the cycle after the other warp's beat 7.
   * - A threshold write while ``SENSOR_EN`` = 1
     - Ignored. The response carries the unchanged threshold.
   * - An alert edge and a write of 1 to ``ALERT_SEEN`` in the same ``ring_clk`` cycle
     - The set wins; ``ALERT_SEEN`` stays 1.
   * - ``STOP_EN`` cleared while the alert holds
     - Intake resumes once the cleared ``STOP_EN`` has passed its two-flip-flop ``clk`` synchroniser, the
       stop register and the ``tap_ready`` register: from edge 6 after the ring edge that takes the write
       at the latest (Crossings above).
   * - ``STOP_EN`` set while the alert holds
     - Intake stops once the set ``STOP_EN`` has passed the same three stages: no beat from edge 6 after
       the ring edge that takes the write, until the alert falls. The alert is counted as before.
   * - Reset asserted with taps, fills or results in flight
     - All are dropped. No result beat leaves while the core is in reset.
   * - A ring word offered while the ring node is in reset or its output register is full
     - Not taken: ``ring_in_ready`` is low. The sender holds the word.
   * - ``FORCE_STOP`` set while the alert stop holds, or the alert rises while ``FORCE_STOP`` = 1
     - Intake stays stopped. It resumes only when both have cleared, each within its own bound.
   * - ``FORCE_STOP`` = 1 with ``STOP_EN`` = 0
     - Intake stops. ``STOP_EN`` gates only the alert stop.
   * - ``FORCE_STOP`` set or cleared with taps offered at every edge
     - The bound k = 5 holds both ways. Every beat taken before the stop completes with exact results,
       and no beat is taken twice or lost.
   * - A core reset alone while ``FORCE_STOP`` = 1
     - No beat is taken during the reset or after it. ``CTRL`` reads 0x07 afterwards.
   * - A ring reset alone while ``FORCE_STOP`` = 1
     - ``CTRL`` resets to 0x02 and intake resumes within k edges of the ring reset.
   * - A write of 0xFF to ``CTRL``
     - All three fields are set: the response and a later read give 0x07, and intake stops.
