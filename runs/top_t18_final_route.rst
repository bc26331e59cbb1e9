.. ============================================================================
.. top_t18_final_route.rst  Second sign-off ECO round, not adopted
.. ============================================================================

==============================================
Top T18: Second Sign-off ECO Round, Not Adopted
==============================================

1 Cause
=======

The whole sign-off run on T17 left one slice input over the 320 ps edge limit at every corner
(``u_slice3/fill_data[282]``, 0.357 ns at SS). Its net (``net27992``, 6.7 kOhm and 38 fF in T17's extraction)
runs from a hold buffer below slice 2 to ``fill_data[282]`` of slices 2 and 3. The first sign-off ECO round had
left it alone, since T15's extraction put it inside the 20% margin, and the whole reroute drew it longer. Its
driver was already SLVT, so it needed a repeater and another route.

2 Changes
=========

The sign-off ECO ran a second time on T17's layout and extraction (``make top-eco-final``), with the slew and
capacitance margin raised from 20% to 30% and the setup and hold margins of the first round (20 ps and 5 ps).
The script now repairs slew once more after its first legalization, because the first session of this round ended
with ``u_slice3/fill_data[257]`` at 325 ps after moves of up to 8 um. Its placement was routed again as a whole
(``make top-final-route``) and swapped to other thresholds (``make top-final-vt``). ``flow/txp_top/eco_result.awk``
now fails either round's recipe unless the session's last figures show no slew pin and no negative setup or hold
slack. It fails on this round's first session log, and ``make eco-result-bad`` (in CI) runs six bad inputs from
``tests/cases/`` against it.

3 Results
=========

The second session on T17's extraction reads:

.. code-block:: text

   [INFO FLW-1301] Sign-off ECO, as routed: setup WNS 6.5 ps, TNS 0.0 ps, hold WNS 4.1 ps, 1 slew pins.
   [INFO RSZ-0034] Found 132 slew violations.
   [INFO RSZ-0038] Inserted 155 buffers in 115 nets.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   [INFO FLW-1305] Sign-off ECO, legalized: 192 new or resized cells to legalize.
   [INFO FLW-1301] Sign-off ECO, legalized: setup WNS 21.3 ps, TNS 0.0 ps, hold WNS 5.5 ps, 0 slew pins.

The reroute destroyed the wires of 78,430 nets. Its global route had no overflow and read setup -48.4 ps, hold
-11.2 ps and 5 slew pins (T17: -103.2 ps, -14.8 ps, 6). The detailed router reached 0 markers after its 12th
iteration, in 2 h 48 min at 12 threads, and the stage took 3 h.

=========  ======  =====  =====  ===  ==  ==  ==  ==  =  =  ==  ==
Iteration  0       1      2      3    4   5   6   7   8  9  10  11
=========  ======  =====  =====  ===  ==  ==  ==  ==  =  =  ==  ==
Markers    29,246  5,035  4,030  332  70  41  36  36  6  2  2   0
=========  ======  =====  =====  ===  ==  ==  ==  ==  =  =  ==  ==

The threshold stage swapped 68 cells. Its first setup pass left -22.5 ps, and its slew passes left one pin:

.. code-block:: text

   [INFO FLW-0791] ECO: pass 1, 29 cells one threshold faster, 0 held for hold, setup WNS -22.53 ps, TNS -278.92 ps, hold WNS -10.51 ps.
   [INFO FLW-0798] ECO: slew pass 2, 1 pins over the limit, 0 drivers one threshold faster, 0 held for hold, 1 pins left, setup WNS -22.53 ps, hold WNS -10.51 ps.
   [INFO FLW-0796] ECO: hold pass 2, 7 cells one threshold slower, setup WNS -22.53 ps, hold WNS 1.92 ps.

A sign-off run of the slack and electrical checks on T18 (``runs/top_t18_excerpt.txt``) fails slack and leaves
electrical open. Its figures are in the following table, against the whole run on T17.

=================================  ====================  ================================
Figure                             T17                   T18
=================================  ====================  ================================
Setup, func and func_off at SS     +7.6 ps               -21.9 ps on 30 ``rst_n`` paths
Setup, shift at SS                 +10.2 ps              +9.6 ps
Hold at FF, every mode             +4.1 ps               +2.7 ps
Slew pins at SS, TT, FF            1, 1, 1               1, 0, 0
=================================  ====================  ================================

The new slew pin is ``u_slice3/fill_data[261]`` at 0.357 ns at SS. Its driver is a BUFx2 that this round's slew
repair put on the net (``wire33461``), and the reroute gave its wire 38.5 fF. The worst setup path runs from
``rst_n`` to ``u_coalescer.have_second[52]``, where the net of ``wire33407``, which this round's repairs took
from BUFx6f to BUFx10, grew from 27.4 fF to 37.4 fF in the reroute with the same five loads. Its wire then
took 78.6 ps and its far edge 237 ps at SS. T17 stays the top's final layout, and T18 is not adopted.

4 Not Run
=========

The clocks check and the rest of the whole sign-off run, scan, flat timing, the hand-off, the drop sum and the
picture were not run on T18, since its setup fails.

5 Weaknesses
============

- A reroute again moved the ``rst_n`` paths by about 30 ps and the slice input nets by up to 10 fF against the
  session's estimate. The 20 ps setup margin and the 30% slew margin did not cover them. The slew repair also
  chose a BUFx2 to drive a slice input across a long wire.
- ``eco_signoff.tcl`` changed for both rounds, so the first round's stored digest no longer matches, and the
  committed script repairs slew after the first legalization while T17's session did not. The stages before it
  were already stale from the first ECO round.
- The threshold stage's recipe succeeds with pins still over the limit (1 in T17 and in T18). Sign-off reports
  them.
- After its final legalization the session counts the pins over the limit only, not those back inside the
  margin.
- The second round's digests leave out the slice abstract (``abstract.tcl`` sets the 320 ps limit at the slice
  inputs), and those of its reroute and threshold stage leave out ``flow/common/asap7.mk``.
