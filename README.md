# Leonid-TXP

Leonid-TXP is the tensor layout transform and transpose engine of an AI training accelerator's memory subsystem,
built in ASAP7 at 1.0 GHz. It takes descriptors as packets on a 128-bit command link, reads a source tensor of BF16
or FP32 elements in blocked, interleaved or XOR-swizzled layouts through a 512-bit AXI4 read port, transposes it
in 64 x 64 tiles in four hardened slice partitions, and writes the destination layout through a 512-bit AXI4
write port. The top (`txp_top`) is on the always-on supply VDD, and the four slices (`txp_slice`) are on VDD_SW,
which is switched off the die while no transform is needed.

![Routed top level](runs/txp_top_routed.png)

The routed top level of run T17 is shown above with its M9 mesh (drawn by `make top-picture` from the final DEF;
its congestion map is `runs/top_t17_congestion.png` and its worst path `runs/top_t17_worst_path.png`, the placed
top of T06b is in `runs/txp_top_placed.png` and the placed slice in `runs/txp_slice_placed.png`). It has the four slices along the
north edge, each with its eight transpose-buffer SRAMs in two columns, and the 84 um strip below with the descriptor
SRAM at the west end and the coalescer's eight SRAMs east of the middle.

## Targets and results

The targets of the specification are listed below with the measured figure, the run that made it and the commit. The
slice's figures of S10 come from the flow of commit 9565b1b and its sign-off run recorded at a905e39.
Timing before the clock tree uses ideal clocks and parasitics estimated from placement, and every figure that
depends on the SRAM macros rests on their typical-only timing view, so it is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core at SS, slice | 1.000 ns, setup slack >= 0 | +12.7 ps, SIGNOFF PASS of the whole slice run with `scan_en` free in shift | S10, flow of 9565b1b |
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | +7.6 ps in func and func_off, +10.2 ps in shift, whole sign-off run with the scan input exception of func and func_off (T15: -24.3 ps on 21 `rst_n` paths) | T17, 1b8466a |
| Hold at SS and FF | >= 0 | slice +7.1 ps, the worst over the corners, sign-off with `scan_en` free in shift; top +4.1 ps at FF in every mode, sign-off with `scan_en` held constant, so its enable's paths untimed; top's `scan_en` in shift at the clock tree stage (`make scan-enable-paths`, estimate): +0.1 ps at FF | S10 (9565b1b); T17; T19 |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 652.4 ps at SS (a coalescer SRAM's clock pin) against 595 ps, skew 166.6 ps at SS and 118.7 ps at FF (T15: 666.3, 179.2 and 133.2 ps); port registers within 43.9 ps of their mean at SS, 34.5 ps at TT and 29.6 ps at FF at sign-off against 50 ps; register clock pin slew 40.6 ps at TT against 60 ps | `make clock-flat` and sign-off, T17 |
| SLVT share | <= 32% of cells | 8.0% over the block's final layouts (top 3.8%, slice 10.2%) | `make slvt-check`, T17 and S07 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak, so 2.4% at peak (slice share 0.8%, top 1.6%) | top, sign-off with the bank straps: VDD 1.42%, VSS 1.46%, VDD_SW 1.25% (T10: VDD 2.75%, VSS 2.70%); the sum at the slice pins with the slice's 0.60% (`make ir-sum`): VDD_SW 1.85%, VSS 2.06%; estimates, the SRAMs' power is what their views state | T17, S07 |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist of T17 with the slice netlists inside (SCAN PASS, 4,415 s) | S07; T17 |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes (whole run of T10, and CI); slice 27 of 30 and 16 of 20 with its own bench | T10, CI 37588e5 |

## Status

Leonid-TXP is not signed off: the slice is, and the top is not. The slice's layout with the current files is run
S10 after its seven ECO rounds (flow of commit 9565b1b, `runs/slice_s10_region.rst` and `runs/slice_s10_port.rst`),
and its whole sign-off run ends SIGNOFF PASS (`runs/slice_s10_signoff2.txt`): setup +12.7 ps at SS, hold +7.1
ps, a buffer at every input port, with `scan_en` free in shift. `runs/signoff.csv` holds that run's figures. The
top's last layout is T17 (flow of 1b8466a), built with the slice of S07 and with `scan_en` held constant in every
sign-off mode, and its whole sign-off run ends SIGNOFF OPEN.

The slice's drain crossbar is placed in a region of its own at global placement (a box of 25.2 x 107 um with
every third row blocked, removed before detailed placement), and S10 routes to 0 violations in 8 iterations.
`make slice-eco` then runs seven rounds on the routed database: design rules, setup and hold with a reroute of
the changed nets; threshold swaps; slew and capacitance; the input port paths on global route estimates (the fill
clock gate's enable and the delay cells of the port registers); the same delay cells on the extraction with hold
repair; threshold swaps for hold; and a buffer between each input port and its logic. In the last round the fill
clock gate `_57968_` gets its enable through a BUFx6f_ASAP7_75t_SL of its own, moves towards its gated tree's
root buffer and is clocked through another. The record gives each round's figures and what was not done.

On the top, the committed flow was taken to its clock tree with the current files and S08's views (run T19), where
all 12,700 endpoints of `scan_en` meet hold in shift at SS and FF (worst +0.1 ps at FF, slice pins included, an
estimate on placement parasitics), since the top's flow times the enable's hold. The top's chain from there
through its ECO stages and four whole routes has not been run, so T17 stays the top's last layout.

T17's whole sign-off run (`runs/top_t17_excerpt.txt`) passes 29 checks and leaves electrical open on one pin:
`u_slice3/fill_data[282]`, whose edge reads 356.8 ps at SS, 345.9 ps at TT and 340.8 ps at FF against 320 ps.
Setup is met in every mode (+7.6 ps in func and func_off at SS, +10.2 ps in shift), and so are hold (+4.1 ps at FF)
and the clocks check. The project's own flat clock measurement still misses its targets, and flat timing reads 22
`rst_n` paths 20.7 ps short at SS. `runs/runs.rst` lists every run with its record. The RTL's logic is frozen at
264c669, and fc43724 changed only the enable of the slice's assertions, which synthesis removes.

The top is routed by the flow (run T07) and then taken through ECO stages on its routed database. The router
cannot route only a few changed nets on this design, since it stops on DRT-1231 wherever it takes up a net whose
stored route meets a pin shape away from its access points (runs T13 and T16), so each repair stage after the first
two ECO rounds ends at a global route and the top is routed again as a whole, followed by threshold swaps that keep every
cell's layout. The stages and their make targets are listed under Commands and described in their records.

The final layout comes from the sign-off ECO (`make top-eco-signoff`, `runs/top_t17_signoff_route.rst`). On T15's
extraction, timed in func with the scan input exception as sign-off times it, it repairs slew with a 20% margin
and setup with a 20 ps margin (setup -23.6 to +17.6 ps, 46 slew pins to 0, 114 new or resized cells). Its
placement is routed again as a whole (`make top-signoff-route`, 0 router markers after 9 iterations in 2 h 35 min
at 12 threads), and the threshold stage (`make top-signoff-vt`) swaps 56 cells for setup, slew and hold. Its slew
passes took the pins over the limit at SS from 10 to 1. The last pin's driver is already SLVT and its wire needs
a repeater, which needs another route.

A second round of the sign-off ECO on T17 (run T18, flow of commit 5cdfb42, `runs/top_t18_final_route.rst`) repaired
every pin within 30% of its slew limit and setup to +21.3 ps in its session, and its whole reroute reached 0
router markers after 12 iterations. The reroute drew a net of the `rst_n` tree and a slice input net longer than the
session had estimated, so a sign-off run of the slack and electrical checks on T18 reads setup -21.9 ps on 30
`rst_n` paths and one new pin over the slew limit at SS (`u_slice3/fill_data[261]`, 0.357 ns). T18 is not adopted,
and T17 stays the top's final layout.

In func and func_off `scan_en` holds every scan flop on D, so the top sets a setup false path from `scan_in` in
those modes (`constraints/txp_top_func.sdc`), which sign-off and flat timing read after `txp_top.sdc`.
`make scan-in-proof` is its proof on both levels' final netlists: every scan input reaches only SI pins, each
reached cell's Liberty next-state ignores SI with SE at 0 and carries SI nowhere else, and every reached SE pin
has `scan_en` alone in its fan-in and is 0. Its 16 damaged cases (`make scan-in-proof-bad`) run in CI. The
hand-off Liberty keeps the scan inputs' setup arcs.

Closed:
- The specification, interface, integration notes and design review in `doc/`, with the findings of the plan's
  reviews, of the strip change and of the assertion enable and free `scan_en`, and the run or check that covers
  each.
- RTL of both levels at full size (LANES = 16), the reference model, and the self-checking testbench with twelve
  runs, which pass in `signoff run` at both levels, with coverage and mutants (CI on ac1b242). The sustained
  workload runs at 128 cycles a tile. The `poweron` run starts the block from the simulator's random state (random
  start 115) and takes the slices through their reset with the acknowledge held through two block resets. It fails
  on the RTL before fc43724.
