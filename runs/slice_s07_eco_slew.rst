.. ============================================================================
.. slice_s07_eco_slew.rst  Third slice ECO round: slew, capacitance, clock slew
.. ============================================================================

====================================
Slice S07: Slew and Clock Slew ECO
====================================

1 Cause
=======

The whole sign-off run of S06 failed electrical and clocks. 25 pins were over the slew limit of 0.32 ns at SS, up
to 0.444 ns at ``_47454_/A``, one pin was over its capacitance limit at FF (``wire10746/Y``, 23.44 fF against
23.04 fF), and one register clock pin read 69.1 ps at TT against 60 ps
(``u_fill_queue.entry_data[0][141]``).

The extracted slice, read in an OpenROAD session, gave the causes:

- Five nets carry the slew misses. Four are driven by HB1xp67 delay cells that the first ECO round's repair had
  placed as wire buffers (``wire10729``, ``wire10746``, ``wire10727``, ``wire10759``, ``wire10718``), and one by
  an OR4x1. The paths through the delay cells have 104 to 214 ps of hold slack at FF and 38 to 335 ps of setup
  slack at SS.
- The register with the clock slew miss stood 62 um from its leaf buffer, whose other twelve sinks lay within
  about 15 um of it.

``repair_design`` with wider margins (30%) was tried first on the routed database. It stopped on ``RSZ-0074``
(no tree from the global routes for net ``_27230_``, whose three pins lie on M1 within one global-route cell),
also after the slice was routed globally afresh in the same session.

2 Round
=======

``flow/txp_slice/eco_slew.tcl`` (``make slice-eco``, after the two rounds of S06) does three things on the routed
and extracted slice:

- Each register clock pin over 50 ps at SS moves to the nearest leaf net of the same gated clock when that leaf's
  buffer is nearer than its own. Two pins moved, 10.2 and 11.4 um from their new buffers.
- Each driver of a net over a slew or capacitance limit is sized up within its family and threshold, and a delay
  cell becomes a BUFx4 of its threshold. Six drivers changed in one pass; the second pass found no pin over a
  limit on the extracted parasitics.
- The 19 nets with changed pins lose their wires and are routed again; the rest of the routing stays. Detailed
  routing reached 0 violations in 7 iterations (506, 186, 123, 13, 9, 9, 0) and took 33 minutes at 6 threads.

3 Result
========

The following table gives the flow's final report after extraction (``6_report``) of the second round of S06 and
of this round.

=============================  ==============  ==============
Figure                         S06             S07
=============================  ==============  ==============
Setup WNS at SS                +4.0 ps         +3.5 ps
Hold WNS                       +1.7 ps         +1.0 ps
Pins over the slew limit       25              0
Pins over the capacitance      1               0
limit
Routing violations             0               0
=============================  ==============  ==============

4 Sign-off
==========

The whole ``signoff`` run with ``--record`` on this round failed only on the three rows of ``signoff/pending`` that
no longer matched a miss (slew, capacitance and clock slew), and wrote its figures to ``runs/signoff.csv``. With the
rows removed, the whole run (``signoff run signoff/txp_slice.toml``, 6 jobs) ended with SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing to judge. The status lines are in
``runs/slice_s07_signoff.txt``. Its figures:

=============================  ==========================================================
Figure                         S07 sign-off
=============================  ==========================================================
Setup WNS                      +4.4 ps at SS (``fill_data[278]`` to ``u_fill_queue.line_data[278]``)
Hold WNS                       +2.5 ps at FF (``u_drain_out.request_info[2]`` to a transpose buffer SRAM)
Worst slew                     0.311 ns at SS against 0.32 ns
Clock pin slew at TT           25.3 ps against 60 ps
Port register skew             42.4 ps at SS against 50 ps
Clock latency (mean, SS)       285.0 ps
Static drop                    0.60% on VDD_SW and VSS against 0.8%
Power                          67.6 mW on the sustained workload
Cell area                      5,402 um2
=============================  ==========================================================

What the pass rests on, as the command's notes give it:

- The transpose buffer SRAM (``fakeregfile_128x64``) has a typical-only timing view, so every path that touches it
  is an estimate, and it is a black box in DRC and LVS, taken as its LEF pins.
- The DRC deck ran on 36 of the die's 150 windows, as the command samples them; 33,876 markers lie in 15 rules that
  stock blocks break too, and are not judged.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck and no device was extracted.
- Mutants pass with the slice's own bench; by the top's bench alone, which is what binds at a release, 73.3% of
  the 30 are caught against 85%, with the survivors in the bank arbiter and the lane map.

The scan shift simulation flushed the four chains of the final netlist (``make scan-slice``: SCAN PASS, chains of
1,244, 1,244, 1,244 and 1,245 flops, 167 s).
