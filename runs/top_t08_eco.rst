.. ============================================================================
.. top_t08_eco.rst  Top ECO rounds on the routed T07
.. ============================================================================

=================================
Top T08: ECO Rounds on Routed T07
=================================

1 Cause
=======

Run T07 routed clean but missed at sign-off on setup (-23.1 ps in the coalescer), hold (-13.0 ps at FF into the
slices), shift (-5.5 ps on the isolation enable), port register skew (94.9 ps against 50 ps), clock pin slew (87.4 ps
at TT on 37 pins), two slew pins and the drop from the bumps. The routed database was read in an OpenROAD session
with the sign-off parasitics, and four causes were found.

- The detailed router took each arm of the clock H round the congested row under the slices. The net from
  ``clock_h_center`` runs down to y = 1.7 um on M7, 110 um along M6 and 82 um back up on M5 to ``clock_h_east``, 230 um
  of wire for 103 um of distance. The arm's edge is 346 ps at SS and its wire delay about 120 ps, so the slices were
  clocked 84 to 103 ps after the top's registers.
- The slice's Liberty views had no edge limit at their inputs, and their setup and hold checks there are scalar,
  taken with a sharp edge. The fill bus reached the slice pins with edges of 200 to 1,200 ps at SS (1,320 pins over
  320 ps), which neither the top's repair nor sign-off saw. Inside the slice the first cell behind such a pin slows
  with the edge (an HB4xp67 behind ``scan_in[14]`` took 461 ps in flat timing).
- Far register clock pins: ``u_coalescer.tag_units[63][1]`` stood 24.7 ps of wire from its leaf buffer
  ``clkbuf_2_3__f__40204_``, with an 87.6 ps edge at SS; 54 register clock pins were over 50 ps at SS.
- Late port registers: ``u_wr_port.live`` hangs on a leaf whose buffer ``clkbuf_leaf_348`` is fed over a long wire
  (77 ps for a BUFx8 driving 0.9 fF), 95 ps after the port registers' mean.

2 Changes
=========

- ``flow/txp_top/abstract.tcl`` gives every input of the slice's three views ``max_transition`` 320, the platform
  cells' own limit, and the library a default for the outputs.
- ``flow/txp_top/eco_clock.tcl`` (first round, on the extracted parasitics): a repeater of the arm buffer's size
  halfway along each H arm; clones of a leaf buffer beside each cluster of far registers, on the leaf's own input net;
  the move of each port register more than 40 ps from the mean at SS to a sink net of the same clock gate within 30 um
  whose arrival is nearer the mean, at most four to a net. Only the changed nets are routed again
  (``flow/txp_top/eco_route.tcl``).