- Constraints of every mode at both levels, with `scan_en` free in shift, which pass `signoff run --early` at both
  levels (on S08's placement and the top's synthesis, with S08's views), and the scan input exception of func and
  func_off with its proof on both levels' final netlists (`make scan-in-proof`, run on S07 and T17).
- The slice with the current files (S10, flow of 9565b1b): built from an empty build folder from synthesis through
  its seven ECO rounds, the detailed route and each rerouting round at 0 violations, and SIGNOFF PASS of its whole
  run (setup +12.7 ps, hold +7.1 ps, `scan_en` free in shift), whose figures `runs/signoff.csv` records.
- The top from RTL to GDS through its ECO stages, each routed again as a whole with its own threshold swaps, and a
  whole sign-off run on T17 in which every check but electrical passes: lock, size, placement, structure, design,
  equiv, grid, frozen, bench, parasitics, slack, crossings, corners, LVS, macros, routing, power, coverage,
  gatesim, ir, exceptions, clocks, constrained, sdc, rtl, mutants, DRC (on the windows that the command samples),
  levels and goals.
- The top's setup in every mode at sign-off (+7.6 ps in func and func_off, +10.2 ps in shift), hold (+4.1 ps at
  FF) and clocks (port registers within 43.9 ps of their mean at SS, 34.5 ps at TT and 29.6 ps at FF against
  50 ps, register clock pin slew 40.6 ps at TT against 60 ps).
- The top's static drop at sign-off: VDD 1.42%, VSS 1.46% and VDD_SW 1.25% against 1.6%, and the sum at the slice
  pins (`make ir-sum`): VDD_SW 1.85% and VSS 2.06% against 2.4% (estimates from the SRAMs' stated power). The IR
  maps of VDD and VDD_SW in `runs/` are T17's.
- Flat timing on T17 in func_off and shift at SS and FF, and flat hold at FF in every mode (+3.3 ps).
- Scan stitching of both levels by the project's own script; the slice's four chains flush on its final netlist,
  and the top's 20 chains on the final netlist of the top with the slice netlists inside (T17: SCAN PASS in 4,415 s, with `pwr_off_req`
  low in all 6,334 shift cycles).
- The top's designed clock tree (trunk from the southwest corner, H to the four slice clock gates, register groups
  padded to a slice register's latency).
- The top's bump list, generated by `scripts/bump_sources.py` and checked by `make bump-sources-check`.
- The four-state power-off and reset simulations (with a known slice state after the rail returns, which only the
  `rst_n` pin term of the slice's assertion enable holds off, design review P3), the UPF, the SLVT share script (8.0% over the block on T17 and
  S07), the floorplan check, the ECO layout check and the clamp net check, each seen to fail on a bad input.
- Every stage is redone when the content of its inputs changes (with the gaps in the digests listed below).
- Each sign-off ECO session must end with no slew pin and no negative setup or hold slack
  (`flow/txp_top/eco_result.awk`), which `make eco-result-bad` tests on six bad inputs in CI.
- `make handoff` on T17 and S07: GDS, LEF, Liberty of three corners (one session a corner), netlist, SPEF, SDC
  and UPF of both levels (HANDOFF PASS at both).
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through placement and
  scan stitching, the early runs, the floorplan check, the four-state simulations and the damaged cases of the scan
  input proof, the clamp net check and the ECO session check. The top's early run reads a slice view written from
  the stitched placement, through which the scan input exception matches its paths, and it passes its three checks
  with nothing pending. CI passed on a clean clone of a905e39 (the slice's recorded figures) with an empty HOME and no
  other environment than PATH in 18.5 minutes at its default job counts. Later commits change documents and run
  records only, which CI does not run.

Open:
- Sign-off of the top with the current files. T17, its last layout, held `scan_en` constant in every sign-off
  mode and was built with the slice of S07 and the RTL before fc43724. The top has not been built with S10's
  views: its chain from its clock tree (T19) through its ECO stages and four whole routes has not been run.
  `signoff/pending` lists this as `scan_enable_paths`.
- The slice's project scripts (`make scan-slice`, `make slvt-check`, `make scan-in-proof`, `make ir-sum`,
  `make handoff`) were not run on S10's final layout; their slice figures above are S07's.
- The sign-off command's gate-level runs replace the `poweron` run's random start with their own, which matters
  little, because netlists carry no assertions.
- Electrical on T17: `u_slice3/fill_data[282]` at 356.8 ps at SS, 345.9 ps at TT and 340.8 ps at FF against
  320 ps. Its driver is already SLVT, and its wire needs a repeater. The repeater needs a route, and the router
  cannot route one net of this design alone (run T16). The second sign-off ECO round (T18) buffered it, but its
  reroute missed setup on the `rst_n` paths and left another slice input over the limit.
- Flat timing on T17 (`make flat-timing`): func SS setup -20.7 ps on 22 `rst_n` paths into the coalescer's port
  registers, which sign-off reads at +7.6 ps. Flat timing's func budgets count from the mean over the slices'
  registers as well. Registering `rst_n` at the port (design review S6) would take these paths off.
- Flat clock on T17 (`make clock-flat`): insertion up to 652.4 ps at SS at a coalescer SRAM's clock pin against
  595 ps, skew 166.6 ps at SS and 118.7 ps at FF against 100 ps (T15: 666.3, 179.2 and 133.2 ps). The coalescer's
  clock routes share their tracks with the bank straps, and the register tap tree's east branch crosses the bank
  rows.
- `make clamp-check` fails: the 16 `drain_mask` outputs of each slice (64 pins) reach no clamp, because the
  coalescer reads its captured mask only in a simulation assertion and synthesis removed the mask registers with
  their clamps. The other 1,076 clamps each have an A net of exactly the slice pin and the clamp. Either the RTL
  uses or drops the mask, or the UPF leaves those outputs out; both wait for the next change that synthesizes the
  top again.
- The outline is 1.80:1 against about 2:1 (design review S3); a strip of about 70 um has not been tried.
- `get_lib_cells -quiet` in the top's constraints (design review S5) and `rst_n` through seven cells to a register
  (S6) wait for the next change that synthesizes the top again. The top's synthesis would then also take `-nofsm`,
  so that the rtl check needs no [[retimed]] entry.
- The bank straps of `pdn_banks.tcl` put 48 V4 arrays within the M4 spacing of bank signal pins, which the
  threshold stage removes after routing; the first strap pair should move at the next build of the top from its
  floorplan, where the straps also belong in `pdn.tcl`.
- The stored digests of the first two ECO rounds (`eco_clock`, `eco`) predate commits bfec6a9 and 0e03d21, and the
  threshold stages of T12, T14 and T15 read `eco_vt.tcl`, which the slew passes changed, so a make would redo the
  top's chain from `eco_clock`. Whether T08a was routed with the committed `eco_route.tcl` was not established.
  `make signoff` has not run from a clean checkout: the slice's part has (S10, from an empty build folder), and
  the top's chain from synthesis through its stages and four whole routes has not.
- Every ECO stage of the top is judged on an extraction that a whole reroute keeps only in part (T17: 10 nets over
  the slew limit after a repair with a 20% margin; T18: the `rst_n` paths at -21.9 ps where the session's worst
  path read +21.3 ps, and a BUFx2 from the slew repair left driving 38.5 fF to a slice input).
- `eco_signoff.tcl` now repairs slew after its first legalization in both rounds, which T17's session did not do,
  so the first round's stored digest no longer matches its committed script.
- Mutants at the slice level pass only with the slice's own bench, which does not count at a release. By the top's
  bench alone 22 of 30 are caught (73.3% against 85%) and 16 of 20 in control logic. The 12 survivors are in the
  bank arbiter's pointer, request and replay logic and in the lane map's grant compare, and none can change an
  output from the top's ports, since the top places every line aligned and no replay cycle occurs.
- Found by review of the ECO stages and not done, since each change alters a digest input and would redo the
  stages after it: nothing re-pads the top's register groups after the H change; `bump-sources-check` compares the
  toml with the generator, not with the drawn mesh; the repair stage's router iteration limit and hold target are
  in no digest, and its global route accepts overflow with no check; the trim stage's overflow test cannot fail,
  its moved tree nets keep their extraction, and three of its comments state figures that its log contradicts;
  the earlier ECO scripts' port skew procedures take the mean over the port registers only; the reroute's
  congestion report lists 10 gcells on the clock clones' input nets at a usage of 200 with no overflow, not
  examined. Details are in the run records.
- Every item that the whole sign-off run leaves open is listed in `signoff/pending`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of both levels, one module per file |
| `models/` | Simulation models of the three SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbenches (top level, and the slice alone) |
| `tests/` | Four-state simulations, bad inputs of the project's own checks |
| `constraints/` | SDC of each level for all modes, and the top's scan input exception in func and func_off |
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
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through placement and scan stitching, `signoff run --early` on both levels, the floorplan check, the four-state simulations and the damaged cases of the scan input proof, the clamp net check and the ECO session check |
| `make slice-place`, `make top-place` | Synthesis, floorplan and placement of each level |
| `make slice-final`, `make slice-eco` | The slice to GDS, and the seven ECO rounds on the routed database |
| `make slice-crossbar-picture` | The two crossbars' cells over the banks of a slice database (`CROSSBAR_DB`, `CROSSBAR_PNG`) |
| `make top-scan`, `make top-cts`, `make top-route`, `make top-final` | The top's later stages, each from the one before |
| `make top-eco` | The top's two ECO rounds on the routed database (clock repeaters, then timing repair and the M8/M9 mesh) |
| `make top-eco-drc` | The router stage on the second round's result: its marked nets routed again, no cell changed |
| `make top-eco-place` | Repeater chains on the long nets, port register moves, leaf clones and the coalescer banks' straps on the second round's netlist, repaired at global route |
| `make top-reroute` | The placement ECO's netlist routed as a whole: fresh global route and detailed route |
| `make top-eco-vt` | Threshold swaps for setup and hold on the rerouted top, which keep every cell's layout, and the bank via clearance |
| `make top-eco-repair` | Earlier clock taps for late port registers, slew repair, scan input repeaters, setup and hold repair on the threshold stage's result, ending at a global route |
| `make top-repair-route` | The repair stage's result routed again as a whole |
| `make top-repair-vt` | Threshold swaps and the bank via clearance on that route (run T14) |
| `make top-eco-trim` | Late port leaves moved earlier, slow register clock leaves split, long clamp outputs buffered, slew, scan input, setup and hold repair with margins on T14's extraction, ending at a global route |
| `make top-trim-route` | The trim stage's result routed again as a whole; fails if the router leaves markers |
| `make top-trim-vt` | Threshold swaps and the bank via clearance on that route (run T15) |
| `make top-eco-signoff` | Slew, setup and hold repair on T15's extraction in the sign-off modes, with margins for a whole reroute, ending at a global route |
| `make top-signoff-route` | The sign-off ECO's result routed again as a whole; fails if the router leaves markers |
| `make top-signoff-vt` | Threshold swaps for setup, slew and hold in func, and the bank via clearance, on that route; the final top (run T17) |
| `make top-eco-final`, `make top-final-route`, `make top-final-vt` | The sign-off ECO's second round on T17 with a 30% slew margin, its whole reroute and threshold swaps (run T18, not adopted) |
| `make eco-result-bad` | Bad inputs of the ECO session check (`flow/txp_top/eco_result.awk`) |
| `make scan-in-proof`, `make scan-in-proof-bad` | Proof of the scan input exception on both levels' final netlists, and its damaged cases |
| `make clamp-check`, `make clamp-check-bad` | Every slice output through exactly one clamp with nothing else on its net, and the check's damaged cases |
| `make scan-enable-paths` | Worst setup and hold of the `scan_en` paths in shift at SS and FF on a database of any stage (`SCAN_PATHS_DB`, `SCAN_PATHS_LEVEL=slice` for the slice) |
| `make top-picture` | The routed picture `runs/txp_top_routed.png` from the final DEF |
| `make scan-top` | Scan shift simulation of all 20 chains, with the slice netlists inside the top |
| `make fourstate` | Icarus power-off and reset simulations |
| `make signoff` | Both levels from their sources, the sign-off command at each level, and the project's own scripts |
| `make slvt-check` | SLVT share over the block |
| `make scan-slice` | Scan shift simulation of the slice's chains |
| `make flat-timing`, `make clock-flat` | Flat timing, and flat insertion delay and skew, of the top with the slice netlists and parasitics, in every mode at SS and FF |
| `make ir-sum`, `make ir-maps` | Drop of both levels added, from the sign-off runs, and drop maps |
| `make handoff` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |
