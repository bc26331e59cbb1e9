.. ============================================================================
.. slice_s09_route.rst  Slice routed with crossbar padding and layer capacity
.. ============================================================================

==================================================
Slice S09: Crossbar Padding and Layer Capacity
==================================================

1 Cause
=======

S08's detailed route stalled between the SRAM columns. The 512 read data nets of the eight banks fan out to
4,106 AND-OR cells, the first level of the drain crossbar, and the placer put all of them between x = 50 and
80 um. The global route's overflow iterations named those read data nets in every overflowing gcell, and the
router's violations after its 10th iteration (742 end-of-line keep-outs, 297 shorts, 218 spacing) were on M2
and M3 at the cells' pins. The global router had filled M2 and M3 as far as the upper layers (52%, 63%, 45%,
44% and 24% on M2 to M6), and the placer's routability mode inflated the region by only 1%.

2 Fix
=====

Commit a909f0f changes three things in the slice flow.

- ``crossbar_padding.tcl`` gives each of the 4,106 cells two free sites on each side in detailed placement.
  Global placement was tried with the same padding and ignored it once the ports were buffered (its movable
  area did not change), so only detailed placement reads it.
- ``route_layers.tcl`` sets the global routing adjustments of M2 to M6 to 0.45, 0.35, 0.15, 0.10 and 0.10 in
  place of 0.25 on every layer. Each direction keeps its capacity, and routes move off the pin layers.
- The tree's hold repair leaves ``scan_en`` free with its setup set aside, as the ECO round does. Of 84 endpoints
  short of hold (worst -55.2 ps at the SE pin of the reset capture flop), all were repaired to +3.2 ps or better
  with two buffers and one resize, at placement parasitics.

Three variants ran from the same synthesis (29,250 logic cells, 4,977 flops) at 5 threads each: no padding, one
site and two sites, all with the new layer adjustments. One site missed the flow's setup floor at global route
(-32.3 ps), since timing at this stage moves by tens of ps with small placement changes. The other two were
routed, and two sites was kept and routed again at 10 threads.

3 Results
=========

The following table compares the flow's own figures with S08.

=======================  =====================  =====================  =====================
Stage                    S08                    S09, no padding        S09, two sites
=======================  =====================  =====================  =====================
Global route setup       -8.7 ps                -7.5 ps                -4.7 ps
Global route hold        +1.9 ps                n/a                    -4.4 ps
M2 demand                138,462                105,675                106,632
Violations, iteration 0  41,119                 36,161                 34,811
Violations, iteration 1  22,671                 stopped                17,327
Violations, iteration 10 1,534                  stopped                652
=======================  =====================  =====================  =====================

S09's violation counts after each iteration were 34,811, 17,327, 18,292, 5,292, 2,907, 2,133, 1,596, 1,149, 876,
787, 652, 571, 477, 456 and 398, at 10 to 26 minutes an iteration. ``runs/slice_s09_drc.png`` shows its 652
violations after the 10th iteration over the outline and the banks, and ``runs/slice_s08_drc.png`` S08's 1,534
at the same point (both drawn by ``scripts/drc_picture.py`` from the router's reports, with the boxes from
``scripts/drc_boxes.tcl``). The violations still gather where the crossbar sits, at x = 55 to 75 um and y = 45
to 75 um, in fewer numbers.

4 Route Again at 14 Threads
===========================

The route stage was started again on the same global route at 14 threads (``make slice-route
NUM_CORES=14``), since the earlier run had ended with its session. Its violation counts after each iteration
were the same as at 10 threads through the 14th (34,811 ... 456, 398), so the router's result does not depend
on the thread count here, and the 15th ended with 376. The first iterations took 15 to 25 minutes. The 10th to
the 15th took 14, 18, 26, 45, 39 and 52 minutes, with the router's CPU time only 1.4 times its elapsed time in
each, and the machine's load read 1.4 while the run was alone in its 11th. A few workers, in the crossbar region
where the violations are, set the length of each iteration, and they took longer in each (the CPU time of an
iteration grew from 33 to 72 minutes), so more threads would not shorten the tail. The 13th to the 15th ran
beside the route of section 5 at 12 threads and, in the 15th, a CI run. The run was stopped in its
16th iteration, after 5 h 18 min, as not converging within a working session; a stopped router keeps nothing.

5 Route in Parts, Withdrawn
===========================

Since a stopped route starts again from its global route, a route stage in parts was tried: the router ran for a
fixed number of iterations from the database that the part before wrote, each part was kept, and make resumed a
stopped route from its last part (commit 530ff45, reverted by 6c00908). On a copy of S09's global route at 12
threads, beside the run of section 4:

- The first part (a script of the same arguments ahead of the committed one) ended after 9 iterations with 876
  violations in 1 h 51 min, the count of the whole run after the same iteration.
- The second part, run by the committed stage from the first part's database, kept all 37,993 nets' wires. It
  read 980 violations after its first iteration (8.6 minutes) and 980 after its second, and stopped in its third
  with ``[ERROR DRT-1231] Pin u_drain_out.drain_data\[187\]$_DFFE_PP_/SE does not have access point``.

The top's ECO routes stopped in the same way where a stored route meets a pin away from the access points that the
router computes again (runs T13 and T16). A route stage that fails on resume is worse than the stock single route,
so the stage was reverted. A resume that takes up the wires of each such net and goes on was not written.

6 The Crossbar Region
=====================

A count on S09's global route database (cells whose inputs take a bank's read data, and cell area over each
5 um square) shows where the crossbar sits. All of them lie between x = 45 and 80 um and y = 35 and 95 um, 40 to
80 to a 5 um square at 40 to 50% of the square's area, and none lies west of x = 45 um, so the read data of
the west bank column run some 40 um across the slice to reach them. The violations of sections 3 and 4 lie in
that region. Spreading the crossbar west, where the cells fill 50 to 60% of each square, has not been tried.

7 Not Done
==========

- S09's detailed route to no violations, its final stage, its ECO rounds, the enable's hold on the extracted
  slice and its whole sign-off run. The route stage starts from the global route each time and has not finished
  within a working session.
- The global route's hold of -4.4 ps (S08: +1.9 ps) is left to the ECO round's hold repair. The first ECO round
  now routes again only the nets whose pins changed, which has not run on S09.
- The padding's effect on timing was judged on one placement of each variant only.
