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

The first round (T08a: the H repeaters alone, ``TOP_ECO_SINKS`` at 0) routed, and ``signoff run --only
slack,clocks,electrical`` was run on its final database with a copy of the configuration that names it. The
first columns are the round's own reports in its session on T07's extraction, where a changed net is estimated
from its global route.

==========================================  ==========  ==================  ======================
Figure                                      As routed   H repeaters added   T08a, sign-off
==========================================  ==========  ==================  ======================
Setup WNS, func at SS, ps                   -23.1       -50.1               -25.3 (36 endpoints)
Setup TNS, func at SS, ps                   -153.4      -348.5              -269.0
Setup WNS, func_off / shift at SS, ps       n/a         n/a                 -22.7 / -12.0
Hold WNS at FF, ps                          -13.0       -12.7               -12.7 (50 endpoints)
Pins over the slew limit at SS              1,320       1,319               1,318
Port register skew at SS, ps                99.4        99.3                94.3 (73 over 50 ps)
Register clock pin slew at TT, ps           n/a         n/a                 87.4 (37 pins over 60)
==========================================  ==========  ==================  ======================

As routed, the repeaters cost far less than the estimate said: -25.3 ps against -50.1 ps, the flow's final report
of the round agreeing (-25.3 ps, TNS -216.4 ps, hold -14.0 ps). The port skew and the clock pin slew are T07's,
since the leaf clones and port register moves stay held.

The second round (T08b) repaired on the first round's extraction. In its session, with the slew repair, setup went
from -25.3 ps to +12.2 ps, hold at the fast corner from -12.7 ps to +15.0 ps, and 58 slew pins were left (1,054
buffers on 568 nets, 3 setup buffers and 15 resized cells, 115 hold buffers); that version did not route (section
4). Without it (``TOP_ECO_SLEW`` at 0), the session read
setup -10.2 ps after its setup repair and hold +15.0 ps after the hold repair (460 changed cells: 115 hold buffers,
3 setup buffers, 25 buffers removed, 15 resized cells; 2,142 nets routed again). The router had 6,553 markers after
its 0th iteration and 1,190 after its 1st: 934 on nets left alone and 256 on the round's own (43 Short, 124
Recheck, 41 end-of-line keep-out, 30 Metal Spacing, 11 cut spacing, 7 end-of-line spacing). The flow's final
report of the round reads setup +1.7 ps (TNS 0) and hold +6.1 ps.

``signoff run`` in parts on T08b, with the committed configuration naming ``eco/6_final``:

==========================================  ======================================================================
Check                                       T08b
==========================================  ======================================================================
slack                                       setup -10.1 ps in func at SS (2 endpoints, ``scan_in[17]`` to
                                            ``u_slice3/scan_in[1]``), -1.2 ps in func_off (``m_axi_arready`` to
                                            ``_72785_/ENA``), shift met; hold +14.8 ps, met everywhere
clocks                                      port registers 94.5 ps from the mean at SS, clock pin slew 87.9 ps at TT
                                            on 37 pins (T07's, the sink edits being held)
electrical                                  1,313 pins over at SS, 1,084 at TT, 982 at FF (the fill bus)
ir                                          VDD 2.75%, VSS 2.70%, VDD_SW passes (the mesh; estimates)
routing                                     fails: 229 markers on the second round's nets, 52 of them shorts
frozen                                      passes against T07 (logic, pins, outline)
lock, size, placement, design, grid,        pass
macros, power, parasitics, corners, sdc,
levels, gatesim, equiv, rtl, structure,
crossings
lvs                                         fails: 41 shorts, on the second round's nets
drc                                         fails on 194 of 966 windows: 22 markers in 6 rules (M4.AUX.3 6,
                                            M4.S.1 6, M4.S.2 2, V4.S 1, V5.S 6, V6.S 1), in the strip;
                                            none on M8 or M9
==========================================  ======================================================================

``make ir-sum`` on T08b and S07: VDD_SW 1.85% and VSS 2.06% at the slice pins against 2.4% (pass).

A further router stage, ``flow/txp_top/eco_drc.tcl``, reads T08b in a session of its own and changes no cell. Its
first version left the wires in place and let the router work on every marker: 1,066 of 1,190 were left after the
0th iteration and as many after the 1st, and the 2nd stopped with DRT-1231 on
``u_rd_port.queue[0][26]$_DFFE_PP_/SI``, where an earlier attempt of the first round had stopped in its 2nd
iteration too. The stage now destroys the wires of the 81 nets that the second round left marked and routes them
again in two iterations (run T08c): the router had 2,021 markers after its 0th iteration and 1,145 after its 1st
(934 on nets left alone, 211 on the 81 nets: 37 Short, 113 Recheck, 24 Metal Spacing, 22 end-of-line keep-out, 12
cut spacing, 3 end-of-line spacing), and sign-off's routing check (``--only routing`` with a copy of the
configuration that names T08c) counts 188 rule markers, 46 of them shorts, against T08b's 229 and 52. The netlist
is T08b's, and the flow's final report reads the same slack (setup +1.7 ps, hold +6.1 ps).

