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
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | sign-off: -23.1 ps in func and func_off (23 endpoints in the coalescer), -5.5 ps in shift; +2.5 ps at global route; the first ECO round, not routed, -50.1 ps once the H arms have repeaters | T07, 084f2ef; T08 |
| Hold at SS and FF | >= 0 | slice +2.5 ps at FF, sign-off; top -13.0 ps at FF on 56 endpoints (`u_rd_port.beat_data` to `fill_data`), sign-off | S07, T07 |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 670.7 ps at SS, skew 184.1 ps at SS and 167.7 ps at FF, the slices' registers 84 to 103 ps later than the top's; port registers spread 94.9 ps at sign-off against 50 ps | `make clock-flat`, T07 |
| SLVT share | <= 32% of cells | 10.1% over the block, placed (slice synthesis 14.3% in S05) | `make slvt-check`, S02 and T03 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak (slice share 0.8% at peak, top 1.6%) | slice alone 0.60% on VDD_SW and VSS; top from one point a bump 5.99% on VDD and 8.69% on VDD_SW, VSS not solved; a copy of T07 with the ECO's M8/M9 mesh and the committed bump points 2.75% on VDD, 1.25% on VDD_SW and 2.70% on VSS; estimates, the SRAMs' power is what their views state | S07, T07, T08 (trial) |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist with the slice netlists inside (SCAN PASS, 3,316 s) | S07; T07 |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes; slice 27 of 30 and 16 of 20 with its own bench | CI, d38940c |

## Status

Leonid-TXP is not signed off: the slice is, the top is not. The slice figures above come from commit 084f2ef
(run S07), the top's sign-off figures from the same commit (run T07), the ECO figures of run T08 from commit
394ee3e, and the other rows from the runs and commits that they
name; `runs/runs.rst` lists every run. The RTL is frozen at 264c669.

The slice ends in three ECO rounds on its routed database (`make slice-eco`): a repair on the extracted parasitics
with a full detailed route, threshold swaps that keep every cell's layout, and (run S07) the sizing of each driver
over a slew or capacitance limit with the move of one far register clock pin to a nearer leaf, after which only the
changed nets are routed again. Its whole `signoff` run ends with SIGNOFF PASS (28 checks; setup +4.4 ps at SS,
hold +2.5 ps at FF), and its figures are in `runs/signoff.csv`. The pass rests on the transpose buffer SRAM's
typical-only timing view, on DRC over 36 of the die's 150 windows as the command samples them, on LVS by tracing
metal to the cells' pins (the kit has no LVS deck), and on mutants caught with the slice's own bench: by the top's
bench alone, which is what binds at a release, 73.3% of 30 are caught against 85%.

The top's last routed database is run T07 (0 routing violations, streamed with the slice of S07). The sign-off
command ran on it in parts, so the run is not whole and records no figures. Lock, size, placement, design, grid,
corners, macros, routing, parasitics, power, sdc, constrained, exceptions, levels, gatesim, equiv, crossings, LVS
and DRC (194 of 966 windows, as the command samples them) pass, and since this landing structure and rtl pass too
(`signoff run --only electrical,structure,rtl` on T07 with the committed configuration). Slack, clocks,
electrical and ir fail, as listed in `signoff/pending`.

Reading T07 with the sign-off parasitics found four causes behind the top's misses (`runs/top_t08_eco.rst`): the
router took both H arms round the crowded row under the slices, so the slices were clocked 84 to 103 ps late;
the slice's timing views had no edge limit at their inputs, which hid 1,320 fill bus pins with edges of 200 to
1,200 ps; far register clock pins; and late port registers on long leaf wires. The views now limit every slice
input to 320 ps, and two ECO rounds on the routed top are written (`make top-eco`, run T08). The first adds a
repeater halfway along each H arm; its leaf clones and port register moves are held back. The second repairs slew,
setup and hold on the first round's extraction and redraws M8 and M9 as a 3 um mesh. Neither has a routed result:
every attempt stopped the detailed router with DRT-1231 at an SE pin that no edit touched, traced afterwards to a
wire stub in T07, so the top's sign-off, flat timing, scan and hand-off still read T07.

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
  slice (runs T06b and T07). On T07 gatesim, equiv, crossings, power, parasitics, levels, structure, rtl, LVS and
  DRC pass.
- The top's structure check: the 59 constant outputs and 9 unread inputs are listed under [[allow]] with the RTL's
  reason for each. The rtl check: Yosys recodes both address generators' phase machines to one-hot and merges their
  shared state bits, listed under [[retimed]]. The check then passes on T07, with 47 of its 42,979 compare points
  (in the generators) resting on 20,000 random cycles rather than a proof.
- The top's bump list: every bump is fed at the points of its own net's straps under a 16 um pad (no pad size is
  specified), generated by `scripts/bump_sources.py` and checked by `make bump-sources-check` (seen to fail on a
  changed coordinate). The VSS bumps of T07's top row had stood past their straps' ends.
- The four-state power-off and reset simulations, the UPF, the SLVT share script, the floorplan check and the ECO
  layout check, each seen to fail on a bad input.
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through global
  placement, the early runs, the floorplan check and the four-state simulations. It passed on a clean clone of
  22479ac with an empty HOME (31 minutes at 2 threads a job).

Open:
- The top's ECO rounds have not routed: every attempt stopped with DRT-1231 on
  `u_agen_dst.last[0][1]$_DFFE_PP_/SE`. The cause was traced afterwards to a 3 nm wire stub of T07's scan enable
  net `net10601` (it stops the router with no edit at all), and `flow/txp_top/eco_route.tcl` now routes every net
  with such a stub again. With that, the first round passed the old stop but stopped in its 2nd iteration with
  DRT-1231 on another pin (`u_rd_port.queue[0][26]$_DFFE_PP_/SI`), after 896 violations from routing the whole
  scan enable net again (`runs/top_t08_eco.rst`, section 4). Until the rounds route, the top's figures are T07's.
- Top timing (run T07): setup -23.1 ps in the coalescer, hold -13.0 ps at FF in the read port, -5.5 ps in shift on
  `pwr_off_ack`; port register skew 94.9 ps against 50 ps, clock pin slew 87.4 ps at TT on 37 pins, and the H's
  east arm at 0.346 ns. With the H repeaters, before any repair, setup reads -50.1 ps, since the slices are then
  clocked earlier; the second round is to repair that.
- Electrical on T07 with the new slice views: 1,320 pins over the 320 ps edge limit at SS, up to 1.196 ns at
  `u_slice3/fill_data[478]`, nearly all on the fill bus.
  The limit is the cells' own; the slice's sign-off assumed a BUFx4 drive, so about 90 ps of the first cell's delay
  behind a 320 ps edge (an HB4xp67 at SS) is still outside the view, and flat timing decides.
- Flat clock on T07: insertion up to 670.7 ps at SS against 595 ps and skew 184.1 ps against 100 ps; the slices'
  registers sit 84 to 103 ps later on average than the top's. The H repeaters are the cure, not yet routed.
- Top drop from the bumps: on T07's grid 5.99% on VDD and 8.69% on VDD_SW from one point a bump. The committed
  bump points are those of the ECO's M8/M9 mesh, which no routed top has, so on T07 they stand off the straps and
  ir cannot solve. On a copy of T07 with the mesh, VDD_SW passes at 1.25% and VDD and VSS read 2.75% and 2.70%,
  limited in the coalescer's SRAM banks below M7, whose cure is M5 and M6 straps over the banks in the floorplan's
  grid. The mesh has not been through DRC; it sits at the deck's maximum width and minimum spacing.
- Flat timing on T07 with the slice of S07: func SS setup -136.7 ps from the `scan_in` ports into the slices,
  through HB4xp67 cells slowed by the slow edge at the slice pins; hold -14.9 ps at FF.
- The outline is 1.80:1 against about 2:1 (design review S3); a strip of about 70 um has not been tried.
- `get_lib_cells -quiet` in the top's constraints (design review S5) and `rst_n` through seven cells to a register
  (S6) wait for the next change that synthesizes the top again. The top's synthesis would then also take `-nofsm`,
  so that the rtl check needs no [[retimed]] entry.
- A review of the ECO rounds found, besides what is fixed: `make slvt-check` reads the placed top, before the tree
  and the ECO's threshold swaps; the port register moves leave 41 registers beyond 40 ps (the 34
  `u_wr_port.address_out` registers have no sink net within 30 um); nothing in the rounds re-pads the top's
  register groups after the H change; and `bump-sources-check` compares the toml with the generator, not with the
  drawn mesh.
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
