Top placement
=============

The top is placed by ``make tmu-place`` with the slice's views from its placed database. At commit
``1ae36b9`` the top misses the trial-netlist target of −50 ps by a wide margin.

What was seen
-------------

``repair_timing`` after global placement started at −641.3 ps WNS and −242,694 ps TNS, 1,825 failing
endpoints. The worst endpoint is ``u_front.u_window/entry_valid[13]``: the path runs from the window's
stored bits through eligibility, round 1 of the pick, the count of round-1 picks and the refill decision
into the entries' valid and payload registers. The run was stopped after 15 minutes of repair.

Cause
-----

The specification lets entries picked in round 1 take new taps at the same edge. That puts the pick's
first round, a count and the allocation of the intake's taps in one cycle, 33 to 40 cells deep. The rule
was added because the cycle model gives 11.46 cycles a warp with it and 11.70 without it (W = 16,
C = 12), and the plan asks for 4% margin below 12 (11.52).

Next
----

* Refill at the next edge only. The rate is 11.70 in the model, which meets the requirement of 12 with
  2.5% margin but not the plan's 4%. Timing then rests on the two-round pick alone.
* Keep the same-edge refill and move the allocation a cycle earlier, choosing target entries from the
  previous cycle's picks. This needs a model run before the RTL changes.

Before it, an earlier state of the front on the work tree (between two commits) placed at +9.0 ps; that
run is not reproducible from a commit and is not quoted as a result.