- ``flow/txp_top/eco.tcl`` (second round, on the first round's extraction): ``repair_design`` and ``repair_timing``
  for setup, for setup with ``test_mode`` and ``scan_en`` at 1 (the shift path from ``pwr_off_ack`` through the
  isolation enable), and for hold, with the isolation clamps kept as the UPF has them; then
  ``flow/txp_top/pdn_eco.tcl`` redraws M8 and M9 as a mesh of 2 um straps at a 3 um pitch.
- ``signoff/txp_top.toml`` feeds each bump at the points of its own straps under a 16 um pad
  (``scripts/bump_sources.py``).

3 Results
=========

Neither round has reached a routed database. The figures below are the first round's own reports, in one session
on T07's extraction (``6_0_eco_clock.log``); a net that the round changed is estimated from its global route.

The table gives the first round's figures at SS in the flow's mode, as routed and after the H repeaters.

==========================================  ==========  ==================
Figure                                      As routed   H repeaters added
==========================================  ==========  ==================
Setup WNS, ps                               -23.1       -50.1
Setup TNS, ps                               -153.4      -348.5
Hold WNS (fast corner), ps                  -13.0       -12.7
Pins over the slew limit (slice views)      1,320       1,319
Port registers beyond 40 ps of the mean     130         128
Register clock pins over 50 ps at SS        54          53
==========================================  ==========  ==================

The repeaters clock the slices earlier, so setup into the slices loses what the arms gained. The second round,
which is to repair that on the extraction, has not run. In an earlier attempt of the first round, with the leaf
clones and the port register moves enabled, 13 clones took 51 far register pins and left 2 clock pins over 50 ps
at SS (both slice clock gate pins, which the H feeds), and 93 moves (at most four a sink net) left 41 port
registers beyond 40 ps, the worst 72.7 ps from the mean; the 34 ``u_wr_port.address_out`` registers had no sink
net within 30 um.

Repair on parasitics estimated from placement was tried once and dropped: the routed top read -83.3 ps of setup
there against -23.1 ps extracted, and the repair chased paths that the extraction does not have (TNS -10,029 ps
after it, 6,476 nets to route again).

4 What failed
=============

- The detailed router stops in every attempt with DRT-1231 on ``u_agen_dst.last[0][1]$_DFFE_PP_/SE``, a pin that
  no edit touched, even with only the two repeaters and their ten nets to route. Routing that cell's small nets
  again does not help. Routing its scan enable net again does, but the router then stopped in its second iteration
  on another flop's SE pin of the same net (``u_coalescer.tag_rows[61][2]``), after 2,097 violations in the first.
  The leaf clones and port register moves are therefore held behind ``TOP_ECO_SINKS`` (0), and ``make top-eco``
  does not yet finish.
- Cause of the stop, found afterwards in sessions of their own on a copy of T07: the scan enable net
  ``net10601`` carries a 3 nm M2 stub without extensions at x = 139.650 um, on a boundary between two of the
  router's work areas, beside the SE pin whose access points all lie in the other area. The stop comes with no edit
  at all. With that net's wire destroyed in a fresh session, the 0th iteration passed its 10% mark and reached 80%
  (809 violations, 30 minutes at 4 threads) without DRT-1231 before it was stopped. A scan of all nets finds the
  stub on ``net10601`` alone. ``flow/txp_top/eco_route.tcl`` now destroys the wires of every net with such a stub
  before routing, and no longer retries in the same session, since a second ``detailed_route`` there reuses the
  router's design. The first round with the repeaters alone was run once more with it: the stub net was routed
  again and the stop at ``u_agen_dst.last[0][1]`` did not come back, but after 1,045 violations in the 0th
  iteration and 896 in the 1st (54 minutes at 8 threads), the 2nd stopped with DRT-1231 on
  ``u_rd_port.queue[0][26]$_DFFE_PP_/SI``, a pin that the scan had not flagged. Rerouting the scan enable net
  through the routed strip is what makes most of those violations; the next attempt is to reroute the stub alone
  (cut the stub piece out of the net's wire) rather than the whole net.
- With several corners and the port delays against the mean arrival, the constraints must follow the parasitics:
  both scripts read the SPEF, source the constraints and read it again. As routed, setup TNS then reads -153.4 ps
  (-139.2 ps with the constraints read first).
- The resizer refused the detailed routing source after hand edits (EST-0104) and the global routing source on
  nets within one routing cell (RSZ-0074), so the repair waits for the first round's extraction.

5 Grid trial
============

``flow/txp_top/pdn_eco.tcl`` was applied to a copy of T07 and the ir check run on it with the committed bump
points (``signoff run --only ir``, grid and routing passed on the copy). These are estimates from the SRAMs'
stated power, on a database that is not the top's.

====================  ==================  ====================  ==================
Rail                  T07, one point      T07, pad points       T07 with the mesh
====================  ==================  ====================  ==================
VDD                   5.99%               4.90%                 2.75%
VDD_SW                8.69%               4.22%                 1.25%
VSS                   not solved          5.11%                 2.70%
====================  ==================  ====================  ==================

The VDD and VSS misses sit in the coalescer's SRAM banks, below M7: 0.8 um of M4 pin to a single M5 strap a bank
and two-cut vias on V4 and V5. Their cure is M5 and M6 straps over the banks in ``flow/txp_top/pdn.tcl``, which
needs a new grid and a new route. The T07 pad-point column used the points on T07's own 1.6 um straps, a list that
was not committed.

6 Not checked
=============

DRC of the mesh (it sits at the deck's 2.0 um maximum width and 1.0 um spacing on M8 and M9), the second round,
flat timing and the flat clock after the repeaters, and the sign-off of any ECO result.
