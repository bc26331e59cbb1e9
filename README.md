# Leonid-TXP

Leonid-TXP is the tensor layout transform and transpose engine of an AI training accelerator's memory subsystem,
built in ASAP7 at 1.0 GHz. It takes descriptors as packets on a 128-bit command link, reads a source tensor of BF16
or FP32 elements in blocked, interleaved or XOR-swizzled layouts through a 512-bit AXI4 read port, transposes it
in 64 x 64 tiles in four hardened slice partitions, and writes the destination layout through a 512-bit AXI4
write port. The top (`txp_top`) is on the always-on supply VDD, and the four slices (`txp_slice`) are on VDD_SW,
which is switched off the die while no transform is needed.

![Routed top level](runs/txp_top_routed.png)

The routed top level of run T15 is shown above with its M9 mesh (drawn by `make top-picture` from the final DEF;
its congestion map is `runs/top_t15_congestion.png` and its worst path `runs/top_t15_worst_path.png`, the placed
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
| clk_core at SS, top | 1.000 ns, setup slack >= 0 | whole sign-off run on the final layout with the scan input exception of func and func_off: -24.3 ps in func and func_off on 21 endpoints (`rst_n` to `u_coalescer.have_first[36]`), met in shift (+22.3 ps); without the exception func read -81.3 ps on 25 scan input paths into slice 3 | T15 with f0169c9; T15, 1b61de2 |
| Hold at SS and FF | >= 0 | slice +2.5 ps at FF, sign-off; top +6.3 ps at FF in every mode, sign-off (T14 -7.3 ps on 16) | S07; T15 |
| Throughput, 64 x 64 BF16 tile | <= 128 cycles | 128 (row-major, 8 x 4 blocked and swizzled sources) | bench `+test=workload`, 264c669 |
| Drain read latency | <= 7 cycles | 6 cycles, fixed by design, checked by an RTL assertion | bench, 264c669 |
| Insertion delay, skew | <= 595 ps, <= 100 ps | flat: insertion up to 666.3 ps at SS (`u_coalescer.read_slot[4]`) against 595 ps, skew 179.2 ps at SS and 133.2 ps at FF (T14: 691.8, 203.8 and 152.1 ps); port registers within 45.9 ps of their mean at SS, 28.6 ps at TT and 23.5 ps at FF at sign-off against 50 ps (T14 89.3 ps); register clock pin slew 54.1 ps at TT against 60 ps (T14 77.7 ps) | `make clock-flat` and sign-off, T15 |
| SLVT share | <= 32% of cells | 8.0% over the block's final layouts (top 3.8%, slice 10.2%) | `make slvt-check`, T15 and S07 |
| Slice utilization | 54% | 55.2% placed, 59.5% after the tree and repair | S05 |
| Channels between slices | <= 12 um | 10.0 um | T07 |
| Outline | about 2:1 | 410.5 x 227.5 um, 1.80:1, after the strip was raised to 84 um for routing | T07, f049e9a |
| Static IR drop, both rails | <= 3% at 1.25 x peak, so 2.4% at peak (slice share 0.8%, top 1.6%) | top, sign-off with the bank straps: VDD 1.42%, VSS 1.46%, VDD_SW 1.25% (T10: VDD 2.75%, VSS 2.70%); the sum at the slice pins with the slice's 0.60% (`make ir-sum`): VDD_SW 1.85%, VSS 2.06%; estimates, the SRAMs' power is what their views state | T15, S07 |
| Cells, slice | 24,000 planned | 29,343 logic cells and 4,977 flops at synthesis | S05 |
| Cells, top | 18,000 planned | 22,548 logic and 12,696 sequential cells at synthesis | T03 |
| Scan | 20 chains, pwr_off_req low while shifting | slice: 4 chains flush on the final ECO netlist; top: all 20 chains flush on the final netlist of T15 with the slice netlists inside (SCAN PASS, 3,879 s) | S07; T15 |
| Power-off simulation | known outputs, packets accepted, correct transpose after power-up | POWEROFF PASS | `make fourstate`, 95748be |
| Mutants | 85% of 30, 70% of 20 in control | top passes (whole run of T10, and CI); slice 27 of 30 and 16 of 20 with its own bench | T10, CI 37588e5 |

## Status

Leonid-TXP is not signed off: the slice is, the top is not. The slice figures above come from commit 084f2ef
(run S07). The top's figures come from run T15, made with the flow of commit 1b61de2, and its timing figures from the
whole sign-off run on T15 with the scan input exception (configuration of f0169c9, `runs/top_t16_excerpt.txt`).
The other rows come from the runs and commits that they name, and `runs/runs.rst` lists every run. The RTL is frozen at 264c669.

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

A repair stage on T12's routed database (`make top-eco-repair`) then gives the late port registers new leaves from
earlier nets of their own tree, repairs slew, puts repeaters on the scan inputs' long wires and repairs setup and
hold on the extraction. Routing only its changed nets did not converge (run T13, `runs/top_t13_eco_repair.rst`), so
the stage ends at its global route, its result is routed again as a whole (`make top-repair-route`), and the
threshold stage runs on that route (`make top-repair-vt`). In run T14 (`runs/top_t14_repair_route.rst`) the
router reached 0 markers after its 14th iteration, in 2 h 50 min at 12 threads, and the threshold stage swapped 315
cells. Against T12 it took hold from -23.8 ps on 214 endpoints to -7.3 ps on 16 and the port register skew from
121.1 to 89.3 ps, while setup read -31.5 ps on one scan input and a 1.3 ps shift miss appeared.

A trim stage on T14's final layout (`make top-eco-trim`, `runs/top_t15_trim.rst`) is judged on T14's extraction
with margins for a whole reroute. It moves the two late port leaves earlier by bypassing pads of their feed chains
and moving each chain one net up the register tap tree, gives two slow register clock leaf nets a second driver,
puts a buffer beside each of the 173 isolation clamps whose output wire spans more than 40 um, repairs slew with a
15% margin, adds scan input repeaters also on detoured nets, and repairs setup and hold with margins. Its result is
routed again as a whole (`make top-trim-route`, which now fails if the router leaves markers) and swapped to other
thresholds (`make top-trim-vt`). In run T15 the router reached 0 markers after its 13th iteration, in 2 h 34 min
at 12 threads, and the threshold stage swapped 187 cells. T15 is the top's final layout. Against T14 the clocks
check passes (port registers within 45.9 ps of their mean, clock pin slew 54.1 ps at TT), hold is met at every
corner (+6.3 ps at FF) and so is shift, while setup in func reads -81.3 ps on 25 scan input paths into slice 3,
setup in func_off -24.3 ps on 21 `rst_n` paths into the moved port registers, and the slew misses read 33, 22 and
34 pins at SS, TT and FF (T14: 56, 22 and 15). The reroute drew the H's east arm shorter, so slice 3's clock
arrives 63.4 ps earlier than in T14 while the scan data arrive at the same time.

The whole sign-off run of the top on T15 (`signoff run signoff/txp_top.toml --record`, `runs/top_t15_excerpt.txt`)
ran with T14's pending list and ended with SIGNOFF FAIL, since its clocks check passed under a pending row, which
must then go. Lock, size, placement, structure, design, equiv, grid, crossings, frozen (against T07: logic, pins
and outline kept), coverage, bench, parasitics, corners, macros, power, LVS, exceptions, constrained, sdc, gatesim,
ir, routing, rtl, mutants, DRC (on the windows that the command samples), levels and goals pass (27). Slack and
electrical are open. With the clocks row removed and T15's figures in `signoff/pending`, a run of the clocks,
slack and electrical checks alone passes clocks (15 of 15 items) and finds slack and electrical open under their
rows, so the top has two open checks, slack and electrical. The run wrote the top's figures to `runs/signoff.csv`, so its
record check had nothing to compare.

In func and func_off `scan_en` holds every scan flop on D, so the top now sets a setup false path from `scan_in`
in those modes (`constraints/txp_top_func.sdc`), which sign-off and flat timing read after `txp_top.sdc`.
`make scan-in-proof` is its proof on both levels' final netlists: every scan input reaches only SI pins, each
reached cell's Liberty next-state ignores SI with SE at 0 and carries SI nowhere else, and every reached SE pin
has `scan_en` alone in its fan-in and is 0. Its 16 damaged cases (`make scan-in-proof-bad`, in CI) each fail with
their own line. The hand-off Liberty keeps the scan inputs' setup arcs. The whole sign-off run on T15 with the
exception (`runs/top_t16_excerpt.txt`, `runs/top_t16_eco_signoff.rst`) passes 27 checks and leaves slack open at
-24.3 ps on the 21 `rst_n` paths alone, and electrical open as before. Its crossings check failed on the scan
inputs, which it takes as asynchronous once they have no setup check; with a [[crossing]] entry for them the
crossings check alone passes.

A routed ECO on T15 in the sign-off modes (`make top-eco-signoff`, `flow/txp_top/eco_signoff.tcl`) repairs slew,
setup and hold on T15's extraction and routes only the changed nets again. In its session it took setup from
-23.6 to +4.6 ps and the slew misses from 46 pins to 0 with 45 new or resized cells, but the router stopped twice
in its first iteration on DRT-1231 at `u_rd_port.fill_data[52]/SE`, a pin on no changed net. It stops there on T15
unchanged as well, since the whole route reached that pin on its M2 bridge away from its only access point. With
every scan enable net routed again too (422 nets), the router went from 10,032 markers to 1,939 in two iterations
and then stopped on the same error at a D pin (`u_coalescer.line_data[120]`), so the stage has no result, and T15
stays the top's final layout. CI's early run of the top cannot match the new exception to a path, because CI's
slice view comes from the slice's floorplan before its chains are stitched; that item is listed as
`early/txp_top:exceptions:paths`.

Closed:
- The specification, interface, integration notes and design review in `doc/`, with the findings of the plan's
  reviews and of the strip change, and the run or check that covers each.
- RTL of both levels at full size (LANES = 16), frozen, the reference model, and the self-checking testbench with
  eleven runs, which pass in `signoff run` at both levels. The sustained workload runs at 128 cycles a tile.
  Coverage and mutants pass at the top in its whole run.
- Constraints of every mode at both levels, which pass `signoff run --early` at both levels.
- The slice from RTL to GDS, three ECO rounds, and SIGNOFF PASS of its whole run (run S07).
- The top from RTL to GDS with two ECO rounds, a placement ECO, a whole reroute and threshold swaps, a repair stage
  and a trim stage, each routed again as a whole with its own threshold swaps, and a whole sign-off run in which
  routing, LVS, DRC and ir pass (run T15).
- The top's clocks at sign-off on T15: port registers within 45.9 ps of their mean at SS, 28.6 ps at TT and
  23.5 ps at FF against 50 ps, and register clock pin slew 54.1 ps at TT against 60 ps (T14: 89.3 ps and 77.7 ps).
- The top's hold at sign-off on T15, +6.3 ps at FF in every mode, and its shift paths (+22.3 ps at SS, T14
  -1.3 ps); flat hold at FF on T15, +3.3 ps (T14 -10.6 ps on 426 endpoints).
