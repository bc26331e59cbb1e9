# Leonid-TXP

Leonid-TXP is the tensor layout transform and transpose engine of an AI training accelerator's memory subsystem,
built in ASAP7 at 1.0 GHz. It takes descriptors as packets on a 128-bit command link, reads a source tensor of BF16
or FP32 elements in blocked, interleaved or XOR-swizzled layouts through a 512-bit AXI4 read port, transposes it
in 64 x 64 tiles in four hardened slice partitions, and writes the destination layout through a 512-bit AXI4
write port. The top (`txp_top`) is on the always-on supply VDD, and the four slices (`txp_slice`) are on VDD_SW,
which is switched off the die while no transform is needed.

![Routed top level](runs/txp_top_routed.png)

The routed top level of run T07 is shown above with its M9 straps (the placed top of T06b is in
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
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | sign-off: -23.1 ps in func and func_off (23 endpoints in the coalescer), -5.5 ps in shift; +2.5 ps at global route | T07, 084f2ef |
| Hold at SS and FF | >= 0 | slice +2.5 ps at FF, sign-off; top -13.0 ps at FF on 56 endpoints (`u_rd_port.beat_data` to `fill_data`), sign-off | S07, T07 |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 670.7 ps at SS, skew 184.1 ps at SS and 167.7 ps at FF, the slices' registers 84 to 103 ps later than the top's; port registers spread 94.9 ps at sign-off against 50 ps | `make clock-flat`, T07 |
| SLVT share | <= 32% of cells | 10.1% over the block, placed (slice synthesis 14.3% in S05) | `make slvt-check`, S02 and T03 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak (slice share 0.8% at peak, top 1.6%) | slice alone 0.60% on VDD_SW and VSS; top from the bumps 5.99% on VDD and 8.69% on VDD_SW, VSS not solved (one bump on no VSS wire); estimates, the SRAMs' power is what their views state | S07, T07 |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist with the slice netlists inside (SCAN PASS, 3,316 s) | S07; T07 |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes; slice 27 of 30 and 16 of 20 with its own bench | CI, d38940c |

## Status

Leonid-TXP is not signed off: the slice is, the top is not. The slice figures above come from commit 084f2ef
(run S07), the top's from the same commit (run T07), and the other rows from the runs and commits that they name;
`runs/runs.rst` lists every run. The RTL is frozen at 264c669.

The slice ends in three ECO rounds on its routed database (`make slice-eco`): a repair on the extracted parasitics
with a full detailed route, threshold swaps that keep every cell's layout, and (run S07) the sizing of each driver
over a slew or capacitance limit with the move of one far register clock pin to a nearer leaf, after which only the
changed nets are routed again. Its whole `signoff` run ends with SIGNOFF PASS (28 checks; setup +4.4 ps at SS,
hold +2.5 ps at FF), and its figures are in `runs/signoff.csv`. The pass rests on the transpose buffer SRAM's
typical-only timing view, on DRC over 36 of the die's 150 windows as the command samples them, on LVS by tracing
metal to the cells' pins (the kit has no LVS deck), and on mutants caught with the slice's own bench: by the top's
bench alone, which is what binds at a release, 73.3% of 30 are caught against 85%.

The top ran again from its clock tree (run T07), since the clock cells of run T06b shared their names with their
output nets and its final netlist could not be read. T07 repairs with slew, capacitance, setup and hold margins, and
a project step after the global route (`flow/txp_top/grt_repair.tcl`) routes the clock nets on M4 to M7 and repairs
once more. It routed with 0 violations (3 hours at 8 threads) and was streamed with the slice of S07. The sign-off
command ran on it in three parts at once, for time, so the run is not whole and records no figures; bench, coverage
and mutants are left to CI. Lock, size, placement, design, grid, corners, macros, routing, parasitics, power, sdc,
constrained, exceptions, levels, gatesim, equiv, crossings, LVS and DRC (194 of 966 windows, as the command
samples them) pass.
Slack (setup -23.1 ps, hold -13.0 ps at FF), clocks (port register skew 94.9 ps, clock pin slew 87.4 ps at TT),
electrical (2 pins), ir (5.99% on VDD and 8.69% on VDD_SW against 1.6%), rtl and structure fail, as listed in
`signoff/pending` and `runs/top_t07_margins.rst`.

Closed:
- The specification, interface, integration notes and design review in `doc/`, with the findings of the plan's
  reviews and of the strip change, and the run or check that covers each.
- RTL of both levels at full size (LANES = 16), frozen, the reference model, and the self-checking testbench with
  eleven runs, which pass in `signoff run --only bench` at both levels. The sustained workload runs at 128 cycles a
  tile. Coverage passes at both levels.
- Constraints of every mode at both levels, which pass `signoff run --early` at both levels.
- The slice from RTL to GDS, three ECO rounds, and SIGNOFF PASS of its whole run (run S07).
- Scan stitching of both levels by the project's own script; the slice's four chains flush on its final netlist,
  and all 20 chains flush on the final top of run T07 with the slice netlists inside.
- The top's designed clock tree (trunk from the southwest corner, H to the four slice clock gates, register groups
  padded to a slice register's latency), routing with no overflow and no violation, and the GDS with the signed-off
  slice (runs T06b and T07). On T07 gatesim, equiv, crossings, power, parasitics, levels, LVS and DRC pass.
- The four-state power-off and reset simulations, the UPF, the SLVT share script, the floorplan check and the ECO
  layout check, each seen to fail on a bad input.
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through global
  placement, the early runs, the floorplan check and the four-state simulations. It passed on a clean clone of
  52ed9bb with an empty HOME (42 minutes at 2 threads a job).

Open:
- Top timing (run T07): setup -23.1 ps in the coalescer, hold -13.0 ps at FF in the read port, -5.5 ps in shift on
  `pwr_off_ack`; an ECO round on the routed top, like the slice's, is not yet written. Port register skew 94.9 ps
  against 50 ps and clock pin slew 87.4 ps at TT on 37 pins. The H's east arm has no repeater (0.346 ns at its
  buffer, one of the two slew pins).
