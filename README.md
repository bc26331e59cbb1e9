# Leonid-TXP

Leonid-TXP is the tensor layout transform and transpose engine of an AI training accelerator's memory subsystem,
built in ASAP7 at 1.0 GHz. It takes descriptors as packets on a 128-bit command link, reads a source tensor of BF16
or FP32 elements in blocked, interleaved or XOR-swizzled layouts through a 512-bit AXI4 read port, transposes it
in 64 x 64 tiles in four hardened slice partitions, and writes the destination layout through a 512-bit AXI4
write port. The top (`txp_top`) is on the always-on supply VDD, and the four slices (`txp_slice`) are on VDD_SW,
which is switched off the die while no transform is needed.

![Routed top level](runs/txp_top_routed.png)

The routed top level of run T12 is shown above with its M9 mesh (drawn by `make top-picture` from the final DEF;
its congestion map is `runs/top_t12_congestion.png` and its worst path `runs/top_t12_worst_path.png`, the placed
top of T06b is in `runs/txp_top_placed.png` and the placed slice in `runs/txp_slice_placed.png`). It has the four slices along the
north edge, each with its eight transpose-buffer SRAMs in two columns, and the 84 um strip below with the descriptor
SRAM at the west end and the coalescer's eight SRAMs east of the middle.

## Targets and results

The targets of the specification are listed below with the measured figure, the run that made it and the commit.
Timing before the clock tree uses ideal clocks and parasitics estimated from placement, and every figure that
depends on the SRAM macros rests on their typical-only timing view, so it is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core at SS, slice | 1.000 ns, setup slack >= 0 | +4.4 ps, SIGNOFF PASS of the whole slice run | S07, 084f2ef |
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | whole sign-off run on the final layout: -30.2 ps in func on 2 endpoints (`scan_in[17]` to `u_slice3/scan_in[1]`), met in func_off and shift; T10 -82.7 ps on 36 endpoints | T12, ff3b06b; T10, 37588e5 |
| Hold at SS and FF | >= 0 | slice +2.5 ps at FF, sign-off; top -23.8 ps at FF on 214 endpoints in every mode, sign-off (T10 +6.2 ps) | S07; T12 |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 668.1 ps at SS (the clock pin of coalescer bank 2) against 595 ps, skew 181.1 ps at SS and 131.1 ps at FF (T10: 619.4, 129.6 and 114.6 ps); port registers 121.1 ps from their mean at sign-off against 50 ps (T10 77.9 ps); register clock pin slew within 60 ps at TT (T10 117.8 ps on 22 pins) | `make clock-flat` and sign-off, T12 |
| SLVT share | <= 32% of cells | 8.0% over the block's final layouts (top 3.5%, slice 10.2%) | `make slvt-check`, T12 and S07 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak, so 2.4% at peak (slice share 0.8%, top 1.6%) | top, sign-off with the bank straps: VDD 1.42%, VSS 1.46%, VDD_SW 1.25% (T10: VDD 2.75%, VSS 2.70%); the sum at the slice pins with the slice's 0.60% is in `make ir-sum`; estimates, the SRAMs' power is what their views state | T12, S07 |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist of T12 with the slice netlists inside (SCAN PASS, 3,484 s) | S07; T12 |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes (whole run of T10, and CI); slice 27 of 30 and 16 of 20 with its own bench | T10, CI 37588e5 |

## Status

Leonid-TXP is not signed off: the slice is, the top is not. The slice figures above come from commit 084f2ef
(run S07). The top's figures come from runs T11 and T12, made with the flow of commit ff3b06b and judged with the
configuration of this landing, and T13's session figures from the repair stage of commit acb287d. The other rows
come from the runs and commits that they name, and `runs/runs.rst` lists every run. The RTL is frozen at 264c669.

The slice ends in three ECO rounds on its routed database (`make slice-eco`): a repair on the extracted parasitics
with a full detailed route, threshold swaps that keep every cell's layout, and (run S07) the sizing of each driver
over a slew or capacitance limit with the move of one far register clock pin to a nearer leaf, after which only the
changed nets are routed again. Its whole `signoff` run ends with SIGNOFF PASS (28 checks; setup +4.4 ps at SS,
hold +2.5 ps at FF), and its figures are in `runs/signoff.csv`. The pass rests on the transpose buffer SRAM's
typical-only timing view, on DRC over 36 of the die's 150 windows as the command samples them, on LVS by tracing
metal to the cells' pins (the kit has no LVS deck), and on mutants caught with the slice's own bench: by the top's
bench alone, which is what binds at a release, 73.3% of 30 are caught against 85%.