- The top's static drop at sign-off with the bank straps: VDD 1.42%, VSS 1.46% and VDD_SW 1.25% against 1.6%
  (T10: 2.75% and 2.70%), and the sum at the slice pins (`make ir-sum`): VDD_SW 1.85% and VSS 2.06% against 2.4%
  (estimates from the SRAMs' stated power), the same on T15 as on T12 and T14. The IR maps of VDD and VDD_SW in
  `runs/` are T15's.
- Setup in func_off at sign-off (T10: -6.1 ps).
- The scan inputs' setup in func and func_off: a setup false path with its proof on both levels' final netlists
  (`make scan-in-proof`), whose damaged cases run in CI; the exceptions, sdc, constrained and crossings checks pass
  with it.
- Scan stitching of both levels by the project's own script; the slice's four chains flush on its final netlist.
  All 20 chains of the top flush on the final netlist of T15 with the slice netlists inside, with `pwr_off_req` low
  in all 6,334 shift cycles (SCAN PASS, 3,879 s).
- The top's designed clock tree (trunk from the southwest corner, H to the four slice clock gates, register groups
  padded to a slice register's latency).
- The top's structure and rtl checks, with the reasons under [[allow]] and [[retimed]] (47 of 42,979 rtl compare
  points, in the address generators, rest on 20,000 random cycles rather than a proof).
- The top's bump list, generated by `scripts/bump_sources.py` and checked by `make bump-sources-check`.
- The four-state power-off and reset simulations, the UPF, the SLVT share script, the floorplan check and the ECO
  layout check, each seen to fail on a bad input.
- Every stage, the ECO rounds, the placement ECO, the reroutes, the repair and trim stages and the threshold
  swaps included, is redone when the content of its inputs changes (with the gaps in the digests listed below).
- `make handoff` on T15 and S07: GDS, LEF, Liberty of three corners (one session a corner), netlist, SPEF, SDC
  and UPF of both levels (HANDOFF PASS at both).
- CI (`.ci/run`): function checks with mutants and coverage at both levels, the slice flow through global
  placement, the early runs, the floorplan check, the four-state simulations and the damaged cases of the scan
  input proof and the clamp net check. It passed on clean clones of 1b61de2 and of 4787cde with an empty HOME and no other environment than
  PATH (38 and 42 minutes at one thread a job), and on a clean clone of 5791460 (47 minutes), in which the top's
  early run ends SIGNOFF PARTIAL with its exceptions item open under `early/txp_top:exceptions:paths`; the later
  commits change only the records and this file.

Open:
- Top setup on T15 with the scan input exception: -24.3 ps in func and func_off at SS on 21 `rst_n` paths into
  the port registers whose leaf (`clock_port_leaf7`) the trim stage moved 76 ps earlier. The sign-off ECO that
  repairs them and the slew misses in its session has no routed result: the router stops on DRT-1231 wherever it
  takes up a net of T15 whose route lies on a pin shape away from the access points (`runs/top_t16_eco_signoff.rst`).
  Its placement (`6_eco_signoff_placed.odb`) could be routed again as a whole, as the trim stage's was, which was
  not tried.
- The whole sign-off run with the scan inputs' [[crossing]] entry and the final pending list was not repeated; a
  run of the slack, electrical, crossings and exceptions checks with them passes crossings and exceptions and finds
  slack and electrical open under their rows (`runs/top_t16_excerpt.txt`).
- `make clamp-check` fails on T15: the 16 `drain_mask` outputs of each slice (64 pins) reach no clamp, because the
  coalescer reads its captured mask only in a simulation assertion and synthesis removed the mask registers with
  their clamps. The other 1,076 clamps each have an A net of exactly the slice pin and the clamp. Either the RTL
  uses or drops the mask, or the UPF leaves those outputs out; both wait for the next change that synthesizes the
  top again.
- Every ECO stage of the top is judged on an extraction that a whole reroute keeps only in part. The trim stage's
  margins held for hold, shift and clocks, but not for setup (-3.5 ps in its session, -81.3 ps at sign-off, mostly
  from the H arm above) or for slew at FF. Edits that change the clock's wires, or that rest on the H's arrival,
  should be judged after the route that will carry them, or the H routed with fixed wires.
- The H is now about balanced between its arms (the east arm was 27 ps late on T12), and the coalescer's clock pins
  are the latest of the block.
- The stored digests of the first two ECO rounds (`eco_clock`, `eco`) predate commits bfec6a9 and 0e03d21, which
  changed `eco_route.tcl` and `eco.tcl`, so a make would redo the top's chain from `eco_clock`. Whether T08a was
  routed with the committed `eco_route.tcl` was not established.
- The port skew procedures of the top's earlier ECO stages (`eco_clock.tcl`, `eco.tcl`, `eco_place.tcl`) take the
  mean over the port registers only, which read 131.5 ps on T12 against sign-off's 121.1 ps; only
  `clock_measure.tcl` takes sign-off's mean over every register clock pin.
- Electrical on T15: 33 pins over the 320 ps edge limit at SS (up to 461 ps at `_45532_/A`), 22 at TT and 34 at
  FF (T14: 56, 22 and 15). The trim stage's slew repair with a 15% margin took T14's 56 pins to 0 on its
  extraction, and the reroute drew other wires over the limit.
- Flat timing on T15 with the slice of S07 and the scan input exception (`make flat-timing`): func SS setup
  -45.1 ps on 61 endpoints and func_off SS setup -24.4 ps on 21, all `rst_n` paths into the moved port registers
  (func's budgets count from the mean over the slices' registers as well). Hold at FF and shift pass. Without the
  exception func read -125.3 ps on 68 scan input paths into slice 3.
- Flat clock on T15 (`make clock-flat`): insertion up to 666.3 ps at SS at `u_coalescer.read_slot[4]` against
  595 ps, skew 179.2 ps at SS and 133.2 ps at FF against 100 ps (T14: 691.8, 203.8 and 152.1 ps). The coalescer's
  clock routes share their tracks with the bank straps, and the register tap tree's east branch crosses the bank
  rows.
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
- Mutants at the slice level pass only with the slice's own bench, which does not count at a release. A mutants
  run of the slice's configuration without its extra bench caught 22 of 30 (73.3% against 85%) and 16 of 20 in
  control logic. Its 12 survivors are in the bank arbiter's pointer, request and replay logic and in the lane map's
  grant compare, and none of them can change an output from the top's ports: the top places every line at a row
  and column that are multiples of the line's height and width, so every half-line is aligned, every lane of a
  bank lies in one 2 x 2 block of one word, and no replay cycle occurs. An enumeration of all 6,144 half-lines
  that the top can send (every shape, row, column, key and half) found no counter-example, and the script was not
  committed. No top-level test can therefore reach the 85% bar on this draw while the arbiter keeps its support
  for unaligned placements.
- Found by review of the repair stage's reroute and not done for the stages before the trim stage, since each
  change alters a digest input and would redo them: there the router's iteration limit (`TOP_REROUTE_END_ITER`)
  and the threshold stage's hold target (`TOP_ECO_VT_HOLD_TARGET`) are in no digest, the first reroute's digest
  lacks its thread count, a reroute that stops at its iteration limit with markers left still writes its database,
  and the repair stage's global route accepts overflow with no check. The trim stage's reroute and threshold
  stage have both knobs in their digests, and its reroute fails on markers left.
  `eco_repair.tcl` keeps the list of rewired nets, a dictionary update and the reason for skipping pin swaps and
  clones, which served the incremental router that it no longer runs, and `reroute.tcl`'s header names only the
  placement ECO's result as its input.
- Found by review of the trim stage and not done, since each change alters an input of its digest and would redo
  T15's three stages (`runs/top_t15_trim.rst`, section 6): its overflow test cannot fail (the router writes the
  named congestion report only when its incremental mode starts with that name, and a report with entries does not
  by itself mean overflow), and it was not seen to fail on a bad input; the tree nets that take a moved chain keep
  their extraction, with no node for the new load; no committed check makes sure that no repair buffers a net
  between a slice output and its clamp (`make clamp-check` now does, and finds all 1,076 clamps clean on T15); its digest,
  like those of the earlier ECO stages, leaves out `flow/common/asap7.mk`, the configuration's floorplan section
  and the cells kept out of use; and three of its comments state figures that its log contradicts. The reroute's
  final congestion report lists 10 gcells on the two clones' input nets at a usage of 200 while the router reports
  no overflow, and the cause was not examined.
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
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement, `signoff run --early` on both levels, the floorplan check, the four-state simulations and the damaged cases of the scan input proof and the clamp net check |
| `make slice-place`, `make top-place` | Synthesis, floorplan and placement of each level |
| `make slice-final`, `make slice-eco` | The slice to GDS, and the three ECO rounds on the routed database |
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
| `make top-trim-vt` | Threshold swaps and the bank via clearance on that route; the final top (run T15) |
| `make top-eco-signoff` | Slew, setup and hold repair on T15 in the sign-off modes, with only the changed and the scan enable nets routed again; its router stops on DRT-1231, so it has no result |
| `make scan-in-proof`, `make scan-in-proof-bad` | Proof of the scan input exception on both levels' final netlists, and its damaged cases |
| `make clamp-check`, `make clamp-check-bad` | Every slice output through exactly one clamp with nothing else on its net, and the check's damaged cases |
| `make top-picture` | The routed picture `runs/txp_top_routed.png` from the final DEF |
| `make scan-top` | Scan shift simulation of all 20 chains, with the slice netlists inside the top |
| `make fourstate` | Icarus power-off and reset simulations |
| `make signoff` | Both levels from their sources, the sign-off command at each level, and the project's own scripts |
| `make slvt-check` | SLVT share over the block |
| `make scan-slice` | Scan shift simulation of the slice's chains |
| `make flat-timing`, `make clock-flat` | Flat timing, and flat insertion delay and skew, of the top with the slice netlists and parasitics, in every mode at SS and FF |
| `make ir-sum`, `make ir-maps` | Drop of both levels added, from the sign-off runs, and drop maps |
| `make handoff` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |
