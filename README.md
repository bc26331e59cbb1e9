# Leonid-TXP

Leonid-TXP is the tensor layout transform and transpose engine of an AI training accelerator's memory subsystem,
built in ASAP7 at 1.0 GHz. It takes descriptors as packets on a 128-bit command link, reads a source tensor of BF16
or FP32 elements in blocked, interleaved or XOR-swizzled layouts through a 512-bit AXI4 read port, transposes it
in 64 x 64 tiles in four hardened slice partitions, and writes the destination layout through a 512-bit AXI4
write port. The top (`txp_top`) is on the always-on supply VDD, and the four slices (`txp_slice`) are on VDD_SW,
which is switched off the die while no transform is needed.

![Routed top level](runs/txp_top_routed.png)

The routed top level of run T08b is shown above with its M9 mesh (drawn by `make top-picture` from the final DEF;
the placed top of T06b is in
`runs/txp_top_placed.png` and the placed slice in `runs/txp_slice_placed.png`). It has the four slices along the
north edge, each with its eight transpose-buffer SRAMs in two columns, and the 84 um strip below with the descriptor
SRAM at the west end and the coalescer's eight SRAMs east of the middle.

## Targets and results

The targets of the specification are listed below with the measured figure, the run that made it and the commit.
Timing before the clock tree uses ideal clocks and parasitics estimated from placement, and every figure that
depends on the SRAM macros rests on their typical-only timing view, so it is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core at SS, slice | 1.000 ns, setup slack >= 0 | +4.4 ps, SIGNOFF PASS of the whole slice run | S07, 084f2ef |
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | sign-off after the two ECO rounds: -10.1 ps in func on 2 endpoints (`scan_in[17]` to `u_slice3/scan_in[1]`), -1.2 ps in func_off (`m_axi_arready` to a clock gate), shift met; T07 before the rounds -23.1 ps | T08b, 0e03d21; T07, 084f2ef |
| Hold at SS and FF | >= 0 | slice +2.5 ps at FF, sign-off; top +14.8 ps, met in every mode and corner, sign-off (T07 -13.0 ps) | S07; T08b |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 623.1 ps at SS (a coalescer SRAM clock) against 595 ps, skew 135.5 ps at SS and 106.3 ps at FF (T07: 670.7, 184.1 and 167.7 ps), the slices' registers 18 to 40 ps later on average than the top's (84 to 103 ps in T07); port registers 94.5 ps from their mean at sign-off against 50 ps | `make clock-flat`, T08b |
| SLVT share | <= 32% of cells | 8.1% over the block's final layouts (T07 and S07; the ECO rounds swap no threshold) | `make slvt-check`, T07 and S07 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak, so 2.4% at peak (slice share 0.8%, top 1.6%) | top with the M8/M9 mesh from the bump points: VDD 2.75% (misses 2.4%), VSS 2.70% and VDD_SW 1.25% at the top; summed with the slice's 0.60% at the slice pins, VDD_SW 1.85% and VSS 2.06% (`make ir-sum` passes); estimates, the SRAMs' power is what their views state | T08b, S07 |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist of T08b with the slice netlists inside (SCAN PASS, 3,172 s) | S07; T08b |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes; slice 27 of 30 and 16 of 20 with its own bench | CI, d38940c |

## Status

Leonid-TXP is not signed off: the slice is, the top is not. The slice figures above come from commit 084f2ef
(run S07); the top's sign-off figures come from runs T08a and T08b, made with the flow of commit 0e03d21 and judged
with the configuration of this landing; the other rows come from the runs and commits that they name.
`runs/runs.rst` lists every run. The RTL is frozen at 264c669.

The slice ends in three ECO rounds on its routed database (`make slice-eco`): a repair on the extracted parasitics
with a full detailed route, threshold swaps that keep every cell's layout, and (run S07) the sizing of each driver
over a slew or capacitance limit with the move of one far register clock pin to a nearer leaf, after which only the
changed nets are routed again. Its whole `signoff` run ends with SIGNOFF PASS (28 checks; setup +4.4 ps at SS,
hold +2.5 ps at FF), and its figures are in `runs/signoff.csv`. The pass rests on the transpose buffer SRAM's
typical-only timing view, on DRC over 36 of the die's 150 windows as the command samples them, on LVS by tracing
metal to the cells' pins (the kit has no LVS deck), and on mutants caught with the slice's own bench: by the top's
bench alone, which is what binds at a release, 73.3% of 30 are caught against 85%.

