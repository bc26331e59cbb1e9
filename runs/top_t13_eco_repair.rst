.. ============================================================================
.. top_t13_eco_repair.rst  Clock taps, hold, slew and setup on the routed top
.. ============================================================================

==========================================
Top T13: Repair Stage on the Routed Top
==========================================

1 Cause
=======

The whole sign-off run of T12 (``runs/top_t11_eco_place.rst``) left slack, clocks and electrical open. Hold at FF
read -23.8 ps on 214 endpoints, with the rest of the hold paths on RVT cells that the threshold stage cannot slow.
Two scan inputs missed setup into slice 3 (-30.2 ps), 46 pins were over the slices' 320 ps edge limit at SS, and
78 port registers were more than 50 ps from the mean clock arrival (worst ``u_wr_port.address_out[28]``, 646.3 ps
against 525.2 ps).

The late port registers share one branch of the register tap tree. Its nets cross the coalescer's bank rows, whose
M4 the macros block and whose M5 and M6 the bank straps take, and they grew after the straps. Compared with T08b,
``clknet_3_4_0`` went from 90.5 um on M4 and M5 to 120.4 um on M4 to M7 (a 46 um span), running down the channel
between bank pairs 0-1 and 2-3 and back under pair 0-1, and ``clknet_1_1_0``, ``clknet_3_5_1`` and
``clknet_3_5_0`` grew by 24 to 37 um. The write address registers sit 13 stages below ``clock_h_center``, and
their leaves are less than 7 um from them, so no nearer leaf of that tree is earlier. The same late clock had made
the hold repair put up to four hold cells between ``m_axi_awready`` and each write address bit.

The sign-off measurement takes the mean over every register clock pin, macros and clock gates aside. The ECO
rounds' own copies of that measurement took the mean over the port registers only, which read 131.5 ps on T12
against sign-off's 121.1 ps. ``flow/txp_top/clock_measure.tcl`` now takes the sign-off mean, and its arrivals
equal those of the sign-off run to 0.1 ps at SS and FF on every pin.

2 Changes
=========

``flow/txp_top/eco_repair.tcl`` (``make top-eco-repair``) reads the threshold stage's result with its
extraction and is the top's final layout. It runs the following steps in one session.

1. ``flow/txp_top/port_clock.tcl`` moves every port register more than 35 ps late at SS to a new leaf fed from an
   earlier net of the same clock root within 25 um, padded with BUFx2 stages to a target 15 to 30 ps after the
   mean. A leaf whose every sink is such a register keeps its sinks and only its input moves. On a moved
   register that is short of its setup slack, the hold cells of its worst path are removed where the hold slack
   through them stays above 5 ps.
2. The edited nets are routed globally. The estimator keeps a record of nets edited by hand, and the repair
   commands stop on it (EST-0104) until a full estimate clears it, so the parasitics are estimated from
   placement, the extraction is read again, and the new clock nets are estimated on their own.
3. ``repair_design`` with no margin.
4. Scan input repeaters. The setup repair does not buffer a long wire with one load, so each such net longer than
   80 um on a scan input path gets a BUFx6f every 80 um on the line from its driver to its load.
5. ``repair_timing -setup`` with the scan inputs' budget 100 ps tighter in the session, then the budget as
   constrained. Buffer removal is skipped, since the incremental global route lost a merged net (GRT-0013).
6. ``repair_timing -hold`` with a 10 ps margin and the hold cells allowed. Pin swaps and gate clones are skipped
   in both repairs, since they change the nets on a cell that the router's list of changed cells would miss.
7. Legalization of the new and resized cells, with threshold swaps kept in place and padding on new cells only,
   the incremental global route, and three iterations of the detailed router on the nets of changed cells, their
   row neighbours and every net in the clock edits' list (``eco_route.tcl``).

3 Trials in the Session
=======================

Each step was judged in the session on T12's extraction, with changed nets estimated from their global routes,
before the stage was routed. The figures in the following table are at SS for setup and at FF for hold, after the
hold repair.

=====  ======================================================  ==============  =========  ==========  ===========
Trial  Steps                                                   Setup WNS (ps)  Hold WNS   Slew pins   Port skew
                                                                               (ps)                   at SS (ps)
=====  ======================================================  ==============  =========  ==========  ===========
T12    as routed                                               -29.8           -23.8      46          121.1
a      repair_design, setup and hold repair                    +1.0            -16.5      0           n/a
b      a, scan inputs 100 ps tighter for the setup repair,     stopped         n/a        n/a         n/a
       buffer removal on
c      b, buffer removal off                                   -25.3           -16.5      0           n/a
d      c, repair_design with a 100 um wire limit               stopped         n/a        n/a         n/a
e      c, repeaters on scan input nets over 120 um             -20.0           -16.5      0           n/a
f      c, repeaters on scan input nets over 80 um              +1.0            -16.5      0           n/a
g      f after port_clock.tcl                                  stopped         n/a        n/a         n/a
h      g with the full estimate and the extraction read again  +2.0            -14.7      0           38.7
i      h after an H and SRAM clock balance                     -23.7           -12.9      0           57.8
=====  ======================================================  ==============  =========  ==========  ===========

Trial b stopped in the setup repair on ``GRT-0013 Net net5110 is not present in FastRouteCore structures when
trying to merge with net repeater2445_net``. In d the wire limit put a buffer before the isolation clamps' pass
pins, which are dont-touch (``RSZ-3006``). An ``insert_buffer`` call without a name crashed the session in
``makeNewInstName`` before e, so every repeater is now named. Trial g stopped on ``EST-0104 inconsistent
parasitics state``. In a and f the remaining hold misses are 31 and 32 endpoints of
``u_coalescer.return_address``, whose setup slack at SS (1 to 118 ps) leaves no room for hold cells.

Trial i also balanced the H. Its east arm reached slices 2 and 3 27 ps later than the west arm reached slices 0 and
1, since the east branch of ``clock_h_center_out`` runs 161.3 um for a 103.2 um span (it leaves y 83.7 um for
57.9 um and comes back, on the guides of T11's global route). Routing that net and the west arm again as new nets
brought the four slice clock pins within 2.3 ps, and BUFx12f drivers with feed buffers took the coalescer banks'
clock pins from 669.0 to 607.7 ps. The earlier slice 3 clock cost 30 ps of setup on the scan inputs, and the feeds
moved the registers under the same nets, which left 17 port registers beyond 40 ps. The stage was therefore built
as trial h, and the H and SRAM clocks stay as routed.

4 Results
=========

The stage as built (trial h) was run twice. In the first run every resized cell was padded for legalization, and
the router's markers after its 0th iteration (11,954) showed that it would not converge in the two iterations
that the stage then allowed, so it was stopped. In the second run (T13) threshold swaps stay in place, only new
cells are padded, pin swaps and clones are skipped in both repairs, and the router may run three iterations. The
session read the following figures, which rest on the extraction and on estimates for the changed nets.

=============================  ==============  ===========  ==========  ==========  ========================
Step                           Setup WNS (ps)  TNS (ps)     Hold WNS    Slew pins   Port skew at SS (ps)
                                                            (ps)
=============================  ==============  ===========  ==========  ==========  ========================
as routed (T12)                -29.8           -49.9        -23.8       46          121.1, 125 over 40
clock edits                    -29.8           -71.4        -29.1       46          38.7, 0 over 40
slew repair                    -29.8           -71.4        -29.1       0           n/a
setup repair                   +4.6            0            -29.1       0           n/a
hold repair                    +2.0            0            -14.7       0           n/a
legalized, estimated again     -15.3           -15.3        -10.5       0           85.6, 30 over 40
=============================  ==============  ===========  ==========  ==========  ========================

Legalization moved 680 cells (1,707.5 um in all, 13.7 um at most) and kept 17 threshold swaps in place. The
estimate after it replaces the extraction of every net on a moved cell, the tapped clock nets included, so its
clock figures are not comparable with the rows above and neither is a sign-off figure.

The router took 3,165 nets. Its markers after each iteration were as follows.

=========  ======  =====  ============================
Iteration  0       1      2
=========  ======  =====  ============================
Markers    11,895  1,880  1,715 at 40%, then DRT-1231
=========  ======  =====  ============================

After the 1st iteration 932 of the markers were M1 and M2 spacing, 297 end-of-line keep-outs and 237 shorts. The
2nd iteration stopped on ``[ERROR DRT-1231] Pin u_agen_dst.address\[1\]\[26\]$_DFFE_PP_/D does not have access
point``, so the stage wrote no database, and T12 stays the top's final layout. The first run's markers after its
0th iteration (11,954) match T13's, so padding the resized cells was not their cause. As with T08b, where the
second ECO round's router left 1,190 markers after its 1st iteration (``runs/top_t08_eco.rst``), a repair of about
700 cells on the routed top is more than the router can finish incrementally. The clock taps, repeaters and hold
cells therefore belong in the placement ECO before the whole reroute.

5 Weaknesses
============

A review of the stage found the following. The first two remain open.

- A tapped clock net keeps its extraction, which has no node for the new load up to 25 um away, so the tap and the
  net's other sinks read early in the session, and the leaf nets that moved registers left read late. The port
  skew of 38.7 ps is therefore an estimate that no extraction has confirmed.
- The session finds 2,362 port registers, sign-off 2,363.
- A late port register clocked straight from a clock gate would have stopped ``port_clock.tcl`` (no such register
  is on a port path in T12). It is now skipped, and a clock root without taps is passed over. This change came
  after T13 and has not run.
- The stage's hold margin, router iterations and thread count were not in its digest. They are now
  (``TOP_ECO_REPAIR_HOLD``, ``TOP_ECO_REPAIR_ITER`` and ``TOP_ECO_REPAIR_THREADS`` in ``flow/txp_top/top.mk``), at
  T13's values.

6 Not Run
=========

No extraction, sign-off check, flat timing or scan simulation ran on the stage's result, since the router stopped
before writing it. The H and SRAM clock balance of trial i was not routed.
