# Lenticular-ISR

Lenticular-ISR builds interpolation and texture-sample requests for one shader
core of a tile-based GPU, in ASAP7 at 850 MHz. Four sub-cores issue requests
for pixel quads. Eight hardened bank partitions (`lisr_bank`, two
`fakeram_256x64` each) hold the tile's plane equations and evaluate them at two
pixels per cycle in FP32, so the core writes 16 pixel-components per cycle.
The top level (`lisr_top`) holds the request and return crossbars, the shared
reciprocal, the sample builder, the merge and the control ring in a spine
between the two rows of partitions.

![routed top level with its eight partitions](runs/lisr_top-routed.png)

The specification is `doc/plan.rst` with `doc/reciprocal.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and the runs
that cover them are in `doc/design_review.rst`. `doc/integration.rst` is the
reference for the shader core's integrator. `runs/` holds the table of
runs and a record of each run that decided something.

## Status

Release 1.0 is not signed off. The partition reads SIGNOFF PASS; the top does
not. Each run and its figures is described in its record in `runs/`, and
`runs/runs.rst` lists them.

- RTL: the allocator's second stage grants each bank by a flat blocking
  mask from the bank's own rotation turn, and gives the position and sample
  tokens after each sub-core's pick (commit 94647f5; records: Allocator bank
  order; Allocator tokens after the pick). The timing changes to the texel
  buffer, reciprocal, issue queue and sample builder are each proved equal to
  the logic that they replaced (`make prove-*`).
- Partition: built from this RTL with the flow at this commit, it reads
  SIGNOFF PASS, setup +16.96 ps and hold +1.59 ps at the fast corner (its
  sign-off run of 30 December, `build/signoff/lisr_bank`; the same figures
  as the thirteenth pass, record: Thirteenth layout pass).
- Top: the last finished layout is the seventeenth pass (flow of commit
  6d81981, records and sign-off at commit 5ca383b; record: Seventeenth layout
  pass: ECO rounds that legalise only their own cells). Its misses stand in
  `signoff/pending` and below; they all come from its clock tree, apart from
  two port nets that its repair round routed again.
- The flow at this commit has not finished a top layout. Its ECO rounds
  keep the buffers on the input ports as routed, and its clock-tree stage
  gives far loads of the tree builder's wire-repair buffers buffers of their
  own and re-feeds late gated branches 40 ps inside the plan's window. The
  clock-tree and global-route stages check the clock window of both levels
  and write the verdict to `reports/clock_window.cts.rpt` and
  `reports/clock_window.groute.rpt`. The flow goes on either way, and
  `make signoff` fails unless both read met.
- `make signoff` from empty build folders at this commit (THREADS=8, run of
  31 December; record: Nineteenth layout pass) gave the partition SIGNOFF
  PASS with the figures above. The top's clock window read 473.9 to
  548.6 ps on the clock-tree stage's estimates and 478.4 to 565.1 ps on the
  global route's parasitics (86.7 ps wide), both met. Setup read -54.1 ps
  at the global route and -73.0 ps on the routed extraction, with 0 router
  markers. The run stopped in the repair round's route, so the top has no
  sign-off at this commit.
- No ECO script or metal patch outside the flow exists to keep: every ECO on
  the tops so far was a stage of the flow (the repair and slew rounds).

Closed in the sign-off runs (the top's of the seventeenth pass, the partition's of 30 December, with the thirteenth pass's figures), at both levels unless named:
routing (0 router markers), DRC (the kit's deck on 304 windows of the top),
the LVS trace, IR drop at the plan's bumps (top VDD 1.52%, VSS 1.57%), slew
and capacitance apart from the two pins below, clock slew (top 57.6 ps at TT
against 60 ps), hold at every corner and in both modes (top +5.3 ps), the
bench (16.00 pixel-components per cycle, latency 16 on every bank),
coverage, mutants and the SLVT share (13.2%). The scan shift through every
chain passes on both levels' final databases, and `make views` wrote the
hand-off views from them (VIEWS PASS, 27 views); four-state passes on the RTL
(record: Four-state reset simulation) and has no layout input.

Open, in `signoff/pending` (the seventeenth pass's top):

- Top setup, -33.8 ps at the slow corner at 204 of 19,803 endpoints (TNS
  -2.77 ns). The failing paths start at registers clocked behind the
  wire-repair buffer `wire26927`, among them the merge's `hold_req` into the
  allocator's `sample_open` and `attribute_open`.
- Top output port budget, -0.6 ps at SS on `setup_ready`, from
  `u_reset_tree.u_core_stage`, a register on the same clock branch.
- Top port skew at SS, 61.2 ps against 58.8 ps, at three of 3,399 port
  registers: `u_merge/g_port[0].rfwrite[55]` at 557.9 ps, on the clock
  tree's latest branch.
- Top slew, two port buffers' inputs: `wire14969/A` (`issue1_data[0]`) at
  446.0 ps at SS, 412.1 ps at TT and 397.0 ps at FF, and `wire14964/A`
  (`issue1_data[21]`) at 371.0 ps at SS and 330.3 ps at TT, in both modes.
- Flat timing fails: setup -33.8 ps at SS in the functional mode (the top's
  miss); hold -2.9 ps at SS in both modes on `texret_data[144]` into the
  texel buffer, whose input budget counts from a register 102 ps before the
  capture register's clock; and the clock tree's skew, 114.8 ps at SS and
  100.1 ps at FF against 100 ps, with the latest sink
  (`u_reset_tree.g_bank[3].u_stage`, 594.4 ps) on the branch behind
  `wire26927`. The fast corner passes in both modes (hold +1.0 ps), and no
  sink is unclocked and no endpoint unconstrained.

Also open: the release run resumed from build folders that the committed flow
had built, and each stage is redone only when its sources' content changes.
From empty build folders at THREADS=8 (run of 31 December), the partition
took 53 minutes to GDS. The top took 23 minutes for placement, 134 for its
clock tree (with the partition's sign-off run and a CI run beside it), 10
for its global route and 65 for its detailed route. No top has been built
from empty folders to sign-off in one session. The flow files repeat a
few blocks between the two levels (place, clock tree, floorplan and power
grid headers), left unfolded because each fold redoes both levels from
synthesis. 189 cells without loads, left by module-wise synthesis, stay in
the top's netlist. Mutant survivors at the top (28 of 30, control 19 of 20):
the status counters' clock-gate enable stuck on, which only costs power; a
flush in the halving step that the next adder treats as zero; and the setup
router's ready timing, which the interface leaves free.

The design is 393,984 placed cells over the top and eight partitions against
the plan's 225,000 (an estimate). Eight banks stay, because the locked
throughput of 16.0 needs them.

Figures marked "seventeenth pass" come from the top's sign-off run of the
seventeenth layout pass (`build/signoff/lisr_top`, flow at commit 6d81981)
and the project's own checks on its databases, and those marked "thirteenth
pass" from the partition's sign-off run of the thirteenth
(`build/signoff/lisr_bank`, flow at commit 27a0b2f); the others come from
the release run on the databases of commit 9507601. Everything measured on
layout rests on the abstract SRAM model (`fakeram_256x64`) and is an
estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | seventeenth pass, bench `test=workload` in the top's sign-off run |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | seventeenth pass, bench `test=latency` |
| partition timing, slow corner | 1.176 ns | setup +16.96 ps, hold +1.59 ps (fast corner), every slack item met: SIGNOFF PASS | thirteenth pass, `build/signoff/lisr_bank` |
| top timing, slow corner | 1.176 ns | setup -33.8 ps at 204 of 19,803 endpoints (TNS -2.77 ns), from registers behind the clock tree's `wire26927`; `setup_ready` port budget -0.6 ps; hold +5.3 ps, every corner and mode | seventeenth pass, `build/signoff/lisr_top` |
| flat timing, both levels, SS and FF, both modes | met | setup -33.8 ps at SS in func mode, the top's miss; hold -2.9 ps at SS in both modes (`texret_data[144]` into the texel buffer), +1.0 ps at FF; every driver with loads annotated, no unclocked sink, no unconstrained endpoint | seventeenth pass, `scripts/flat_timing.py` |
| clock insertion and skew, every flop and SRAM clock pin | at most 595 ps, at most 100 ps | 479.6 to 594.4 ps at SS, skew 114.8 ps; 316.0 to 416.1 ps at FF, skew 100.1 ps: CLOCK TREE FAIL; top port skew 61.2 ps against 58.8 ps at three port registers | seventeenth pass, `scripts/flat_timing.py`, sign-off `clocks` |
| slew, capacitance | 320 ps, the cells' limits | partition: pass; top: two port buffers' inputs over, `wire14969/A` at 446.0 ps (SS), 412.1 ps (TT), 397.0 ps (FF) and `wire14964/A` at 371.0 ps (SS), 330.3 ps (TT), both modes; every other pin passes | seventeenth pass's top, thirteenth pass's partition, sign-off `electrical` |
| clock slew | 60 ps | pass at both levels (top 57.6 ps at TT) | seventeenth pass's top, thirteenth pass's partition, sign-off `clocks` |
| static IR drop | 3% (0.5% partition, 2.5% top) | partition VDD 0.30%, VSS 0.35%; top VDD 1.52%, VSS 1.57%, at the bumps whose pads lie on the die | seventeenth pass's top, thirteenth pass's partition, sign-off `ir` |
| routing, DRC, LVS | clean | partition: all pass; top: 0 router markers, LVS trace passes, the kit's deck on 304 of 1,519 windows passes | seventeenth pass's top, thirteenth pass's partition, sign-off `routing`, `drc`, `lvs` |
| power, sustained workload, typical corner | estimate | partition 16.38 mW; top with eight partitions 152.48 mW | seventeenth pass's top, thirteenth pass's partition, sign-off `power` |
| SLVT share of cells | at most 28% | 13.2% over both levels (partition 13.8%, top's own cells 11.1%) | seventeenth pass, `scripts/vt_share.py` on the final netlists |
| scan | every chain shifts | the top's 37 chains with the partition's netlist linked in (32 of 1,378 or 1,379, four of 2,162, the ring chain of 155), 52,923 flip-flops: pass; the partition's four chains: pass | seventeenth pass's top and thirteenth pass's partition, `make scan-top` and `make scan-bank` on the final databases |
| hand-off views | every view written | 27 views of both levels, each timing model in a session of its own corner: VIEWS PASS | seventeenth pass's top and thirteenth pass's partition, `make views` |
| partition utilization | 54% | 53.9% synthesized, 57.3% placed, 60.7% of the core after the slew round | release run, `make check-floorplan`, sign-off `placement` |
| channels between partitions | at most 12 um | 10.368 um | `make check-top-floorplan` |
| spine height | confirmed by the top's global route | 79.92 um, no overflow in the top's global route | eighth pass, `runs/layout-eighth-pass.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained; the top's sign-off `slack` and `sdc` items judge them | release run |
| code coverage | 90% of lines and branches | 100% and 100% at both levels | release run, sign-off `coverage` |
| cells | about 225,000 planned (estimate) | 394,718 placed over the top and eight partitions (partition 38,553, top's own 86,294) | seventeenth pass, `scripts/vt_share.py` |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`
and its `yosys-abc` (equivalence proofs), SymbiYosys with `yosys-smtbmc` and Yices 2 (the sample builder's proof),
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
clean run took 2,318 s on this machine while two of the top's clock-tree runs shared it, and 1,642 s beside the top's sign-off run (955 s on an idle machine before the partition placement became routability-driven).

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
| scan shift through every chain (Verilator, from the layout database) | `make scan-bank`, `make scan-top` | passes on the seventeenth pass's final top, its 37 chains with the partition's netlist linked in (record: Seventeenth layout pass), and on the thirteenth pass's partition, its four chains |
| four-state reset simulation in Icarus, no control output unknown | `make four-state` | passes in the release run (`runs/four-state.rst`, `runs/release-1.0.rst`) |
| flat timing of the top with every partition's netlist and parasitics, both modes, SS and FF, with clock insertion and skew at every flop and SRAM clock pin of every placement, failing on any driver with loads and no parasitics, on a clock pin without a clock arrival and on an unconstrained endpoint; shift mode holds scan_en at the flops' SE pins and leaves the clock gates' free | `scripts/flat_timing.py`, in `make signoff`; `make flat-shift-case` | fails on the seventeenth pass's top: setup -33.8 ps at SS (the top's miss), hold -2.9 ps at SS in both modes on an input path into the texel buffer, and the clock tree's skew (114.8 ps at SS, 100.1 ps at FF); the fast corner passes in both modes, with no unclocked sink or unconstrained endpoint (record: Seventeenth layout pass); fails on its bad inputs (`runs/clock-and-vt-checks.rst`, `tests/cases/own_checks`; record: Shift mode behind clock gates) |
| SLVT share of the top and eight partitions | `scripts/vt_share.py`, in `make signoff` | passes on the seventeenth pass's final netlists, 13.2% (record: Seventeenth layout pass); fails on its bad inputs |
| partition utilization, channel widths and spine | `make check-floorplan check-top-floorplan`, in CI and `make signoff` | pass |
| equivalence of a changed unit to the commit before the change: the reciprocal's operand register (yosys-abc, four steps from reset), the issue queue's write select (Yosys `equiv_*`, register by register) and the sample builder's sub-core selects (SymbiYosys k-induction from reset, under the sample protocol as assumptions, in nine tasks whose mutual reliance is argued by hand) | `make prove-reciprocal-operand`, `make prove-issue-queue`, `make prove-sample-builder` | all three pass; each fails on two planted bugs (records: Reciprocal operand register; Issue-port capture: write select and capture clocks; Sample builder sub-core selects); not in CI |

Clock-pin slew is not measured by an own script, since the constraints set no
clock-path transition limit. Each check that the project wrote was seen to
fail on a bad input. The interpolation latency of every bank is measured by
the bench (`test=latency`).

`build/` is scratch and can be a link to a cache folder. The reference model
and the bench vectors are regenerated with `python3 tests/cases/generate.py`.