The top is routed by the flow (run T07) and then in two ECO rounds on the routed database (`make top-eco`,
`runs/top_t08_eco.rst`). The first (T08a) puts a repeater halfway along each arm of the clock H, and the second
(T08b) repairs setup, shift setup and hold on the first round's extraction and redraws M8 and M9 as a 3 um mesh.
A placement ECO on the second round's netlist (`make top-eco-place`, `runs/top_t11_eco_place.rst`) then adds
BUFx6f repeater chains on 592 long nets (the fill bus, the scan inputs to the far slices, drain requests), moves 93
port registers to nearer leaves, clones 18 leaves beside far registers, adds M5 and M6 straps over the coalescer's
eight SRAM banks, and repairs slew, setup and hold at global route. The result is routed as a whole
(`make top-reroute`, run T11: no global route overflow, 96 router markers left, all between 48 bank strap V4
arrays and the bank pins beside them), and the threshold stage (`make top-eco-vt`, run T12) swaps 1,072 cells
faster for setup or slower for hold, timed on the extraction, and removes those 48 arrays. T09 and T10, the
earlier reroute of the same round's netlist, are in `runs/top_t09_reroute.rst`.

The whole sign-off run of the top on T12 (`signoff run signoff/txp_top.toml --record`) ends with SIGNOFF OPEN: 27
checks pass, and every miss is on the pending list. Lock, size, placement, structure, design, equiv, grid,
crossings, frozen (against T07: logic, pins and outline kept), coverage, bench, parasitics, corners, macros, power,
LVS, exceptions, constrained, sdc, gatesim, ir, routing, rtl, mutants, DRC (258 rules on the windows that the
command samples), levels and goals pass. Slack, clocks and electrical are open, as listed in `signoff/pending` and
below. The run wrote the top's figures to `runs/signoff.csv`, so its record check had nothing to compare.

A repair stage on T12's routed database (`make top-eco-repair`, run T13, `runs/top_t13_eco_repair.rst`) gives the
late port registers new leaves from earlier nets of their own tree, repairs slew, puts repeaters on the scan
inputs' long wires and repairs setup and hold, then routes only the changed nets. In its session, on T12's
extraction, it took the port register skew from 121.1 to 38.7 ps at SS, setup from -29.8 to +2.0 ps, hold from
-23.8 to -14.7 ps and the slew misses from 46 to 0. The detailed router on its 3,165 nets read 11,895 markers after
its 0th iteration and 1,880 after its 1st, and stopped in its 2nd on a pin without an access point (DRT-1231), so
the stage wrote no database and T12 stays the final layout. None of T13's figures has been confirmed by an
extraction or a sign-off run.

Closed:
- The specification, interface, integration notes and design review in `doc/`, with the findings of the plan's
  reviews and of the strip change, and the run or check that covers each.
- RTL of both levels at full size (LANES = 16), frozen, the reference model, and the self-checking testbench with
  eleven runs, which pass in `signoff run` at both levels. The sustained workload runs at 128 cycles a tile.
  Coverage and mutants pass at the top in its whole run.
- Constraints of every mode at both levels, which pass `signoff run --early` at both levels.
- The slice from RTL to GDS, three ECO rounds, and SIGNOFF PASS of its whole run (run S07).
- The top from RTL to GDS with two ECO rounds, a placement ECO, a whole reroute and threshold swaps, and a whole
  sign-off run in which routing, LVS, DRC and ir pass (run T12).
- The top's static drop at sign-off with the bank straps: VDD 1.42%, VSS 1.46% and VDD_SW 1.25% against 1.6%
  (T10: 2.75% and 2.70%), and the sum at the slice pins (`make ir-sum`): VDD_SW 1.85% and VSS 2.06% against 2.4%
  (estimates from the SRAMs' stated power). The IR maps of VDD and VDD_SW in `runs/` are T12's.
- Register clock pin slew within 60 ps at TT at every corner (T10: 117.8 ps on 22 pins), by the leaf clones.
- Setup in func_off and shift at sign-off (T10: -6.1 and -27.9 ps).
- Scan stitching of both levels by the project's own script; the slice's four chains flush on its final netlist.
  All 20 chains of the top flush on the final netlist of T12 with the slice netlists inside (SCAN PASS, 3,484 s).
- The top's designed clock tree (trunk from the southwest corner, H to the four slice clock gates, register groups
  padded to a slice register's latency).
- The top's structure and rtl checks, with the reasons under [[allow]] and [[retimed]] (47 of 42,979 rtl compare
  points, in the address generators, rest on 20,000 random cycles rather than a proof).
