.. ============================================================================
.. slice_s10_port.rst  The slice's port paths repaired in its fourth to seventh ECO rounds
.. ============================================================================

=============================================================
Slice S10: Port Paths in the Fourth to Seventh ECO Rounds
=============================================================

1 Cause
=======

After its three ECO rounds (``runs/slice_s10_region.rst``), S10's whole sign-off run failed slack on two kinds of
input port path and nothing else. Both read from the sign-off reports
(``build/signoff/txp_slice/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

- ``fill_valid`` to the enable of the clock gate ``_57968_``, which gates the 555 registers of
  ``u_fill_queue.line_data`` and ``line_info``: -13.6 ps at SS in func. The input delay counts from the mean clock
  arrival at the slice's registers, 329.0 ps at SS, and the gate sits at the root of its gated tree, clocked at
  133.4 ps. Of the 1 ns, 700 ps are the top's, 196 ps the difference of the two arrivals and 30 ps the
  uncertainty, which left 74 ps for the path (5.6 ps port, 18.3 ps for the input buffer ``input616``, 13.3 ps
  for 74 um of wire from the port at the south edge to the gate) and the gate's setup (50.8 ps with a 44 ps edge
  at its enable).
- ``fill_data`` ports into ``u_fill_queue.line_data``: hold -2.4 ps at SS, -14.1 ps at TT and -21.3 ps at FF on 1,
  10 and 15 endpoints, in func and shift. These registers capture the ports through the first round's hold cells.
  Their clock leaves arrive up to 36 ps after the mean at FF, and the hold cells on these bits were BUFx2 cells of
  about 12 ps. The first ECO round's hold repair had reported that it could not meet its margin on them (RSZ-0064).
  Other bits of the same bus had HB4xp67 cells of 129 ps at SS and stood at +11.4 ps of setup, so each bit has a
  window of its own.

2 Fourth Round
==============

``flow/txp_slice/eco_port.tcl`` (commit 05f30af) runs after the slew round on its database. It judges its
changes on parasitics from a fresh global route, since it moves nets whose extraction would no longer hold, and
reroutes the nets whose pins changed, as the third round does.

- A clock gate whose setup is short and whose enable comes from an input port through one buffer takes its enable
  from the port's net directly, becomes the SLVT cell one size up (``ICGx2_ASAP7_75t_SL``, setup about 40 ps and
  a stronger drive for its longer output net), and moves to a fifth of the way from the port to its gated tree's
  root buffer, which moves to the centre of its four loads.
- Each endpoint that an input port reaches and that is short of either margin (10 ps of setup, the flow's 8 ps of
  hold, each the worst over the corners) has its buffers from the port, starting with the hold cell next to the
  port, take in turn the cell of a ladder of ten (BUFx2, HB1xp67, HB2xp67, HB3xp67 and HB4xp67, each in LVT and
  RVT) that leaves the smaller of its two margins largest, while the edge it drives stays within 256 ps.

Before it ran, the gate's change was judged on the same estimates in a session outside the flow: the SLVT cell
alone took the gate's setup from -15.3 to -5.4 ps, a move towards the port to +2.5 ps, and the enable from the port
with a move to between +17.8 and +24.4 ps.

The round (``make slice-eco`` at 8 threads) moved ``_57968_`` to (17.4, 7.7) um and its root buffer
``clkbuf_0__29974_`` to (30.1, 37.9) um (setup -15.3 ps before, +18.5 ps after on its estimates), changed 123
delay cells on 120 endpoints, and rerouted 249 nets to 0 violations (727 after the first iteration, 0 after the
5th). The flow's report after extraction read:

- the gate's enable at +5.5 ps, where the estimate had read +18.5 ps;
- hold met everywhere (+0.2 ps on a scan input of ``u_fill_queue.line_data``, 46 endpoints under 8 ps, none from
  a port);
- setup -89.3 ps on ``fill_data[292]`` and 82 port endpoints under 10 ps. On ``fill_data[292]`` the round had
  put an HB4xp67 and an HB3xp67 in series and read +23.3 ps on its estimates; extracted, the first drove 4.25 fF
  in 144.9 ps with a 91.5 ps edge, against 1.8 fF and about 90 ps on the estimate. A delay cell is weak, so its
  delay follows its wire and its input edge, and the estimate's errors add up along a chain.

3 Fifth Round
=============

``flow/txp_slice/eco_delay.tcl`` makes the same choice of delay cells (now in ``flow/txp_slice/port_delay.tcl``) on
the fourth round's extraction, which a change of cell alone leaves valid, then sizes for setup without adding or
removing a buffer, repairs hold with the flow's 8 ps margin as the first round does, and reroutes the changed nets.

It changed 80 delay cells on 81 endpoints, leaving each port endpoint within both margins in its session (the
least by +6.4 ps over them); ``fill_valid`` to ``u_fill_queue.line_valid``, which the gate's enable slowed by
loading the port's net, is no chain of buffers (FLW-1422), read -1.6 ps and was mended by one cell sized up. The
hold repair inserted 46 buffers on scan inputs of ``u_fill_queue.line_data`` (+0.2 to +8 ps before). In its
session setup ended at +5.5 ps (the gate's enable) and hold at +8.0 ps. The 254 changed nets were routed to 0
violations in 5 iterations (445, 63, 53, 5, 5, 0) and 53 min at 8 threads, peak 18.0 GB.

The flow's report after extraction read setup +19.8 ps, hold -1.7 ps (``fill_info[0]`` to
``u_fill_queue.line_info[0]``, whose buffer's net the router drew long), 0 slew and 0 capacitance pins, and
5,504 um2 of standard cells. A sign-off run of the slack check alone (``--only slack``) read setup +17.5 ps and
hold -1.6 ps at FF on 3 endpoints in func and shift (``fill_data[136]``, ``fill_info[0]`` and one more fill port),
by 3.5 ps in all.

4 Sixth Round
=============

``flow/txp_slice/eco_hold_vt.tcl`` swaps the cells on each path short of hold one threshold slower (SL to L, L to
R), where the cell's worst setup slack keeps 10 ps, and leaves the routing as it is, as the second round's setup
swaps do. Its session read hold +7.6 ps where the flow's report and sign-off read -1.7 and -1.6 ps: the input
delays count from the register whose arrival lies nearest the mean at every loaded corner at once, and sign-off
takes for each corner the register nearest that corner's mean. Paths from input ports therefore keep 20 ps of
margin in this round and the others the flow's 8 ps. It swapped 6 cells in its first pass and none in its second.

The whole sign-off run on the sixth round's result passed every check but electrical, whose ``port_buffers``
item failed on ``fill_valid``: since the fourth round the port's net reaches the clock gate's enable with no
buffer between them. Slack read setup +17.5 ps at SS in func (the gate's enable) and hold passed at every corner.
That run's figures were not recorded.

5 Seventh Round
===============

``flow/txp_slice/eco_port_buffer.tcl`` puts a buffer between each input port and the logic cells that its net
reaches, and reroutes the changed nets. On S10 only ``fill_valid`` reaches a logic pin directly, the enable of
``_57968_``; its other load is the input buffer ``input616``.

The buffer's cell and place and the gate's place were chosen on the sixth round's result in sessions outside the
flow, each with the whole slice on placement estimates and the round's edits legalized, read as changes against
the same session without the edit (setup at SS, hold at SS and FF, both corners loaded):

=========================================  ==============  ==================  =================
Edit                                       Enable setup    Gated registers'    Gated registers'
                                                           worst hold          worst setup
=========================================  ==============  ==================  =================
BUFx4_ASAP7_75t_SL at the gate             -25.8 ps        0                   0
BUFx6f_ASAP7_75t_SL half way to the gate   -15.9 ps        0                   0
the same, with the gate moved (below)      -5.9 ps         +11.6 ps SS,        -10.1 ps
                                                           +10.7 ps FF
=========================================  ==============  ==================  =================

In the third row the gate moves 70% of the way towards its root buffer and is clocked through a
BUFx6f_ASAP7_75t_SL at its clock pin. The first row is the round as it stood before this change. The gate sits 60 um from the clock buffer that
drives it and 30 um from its root buffer, which its own weak output drives; moved towards the root buffer, the
gated registers are clocked earlier, and the buffer at its clock pin clocks the gate itself later and with a
sharper edge. The round does the third row. Single-corner sessions on the flow's extraction of the sixth round's
result read the gated registers' worst setup at +9.9 ps at SS and their worst hold at +7.9 ps at FF.

The round (``make slice-eco`` at 7 threads, commit 9565b1b) put ``port_buffer_fill_valid_enable`` at
(16.2, 5.4) um before legalization, moved ``_57968_`` to (26.7, 23.5) um with ``port_gate_clock__57968_`` at its
clock pin, and routed its 6 changed nets to 0 violations in 6 iterations (70, 36, 37, 4, 4, 0) and 19 min 51 s,
peak 17.6 GB. The flow's report after extraction reads setup +14.4 ps and no hold violation.

A single-corner session on the flow's extraction (not sign-off's) read the enable at +19.2 ps at SS, where the
sixth round's result had read +5.8 ps in the same session, and hold at FF at -4.7 ps on
``fill_data[114]`` to ``u_fill_queue.line_data[114]`` and on 7 more gated-register and ``reset_n`` endpoints,
where the sixth round's had read +7.6 ps: in that session the gated registers' clock came later at FF, not
earlier as the estimates had it. Sign-off, below, reads hold met at every corner.

A variant with the enable's buffer alone (the second row above) was built beside it from the same sixth-round
result, outside the committed flow. Its flow report read setup +2.9 ps and the single-corner session -11.2 ps on
the enable; it was not signed off.

6 Sign-off
==========

The whole sign-off run on the seventh round's result (``signoff run signoff/txp_slice.toml -j 8 --record``,
``runs/slice_s10_signoff2.txt``) ends SIGNOFF PASS: 27 checks pass and 7 have nothing to judge. The figures that it
recorded in ``runs/signoff.csv``: setup +12.7 ps, hold +7.1 ps, 5,458.7 um2 of standard cells, 68.06 mW, 27,704
timed endpoints and 419,805 um of wire. Paths through the register files rest on their typical-only view, so
their timing is an estimate.

7 Not Done
==========

- The round was judged on placement estimates, and the single-corner session on the flow's extraction disagreed
  with them at FF by about 12 ps on the gated registers' hold; sign-off's own extraction met hold. The margin at
  FF on those registers was not read from sign-off's reports.
- The fallback variant was not taken through sign-off, so its enable's figure at sign-off is not known.
- The top has not been built with this slice; its abstract and the top's chain after its clock tree are open.
