.. ============================================================================
.. integration.rst  Notes for chip integration of Leonid-TXP
.. ============================================================================

==============================
Leonid-TXP Integration Notes
==============================

1 Block
=======

Leonid-TXP is delivered as one hard macro, ``txp_top``, with the four slice partitions placed inside it. The chip
has eight copies, one for each memory stack. The outline is 410.5 x 227.5 um, with the slices in a row along the
north edge and the top strip below them. Every signal is routed on M1 to M7 inside the macro, and M8 and M9 carry
only power.

2 Clock
=======

``clk_core`` enters at the southwest corner, where the accelerator's clock spine ends. The targets are an insertion
delay from the pin to any register of either level of at most 595 ps at SS, matching the fabric's clock latency,
and a skew over all registers of both levels of at most 100 ps. The final layout misses both: it measures up to
652.4 ps of insertion at SS and 166.6 ps of skew at SS (118.7 ps at FF), flat over both levels (run T17), and the
clock spine must be budgeted with these figures. In shift mode the same pin carries the 100 MHz scan clock.

3 Reset
=======

``rst_n`` is synchronous and active low, with a minimum length of 8 cycles of ``clk_core``. It is also the
ARESETn of both AXI4 ports, so it must be asserted together with the reset of the fabric switch ports that the
block's AXI4 ports connect to. Transactions in flight at a reset are abandoned by both ends, as AXI4 requires. The
chip must not reset the switch ports alone while the block runs, and must not reset the block alone while the switch
still holds its requests.

4 Power
=======

The block has two supplies and a shared ground. VDD feeds the top and stays on. VDD_SW feeds the four slices and
is switched off the die by the chip's regulator under the control of the power manager. Both rails come from bumps at
a 50 um pitch above the block, VDD_SW and VSS over the slice row and VDD and VSS over the top strip.

The power manager must follow the handshake rules of the Leonid-TXP Interface, section 9.1. In particular it raises
``pwr_off_ack`` within 200 cycles of ``pwr_off_req`` and before it starts to remove VDD_SW, and it lowers the
acknowledge only once VDD_SW has settled on. ``pwr_off_ack`` may change at any time, since it is synchronized inside
the block.

5 Test
======

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``. ``test_mode`` must be 1 throughout test,
which holds ``pwr_off_req`` low so that VDD_SW stays on. The power manager must also keep ``pwr_off_ack`` static
during test.

6 Views
=======

The hand-off views of each level are its GDS, LEF, Liberty for the slow, typical and fast corners, final netlist,
SPEF, the constraints of each mode, and the UPF of the top. This release holds the UPF and the constraints. The
slice has passed sign-off with the constraints that held ``scan_en`` constant in shift (run S07), and the top has
not (run T17). Neither level has passed it with the current constraints, so the layouts and the views made from
them are not released yet. The SRAM macros have
only a typical timing view, so every figure that depends on their timing is an estimate.

The constraints of the top are ``txp_top.sdc``, which takes its mode from ``SIGNOFF_MODE`` (func, func_off or
shift), and ``txp_top_func.sdc``, which is read after it in func and func_off and removes the setup check of the
scan inputs there. The top's Liberty views are written in func from ``txp_top.sdc`` alone, so they keep a setup arc
at every ``scan_in`` pin, which is pessimistic in the functional modes and serves in shift as well. They are written
with ``scan_en`` free, so its pin keeps the setup and hold that shift times.