- The top's bump list, generated by `scripts/bump_sources.py` and checked by `make bump-sources-check`.
- The four-state power-off and reset simulations, the UPF, the SLVT share script, the floorplan check and the ECO
  layout check, each seen to fail on a bad input.
- Every stage, the ECO rounds, the placement ECO, the reroute and the threshold swaps included, is redone when the
  content of its inputs changes.
- `make handoff` on T12 and S07: GDS, LEF, Liberty of three corners (one session a corner), netlist, SPEF, SDC
  and UPF of both levels (HANDOFF PASS at both).
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through global
  placement, the early runs, the floorplan check and the four-state simulations. It passed on a clean clone of
  ddefe6d with an empty HOME (37 minutes at one thread a job); the commit after it changes only this file.

Open:
- Top setup on T12: -30.2 ps in func at SS on 2 endpoints, from `scan_in[17]` and `scan_in[16]` at the west edge
  to slice 3 at the east, through a repeater chain across the strip after a 500 ps input delay.
- Top hold on T12: -23.8 ps at FF on 214 endpoints in every mode (`u_rd_port.beat_data[0][185]` to
  `u_rd_port.fill_data[185]`, and scan paths in the coalescer). The whole reroute after the placement ECO's hold
  repair on global route parasitics left -30.0 ps, and the threshold stage's hold passes took it to -23.8 ps; the
  rest runs through RVT cells and needs hold cells, so new wires. The repair stage's hold cells (T13) left -14.7 ps
  in its session on 31 endpoints of `u_coalescer.return_address`, whose setup slack of 1 to 118 ps leaves no room,
  and were not routed.
- Clocks on T12: port registers up to 121.1 ps from their mean at SS against 50 ps (`u_wr_port.address_out[28]`,
  78 of 2,363 over), worse than T10's 77.9 ps. Their branch of the register tap tree crosses the bank rows, and
  its nets grew by 24 to 37 um after the bank straps (`clknet_3_4_0` from 90.5 to 120.4 um for a 46 um span), so
  the whole east strip is late and no nearer leaf is earlier. The repair stage's earlier taps (T13) read 38.7 ps in
  its session and were not routed.
- The H's east arm reaches slices 2 and 3 about 27 ps after the west arm reaches slices 0 and 1, since the east
  branch of `clock_h_center_out` runs 161.3 um for a 103.2 um span on the guides of T11's global route, and the
  coalescer banks' clock pins reach 669 ps at SS behind a BUFx8 at the flops' depth. A balance tried in the repair
  stage's session cost 30 ps of setup on the scan inputs into slice 3 and was not used.
- The repair stage's router does not finish an ECO of about 700 cells on the routed top (T13, as T08b before it),
  so its edits have to move into the placement ECO before the whole reroute. A review of the stage found weaknesses
  that remain (`runs/top_t13_eco_repair.rst`, section 5): the tapped clock nets keep an extraction without their
  new loads, so the session's port skew is optimistic, and the session counts one port register fewer than
  sign-off.
- The stored digests of the first two ECO rounds (`eco_clock`, `eco`) predate commits bfec6a9 and 0e03d21, which
  changed `eco_route.tcl` and `eco.tcl`, so a make would redo the top's chain from `eco_clock`. Whether T08a was
  routed with the committed `eco_route.tcl` was not established.
- The port skew procedures of the top's earlier ECO stages (`eco_clock.tcl`, `eco.tcl`, `eco_place.tcl`) take the
  mean over the port registers only, which read 131.5 ps on T12 against sign-off's 121.1 ps; only
  `clock_measure.tcl` takes sign-off's mean over every register clock pin.
- Electrical on T12: 46 pins over the 320 ps edge limit at SS (up to 443 ps at `u_slice2/fill_data[189]`), 12 at
  TT and 7 at FF (T10: 1,309 at SS), on the fill bus's last repeater segments and 16 high fanout pins in
  `u_coalescer.tag_rows`, which the placement ECO's repair did not see on its global route's estimate.
- Flat timing on T12 with the slice of S07 (`make flat-timing`): func SS setup -118.8 ps on 50 endpoints, the
  scan inputs into the first scan flops of the slices (T10: -327.9 ps on 166, the fill bus included), and hold at
  FF -23.8 ps on 215 endpoints in every mode; func_off and shift at SS pass (T10: -6.3 and -27.9 ps).
- Flat clock on T12 (`make clock-flat`): insertion up to 668.1 ps at SS at the clock pin of coalescer bank 2
  against 595 ps, skew 181.1 ps at SS and 131.1 ps at FF against 100 ps (T10: 619.4, 129.6 and 114.6 ps). The
  banks' clock routes now share their tracks with the bank straps, which the placement ECO did not judge at the
  clock's own level.
- The bank straps of `pdn_banks.tcl` put 48 V4 arrays within the M4 spacing of bank signal pins, which the
  threshold stage removes after routing; the first strap pair should move at the next build of the top from its
  floorplan, where the straps also belong in `pdn.tcl`.
- The outline is 1.80:1 against about 2:1 (design review S3); a strip of about 70 um has not been tried.
- `get_lib_cells -quiet` in the top's constraints (design review S5) and `rst_n` through seven cells to a register
  (S6) wait for the next change that synthesizes the top again. The top's synthesis would then also take `-nofsm`,
  so that the rtl check needs no [[retimed]] entry.
- Found by review of the ECO rounds and not done: nothing re-pads the top's register groups after the H change;
  `bump-sources-check` compares the toml with the generator, not with the drawn mesh.
- The ECO rounds of the top (`eco_clock.tcl`, `eco.tcl`) and of the slice read timing inside the session after
  their edits with the incremental update that misread the threshold stage (`runs/top_t09_reroute.rst`), so the
  figures in their own logs may be stale; the extraction and sign-off figures of their results are not affected.
  The clock arrival and port register procedures are written out in each of the three top ECO scripts.
- The slice's stages before the ECO were built with an earlier `scripts/scan_stitch.tcl`. The stitch of the current
  script gives the same chains on the slice (the final netlist flushes with its chain list), but a rebuild of the
  slice from this commit was not run (a build of the slice from a clean clone was started and stopped at its
  detailed route, since its 14.5 GB router and the top's 30 GB router could not share the memory), and
  `make signoff` has not run from a clean checkout: the top's chain from synthesis through the ECO stages, the two
  full routes and the reroute takes longer than one session.
- Mutants at the slice level pass only with the slice's own bench, which does not count at a release (73.3% by the
  top's bench alone); the survivors are in the arbiter's replay path, which the top never drives.
- Every item that the whole sign-off run leaves open is listed in `signoff/pending`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of both levels, one module per file |
| `models/` | Simulation models of the three SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbenches (top level, and the slice alone) |
| `tests/` | Four-state simulations, bad inputs of the project's own checks |
| `constraints/` | SDC of each level, one file for all modes |
| `flow/` | ORFS settings and the project's floorplan, pin, grid, scan and clock scripts |
| `scripts/` | Scan stitching and shift simulation, flat timing and clock measurement, drop sum and maps, hand-off views, net crossings, cell counts and the floorplan check |
| `signoff/` | Sign-off configuration of each level, locked limits, pending items |
| `upf/` | Power intent |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Tools

The flow needs the tools of this machine image: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the installed sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | The CI test command: installs missing Debian packages, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement, `signoff run --early` on both levels, the floorplan check and the four-state simulations |
| `make slice-place`, `make top-place` | Synthesis, floorplan and placement of each level |
| `make slice-final`, `make slice-eco` | The slice to GDS, and the three ECO rounds on the routed database |
| `make top-scan`, `make top-cts`, `make top-route`, `make top-final` | The top's later stages, each from the one before |
| `make top-eco` | The top's two ECO rounds on the routed database (clock repeaters, then timing repair and the M8/M9 mesh) |
| `make top-eco-drc` | The router stage on the second round's result: its marked nets routed again, no cell changed |
| `make top-eco-place` | Repeater chains on the long nets, port register moves, leaf clones and the coalescer banks' straps on the second round's netlist, repaired at global route |
| `make top-reroute` | The placement ECO's netlist routed as a whole: fresh global route and detailed route |
| `make top-eco-vt` | Threshold swaps for setup and hold on the rerouted top, which keep every cell's layout, and the bank via clearance; the final top |
| `make top-eco-repair` | Earlier clock taps for late port registers, slew repair, scan input repeaters, setup and hold repair on the threshold stage's result, with only the changed nets routed again (run T13, whose router did not converge, so not the final top) |
| `make top-picture` | The routed picture `runs/txp_top_routed.png` from the final DEF |
| `make scan-top` | Scan shift simulation of all 20 chains, with the slice netlists inside the top |
| `make fourstate` | Icarus power-off and reset simulations |
| `make signoff` | Both levels from their sources, the sign-off command at each level, and the project's own scripts |
| `make slvt-check` | SLVT share over the block |
| `make scan-slice` | Scan shift simulation of the slice's chains |
| `make flat-timing`, `make clock-flat` | Flat timing, and flat insertion delay and skew, of the top with the slice netlists and parasitics, in every mode at SS and FF |
| `make ir-sum`, `make ir-maps` | Drop of both levels added, from the sign-off runs, and drop maps |
| `make handoff` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |
