# Lenticular-ISR

Lenticular-ISR builds interpolation and texture-sample requests for one shader
core of a tile-based GPU, in ASAP7 at 850 MHz. Four sub-cores issue requests
for pixel quads. Eight hardened bank partitions (`lisr_bank`, two
`fakeram_256x64` each) hold the tile's plane equations and evaluate them at two
pixels per cycle in FP32, so the core writes 16 pixel-components per cycle.
The top level (`lisr_top`) holds the request and return crossbars, the shared
reciprocal, the sample builder, the merge and the control ring in a spine
between the two rows of partitions.

![placed top level](runs/lisr_top-placed.png)

The specification is `doc/plan.rst` with `doc/reciprocal.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and the runs
that cover them are in `doc/design_review.rst`. `runs/` holds the table of
runs and a record of each run that decided something.

## Status

The design is not signed off. The RTL is frozen for the first full pass: the
self-checking bench passes at both levels, reaches 100% of the RTL's lines
and branches, and passes on the synthesized top's netlist in all eleven runs.
The pass through the layout flow is under way and has not reached GDS at
either level. In the latest pass the partition was placed
routability-driven (densest bins 79% after the tree, from 86%), its clock
tree lifts early gated branches (sinks 307 to 334 ps at the slow corner,
estimated, from 263 to 334), and its global route has no overflow. Its
detailed route left 17,948 markers after the first iteration, which took 47
minutes, and has not been completed (`runs/bank-clock-tree.rst`).
The top now has rows only in the spine, so global placement puts no cell in
the channels (WNS -41.1 ps after placement, 28% spine utilization). Its
clock tree and global route have not completed in this pass, and flat
timing has not run. Open items:

- Clock insertion. The trunk reaches the partition pins at about 300 ps and
  the partition's registers sit 311.2 ps behind their pin (global-route
  estimate), about 610 ps in all against the 595 ps limit
  (`runs/top-layout-second-pass.rst`). The trunk, the partition's tree or
  both must get shorter.
- Partition detailed route: 17,948 markers after the first iteration and
  3,226 after the second, nearly all on M2 to M4, at 47 and 59 minutes. The
  previous pass's route stalled at 28 markers from its sixth iteration, and
  this pass's was stopped in its third.
- Top timing after its clock tree: WNS -85.0 ps, TNS -10,041 ps in the trial.
  The enables of the texel return buffer's clock gates come straight from the
  `texret_*` input ports, and `issue*_ready` is formed from the single core
  reset register. Both are RTL depth, the first candidates for the next RTL
  revision (a register, or a local copy of the reset).
- The design is about 364,000 cells against the plan's 225,000 (an
  estimate). The top alone has 67,971 logic cells (74,602 in all), above the
  51,000 that the sign-off size check allows for its planned 34,000, mostly
  in the two-stage allocator. This stands in `signoff/pending`. Eight banks
  stay, because the locked throughput of 16.0 needs them.
- Mutant survivors at the top (28 of 30, control 19 of 20): the status
  counters' clock-gate enable stuck on, which only costs power; a flush in
  the halving step that the next adder treats as zero; and the setup router's
  ready timing, which the interface leaves free.

Figures come from the runs named below, made on this commit's RTL and scripts.
Everything measured on layout rests on the abstract SRAM model
(`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | bench `test=workload` |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | bench `test=latency` |
| partition timing, slow corner | 1.176 ns | WNS -1.4 ps, TNS -1.4 ps after global route, hold -36.2 ps there (estimated parasitics) | `build/lisr_bank`, `runs/bank-clock-tree.rst` |
| top timing at the slow corner | 1.176 ns | WNS -41.1 ps, TNS -749.6 ps after placement (estimated parasitics); -85.0 ps after the previous pass's trial clock tree | `build/lisr_top`, `runs/top-layout-second-pass.rst` |
| SLVT share of cells | at most 28% | partition 11.6%, top 11.3% after placement (both levels 15.9% with the top before placement) | `build/lisr_bank`, `build/lisr_top`, `scripts/vt_share.py` |
| partition utilization | 54% | 53.9% at the floorplan, 60% after the clock tree | `build/lisr_bank` |
| channels between partitions | at most 12 um | 10.368 um | `build/lisr_top` floorplan |
| spine height | confirmed by the top's global route | 79.92 um, 28% used after placement; no global route in this pass yet | `runs/top-layout-second-pass.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained, early sign-off passes | `make top-early` |
| clock insertion, skew | 595 ps, 100 ps | partition registers about 610 ps (trunk about 300 ps plus 311.2 ps in the partition, estimated); partition sinks 307 to 334 ps at the slow corner; skew across both levels not measured on a routed top | `runs/top-layout-second-pass.rst`, `runs/bank-clock-tree.rst` |
| static IR drop | 3% (0.5% partition, 2.5% top) | not run: no routed database yet | |
| code coverage | 90% of lines and branches | 100% and 100% at both levels | `runs/coverage.rst` |
| cells | about 225,000 planned (estimate) | 364,000 after synthesis: partition 36,184 (x 8), top 74,610 | `build/lisr_bank`, `build/lisr_top` |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts.

## Test command

    make -j3 ci

This runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels, the partition flow from synthesis through placement
with its checks for unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies, the partition's floorplan and scan
check, the early sign-off run of both levels (the partition on its placed
database, the top on its synthesized netlist), and the top's floorplan check
(placements, channels, spine, pin sides and layers). `.ci/run` calls it; a
clean run took 1,573 s on this machine while a top clock-tree run shared it (955 s on an idle machine before the partition placement became routability-driven).

## Build

| target | what it builds |
| --- | --- |
| `make bank-place` | partition synthesis, floorplan, power grid, scan and placement |
| `make bank-cts bank-groute bank-route bank-final bank-gds` | the partition's clock tree, global and detailed route, final database with parasitics, and GDS |
| `make bank-views` | the partition's abstract LEF and timing models, from its final database when there is one |
| `make top-place` | top synthesis with the partitions as macros, floorplan, power grid, scan and placement |
| `make top-cts top-groute top-route top-final top-gds` | the top's clock tree and partition trunk, routing, final database and GDS |
| `make function-bank function-top` | the sign-off command's function checks |
| `make signoff` | every level to GDS, the sign-off command on both, flat timing, the scan shift through every chain and the four-state reset check |

The project's own checks, beside the sign-off command:

| check | target | state |
| --- | --- | --- |
| scan shift through every chain (Verilator, from the layout database) | `make scan-bank`, `make scan-top` | partition: passes on the placed database (`runs/scan-shift.rst`); top: not run, no final database |
| four-state reset simulation in Icarus, no control output unknown | `make four-state` | passes (`runs/four-state.rst`) |
| flat timing of the top with every partition's netlist and parasitics, both modes, SS and FF, with clock insertion and skew at every flop and SRAM clock pin of every placement | `scripts/flat_timing.py`, in `make signoff` | not run on layout: no routed database yet; fails on its bad inputs (`runs/clock-and-vt-checks.rst`) |
| SLVT share of the top and eight partitions | `scripts/vt_share.py`, in `make signoff` | not run on final netlists; fails on its bad inputs |
| partition utilization, channel widths and spine | `make check-floorplan check-top-floorplan`, in CI and `make signoff` | pass |

Clock-pin slew is not measured by an own script, since the constraints set no
clock-path transition limit. Each check that the project wrote was seen to
fail on a bad input. The interpolation latency of every bank is measured by
the bench (`test=latency`).

`build/` is scratch and can be a link to a cache folder. The reference model
and the bench vectors are regenerated with `python3 tests/cases/generate.py`.