- Flat clock on T07: insertion up to 670.7 ps at SS against 595 ps and skew 184.1 ps against 100 ps; the slices'
  registers sit 84 to 103 ps later on average than the top's, and each is near or over the cap, so the path from
  the clock port to the slice pins must become shorter (`runs/top_t07_margins.rst`, section 9).
- Top drop from the bumps: 5.99% on VDD and 8.69% on VDD_SW against the top's 1.6%, nearly even over the four slice
  pins (56.8 to 60.8 mV), and one VSS bump lies on no VSS wire, so VSS is not solved and `make ir-sum` fails. The
  grid and the bump list need rework (`runs/ir_top_vdd.png`, `runs/ir_top_vdd_sw.png`).
- The top's rtl check: 32 outputs and 947 registers' next states differ from the RTL, with 404 RTL registers and 108
  netlist registers left without a partner; the first of the 404 is already absent from the synthesized netlist, so
  synthesis removed or merged it. gatesim and equiv pass on the same netlist; whether the misses are only of
  matching is not yet shown.
  The structure check wants [[allow]] entries, with reasons, for 59 constant outputs and 9 unread inputs.
- Flat timing on T07 with the slice of S07: func SS setup -136.7 ps from the `scan_in` ports into the slices, whose
  scan inputs start with HB4xp67 hold cells that the slow edge off the top's wire slows to 461 ps; the top's
  timing with the slice's Liberty view does not see this. Hold -14.9 ps at FF.
- The outline is 1.80:1 against about 2:1 (design review S3); a strip of about 70 um has not been tried.
- `get_lib_cells -quiet` in the top's constraints (design review S5) and `rst_n` through seven cells to a register
  (S6) wait for the next change that synthesizes the top again.
- The slice's stages before the ECO were built with an earlier `scripts/scan_stitch.tcl`. The stitch of the current
  script gives the same chains on the slice (the final netlist flushes with its chain list), but a rebuild of the
  slice from this commit was not run, and `make signoff` has not run from a clean checkout; `make handoff` was not
  run on T07.
- Mutants at the slice level pass only with the slice's own bench, which does not count at a release (73.3% by the
  top's bench alone); the survivors are in the arbiter's replay path, which the top never drives.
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
| `make scan-top` | Scan shift simulation of all 20 chains, with the slice netlists inside the top |
| `make fourstate` | Icarus power-off and reset simulations |
| `make signoff` | Both levels from their sources, the sign-off command at each level, and the project's own scripts |
| `make slvt-check` | SLVT share over the block |
| `make scan-slice` | Scan shift simulation of the slice's chains |
| `make flat-timing`, `make clock-flat` | Flat timing, and flat insertion delay and skew, of the top with the slice netlists and parasitics, in every mode at SS and FF |
| `make ir-sum`, `make ir-maps` | Drop of both levels added, from the sign-off runs, and drop maps |
| `make handoff` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |
