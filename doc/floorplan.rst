Floorplan
=========

The block is four copies of one slice image around a horizontal spine. Two slices sit north of the
spine and two south, mirrored so that their port groups meet at the centre. The spine carries the top
logic from the west edge (taps and fills) to the east edge (results), with the droop sensor at the
die's centre and the reorder-buffer macros at the east end. The scripts in ``flow/tmu_slice/`` and
``flow/tmu/`` find every macro and port by query and compute every position from the sizes found.

Figures below are from the placement runs of the current RTL (``make tmu_slice-place tmu-place``),
logs in ``build/tmu_slice/2_floorplan.log`` and ``build/tmu/2_floorplan.log``.

Block outline
-------------

The slice's area follows from its content at 54% utilisation: standard cells at their size after the
scan swap, the four banks, and the taps. The block outline then follows from the slice:

* block width W = 2w + c + 2e, block height H = 2h + s (w, h slice; c channel; s spine; e end strip);
* the slice's shape follows from W = 2H with e = 0: w = 2h + s - c/2, and with w·h = A the slice height
  is h = (-k + sqrt(k² + 8A)) / 4, k = s - c/2;
* the spine s then follows from the top's measured area, and the end strips e keep W = 2H.

The slice height has a floor of the bank height (42.0 um) plus the 1 um halos and the two-row core
margins. At the current RTL the floor does not bind.

The locked limits hold both outlines as goals on sign-off's ``die_area_um2``: the slice at most
5,722 um² and the top and the flat block at most 37,390 um². The outlines below give 5,721.9 um² and
37,389.1 um². The first cut, before synthesis, was a die of 282 × 141 um (39,762 um²) with slices of
136 × 50.5 um.

=============================  ==================  =============================================
Item                           Figure              Rule
=============================  ==================  =============================================
slice content                  3015.3 um²          1577.3 cells + 1404.5 banks + 33.5 taps
slice outline                  126.144 × 45.360    54.0% planned; w a multiple of 0.432 um (site
                                                   and M5 pitch), h of 0.54 um (two rows)
channel c                      10.152 um           0.216 + 0.432 k nearest 10 um (below)
spine s                        45.900 um           a whole number of row pairs nearest 46 um (below)
end strips e                   5.616 um            0.432 k, the least that reaches W = 2H
block outline                  273.672 × 136.620   2.003 to 1
=============================  ==================  =============================================

Slice
-----

The R0 image is the NW slice. Its south edge faces the spine and its east edge the inner corner.

* Core. The core keeps two rows (0.54 um) clear at the north and south edges, so that the edge rails
  keep their vias to the straps and the ports sit off the straps' ends.
* Banks. The four ``fakeram7_256x32`` stand upright (42.0 um tall) in a row at the west end, in
  instance order, mirrored (MY) so that their pins face east toward the logic. They are 6 um apart
  (centres 14.36 um apart), which leaves room for the pins' via stacks and for the hold buffers that the
  banks' 50 ps hold needs. Rows end 1 um from each bank.
* Ports. All 532 ports are on M5 at the south edge, on every other M5 track (0.096 um) that keeps its
  spacing from the M5 straps. The group ends 9.25 um from the east edge and starts at x = 63.08 um, just
  inside the east half (the clearance of 10 um would have pushed the group 0.8 um into the west half,
  so the script moves it east by whole tracks). West to east: bank 0, bank 1, the shared ports
  (``clk``, ``rst_n``, ``fill_valid``, ``fill_addr``, ``scan_*``), bank 2, bank 3. A bank's group holds
  its ``req_valid``, ``req_addr``, ``req_frac``, ``req_corner``, ``fill_data``, ``ret_valid`` and
  ``ret_data`` fields in that order.
* Taps and ties. Well taps every 25 um along each row, endcaps at every row end, one tie cell for each
  constant input.

Slice power grid:

======  ===================  ===========  ==========================================================
Layer   Width / spacing      Pitch        Use
======  ===================  ===========  ==========================================================
M1, M2  0.018 (rails)        0.54         follow the rows
M5      0.12 / 0.072         5.4          vertical straps; over the banks they meet the M4 supply pins
M6      0.288 / 0.096        5.4          horizontal straps; these are the slice's supply pins
======  ===================  ===========  ==========================================================

Top
---

==========  ======  ===========  =================  =============================================
Instance    Corner  Orientation  Origin (um)        Faces the spine with
==========  ======  ===========  =================  =============================================
u_slice0    NW      R0           (5.616, 91.260)    its south edge; banks at the west
u_slice1    NE      MY           (141.912, 91.260)  its south edge; banks at the east
u_slice2    SW      MX           (5.616, 0)         its north edge; banks at the west
u_slice3    SE      R180         (141.912, 0)       its north edge; banks at the east
==========  ======  ===========  =================  =============================================

* Channels. The channel is 10.152 um, so that the ports of the copies mirrored in x land on the top's
  M5 tracks (pitch 0.048 um, offset 0.012 um, which needs x0 + w = 0.024 modulo 0.048) and the block
  stays a whole number of sites (0.054 um) wide. 0.216 + 0.432 k meets both.
  The channels' two outer rows at the north and south edges are left out, since pdngen drops the vias
  of a rail that lies on the die edge.
