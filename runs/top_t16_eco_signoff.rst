.. ============================================================================
.. top_t16_eco_signoff.rst  Scan input exception and routed ECO on T15
.. ============================================================================

===============================================
Top T16: Scan Input Exception and Routed ECO
===============================================

1 Cause
=======

The whole sign-off run on T15 (``runs/top_t15_trim.rst``) left setup at -81.3 ps in func on 25 scan input paths
into slice 3, -24.3 ps in func and func_off on 21 ``rst_n`` paths into the coalescer's port registers, and 33, 22
and 34 pins over the 320 ps edge limit at SS, TT and FF. The scan input paths end at slice 3's ``scan_in`` pins,
which the slice's timing view checks against its clock whatever ``scan_en`` holds. Inside the slice and at the top
each scan input reaches only the SI pin of the first flop of its chain, and in func and func_off ``scan_en`` is 0,
so no such path is sampled.

2 Changes
=========

``constraints/txp_top_func.sdc`` sets a setup false path from ``scan_in[*]`` in func and func_off. Sign-off reads it
after ``txp_top.sdc`` in those modes, and so does flat timing. The hand-off Liberty of the top is still written from
``txp_top.sdc`` alone, so that it keeps the scan inputs' setup arcs for shift. A [[crossing]] entry of scheme
``other`` names the scan inputs in func and func_off, since the crossings check takes an input without a setup
check as asynchronous.

``scripts/scan_in_proof.tcl`` (``make scan-in-proof``) is the proof. On both levels' final netlists it traces every
scan input through every arc to its endpoints and requires SI pins only, reads each reached cell's next-state
function from its Liberty view and evaluates it with SE at 0 for SI at 0 and 1, requires that no output function
or timing arc of such a cell carries SI on, and requires that every reached SE pin has ``scan_en`` alone in its
fan-in and is 0 through the cone's functions. ``make scan-in-proof-bad`` runs 16 damaged cases from ``tests/cases``,
each of which must fail with its own line, and CI runs it.

``flow/txp_top/eco_signoff.tcl`` (``make top-eco-signoff``) is a routed ECO on T15, timed in func with both SDC
files on T15's extraction. It repairs slew with a 10% margin, setup with a 10 ps margin and hold with a 5 ps
margin, keeps the isolation clamps and their input nets as routed, legalizes new and resized cells with a site of
padding, repairs once more on the legal placement, and routes only the changed nets again.

3 Results
=========

``make scan-in-proof`` passes in func and func_off on T15 and S07:

.. code-block:: text

   SCAN-IN PROOF PASS func: 20 ports, 20 endpoints, all SI pins with SE at 0 from scan_en alone, 2 cells (SDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_R), 1 exception of 20 ports
   SCAN-IN PROOF PASS func_off: 20 ports, 20 endpoints, all SI pins with SE at 0 from scan_en alone, 2 cells (SDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_R), 1 exception of 20 ports

The timing checks of sign-off on T15 with the exception give the figures in the following table.

=================================  ==========================  ==========================
Figure                             T15                         T15 with the exception
=================================  ==========================  ==========================
Setup, func at SS                  -81.3 ps on 25              -24.3 ps on 21
Setup, func_off at SS              -24.3 ps on 21              -24.3 ps on 21
Exceptions, sdc, constrained       pass                        pass
Flat setup, func at SS             -125.3 ps on 68             -45.1 ps on 61
Flat setup, func_off at SS         -24.4 ps on 21              -24.4 ps on 21
=================================  ==========================  ==========================

Every remaining setup miss is an ``rst_n`` path into ``u_coalescer.have_first`` or ``have_second``, whose clock leaf
(``clock_port_leaf7``) the trim stage moved 76 ps earlier. Flat timing reads the func paths 20.8 ps worse, because
its port budgets count from the mean arrival over the slices' registers as well.

The sign-off ECO's session on T15 reads:

