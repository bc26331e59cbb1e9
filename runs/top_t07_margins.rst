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
