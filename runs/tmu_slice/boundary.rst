Slice boundary and timing views
===============================

The flat block of the first full pass failed sign-off's ``electrical``: 450 slice input pins over the
320 ps slew limit at SS on 117 of the 136 fill nets (the worst ``u_slice1/input42/A``, 1.462 ns) and 5
top drivers over their capacitance limit (``place4682/Y``, 119.2 fF of 92.16). The top alone passed.
This record covers the cause and the slice rebuild at commit ``8617ac4`` and after (``make
tmu_slice-gds tmu_slice-views``, 10 threads).

Cause
-----

Two faults gave the top a kinder slice than the layout.

* The views had no wires. ``write_views.tcl`` called ``extract_parasitics`` in its own session and then
  ``write_timing_model``. ``extract_parasitics`` stores the parasitics in the database but does not
  annotate the timer: ``report_net fill_data[122]`` read 0.00 fF of wire after it, in every session
  tried, with and without ``define_process_corner``. The model therefore gave each input its cells'
  pin capacitance only, and every arc lacked its wire delay. Read back from a SPEF, the same routed
  slice gives ``fill_data[122]`` 14.93 fF (0.52 fF in the old view).
* The port buffers stood far from their pins. The placer pulled each input's buffer towards its loads,
  so the wire between pin and buffer belonged to the top's net: 14.41 fF of wire behind
  ``fill_data[122]``. A fill net reaches all four slices, so its top driver carried four such stubs.

The same cause made the flow's own reports after routing wrong. The finish stage's two-corner session
read FF hold on the route stage's SPEF for one corner and on no wires for the other; on the old slice
its FF hold read -11.0 ps where sign-off read +5.7 ps. The alert-path check extracted the same way.

A third fault showed in the boundary comparison below: the slice's views carry no slew limit on their
inputs, so the top alone read 645 ps at ``u_slice1/fill_data[0]`` and passed.

Fix
---

* Every routed stage's timing comes from a SPEF: the stage's extraction in a session of its own
  (``flow/scripts/extract_cuts.tcl``, the kit's cut resistances), read with ``read_spef``. The views
  (``flow/scripts/write_views.tcl``), the stage reports (``flow/scripts/report_extracted.tcl``, one
  corner a session, ``make LEVEL-final-report``) and the alert-path check read it.
* Each slice port's buffer is placed at its pin before legalisation, then locked and marked
  ``dont_touch`` with its port net (``flow/scripts/port_buffers.tcl``): 526 buffers, the farthest
  1.77 um from its pin. Setup repair runs without gate cloning, which copied a held buffer onto its
  port net (ODB-0373 on ``req_corner[7]``). The stitch lets go of a ``scan_out`` buffer while it moves
  the buffer's input to the chain end. The finish stage lets go of every held buffer before
  ``global_connect``, which skips a ``dont_touch`` instance's supply pins: the first such slice had 507
  buffers on no supply net, and sign-off's ``ir`` stopped on it.
* The top's constraints hold every pin to the cells' 320 ps slew limit (``set_max_transition``).

Results
-------

=============  ==========  =========  =========  =======  ====================================
Stage          WNS (ps)    Hold SS    Hold FF    Cells    Note
=============  ==========  =========  =========  =======  ====================================
5_dpl          +37.5       ---        ---        13,536   526 port buffers held
5_2_cts        +18.6       +15.8      +14.9      14,237   2.8% SLVT
5_3_grt        +10.2       +25.4      +15.1      14,258   no overflow
5_4_route      ---         ---        ---        ---      0 violations after 5 iterations
6_final        +3.2        +23.6      +14.2      14,271   own extraction; 26 nets rerouted
=============  ==========  =========  =========  =======  ====================================

The ``6_final`` figures come from ``make tmu_slice-final-report`` (``build/tmu_slice/reports/6_final_SS.txt``
and ``6_final_FF.txt``). The worst setup path is inside the bank-0 multiplier
(``g_bank[0].u_port.carry_row[8]`` to ``g_bank[0].access_multiples[34]``, +3.2 ps), not at the boundary.

Input pin capacitance in the SS view, before and after:

==================  ==========  ==========
Pin                 Old view    New view
==================  ==========  ==========
``fill_data[122]``  0.52 fF     0.74 fF
``fill_data[0]``    0.51 fF     0.69 fF
``req_addr[0]``     0.51 fF     0.59 fF
``fill_valid``      0.51 fF     0.66 fF
``clk``             4.52 fF     9.68 fF
==================  ==========  ==========

With the buffer at the pin, the wire that the top drives ends at the slice's edge. The old view's
figure was low because it had no wire, the new one is low because there is little wire to have.

Boundary comparison
-------------------

``make check-boundary`` reads 7 inputs of each copy (``fill_data[0]``, ``[64]``, ``[122]``,
``fill_valid``, ``req_valid[0]``, ``req_addr[0]``, ``req_frac[0]``) in the top alone and in the flat
block, and holds load and slew within 10%. On the layouts of the first full pass (top ``7_eco``, old
slice views) 17 of 28 fail, so the check is seen to fail on a known bad input:

::

  FAIL boundary_loads: u_slice0/fill_data[122] (net net4680, flat pin u_slice0/input42/A): load 60.70 fF
       top, 118.97 fF flat; slew 627.3 ps top, 1412.1 ps flat (within 10%)
  PASS boundary_loads: u_slice0/req_addr[0] (net slice_req_addr[0], flat pin u_slice0/hold2658/A):
       load 6.41 fF top, 6.69 fF flat; slew 122.8 ps top, 126.8 ps flat (within 10%)

The run on the rebuilt top and its flat block is still to come.

Not run here
------------

The slice's sign-off on this build is recorded in ``runs/tmu_slice/signoff.txt``. The top has not yet
been routed on the new views.