.. code-block:: text

   [INFO FLW-1301] Sign-off ECO, as routed: setup WNS -23.6 ps, TNS -168.2 ps, hold WNS 6.3 ps, 46 slew pins.
   [INFO RSZ-0038] Inserted 40 buffers in 31 nets.
   [INFO FLW-1301] Sign-off ECO, first pass legalized: setup WNS -0.0 ps, TNS -0.0 ps, hold WNS 6.3 ps, 0 slew pins.
   [INFO FLW-1301] Sign-off ECO, legalized: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 6.3 ps, 0 slew pins.

The router stopped in its first iteration, in both attempts:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rd_port.fill_data\[52\]$_DFF_P_/SE does not have access point

The first attempt also routed the nets of each changed cell's row neighbours, as the ECO rounds do (210 nets),
and the second only the nets of the 45 changed cells (78 nets). Neither touches that flop or its SE net
(``net10450``), and no changed cell lies within 5 um of it. The router stops on the same pin when it runs on T15
unchanged, on the trim stage's routed result before the threshold swaps, with ``pin_access`` run first, and with
``-no_pin_access``; each time it reads 348 markers a fifth of the way through its first iteration. The stored
route reaches the pin on its M2 bridge at x = 171.553 to 171.585 um, away from the pin's only access point (M1,
172.557 um), so a router run that takes up that net again finds no access point for it.

The stage therefore routes every net on an SE pin again with the changed nets (422 nets). A query of T15 finds
2,955 of its 12,698 SE pins reached by an M2 wire on their bridge, on 333 of the scan enable nets. With that
selection the router passed the point where it had stopped, and read the markers in the following table, but in
its third iteration it stopped again on a D pin, which has an M2 shape in the same cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coalescer.line_data\[120\]$_DFFE_PP_/D does not have access point

=========  ======  =====  ===============
Iteration  0       1      2
=========  ======  =====  ===============
Markers    10,032  1,939  stopped at 70%
=========  ======  =====  ===============

The router's rip-up of nets that no edit touched therefore reaches pins of many cells whose route lies on a pin
shape away from the access points (SDFHx1 has M2 shapes on D, SE and SI), and routing only chosen nets again
on T15 cannot be made safe net by net. Iterations took about 20 minutes each at 10 threads with CI beside them.

The whole sign-off run on T15 with the exception (``runs/top_t16_excerpt.txt``) passes 27 checks. Slack and
electrical are open under their rows, and crossings failed on 16 scan input crossings that it found unlisted,
since it takes an input without a setup check as asynchronous. With the [[crossing]] entry, a run of the
crossings check alone passes (7 of 7 items).

CI's early run of the top then failed its exceptions check on the new false path, which matches no path there:
CI builds the slice's view from its floorplan, before the slice's chains are stitched, so no scan input path
reaches a slice pin yet. The item is listed as ``early/txp_top:exceptions:paths`` in ``signoff/pending``, with
which the early run on CI's own build ends SIGNOFF PARTIAL with exceptions open. A guard that named only scan
inputs with a load was tried and dropped, since the slice pins count as loads without timing arcs.

4 Not Run
=========

No routed ECO result exists, so T15 stays the top's final layout. The whole reroute of the ECO's placement
(``6_eco_signoff_placed.odb``, as the trim stage's result was routed) was not tried, since it takes longer than
was left and redraws the clock tree's wires as well. The whole sign-off run was not repeated with the
[[crossing]] entry and the final pending list; a run of the slack, electrical, crossings and exceptions checks
with them passes crossings and exceptions and finds slack and electrical open under their rows.

5 Weaknesses
============

- ``make top-eco-signoff`` as committed stops in the router (DRT-1231), so it is a stage without a result.
- The clamp net check (``make clamp-check``), added with this run, finds the 16 ``drain_mask`` outputs of each
  slice without a clamp. The coalescer reads the captured mask only in a simulation assertion, so synthesis
  removed the mask registers together with their clamps. The other 1,076 clamps are clean.
- The flat timing's func budgets count from the mean over the slices' registers as well, so flat setup reads
  the ``rst_n`` paths 20.8 ps worse than sign-off.
