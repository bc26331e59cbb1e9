.. ============================================================================
.. design_review.rst  Findings against the plan and their cover
.. ============================================================================

=============================
Leonid-TXP Design Review
=============================

1 Result
========

The plan was read against the requirements by reviewers who had no part in it. Each finding below names a concrete
failing case, the fix that the specification carries, and the bench run or flow check that covers it. Bench runs are
named by their plusargs (``+test=NAME``). The second group of findings came from a later reading of the plan and
changed the specification in the transpose buffer mapping, the drain request, the read bursts, the power handshake
and the command ordering.

The findings are listed in the following table.

====  ==========================================================  ========  ===============================================  ==============================
No.   Failing case                                                Severity  Fix                                              Covered by
====  ==========================================================  ========  ===============================================  ==============================
R1    Tile by tile, all 128 lines of a tile go to one slice,      high      Two tiles open on each port, half a tile apart,  ``workload`` (FIGURE
      which takes half a line a cycle, so a tile takes 256                  interleaved in two-line bursts on one ID;        tile_cycles, R and W idle
      cycles.                                                               four-line fill queue                             cycles printed)
R2    With four tiles sharing each port equally, a half fills     medium    Slices staggered by 128 cycles, each half        ``workload``,
      and drains in 256 cycles each, leaving no slack.                      fills and drains at the full crossbar rate       ``layouts`` (swizzled source)
R3    A line of a 16 x 16 blocked source holds two rows, and      high      Each line carries the tile row and unit of its   ``layouts``
      two lines claim the same row and column half.                         first unit and the line shape
R4    A 100 x 100 tensor's last half-tile never reaches 64        high      Row pitch a multiple of 64 bytes, checked with   ``edges``
      lines; a 200-byte pitch splits lines across tiles.                    an INVALID completion; edge tiles carry their
                                                                            row and unit counts; empty halves skipped
R5    Scan shift toggles the power request and test mode drops    high      ``pwr_off_req`` held low while ``test_mode`` is  scan shift simulation;
      isolation with the rail off.                                          1; isolation then follows ``pwr_off_ack``        four-state simulation
R6    A block reset in mid rail-off drops the request before      high      Level waits only; isolation and slice reset      ``power``
      the acknowledge rises; an edge wait hangs.                            held until the acknowledge is 0
R7    A block reset abandons accepted AXI4 requests.              high      ``rst_n`` is ARESETn of both ports, asserted     ``reset``
                                                                            with the switch port's reset
R8    Taps along an eastward trunk put slice 0's pin 110 ps       high      Trunk to the strip's middle and a symmetric H    flat insertion and skew
      ahead of slice 3's.                                                   to the four clock gates                          measurement
R9    A 450/550 boundary split leaves nothing for skew and        medium    300 ps to the slice, 525 ps to the top           flat timing of both levels
      derate: -115 ps flat with both levels passing alone.
R10   0.6% in the slice gives about 1.1% over its SRAM columns.   medium    1.6% top and 0.8% slice; slice straps sized      ``signoff`` ir at both levels,
                                                                            from the SRAM column density                     sum of both levels' drop
R11   The drain latency table left out the arbiter stage.         low       Drain reads never conflict and pass no arbiter   coalescer latency assertion
                                                                                                                             in every bench run
A     An 8 x 8 blocked BF16 destination needs parts of four       high      Bank (3i + j) mod 8; each sub-line is half a     ``layouts``
      column-segment reads per line, with one tag each.                     destination line, chosen by the destination
                                                                            line shape in the drain request
B     A block reset during rail ramp-down finds the               high      The power manager raises the acknowledge before  ``power``
      acknowledge still 0 and releases isolation onto a                     it removes the rail and lowers it only once the
      collapsed rail.                                                       rail is on; after a reset the sequencer waits
                                                                            256 cycles before it trusts the acknowledge
C     With a 192-byte pitch on a 4 KB boundary, row 21's          medium    A line whose address bits 11:6 are all 1 is      ``edges``
      two-line burst crosses 4 KB.                                          read alone
D     PWR_DOWN between a descriptor's reads and its data loses    high      Power commands run from the command queue after  ``power``
      the tile; descriptors queued while off fill the queue                 every earlier descriptor has completed;
      and block PWR_UP.                                                     descriptors that reach the head while the
                                                                            slices are off complete with SLICES_OFF
E     Under (i + j) mod 8, an 8 x 4 blocked source line needs     high      Bank (3i + j) mod 8                              ``workload`` (FIGURE
      four cycles, which halves the throughput.                                                                              tile_cycles_blocked)
F     Descriptor 2 reads descriptor 1's destination before its    medium    Descriptors run one at a time, and each          ``ordering``
      writes land, and completion is not tied to the last                   completes after its last write response
      write response.
