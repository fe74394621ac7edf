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

The design is not signed off. The full RTL and the self-checking bench pass
at full size, and both levels are placed at 850 MHz. Clock trees, routing,
GDS and the sign-off runs of both levels have not been done yet. The RTL is
not frozen.

Figures come from commit `HEAD` of this branch as of the runs named below.
Everything measured on layout rests on the abstract SRAM model
(`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | bench `test=workload` |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | bench `test=latency` |
| partition timing at the slow corner after placement | 1.176 ns | WNS +23.9 ps, TNS 0 | `build/lisr_bank`, `runs/bank-placement.rst` |
| top timing at the slow corner after placement | 1.176 ns | see `runs/runs.rst` | `build/lisr_top` |
| SLVT share of cells | at most 28% | partition 11.1% after placement | `build/lisr_bank` |
| partition utilization | 54% | 53.9% at the floorplan | `build/lisr_bank` |
| channels between partitions | at most 12 um | 10.368 um | `build/lisr_top` floorplan |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained, early sign-off passes | `make top-early` |
| clock insertion, skew | 595 ps, 100 ps | not built yet | |
| static IR drop | 3% (0.5% partition, 2.5% top) | not run yet | |
| cells | about 225,000 planned | partition 36,184 after synthesis; top about 71,500 | `build/lisr_bank`, `build/lisr_top` |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts.

## Test command

    make -j3 ci

This runs the sign-off command's lock, design, bench and mutant checks on both
levels, the partition flow from synthesis through placement with its checks
for unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, the floorplan and scan check, and the early sign-off run
of both levels (the partition on its placed database, the top on its
synthesized netlist). `.ci/run` calls it.

## Build

| target | what it builds |
| --- | --- |
| `make bank-place` | partition synthesis, floorplan, power grid, scan and placement |
| `make bank-views` | the partition's abstract LEF and timing models |
| `make top-place` | top synthesis with the partitions as macros, floorplan, power grid and placement |
| `make top-groute` | the top's first global route |
| `make function-bank function-top` | the sign-off command's function checks |

`build/` is scratch and can be a link to a cache folder. The reference model
and the bench vectors are regenerated with `python3 tests/cases/generate.py`.
