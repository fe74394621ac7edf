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
that cover them are in `doc/design_review.rst`. `doc/integration.rst` is the
reference for the shader core's integrator. `runs/` holds the table of
runs and a record of each run that decided something.

## Status

The design is not signed off as a whole. The partition is: built again in
the eighth pass (`runs/layout-eighth-pass.rst`), it reads SIGNOFF PASS from
the sign-off command, 28 checks passed, setup +18.97 ps and hold +9.48 ps at
its budgets (`runs/signoff-lisr_bank-eighth-pass.txt`). The top is not: its
last sign-off run is the sixth pass's (`runs/layout-sixth-pass.rst`),
SIGNOFF FAIL on setup (-140.3 ps), hold, slew, clock slew, IR drop and the
north edge's routing, DRC and LVS, and flat timing failed on setup, hold
and skew (122.7 ps). Every miss stands in `signoff/pending` with its figure
and cause.

The seventh and eighth passes changed those causes at their source
(`runs/layout-seventh-pass.rst`, `runs/layout-eighth-pass.rst`):

- The allocator's second stage starts from registered request masks, with
  the same cycle behaviour, proved equal to the frozen RTL
  (`runs/allocator-timing.rst`). The bench, coverage, mutant and four-state
  checks pass with the figures of the frozen RTL.
- The top's wire estimates follow its routed extraction
  (`runs/estimate-calibration.rst`).
- The clock plan (plan, Clock tree) puts every sink of both levels in one
  window, with the top balanced to the routed partition's median register
  (`runs/clock-plan.rst`). Registers far from their leaf get a clock buffer
  of their own, which cured the partition's clock-slew miss.
- The partition's minimum budgets come from measured hops and the clock
  window (plan, Minimum delays), and the top mends input-port hold with
  delay cells at the register pins.
- The M7 straps run unbroken over the north port band, and the edge rail
  under the port buffers has its vias (`runs/north-edge-and-grid.rst`). The
  rail stacks to M7 have two columns of cuts, so that their M3 landings no
  longer block the tracks under every strap, where the top's routes ended
  with M3 shorts.
- The repair stage keeps the wires of unchanged nets, repairs the top's
  setup on its routed extraction, and a second round repairs slew on the
  extraction of the nets that it routed again.

The top of the eighth pass (`build/lisr_top`) reads -2.0 ps after
placement, -17.8 ps after the clock tree (hold +9.6 ps) and -49.5 ps after
the global route (TNS -2.04 ns, hold -8.4 ps, no overflow), worst on
`texret_valid` into a clock gate's enable in the merge buffer. Its clock
window on the clock tree's estimate is 479.0 to 553.7 ps (74.7 ps) over
both levels. Its detailed route ended with 0 violations, the first clean
route of the top.

Open:

- The top of the eighth pass is routed but has not been through its repair
  round, its slew round and the sign-off command, so its setup, hold, clock
  slew, IR, DRC and LVS stand as in the sixth pass.
- Flat timing and the clock window have not been measured on routed levels
  since the sixth pass.
- A clean `make signoff` with every stage of both levels takes longer than
  one working session on this machine (the partition about 2.5 hours, the
  top about 6 hours to its GDS, the sign-off runs about 2.5 hours); the
  build folders carry it from one session to the next, since each stage is
  redone only when its sources' content changes.
- 206 cells without loads, left by module-wise synthesis, stay in the top's
  netlist.
- Mutant survivors at the top (28 of 30, control 19 of 20): the status
  counters' clock-gate enable stuck on, which only costs power; a flush in
  the halving step that the next adder treats as zero; and the setup router's
  ready timing, which the interface leaves free.

The design is about 364,000 cells after synthesis against the plan's
225,000 (an estimate). The top's planned size follows its first synthesis
(70,000), and the size check passes at both levels (top 74,602 cells). Eight
banks stay, because the locked throughput of 16.0 needs them.

Figures come from the runs named below. Everything measured on layout rests
on the abstract SRAM model (`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | bench `test=workload` |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | bench `test=latency` |
| partition timing, slow corner | 1.176 ns | sign-off, eighth pass: setup +18.97 ps, hold +9.48 ps, every slack item met, SIGNOFF PASS (flow extraction: setup +19.0 ps, hold +9.5 ps) | `build/signoff-r8b/lisr_bank`, `runs/layout-eighth-pass.rst`, `runs/signoff.csv` |
| top timing at the slow corner | 1.176 ns | sign-off on the routed top of the sixth pass after its repair stage: setup -140.3 ps (703 endpoints, TNS -26.5 ns), hold -25.9 ps (slow corner) and -15.0 ps (fast corner); eighth pass, before its repair round: -2.0 ps placed, -17.8 ps after the clock tree, -49.5 ps after the global route (flow estimates) | `runs/layout-sixth-pass.rst`, `runs/layout-eighth-pass.rst` |
| SLVT share of cells | at most 28% | 14.3% over both levels on the final netlists (partition 14.3%, top 14.2%) | `make signoff`, `runs/layout-sixth-pass.rst` |
| partition utilization | 54% | 53.9% at the floorplan, 61% of the core after the slew round (6,955 um2, eighth pass) | `build/lisr_bank` |
| channels between partitions | at most 12 um | 10.368 um | `build/lisr_top` floorplan |
| spine height | confirmed by the top's global route | 79.92 um: the top's global route has no overflow (fourth pass, with M7 free over the partitions) | `runs/layout-fourth-pass.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained, early sign-off passes | `make top-early` |
| clock insertion, skew | 595 ps, 100 ps | flat on both routed levels of the sixth pass, slow corner: 468.0 to 590.8 ps, skew 122.7 ps, over the skew limit; seventh pass at its global route: 479.3 to 558.4 ps (estimate); eighth pass after its clock tree: 479.0 to 553.7 ps (estimate) | `scripts/flat_timing.py` in `make signoff`, `runs/layout-sixth-pass.rst`, `runs/layout-seventh-pass.rst`, `runs/layout-eighth-pass.rst` |
| static IR drop | 3% (0.5% partition, 2.5% top) | partition: sign-off ir passes; top, sixth pass: VDD 3.03%, VSS 7.19%, both over; the mended grid in a separate analysis: 0.78% and 0.73%, 1.30% and 1.19% at the plan's bumps (not a sign-off figure) | `runs/layout-sixth-pass.rst`, `runs/north-edge-and-grid.rst` |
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
clean run took 1,390 s on this machine while a top clock-tree run shared it (955 s on an idle machine before the partition placement became routability-driven).

## Build

| target | what it builds |
| --- | --- |
| `make bank-place` | partition synthesis, floorplan, power grid, scan and placement |
| `make bank-cts bank-groute bank-route bank-eco bank-slew bank-final bank-gds` | the partition's clock tree, global and detailed route, timing repair on the routed database (with its own database after the incremental global route, `5_4_1_eco_groute`), a second round of slew and capacitance repair on the extraction of that route (`5_5_1_slew_groute`, `5_5_slew`), final database with parasitics, and GDS |
| `make bank-views` | the partition's abstract LEF, the top's copy of it (without the M6 obstruction, which the top puts over each partition itself, since the global router also blocks the layer above a macro's highest obstruction, and with each obstruction over the whole outline, so that the top's synthesis does not follow the partition's route), and the timing models, from its final database when there is one; a view is copied over only where its content changed, so the top's clock tree, which follows the partition's insertion, is not built again for the same partition |
| `make top-place` | top synthesis with the partitions as macros, floorplan, power grid, scan and placement |
| `make top-cts top-groute top-route top-eco top-slew top-final top-gds` | the top's clock tree and partition trunk, routing, timing repair on the routed database, the second slew round, final database and GDS |
| `make function-bank function-top` | the sign-off command's function checks |
| `make signoff` | every level to GDS, the sign-off command on both (with `--record`, which writes `runs/signoff.csv`), flat timing, the scan shift through every chain, the four-state reset check and the hand-off views |
| `make views` | the hand-off views of both levels from their final databases into `build/views` (`VIEWS_DIR`): GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes and the pin order |
| `make bump-sources` | the sign-off feed points of the top's supplies at the plan's bumps, `signoff/lisr_top.bumps.toml`, from the top's power grid |
| `make pin-order` | the pin order of both levels as tables (`PIN_ORDER_DIR=doc` for the ones that `doc/integration.rst` includes) |

The project's own checks, beside the sign-off command:

| check | target | state |
| --- | --- | --- |
| scan shift through every chain (Verilator, from the layout database) | `make scan-bank`, `make scan-top` | passes on both final databases, the top's 37 chains with the partition's netlist linked in (`runs/layout-sixth-pass.rst`) |
| four-state reset simulation in Icarus, no control output unknown | `make four-state` | passes (`runs/four-state.rst`) |
| flat timing of the top with every partition's netlist and parasitics, both modes, SS and FF, with clock insertion and skew at every flop and SRAM clock pin of every placement, failing on any driver with loads and no parasitics | `scripts/flat_timing.py`, in `make signoff` | fails on the routed levels of the sixth pass: setup, hold and skew (`runs/layout-sixth-pass.rst`); fails on its bad inputs (`runs/clock-and-vt-checks.rst`, `tests/cases/own_checks/annotation_missing_net`) |
| SLVT share of the top and eight partitions | `scripts/vt_share.py`, in `make signoff` | passes on the final netlists, 14.3% (`runs/layout-sixth-pass.rst`); fails on its bad inputs |
| partition utilization, channel widths and spine | `make check-floorplan check-top-floorplan`, in CI and `make signoff` | pass |

Clock-pin slew is not measured by an own script, since the constraints set no
clock-path transition limit. Each check that the project wrote was seen to
fail on a bad input. The interpolation latency of every bank is measured by
the bench (`test=latency`).

`build/` is scratch and can be a link to a cache folder. The reference model
and the bench vectors are regenerated with `python3 tests/cases/generate.py`.