====  ==========================================================  ========  ===============================================  ==============================

2 Strip Height
==============

The strip under the slices was raised from 56 to 84 um once the placed top showed about 2,300 nets across one
vertical line beside the coalescer banks. The change was read against the requirements in the same way, and the
findings are listed in the following table.

====  ==========================================================  ========  ===============================================  ==============================
No.   Failing case                                                Severity  Fix                                              Covered by
====  ==========================================================  ========  ===============================================  ==============================
S1    Bump rows at y 69.28 and 108.36 um stand 39 um apart, off   high      Every bump row on one 50 um grid (19.28 to       ``signoff`` ir of the top
      the 50 um pitch of each rail.                                         219.28 um)
S2    The riser to the H grows from 55 to 82 um, so the slice     high      None in the tree yet. The flat insertion and     ``make clock-flat``
      pins move 7.5 ps later at M6 and M7 resistance, and the               skew measurement on the routed top decides;
      first tree on the taller strip put top registers up to                open until it passes
      643 ps against the cap of 595 ps, with 105 ps of spread.
S3    The die becomes 410.5 x 227.5 um, 1.80:1 against about      medium    Not fixed. A strip of about 70 um would load     open
      2:1 in the requirements, and 13% larger.                              the bank cut to about 85% and give 1.92:1; it
                                                                            has not been placed and routed
S4    The track figure of the change named no basis.              low       2,072 free tracks at x = 320 um after the grid,  ``runs/top_t06_strip.rst``
                                                                            1,554 after the router's derating, against
                                                                            2,246 crossing nets
S5    ``get_lib_cells -quiet`` in the top's constraints leaves    low       Not fixed yet: the pattern list goes back to     open
      the SRAM derate out without a word when no pattern                    the top's two SRAMs without -quiet, at the next
      matches.                                                              change that synthesizes the top again
S6    ``rst_n`` reaches a destination generator register          low       Not fixed. A register beside the pin needs a     open
      through seven cells, not from a register beside its pin.              new synthesis of the top and its whole chain
====  ==========================================================  ========  ===============================================  ==============================

3 Assertion Enable and Scan Enable
==================================

Two changes were read against the requirements in the same way. The slice's assertions now wait for a reset to
define the slice's state, and shift leaves ``scan_en`` free at both levels, so that its paths to the SE pins are
timed. The findings are listed in the following table.

====  ==========================================================  ========  ===============================================  ==============================
No.   Failing case                                                Severity  Fix                                              Covered by
====  ==========================================================  ========  ===============================================  ==============================
P1    From a random power-on state, the first slice clock edge    medium    The assertions read ``check_enable``, the slice  ``poweron`` from random start
      checks the fill queue and bank arbiter with ``reset_n``               ``rst_n`` pin, ``reset_n`` and a flag that only  115
      at 1 and their state undefined (9 of 100 starts fire).                a reset edge sets
P2    The slice clock can run at the first edge of the top's      medium    The reset flag holds the assertions off there    ``poweron`` from random start
      reset, with the slice ``rst_n`` pin still undefined, so                                                                115
      an enable of the pin and ``reset_n`` alone still fires.
P3    Only the pin term holds the assertions off at the first     low       None in the RTL. The power-off bench's           ``power_off +state_ones``
      UP_RESET edge after a power-off, since the reset flag                 ``+state_ones`` sets the slice registers to      (``fourstate-ones``) and
      survives in simulation, and the power-off bench set the               ones, with a full fill queue and a bank          ``+no_pin_term``
      slice registers to X, which no assertion rejects.                     conflict in an aligned half, when the rail       (``fourstate-bad``). They
                                                                            falls. Both slice assertions reject that state,  cover the pin term at the
                                                                            so at the first UP_RESET edge only the pin term  first UP_RESET edge after a
                                                                            holds them off. ``+no_pin_term`` removes the     power-off with one known slice
                                                                            term, and both fail there                        state, in RTL. Not a random
                                                                                                                             state, UP_RESET after a block
                                                                                                                             reset with the rail off, or
                                                                                                                             the netlist
P4    The slice flow repaired hold with ``scan_en`` held at 0     medium    The slice ECO's shift hold repair leaves         slice sign-off, shift at FF
      or 1, so no path from it to an SE pin was repaired                    ``scan_en`` free                                 (not run yet)
      before shift timed those paths.
P5    The hand-off Liberty held ``scan_en`` at 0 and had no       low       The views are written with ``scan_en`` free      ``make handoff`` (not run yet)
      check at its pin.
P6    The top's final layout predates both changes, and the       medium    None yet. The top's chain from synthesis is      open
      slice views that the top's flow reads now carry a                     longer than one run of the flow
      ``scan_en`` check, so a make no longer reproduces it.
====  ==========================================================  ========  ===============================================  ==============================