The top is routed by the flow (run T07) and then in two ECO rounds on the routed database (`make top-eco`,
`runs/top_t08_eco.rst`). The first (T08a) puts a repeater halfway along each arm of the clock H, which the router
had taken round the crowded row under the slices. The second (T08b) repairs setup, shift setup and hold on the
first round's extraction and redraws M8 and M9 as a 3 um mesh. Both now route: the stop that had ended every earlier
attempt (DRT-1231 at an SE pin no edit touched) was a 3 nm wire stub in T07, which `flow/txp_top/eco_route.tcl` now
cuts out of its net's wire.

On T08b the sign-off command ran in parts (`--only`), so the run is not whole and records no figures. Lock, size,
placement, design, grid, frozen (against T07: logic, pins and outline kept), macros, power, parasitics, corners,
sdc, levels, gatesim, equiv, rtl, structure and crossings pass. Slack, clocks, electrical and ir are open, and
routing, lvs and drc fail on the shorts and spacing that the second round's router left, as listed in `signoff/pending` and below. goals reads no bench figure
in a run in parts.

Closed:
- The specification, interface, integration notes and design review in `doc/`, with the findings of the plan's
  reviews and of the strip change, and the run or check that covers each.
- RTL of both levels at full size (LANES = 16), frozen, the reference model, and the self-checking testbench with
  eleven runs, which pass in `signoff run --only bench` at both levels. The sustained workload runs at 128 cycles a
  tile. Coverage passes at both levels.
- Constraints of every mode at both levels, which pass `signoff run --early` at both levels.
- The slice from RTL to GDS, three ECO rounds, and SIGNOFF PASS of its whole run (run S07).
- Scan stitching of both levels by the project's own script; the slice's four chains flush on its final netlist.
  All 20 chains of the top flush on the final netlist of T08b with the slice netlists inside (SCAN PASS).
- The top's designed clock tree (trunk from the southwest corner, H to the four slice clock gates, register groups
  padded to a slice register's latency), the flow's route of T07 with no violation, and two ECO rounds that route.
- Top hold: met in every mode at every corner on T08b (+14.8 ps; T07 had -13.0 ps at FF). Shift setup met (T07
  -5.5 ps). Setup from -23.1 ps to -10.1 ps, on two endpoints from block ports into a slice's scan inputs.
- The drop sum of both levels at the slice pins (`make ir-sum`): VDD_SW 1.85% and VSS 2.06% against 2.4% on T08b
  with the mesh (estimates from the SRAMs' stated power). The IR maps of VDD and VDD_SW in `runs/` are T08b's.
- The top's structure and rtl checks, with the reasons under [[allow]] and [[retimed]] (47 of 42,979 rtl compare
  points, in the address generators, rest on 20,000 random cycles rather than a proof).
- The top's bump list, generated by `scripts/bump_sources.py` and checked by `make bump-sources-check`.
- The four-state power-off and reset simulations, the UPF, the SLVT share script (now on the final layouts), the
  floorplan check and the ECO layout check, each seen to fail on a bad input.
- Every stage, the ECO rounds included, is redone when the content of its inputs changes.
- `make handoff` on T08b and S07: GDS, LEF, Liberty of three corners (one session a corner), netlist, SPEF, SDC
  and UPF of both levels (HANDOFF PASS at both).
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through global
  placement, the early runs, the floorplan check and the four-state simulations. It passed on a clean clone of
  9d74f9b with an empty HOME (20 minutes at 2 threads a job).

Open:
- Routing on T08b: sign-off's routing check counts 229 rule markers (52 shorts; cut spacing on V3 to V6,
  end-of-line and spacing on M2 to M6) on nets that the second round routed again, which its two router
  iterations left, and LVS on T08b finds 41 shorts among them (`VSS` to `clock_h_west_repeater_out`, `_07829_` to
  `net10603` and 39 more). DRC on T08b, on 194 of the die's 966 windows
  as the command samples them, fails 6 rules with 22 markers, all in the strip on M4 and V4 to V6 (M4 bend,
  spacing and cut spacing); the V4, V6 and M4.S.2 markers stand where the routing check marks the round's nets; M8 and M9, with the mesh, raise none there. The router stage `make top-eco-drc` (`flow/txp_top/eco_drc.tcl`, run T08c) changes no
  cell and routes the 81 nets that the round left marked again: its result has the same netlist and 188 markers,
  46 of them shorts, so it is not yet the sign-off input. Its first version, which left the wires in place,
  cleared 124 of 1,190 router markers in its 0th iteration, none in its 1st, and stopped in its 2nd with DRT-1231
  on `u_rd_port.queue[0][26]$_DFFE_PP_/SI`, whose net `net15462` starts at the pin with M2 pieces of 21 and 87 nm
  at zero extension; routing that net again, so that the router can run more iterations, has not been tried. The
  router's own check also reads about 900 markers on nets that no
  round touched (M1 and M2 spacing of pin vias to the rails, present in T07 with no edit); sign-off's routing check
  does not count them and passed T07.
- Top setup: -10.1 ps in func at SS on 2 endpoints (`scan_in[17]` to `u_slice3/scan_in[1]`) and -1.2 ps in func_off
  (`m_axi_arready` to the clock gate `_72785_/ENA`).
- Clocks on T08b: port registers up to 94.5 ps from their mean at SS against 50 ps (`u_wr_port.live`), clock pin
  slew 87.9 ps at TT on 37 pins (`u_coalescer.tag_units[63][1]`). The first round's leaf clones and port register
  moves, which the earlier attempt showed to take the clock pins to 2 over 50 ps and the port registers to 41
  beyond 40 ps, are still held behind `TOP_ECO_SINKS`; the moves alone would not meet 50 ps (worst 72.7 ps).
- Electrical on T08b: 1,313 pins over the 320 ps edge limit at SS, up to 1.185 ns at `u_slice3/fill_data[478]`,
  nearly all on the fill bus. The second round's slew repair put 1,054 buffers into the row under the slices and
  overflowed global routing there, so it is held behind `TOP_ECO_SLEW`; sizing the fill bus's drivers, or room in
  that row, is the way left. The 320 ps limit is the cells' own; the slice's sign-off assumed a BUFx4 drive, so
  about 90 ps of the first cell's delay behind a 320 ps edge is outside the view, and flat timing decides.
- Top drop on T08b: VDD 2.75% and VSS 2.70% at the top against its 1.6% share, in the coalescer's SRAM banks
  below M7; VDD at 2.75% also misses the specification's 2.4% at peak on its own. The cure is M5 and M6 straps over
  the banks in the floorplan's grid (a new grid and route). The mesh sits at the deck's maximum width and minimum
  spacing on M8 and M9; DRC of T08b raised no M8 or M9 marker in the windows it sampled.
- Flat timing on T08b with the slice of S07 (`make flat-timing`): func SS setup -177.3 ps on 32 endpoints, all on
  the fill bus into the slices (`u_rd_port.fill_data[468]` to `u_slice3/u_fill_queue.line_data[468]`): a BUFx16f
  drives 87.5 fF of wire to the slice pin, and the HB4xp67 hold cell inside the slice takes 831 ps behind that
  edge. The fill bus slew repair is the cure. func_off SS -1.6 ps on 1 endpoint; shift at SS and every mode at FF
  pass (T07: -136.7 ps, and hold -14.9 ps at FF).
- The outline is 1.80:1 against about 2:1 (design review S3); a strip of about 70 um has not been tried.
- `get_lib_cells -quiet` in the top's constraints (design review S5) and `rst_n` through seven cells to a register
  (S6) wait for the next change that synthesizes the top again. The top's synthesis would then also take `-nofsm`,
  so that the rtl check needs no [[retimed]] entry.
- Found by review of the ECO rounds and not done: nothing re-pads the top's register groups after the H change;
  `bump-sources-check` compares the toml with the generator, not with the drawn mesh; the 34
  `u_wr_port.address_out` registers have no sink net within 30 um for a move.
- The slice's stages before the ECO were built with an earlier `scripts/scan_stitch.tcl`. The stitch of the current
  script gives the same chains on the slice (the final netlist flushes with its chain list), but a rebuild of the
  slice from this commit was not run, and `make signoff` has not run from a clean checkout.
- Mutants at the slice level pass only with the slice's own bench, which does not count at a release (73.3% by the
  top's bench alone); the survivors are in the arbiter's replay path, which the top never drives.
- A whole sign-off run of the top with `--record`; until then `runs/signoff.csv` has no top row.
- Every item that a whole sign-off run is expected to fail is listed in `signoff/pending`.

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
| `make top-picture` | The routed picture `runs/txp_top_routed.png` from the final DEF |
| `make scan-top` | Scan shift simulation of all 20 chains, with the slice netlists inside the top |
| `make fourstate` | Icarus power-off and reset simulations |
| `make signoff` | Both levels from their sources, the sign-off command at each level, and the project's own scripts |
| `make slvt-check` | SLVT share over the block |
| `make scan-slice` | Scan shift simulation of the slice's chains |
| `make flat-timing`, `make clock-flat` | Flat timing, and flat insertion delay and skew, of the top with the slice netlists and parasitics, in every mode at SS and FF |
| `make ir-sum`, `make ir-maps` | Drop of both levels added, from the sign-off runs, and drop maps |
| `make handoff` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |
