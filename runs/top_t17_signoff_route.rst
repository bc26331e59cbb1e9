.. ============================================================================
.. top_t17_signoff_route.rst  Sign-off ECO routed as a whole
.. ============================================================================

==========================================
Top T17: Sign-off ECO Routed as a Whole
==========================================

1 Cause
=======

With the scan input exception, the whole sign-off run on T15 left setup at -24.3 ps in func and func_off on 21
``rst_n`` paths into the coalescer's port registers, and 33, 22 and 34 pins over the 320 ps edge limit at SS, TT
and FF (``runs/top_t16_eco_signoff.rst``). The sign-off ECO repaired both in its session on T15's extraction, but
its router stopped on DRT-1231 at pins of nets that no edit touched, so routing only the changed nets again was
given up.

2 Changes
=========

``flow/txp_top/eco_signoff.tcl`` now ends at its global route, which fails on overflow, and writes its placement.
Its slew and capacitance margin rose from 10% to 20% and its setup margin from 10 to 20 ps, because every wire is
drawn again after it. The top is then routed again as a whole from that placement (``make top-signoff-route``,
``reroute.tcl``), as the trim stage's result was, and swapped to other thresholds (``make top-signoff-vt``,
``eco_vt.tcl``), timed in func with both SDC files as sign-off times it (``TOP_ECO_VT_SDC``).

The threshold stage gained two slew passes. Each moves the driver of every net over the slew limit at SS or FF
one threshold faster, unless the driver's hold slack is under 20 ps, and the hold passes after them leave those
drivers alone. A cell of another threshold has the same outline and pins, so no wire changes. The reroute's digest
now includes the configuration's floorplan and routing sections.

3 Results
=========

The sign-off ECO's session on T15's extraction reads:

.. code-block:: text

   [INFO FLW-1301] Sign-off ECO, as routed: setup WNS -23.6 ps, TNS -168.2 ps, hold WNS 6.3 ps, 46 slew pins.
   [INFO RSZ-0038] Inserted 106 buffers in 74 nets.
   [INFO FLW-1305] Sign-off ECO, legalized: 114 new or resized cells to legalize.
   [INFO FLW-1301] Sign-off ECO, legalized: setup WNS 17.6 ps, TNS 0.0 ps, hold WNS 6.3 ps, 0 slew pins.

Its global route had no overflow. The reroute destroyed the wires of 78,401 nets, and its global route again had
no overflow, with the same 10 gcells on the clock clones' input nets at a usage of 200 in its congestion report
as in T15. The detailed router reached 0 markers after its 9th iteration, in 2 h 35 min for the stage at 12
threads (T15: 14 iterations, 2 h 34 min).

=========  ======  =====  =====  ===  ==  =  =  =  =
Iteration  0       1      2      3    4   5  6  7  8
=========  ======  =====  =====  ===  ==  =  =  =  =
Markers    29,220  5,090  3,769  263  18  6  6  1  0
=========  ======  =====  =====  ===  ==  =  =  =  =

The threshold stage on the extraction of that route reads:

.. code-block:: text

   [INFO FLW-0791] ECO: pass 1, 45 cells one threshold faster, 2 held for hold, setup WNS 6.48 ps, TNS 0.00 ps, hold WNS 0.55 ps.
   [INFO FLW-0798] ECO: slew pass 1, 10 pins over the limit, 6 drivers one threshold faster, 0 held for hold, 1 pins left, setup WNS 6.48 ps, hold WNS 0.55 ps.
   [INFO FLW-0798] ECO: slew pass 2, 1 pins over the limit, 1 drivers one threshold faster, 0 held for hold, 1 pins left, setup WNS 6.48 ps, hold WNS 0.55 ps.
   [INFO FLW-0796] ECO: hold pass 1, 5 cells one threshold slower, setup WNS 6.48 ps, hold WNS 4.12 ps.
   [INFO FLW-0795] ECO: 56 cells swapped to another threshold.

Before the slew passes were added, a sign-off run of the slack, electrical and clocks checks on the same route
passed slack (setup +7.6 ps, hold +4.1 ps) and clocks, and found 10 pins over the slew limit at SS and 1 each at
TT and FF.

The whole sign-off run on T17 (``runs/top_t17_excerpt.txt``) ends SIGNOFF OPEN with 29 checks passed and
electrical open on one pin. Its figures are in the following table, against T15 with the scan input exception.

=================================  ==========================  ==========================
Figure                             T15                         T17
=================================  ==========================  ==========================
Setup, func and func_off at SS     -24.3 ps on 21              +7.6 ps
Setup, shift at SS                 +22.3 ps                    +10.2 ps
Hold at FF, every mode             +6.3 ps                     +4.1 ps
Slew pins at SS, TT, FF            33, 22, 34                  1, 1, 1
Port registers from their mean     45.9 ps at SS               43.9 ps at SS
Register clock pin slew at TT      54.1 ps                     40.6 ps
Standard cell area                 10,976 um2                  10,985 um2
Flat setup, func at SS             -45.1 ps on 61              -20.7 ps on 22
Flat setup, func_off at SS         -24.4 ps on 21              +7.5 ps
Flat insertion, skew at SS         666.3 ps, 179.2 ps          652.4 ps, 166.6 ps
Flat skew at FF                    133.2 ps                    118.7 ps
=================================  ==========================  ==========================

The last pin over the slew limit is ``u_slice3/fill_data[282]`` (0.357 ns at SS, 0.346 ns at TT, 0.341 ns at FF).
Its net (``net27992``) has two loads and is driven by a hold buffer (``hold28025``, BUFx6f), which the slew passes
took from RVT to SLVT. Its pin capacitance is 1.4 fF, as for the other fill inputs, so the wire sets the edge, and
a repeater on that net needs another route.

Flat timing still reads 22 ``rst_n`` paths into ``u_coalescer.have_first`` and ``have_second`` 20.7 ps short in
func at SS, about 28 ps worse than sign-off, because its port budgets count from the mean arrival over the
slices' registers as well. ``make scan-top`` flushes all 20 chains on T17 with the slice netlists inside, with ``pwr_off_req`` low in all
6,334 shift cycles (SCAN PASS, 4,415 s). ``make scan-in-proof``, ``make slvt-check`` (top 3.8%, block 8.0%), ``make ir-sum``
(VDD_SW 1.85%, VSS 2.06% at the slice pins) and ``make handoff`` pass on T17, and ``make clamp-check`` fails on
the 64 ``drain_mask`` outputs as on T15.

4 Not Run
=========

The slice was not changed, so its sign-off, scan and hand-off results of S07 stand. No ECO was tried for the last
slew pin, since a repeater needs a route, and a route of only its net stops on DRT-1231 as in T16.

5 Weaknesses
============

- The sign-off ECO and its reroute were judged on T15's extraction and at their own global route. The 20% slew
  margin held for all but ten nets, which the reroute drew longer.
- The threshold stage timed hold in func only; the sign-off run found hold met in every mode.
- ``eco_vt.tcl`` is read by the threshold stages of T12, T14 and T15 too, so their stored digests no longer match
  and a make would redo them. Their chain was already stale from the first ECO round.
- The reroute's congestion report again lists 10 gcells on the clock clones' input nets at a usage of 200 while
  the router reports no overflow; the cause was not examined.
