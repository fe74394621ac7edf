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

The partition has been through the whole flow to GDS. Its clock tree has no
non-default rule and routes clean in seven iterations. The repair stage on
the routed database (`5_4_eco`) now routes every signal net again from a new
global route once a cell has changed, and mends the hold misses that
`repair_timing` leaves with delay cells, with wider margins at the SRAM data
pins and on the scan paths, which this flow cannot time in shift mode. The
partition's sign-off run is recorded in `runs/signoff.csv`. Its verdict is
SIGNOFF OPEN: 24 checks pass, among them drc, lvs, routing, power, ir and
every slack item (setup +9.8 ps, hold +3.9 ps). Three stand in
`signoff/pending`: the gate-level runs of the first random initial state
(below), clock slew at one register clock pin (63.3 ps against 60 ps at the
typical corner), and slew at the 31 loads of one register-file net (347 ps
against 320 ps at the slow corner), which the flow's own extraction reads
under the limit (`runs/layout-fourth-pass.rst`).

The top has been routed (fifth pass, `runs/layout-fifth-pass.rst`). Its
global route has no overflow. Its detailed route took 85 minutes at twelve
threads and left 179 markers, mostly signal wires against the supply rails
in the spine. A sign-off run of the routed top before its repair stage reads
SIGNOFF OPEN. Setup misses by 103.9 ps at 716 endpoints: the allocator's
logic depth, with gated clock branches about 100 ps later than the free ones
on the routed parasitics. Hold misses by 30.9 ps on the issue-port paths.
The other misses are IR drop, slew, three shorts and clock slew at the
reset tree. Sign-off passes design, bench, coverage, equiv, gatesim, grid,
placement, power and the constraint checks there. Scan shift through the
top's 37 chains, with the partition's netlist linked in, passes on the same
database.

The repair and final stages now read the extracted parasitics back from
SPEF into each corner, and read the constraints after them. The session's
own extraction had timed the routed top at +81.7 ps where sign-off reads
-103.9 ps, and had chosen the port budgets' reference register from
unrouted clock arrivals.

Open items:

- Top setup: -103.9 ps at 716 endpoints (sign-off, slow corner), in the
  request crossbar's dispatch and queue registers and the allocator. The
  worst path has 1,139 ps of logic and 105 ps of clock skew against it. The
  remedies are the gated branches' balance in the clock tree stage and the
  allocator's depth in the RTL.
- Top hold, slew, IR drop, shorts and clock slew: see `signoff/pending`.
  The repair stage, run on the routed top with the new extraction order,
  added 427 hold buffers and 304 delay cells and read hold +8.3 ps before
  routing again. Once routed again, with the clock nets among the rerouted
  wires, it read setup -137.4 ps and hold -28.1 ps: the next step is to keep
  the clock nets' wires in that stage.
- Top `rtl` check: 1,242 of 8,685 registers' next states differ from the
  RTL. Fifteen registers of the merge unit's texel buffer have no partner
  in the netlist, and the 576 write-port registers after them do not match.
  `equiv` passes on the same netlist. This has not been traced yet.
- Gate-level simulation of the partition's netlists: with the bench's first
  random initial state, two assertions of the top's RTL fire at 1 ns, before
  the core reset has passed its synchronizer. The other three initial states
  pass all tests. The fix is a reset-seen guard on those assertions, an RTL
  change kept for the next revision, since it resynthesizes the top
  (`signoff/pending`).
- The design is about 364,000 cells after synthesis, and 382,624 in the
  routed netlists, against the plan's 225,000 (an estimate). The top alone has 67,971 logic cells (74,602 in all), above the
  51,000 that the sign-off size check allows for its planned 34,000, mostly
  in the two-stage allocator. This stands in `signoff/pending`. Eight banks
  stay, because the locked throughput of 16.0 needs them.
- Mutant survivors at the top (28 of 30, control 19 of 20): the status
  counters' clock-gate enable stuck on, which only costs power; a flush in
  the halving step that the next adder treats as zero; and the setup router's
  ready timing, which the interface leaves free.
- Partition slew: one register-file net over the limit after the repair
  stage's route, and one register clock pin over the clock slew limit
  (`signoff/pending`). The flow's extraction does not see the first; the
  second comes from the clock nets being routed again with the rest.
- `make signoff` has not run complete in one go: the stages and checks ran
  one by one in this pass.

Figures come from the runs named below, made on this commit's RTL and scripts.
Everything measured on layout rests on the abstract SRAM model
(`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | bench `test=workload` |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | bench `test=latency` |
| partition timing, slow corner | 1.176 ns | sign-off: setup +9.8 ps, hold +3.9 ps, every slack item met (flow extraction: WNS +119.9 ps, hold +10.1 ps) | `build/lisr_bank`, `runs/layout-fourth-pass.rst`, `runs/signoff.csv` |
| top timing at the slow corner | 1.176 ns | sign-off on the routed top before repair: setup -103.9 ps (716 endpoints, TNS -28,990 ps), hold -30.9 ps (slow corner) and -22.7 ps (fast corner) | `build/lisr_top`, `runs/layout-fifth-pass.rst` |
| SLVT share of cells | at most 28% | 14.3% at both levels on the final netlists (partition 14.3%, top 14.3%; the top before its repair stage) | `build/lisr_bank`, `build/lisr_top`, `scripts/vt_share.py` |
| partition utilization | 54% | 53.9% at the floorplan, 60% of the core after the repair stage (6,866 um2) | `build/lisr_bank` |
| channels between partitions | at most 12 um | 10.368 um | `build/lisr_top` floorplan |
| spine height | confirmed by the top's global route | 79.92 um: the top's global route has no overflow (fourth pass, with M7 free over the partitions) | `runs/layout-fourth-pass.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained, early sign-off passes | `make top-early` |
| clock insertion, skew | 595 ps, 100 ps | flat on both routed levels (the top before its repair stage), slow corner: 459.5 to 576.6 ps, skew 117.1 ps, over the skew limit | `scripts/flat_timing.py`, `runs/layout-fifth-pass.rst` |
| static IR drop | 3% (0.5% partition, 2.5% top) | partition: sign-off ir passes; top: VDD 3.03%, VSS 7.19% (50.3 mV at a row of output port buffers on the spine's north edge), both over | `runs/signoff.csv`, `runs/layout-fifth-pass.rst` |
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
| `make bank-cts bank-groute bank-route bank-eco bank-final bank-gds` | the partition's clock tree, global and detailed route, timing repair on the routed database, final database with parasitics, and GDS |
| `make bank-views` | the partition's abstract LEF, the top's copy of it without the M6 obstruction (the top blocks M6 over each partition itself, since the global router also blocks the layer above a macro's highest obstruction), and the timing models, from its final database when there is one |
| `make top-place` | top synthesis with the partitions as macros, floorplan, power grid, scan and placement |
| `make top-cts top-groute top-route top-eco top-final top-gds` | the top's clock tree and partition trunk, routing, timing repair on the routed database, final database and GDS |
| `make function-bank function-top` | the sign-off command's function checks |
| `make signoff` | every level to GDS, the sign-off command on both, flat timing, the scan shift through every chain and the four-state reset check |

The project's own checks, beside the sign-off command:

| check | target | state |
| --- | --- | --- |
| scan shift through every chain (Verilator, from the layout database) | `make scan-bank`, `make scan-top` | partition: passes on the final database (`runs/layout-fourth-pass.rst`) and on the placed one (`runs/scan-shift.rst`); top: not run, no final database |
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
