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
at full size, and both levels are placed at 850 MHz within 9 ps of the period.
Clock trees, routing, GDS and the sign-off runs of both levels have not been
done yet, and the RTL is not frozen. Open items:

- The top-level global route overflows over `u_bank1` and `u_bank2`, where
  the north port wires meet the partitions: 7,529 in the first route and
  6,710 after the M7 straps were cut there, none in the spine. The jogs
  between the north pins and their registers are the next fix.
- The design is about 364,000 cells against the plan's 225,000 (an
  estimate). The top alone has 67,971 logic cells (74,602 in all), above the
  51,000 that the sign-off size check allows for its planned 34,000, mostly
  in the two-stage allocator. This stands in `signoff/pending`. Eight banks
  stay, because the locked throughput of 16.0 needs them.
- The top's own flip-flops are not yet swapped for scan flops or stitched
  into its five chains.
- Mutant survivors at the top: a slot-error counter that no input reaches
  with eight banks, a flush in the halving step that the next adder hides,
  the setup router's ready timing, which the interface leaves free, and one
  age-order case in the texel return buffer that no test reaches yet.

Figures come from the runs named below, made on this commit's RTL and scripts.
Everything measured on layout rests on the abstract SRAM model
(`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | bench `test=workload` |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | bench `test=latency` |
| partition timing at the slow corner after placement | 1.176 ns | WNS +23.9 ps, TNS 0 | `build/lisr_bank`, `runs/bank-placement.rst` |
| top timing at the slow corner after placement | 1.176 ns | WNS -8.6 ps, TNS -34.2 ps | `build/top-current`, `runs/top-placement.rst` |
| SLVT share of cells | at most 28% | partition 11.1%, top 7.9% after placement | `build/lisr_bank`, `build/top-current` |
| partition utilization | 54% | 53.9% at the floorplan | `build/lisr_bank` |
| channels between partitions | at most 12 um | 10.368 um | `build/top-current` floorplan |
| spine height | confirmed by the first global route | 79.92 um, no overflow in the spine (6,710 over two partitions) | `build/lisr_top`, `build/top-band`, `runs/top-placement.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained, early sign-off passes | `make top-early` |
| clock insertion, skew | 595 ps, 100 ps | not built yet | |
| static IR drop | 3% (0.5% partition, 2.5% top) | not run yet | |
| cells | about 225,000 planned (estimate) | 364,000 after synthesis: partition 36,184 (x 8), top 74,610 | `build/lisr_bank`, `build/top-current` |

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
unconnected supplies, the partition's floorplan and scan check, the early
sign-off run of both levels (the partition on its placed database, the top on
its synthesized netlist), and the top's floorplan check (placements, channels,
spine, pin sides and layers). `.ci/run` calls it; a clean run took 942 s on
this machine.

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
