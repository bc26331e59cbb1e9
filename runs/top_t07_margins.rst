.. ============================================================================
.. top_t07_margins.rst  Top from its clock tree with repair margins
.. ============================================================================

======================================
Top T07: Repair Margins and Clock Nets
======================================

1 Cause
=======

Run T06b could not be read at sign-off by gatesim, equiv, rtl, structure, crossings, power and ir, because the
cells of ``flow/txp_top/clock_tree_setup.tcl`` shared their names with their output nets; the script names the
nets ``<cell>_out`` since, which redoes the top from its clock tree. The checks that did read T06b found the
following, and each was traced in an OpenROAD session on the T06b databases.

- 617 pins over the slew limit at sign-off against 231 at global route. The long broadcast nets were never
  buffered: ``fill_data[117]`` runs 310 um from an INVx5 in the strip to the four slices with 105 fF of wire, and
  ``repair_design`` at global route left it at 369 ps on the driver and 653 ps at slice 3, since the repair's own
  estimate of the net saw no miss.
- Setup at sign-off 60 to 80 ps worse than the flow's last figure: -78.4 ps on ``scan_in[13]`` through a BUFx2
  driving 33 fF, and -59.5 ps in the coalescer behind an OR3x1 with a 339 ps edge.
- Hold at FF 28 ps worse than at global route (+2.6 ps to -25.7 ps) on the drain return.
- Flat timing's -238.1 ps into slice 0 (``u_rd_port.fill_data[110]``): the top's fill bus reached the slice pin
  with a 251 ps edge, and the slice's first cell there, an HB4xp67 hold delay cell, took 679 ps with it.

2 Changes
=========

- ``flow/txp_top/config.mk`` repairs from the clock tree on with SLEW_MARGIN 30, CAP_MARGIN 20,
  SETUP_SLACK_MARGIN 30 and HOLD_SLACK_MARGIN 25 (8 before).
- ``flow/txp_top/grt_repair.tcl`` runs after the flow's global route stage. The flow's stage had ended its setup
  repair at +29.9 ps and, after legalizing the repair's cells and routing their nets again, reported -68.8 ps on
  the reset's fanout (``rst_n`` to ``u_coalescer.have_second[6]``, behind a net with a 248 ps edge) and 21 slew
  pins, most of them inputs of new hold buffers. The designed H also reached ``clock_h_east`` with a 453 ps edge.
  The step routes the top globally again with the clock nets on M4 to M7, repairs slew, setup (30 ps margin) and
  hold (25 ps margin), and legalizes.

3 Result
========

The following table compares the runs at SS with global-route parasitics, hold at FF.

=====================================  ===============  ===============
Figure                                 T06b             T07
=====================================  ===============  ===============
Top registers after the tree, WC       538-643 ps       538.0-642.6 ps
Slice clock pins after the tree, WC    286.3-287.0 ps   286.5-287.2 ps
Hold buffers at the tree               726              945
Hold buffers at global route           23               742 and 2
Wire length at global route            924,103 um       973,400 um
Overflowing edges                      0                0
Setup WNS, global route                +1.3 ps          +2.5 ps
Hold WNS, global route                 +2.6 ps          +13.2 ps
Pins over the slew limit               231              1
=====================================  ===============  ===============

The one pin left over the slew limit is ``clock_h_east/A`` at 377 ps: the east arm of the H, about 103 um from the
centre buffer, has no repeater, and the repair does not touch clock nets. The west arm stays under the limit.

4 Routing
=========

Detailed routing of T07 reached 0 violations after 14 iterations (28,287, 4,860, 3,636, 231, 82, 36, 36, 2, 2, 1, 1,
1, 1, 0) and took 3 hours 3 minutes at 8 threads, against 2 hours 12 minutes for T06b. The last violation, from
the 8th iteration to the 13th, was a metal spacing fault on M4 between a VDD strap and the clock net
``clknet_0__40250_`` at x = 207.7 um, y = 21.3 um, among the clock trunk's cells, where T06b's last 15 had also
stood.

5 Final Report
==============

The flow's final report after extraction gives the following figures.

=====================================  ===================  ===================
Figure                                 T06b final           T07 final
=====================================  ===================  ===================
Setup WNS, flow constraints            -70.9 ps             -23.1 ps
Setup TNS                              -945.0 ps            -139.2 ps
Hold WNS at FF                         -22.8 ps             -14.3 ps
Pins over the slew limit               617                  2
Standard cells                         66,376               74,884
=====================================  ===================  ===================

6 Sign-off
==========

The sign-off command ran on the final database and GDS of T07 in three parts at once, for time (the logic checks;
the layout, power and timing checks; DRC and LVS), so the run is not whole and records no figures. Bench,
coverage and mutants were left to CI. The net naming fault of T06b is gone: gatesim, equiv, crossings, power and
parasitics now pass. The following items fail.