* Spine. 45.9 um tall, full width. Rows end 1 um from the slices and the macros. The top's cells fill
  53% of its rows after the clock tree. With a 40 um spine they filled 69% and the global route
  overflowed 4,679 gcells, in the window and at the north channel's mouth (``runs/tmu/route.rst``);
  with 45.9 um it leaves 3 after 10 iterations.
* End strips. 5.616 um wide, the full height, at the west and east ends. They keep the outline at 2:1
  with the taller spine, and hold the intake's registers by the west ports and the result registers by
  the east ports.
* Sensor. ``u_sensor`` is centred on the die's centre (136.836, 68.310), R0, pins on its west side. A
  placement blockage covers it and 2 um around it, and obstructions cover it on M1, M2 and M3. Rows are
  cut 2 um from it before the other macros are placed, so that no tap or endcap stands in the halo.
* Reorder buffer. The four ``fakeregfile_64x64`` stand upright (28.0 um) in a row at the east end of the
  spine, centred in it, R0 so that their pins face west toward the write queues, 6 um apart. The row
  ends 8 um from the east edge, which leaves room for the result registers between the macros and the
  result ports.

Ports by edge (placed by ``place_pins`` within each region, M4 on the west and east edges, M5 and M7 on
the south edge, two tracks apart at least):

======  ==============================================  ===============================================
Edge    Ports                                           Region
======  ==============================================  ===============================================
west    ``tap_*``, ``fill_*``                           the spine, 1 um clear of each slice
east    ``res_*``                                       the spine, 1 um clear of each slice
south   ``clk``, ``ring_clk``, ``rst_n``, ``ring_*``,   the mouth of the channel between the south
        ``scan_*``                                      slices, 0.5 um clear of each slice
======  ==============================================  ===============================================

Top power grid. The straps of M5 and M6 stay in the spine and the channels, since the slices block M1 to
M6. M7 straps run over the whole block and cross the slices' M6 supply pins. An M8 and M9 mesh carries
the bumps; each rail's straps are 8 um apart and the two rails 4 um apart, a fifth of the 40 um bump
pitch, so that every bump of a rail lies on a strap of that rail on both layers. The M9 straps are the
block's supply pins (``flow/tmu/pdn.tcl``).

======  ===================  ===========  ==========================================================
Layer   Width / spacing      Pitch        Connection
======  ===================  ===========  ==========================================================
M1, M2  0.018 (rails)        0.54         to M5 where the straps cross
M5      0.12 / 0.072         5.4          to M6; to the M4 supply pins of the sensor and the macros
M6      0.288 / 0.096        5.4          to M7, cut pitch 0.34 × 0.08 um
M7      0.544 / 0.32         5.4          to the slices' M6 pins, cut pitch 0.34 × 0.08 um; to M8
M8      2.0 / 2.0            8            to M9, cut pitch 0.114 um; ``VDD`` at y = 4.310 + 8 k
M9      2.0 / 2.0            8            supply pins; ``VDD`` at x = 4.836 + 8 k
======  ===================  ===========  ==========================================================

The V6 cut pitch keeps pdngen's via arrays within the deck's via spacing, and the V8 cut pitch within its
wire rules. M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3) in every session, since the
platform gives them none and power-grid analysis stops without it.

Slice port budgets
------------------

The slice's ports meet the top's centre registers: the request and fill registers of the request
crossbar drive the slice inputs, and the return crossbar's registers capture the slice outputs. One set
of budgets holds for all four copies, so each is set by the worst copy. The top's share of each path was
measured in the top's placement at the slow corner with 5% OCV and ideal clocks
(``make runs/tmu/slice_ports.txt``), and the slice's share is in its timing model at SS
(``build/tmu_slice/views/tmu_slice_ss.lib``):

==========================  ===========  ===========  ===========  ===================
Path                        Top's share  Slice share  Budget       Margins top / slice
==========================  ===========  ===========  ===========  ===================
request or fill register    262 ps       556 ps       input 350    88 / 64 ps
to slice input register
slice output register to    602 ps       200 ps       output 680   78 / 90 ps
return crossbar register
==========================  ===========  ===========  ===========  ===================

The period less the setup uncertainty is 970 ps; the top keeps its budget less its share, and the slice
keeps 970 ps less the budget less its share.

* Inputs, 350 ps. The top's share is the request register's clock-to-output and the route from the
  centre to the farthest port. The slice's share is long because the weight product is formed from the
  port's fraction and corner before the input register.
* Outputs, 680 ps. The return crossbar adds each slot's partials in pairs ahead of its register, so the
  top's share is most of the cycle. The slice's share is the output register's clock-to-output into the
  top's load (16 fF).
* Minimum delays are 0 on every slice port, so the slice meets hold against a top path of no delay.
* Drivers and loads are as at the top's ports (``BUFx2_ASAP7_75t_R``, 4 fF), standing for the top's
  buffers beside each port group.

The budgets are in ``signoff/tmu_slice.toml`` and ``flow/sdc/tmu_slice_func.sdc``. The measurement is
taken again after each top placement, and a budget is moved when either side's margin falls under 10%
of the cycle's 970 ps.