In an earlier attempt of the first round, with the leaf clones and the port register moves enabled, 13 clones took
51 far register pins and left 2 clock pins over 50 ps at SS (both slice clock gate pins, which the H feeds), and 93
moves (at most four a sink net) left 41 port registers beyond 40 ps, the worst 72.7 ps from the mean; the 34
``u_wr_port.address_out`` registers had no sink net within 30 um.

Repair on parasitics estimated from placement was tried once and dropped: the routed top read -83.3 ps of setup
there against -23.1 ps extracted, and the repair chased paths that the extraction does not have (TNS -10,029 ps
after it, 6,476 nets to route again).

4 Routing the rounds
====================

- DRT-1231 on ``u_agen_dst.last[0][1]$_DFFE_PP_/SE`` stopped every earlier attempt, with no edit at all too, and
  with ``pin_access`` run before the global route as the flow's global route step does. Its cause is a 3 nm M2 path
  of the scan enable net ``net10601`` with both ends at zero extension, which bridges an M2 wire end (whose default
  extension already covers it) and a via, on a boundary between two of the router's work areas. Routing the whole
  net again passed that stop. ``flow/txp_top/eco_route.tcl`` now cuts such a path out and keeps the rest of the
  wire: it writes a DEF, reads the net's path statements back, and encodes the wire again without the stub (the
  wire decoder gives no patch rectangle in Tcl). On a copy of T07, the DEF after the cut differs from the one
  before by that one line.
- The router's own check reads about 900 markers in T07 with no edit: 916 after one iteration on a copy of T07
  with only ``net10601`` routed again (20 minutes at 8 threads). In the first round they were 1,023 after the 0th
  iteration and 895 after the 1st: 893 Metal Spacing markers on M1 and M2 between signal vias at cell pins and the
  supply rails, on nets that no round touched, most of them around the designed clock tree's gates in the strip
  (``clknet_0_*`` and the gates' output nets). Further iterations do not clear them and each takes about 20
  minutes over the whole die, so the router now stops after its 1st iteration and the markers on the round's own
  nets are counted apart. What the record of the earlier attempt put down to routing the scan enable net again
  was this baseline. sign-off's DRC deck judges the layout; on T07 it passed in the windows that it sampled.
- The first round's own nets kept 2 markers: a 2 nm M4 short to VSS at (126.50, 83.69) um and a V3 cut spacing
  marker, both on ``clock_h_west_repeater_out``. The round writes such nets beside its report, and the second round
  routes them again.
- The second round with the slew repair: the incremental global route ended with overflow (GRT-0116). Allowed to
  go on (5,758 nets to route), the detailed router had 21,160 markers at half of its 0th iteration, and the run was
  stopped. The slew repair is held behind ``TOP_ECO_SLEW`` (0) until it can be done by sizing the drivers or with
  room in that row.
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

DRC and LVS of T08a and of T08c, DRC of T08b outside the 194 windows that the command sampled, and sign-off's
timing checks on T08c.