===================  =====================================================================================
Check                Item
===================  =====================================================================================
slack                func SS setup -23.1 ps on 23 endpoints (``u_coalescer.read_slot[0]`` to
                     ``return_units[2]``); hold -13.0 ps at FF on 56 endpoints and -2.1 ps at TT
                     (``u_rd_port.beat_data`` to ``fill_data``); shift SS setup -5.5 ps on one endpoint
                     (``pwr_off_ack`` to a drain return register)
electrical           2 pins over 0.32 ns at SS: ``clock_h_east/A`` at 0.346 ns and ``hold28663/Y`` at
                     0.332 ns
ir                   drop 5.99% on VDD at a coalescer SRAM and 8.69% on VDD_SW at ``u_slice0``, against
                     1.6%; the VSS bump at (14.552, 219.28) lies on no VSS wire, so VSS was not solved
rtl                  32 of 777 outputs and 947 of 12,743 registers' next states differ from the RTL;
                     404 registers of the RTL and 108 of the netlist have no partner
structure            59 constant outputs (from ``cpl_data[19]``) and 9 unread inputs (``m_axi_bid``,
                     ``m_axi_rid`` and others) that have no [[allow]] entry yet
===================  =====================================================================================

Lock, size, placement, design, grid, corners, macros, routing, sdc, constrained, exceptions, levels, LVS and DRC
(on 194 of the die's 966 windows, as the command samples them; 4,591 s) pass.

Power at sign-off is 370.8 mW on the sustained workload, with the SRAMs' power only as their views state it, so it
is an estimate.

7 Drop
======

The ir check fed the grid from the bump list of ``signoff/txp_top.toml``. VDD dropped 5.99% (42.0 mV), highest at the
coalescer SRAMs, and VDD_SW 8.69% (60.8 mV) at the slices' pins, against the top's share of 1.6%. The VDD_SW drop is
nearly even over the four slices (56.8 to 60.8 mV), so it lies mostly in a path that all four share rather than in
the distance to the nearest bump; this has not been traced yet. The VSS bump at (14.552, 219.28) lies on no VSS
wire, so VSS was not solved and ``make ir-sum`` fails on the missing VSS log. ``make ir-maps`` drew
``runs/ir_top_vdd.png`` and ``runs/ir_top_vdd_sw.png`` from this run.

8 Flat Timing
=============

``make flat-timing`` read the final netlist and parasitics of T07 with a copy of the slice of S07 at each slice
instance. Every clock net now carries parasitics. The following table gives its worst slack by mode, in ps, with
the failing endpoints in parentheses.

==========  ======  ==============  ==============  ==========================================
Mode        Corner  Setup           Hold            Worst place
==========  ======  ==============  ==============  ==========================================
func        SS      -136.7 (72)     +5.6            setup from ``scan_in`` into the slices
func        FF      +53.0           -14.9 (248)     hold in the top's read port
func_off    SS      -23.1 (8)       +5.6            setup in the coalescer
func_off    FF      +177.6          -13.0 (53)      hold in the top's read port
shift       SS      -5.5 (1)        +5.6            setup from ``pwr_off_ack``
shift       FF      +322.5          -14.9 (248)     hold in the top's read port
==========  ======  ==============  ==============  ==========================================

The func SS misses run from the ``scan_in`` ports over a long top wire into the slices' scan inputs, whose first
cell is an HB4xp67 hold cell: with the slow edge at its input it takes 461 ps (``scan_in[14]`` into slice 2). The
top's sign-off, which times the slice by its Liberty view, found no miss worse than -23.1 ps, so the view does not
carry the cell's delay at that edge. Into the slices, setup is -98.6 ps (slice 3) and -43.3 ps (slice 2) at SS, against +57.4 and +95.1 ps for
slices 0 and 1; at T06b the fill bus had given -238.1 ps into slice 0.

9 Flat Clock
============

``make clock-flat`` on the same inputs failed on insertion delay and skew in func and shift, and on insertion in
func_off at SS; func_off at FF passed (403.7 ps, skew 97.1 ps). The following table gives the func rows, in ps.

======  ==========  =======  =======  =======  =======
Corner  Group       Mean     Min      Max      Skew
======  ==========  =======  =======  =======  =======
SS      all         582.1    486.6    670.7    184.1
SS      txp_top     524.1    486.6    622.9    136.2
SS      slices      608.4    586.0    670.7    66.4
                    to 626.7
FF      all         390.0    306.6    474.3    167.7
FF      txp_top     331.2    306.6    403.7    97.1
======  ==========  =======  =======  =======  =======

The slices' registers sit 84 to 103 ps later on average than the top's at SS, although the tree padded the top's
register groups to a slice register's latency on placement estimates; with extracted wires the trunk, H and slice
gates are slower than estimated. Every slice register's insertion is near or over the 595 ps cap, so the cap is not
reached by balancing alone: the path from the clock port to the slice pins must become shorter.

10 Scan
=======

``make scan-top`` flushed a pattern through all 20 chains of the final netlist of T07 with the slice netlist of S07
inside each slice instance: SCAN PASS, the top's four chains of 3,134 and 3,135 flops and the slices' sixteen of
1,245 and 1,246, in 3,316 s.
