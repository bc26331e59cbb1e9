.. ============================================================================
.. slice_s08_rebuild.rst  Slice rebuilt for the assertion enable and free scan_en
.. ============================================================================

==================================================
Slice S08: Rebuild with the Assertion Enable
==================================================

1 Cause
=======

Two changes reach the slice's build and its sign-off (commit fc43724):

- The fill queue's and bank arbiter's assertions read ``check_enable`` in place of the registered reset
  ``reset_n``. That register has no reset of its own, so from a random power-on state the first slice clock edge
  checked an undefined state. The bench's ``poweron`` run (random start 115) fails at 1 ns with the earlier RTL
  (``fill queue overflow`` in ``u_slice3``), and 18 of the random starts 1 to 200 failed before the change
  against none after it.
- Shift leaves ``scan_en`` free at both levels, so its paths to the SE pins are timed for setup and hold at the
  10 ns shift clock, and the slice's timing views keep the setup and hold of its ``scan_en`` pin. Before, every
  sign-off mode held it constant, and no path from it was timed.

The enable and its flag reach only assertions, which synthesis removes, yet the slice's synthesized netlist maps
differently (29,250 logic cells against 29,343 for the same flow on the earlier RTL, 4,977 flops in both), so the
slice was built again from synthesis with the committed flow (``make slice-eco NUM_CORES=10``).

2 The Enable's Hold
===================

``make scan-enable-paths`` reads the paths from ``scan_en`` in shift on a database of any stage. On S08's clock
tree database (placement parasitics, so an estimate), the enable had never been repaired for hold, because the
flow times func with it at 0 and the tree's hold repair holds it at 1:

.. code-block:: text

   scan_en paths of 4_cts at SS in shift, placement parasitics
   endpoints reached from scan_en: 4988, 97 with negative hold slack, worst hold slack -81.3 ps
   scan_en paths of 4_cts at FF in shift, placement parasitics
   endpoints reached from scan_en: 4988, 197 with negative hold slack, worst hold slack -65.7 ps

The worst pin is the SE of the reset capture flop beside the port, which the port drives directly while its clock
arrives 64 ps after the mean at FF. The ECO round's shift hold repair (``flow/txp_slice/eco.tcl``) now leaves
``scan_en`` free. Tried first on the clock tree database in a session of its own, it inserted one hold buffer and
left the worst pin at -65.7 ps, since the session times func, where the enable's tree reads hundreds of ps short of
setup against the 1 GHz clock, and ``repair_timing`` then refuses to add delay there. With a setup false path from
``scan_en`` for that repair alone (its setup is signed off in shift), it inserted 329 hold buffers and left no SE
pin short of hold (worst hold +5.0 ps with a 5 ps margin).

The top's flow times the enable's hold in its flow mode, and the slice views now carry the hold of the slice pin.
The top was taken to its clock tree with the committed flow (run T19, NUM_CORES=4, the slice views written from
S08's clock tree database). Its enable paths meet hold at both corners, slice pins included (estimates):

.. code-block:: text

   scan_en paths of 4_cts at SS in shift, placement parasitics
   endpoints reached from scan_en: 12700, 0 with negative hold slack, worst hold slack 55.6 ps
   scan_en paths of 4_cts at FF in shift, placement parasitics
   endpoints reached from scan_en: 12700, 0 with negative hold slack, worst hold slack 0.1 ps

T19 is not taken further, since the top's chain from its clock tree through its ECO stages and four whole routes
is longer than one session.

3 Progress
==========

S08 ran ``make slice-eco`` at 10 threads and was stopped in its detailed route, which was not converging. The
following table gives the flow's own figures at each stage that it reached.

=======================  ===============================================================
Stage                    S08
=======================  ===============================================================
Synthesis                29,250 logic cells, 4,977 flops, 11 clock gates, 8 SRAMs
Clock tree               setup +0.7 ps, hold +2.5 ps (after the tree's repair)
Global route             setup -8.7 ps, TNS -16.3 ps, hold +1.9 ps, no overflow
Detailed route           1,470 violations after 11 iterations, stopped in the 12th
=======================  ===============================================================

The detailed route converges slowly. Its violation counts after each iteration were 41,119, 22,671, 22,609,
8,616, 5,035, 3,659, 2,674, 2,161, 2,002, 1,838, 1,534 and 1,470, at 10 to 20 minutes an iteration, and the
12th stood at 1,451 at 40%, when the run was stopped. Most of those left
after the 10th iteration (742 end-of-line keep-outs, 297 shorts, 218 spacing) lie between x = 60 and 80 um and
y = 40 and 80 um, where the drain crossbar sits between the SRAM columns. The global route's report names the
banks' read data nets there, at one track over capacity in several gcells during its overflow iterations, which
it ended with no overflow. S05 to S07 routed with the same floorplan and the earlier mapping, and whether the
new mapping alone makes this region harder was not examined.

The sign-off command's rtl and equiv checks pass on S08's clock tree netlist against the current RTL
(``signoff run --only rtl,equiv`` with a copy of the slice's configuration whose database is ``4_cts.odb``): 16,678
compare points, of which 44 rest on 20,000 random cycles, and the scan outputs are not compared.

T19 read the slice views that ``make slice-abstract`` wrote from S08's clock tree database, so its slice pins
carry that stage's timing. Its own figures at the clock tree (setup -392.5 ps, hold -527.2 ps in the flow mode)
are those of the flow's tree stage, before the top's ECO stages, and are not compared with T17.

4 Not Done
==========

- S08's detailed route to no violations, its ECO rounds, the enable's hold after them on the extracted slice, and
  its whole sign-off run. The next build of the slice starts from the cause of the stalled region.
- The top's chain beyond its clock tree, and a sign-off run of either level with the current files.
- The ``rst_n`` pin term of the slice's assertion enable is exercised by no run (design review P3).
