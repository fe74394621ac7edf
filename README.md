# Lenticular-ISR

Lenticular-ISR builds interpolation and texture-sample requests for one shader
core of a tile-based GPU, in ASAP7 at 850 MHz. Four sub-cores issue requests
for pixel quads. Eight hardened bank partitions (`lisr_bank`, two
`fakeram_256x64` each) hold the tile's plane equations and evaluate them at two
pixels per cycle in FP32, so the core writes 16 pixel-components per cycle.
The top level (`lisr_top`) holds the request and return crossbars, the shared
reciprocal, the sample builder, the merge and the control ring in a spine
between the two rows of partitions.

![final top level with its eight partitions, nineteenth layout pass](runs/lisr_top-nineteenth-final.png)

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
  sign-off run in the nineteenth pass's `make signoff`,
  `build/signoff/lisr_bank`; the same figures as the thirteenth pass,
  records: Thirteenth layout pass; Nineteenth layout pass).
- Top: `make signoff` from empty build folders at the flow of this commit
  (THREADS=8; it ran in two sessions of 31 December, the second redoing only
  the stages that had not ended; record: Nineteenth layout pass) built the
  top to GDS and ran its sign-off: SIGNOFF FAIL, with setup -30.5 ps at SS,
  hold +8.1 ps and 26 checks passed. Its misses stand in `signoff/pending`
  and below.
- The flow's ECO rounds keep the buffers on the input ports as routed, and
  its clock-tree stage gives far loads of the tree builder's wire-repair
  buffers buffers of their own and re-feeds late gated branches 40 ps inside
  the plan's window. The clock-tree and global-route stages check the clock
  window of both levels and write the verdict to
  `reports/clock_window.cts.rpt` and `reports/clock_window.groute.rpt`. The
  flow goes on either way, and `make signoff` fails unless both read met.
  In the run above they read 473.9 to 548.6 ps (74.7 ps wide) and 478.4 to
  565.1 ps (86.7 ps wide): both met.
- No ECO script or metal patch outside the flow exists to keep: every ECO on
  the tops so far was a stage of the flow (the repair and slew rounds).

Closed in the sign-off runs (the top's of the nineteenth pass, the partition's
of the same run, with the thirteenth pass's figures), at both levels unless
named: routing (0 router markers), DRC (the kit's deck on 304 windows of the
top), the LVS trace, IR drop at the plan's bumps (top VDD 1.52%, VSS 1.40%),
slew and capacitance apart from the one pin below, clock slew, port skew,
hold at every corner and in both modes (top +8.1 ps), the bench (16.00
pixel-components per cycle, latency 16 on every bank), coverage, mutants and
the SLVT share (13.3%). Flat timing passes hold at both corners and the clock
tree (insertion 468.1 to 557.6 ps at SS, skew 89.5 ps). The scan shift
through every chain passes on both levels' final databases, and `make views`
wrote the hand-off views from them (VIEWS PASS, 27 views); four-state passes
on the RTL (record: Four-state reset simulation) and has no layout input.

Open, in `signoff/pending` (the nineteenth pass's top):

- Top setup, -30.5 ps at the slow corner at 65 of 19,803 endpoints (TNS
  -0.51 ns). Nine lie in the reciprocal's tables, where
  `u_reciprocal/u_lower/stage2_index[1]` is launched behind the stage-2
  clock gate 83.6 ps after the stage-3 gate clocks its `result` registers;
  52 start at the merge's `hold_req[3]` and `hold_req[2]` and end in the
  allocator and the request crossbar (worst -18.8 ps); four more lie within
  6.7 ps.
- Top output port budget, -12.7 ps at SS on `setup_ready`, from
  `u_reset_tree.u_core_stage` through three buffers that drive long wires.
- Top slew at one port buffer's input, `input24591/A` (`issue1_data[9]`):
  380.2 ps at SS, 340.6 ps at TT and 320.1 ps at FF, in both modes, against
  320 ps. The global route took the port net down a channel on M5 and back,
  194 um of wire for a drop of 115 um.
- Flat timing fails on the same setup paths, -33.5 ps at SS in the
  functional mode (TNS -0.58 ns); hold, the fast corner, the shift mode and
  the clock tree pass, and no sink is unclocked and no endpoint
  unconstrained.

Also open: the release run resumed from build folders that the committed flow
had built, and each stage is redone only when its sources' content changes.
From empty build folders at THREADS=8 (runs of 31 December), the partition
took 53 minutes to GDS. The top took 23 minutes for placement, 134 for its
clock tree (with the partition's sign-off run and a CI run beside it), 10
for its global route, 65 for its detailed route, 39 for the repair round's
route after the repair, 46 for the slew round and 7 for the final database
and GDS; its sign-off run took 71 minutes, and flat timing with the other
checks 66. No top has been built from empty folders to sign-off in one
session. The flow files repeat a
few blocks between the two levels (place, clock tree, floorplan and power
grid headers), left unfolded because each fold redoes both levels from
synthesis. 189 cells without loads, left by module-wise synthesis, stay in
the top's netlist. Mutant survivors at the top (28 of 30, control 19 of 20):
the status counters' clock-gate enable stuck on, which only costs power; a
flush in the halving step that the next adder treats as zero; and the setup
router's ready timing, which the interface leaves free.

The design is 394,224 placed cells over the top and eight partitions against
the plan's 225,000 (an estimate). Eight banks stay, because the locked
throughput of 16.0 needs them.

Figures marked "nineteenth pass" come from the top's sign-off run of the
nineteenth layout pass (`build/signoff/lisr_top`, flow at commit 7a5a3a5,
unchanged at this commit) and the project's own checks on its databases in
the same `make signoff`, and those marked "thirteenth pass" from the
partition's sign-off run of the thirteenth (`build/signoff/lisr_bank`, flow
at commit 27a0b2f; the nineteenth pass's partition run read the same
figures); the others come from the release run on the databases of commit
9507601. Everything measured on layout rests on the abstract SRAM model
(`fakeram_256x64`) and is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput, interpolate-only quads of eight components | at least 16.0 pixel-components per cycle | 16.00 | nineteenth pass, bench `test=workload` in the top's sign-off run |
| latency, issue port to register-file write, every bank | equal, at most 16 cycles | 16 on all eight banks | nineteenth pass, bench `test=latency` |
| partition timing, slow corner | 1.176 ns | setup +16.96 ps, hold +1.59 ps (fast corner), every slack item met: SIGNOFF PASS | thirteenth pass, `build/signoff/lisr_bank` |
| top timing, slow corner | 1.176 ns | setup -30.5 ps at 65 of 19,803 endpoints (TNS -0.51 ns), in the reciprocal's tables and from the merge's `hold_req`; `setup_ready` port budget -12.7 ps; hold +8.1 ps, every corner and mode | nineteenth pass, `build/signoff/lisr_top` |
| flat timing, both levels, SS and FF, both modes | met | setup -33.5 ps at SS in func mode (TNS -0.58 ns), the top's miss; hold +7.3 ps at SS and +1.6 ps at FF in both modes; every driver with loads annotated, no unclocked sink, no unconstrained endpoint | nineteenth pass, `scripts/flat_timing.py` |
| clock insertion and skew, every flop and SRAM clock pin | at most 595 ps, at most 100 ps | 468.1 to 557.6 ps at SS, skew 89.5 ps; 306.2 to 381.7 ps at FF, skew 75.5 ps: CLOCK TREE PASS; top port skew passes | nineteenth pass, `scripts/flat_timing.py`, sign-off `clocks` |
| slew, capacitance | 320 ps, the cells' limits | partition: pass; top: one port buffer's input over, `input24591/A` (`issue1_data[9]`) at 380.2 ps (SS), 340.6 ps (TT), 320.1 ps (FF), both modes; every other pin passes | nineteenth pass's top, thirteenth pass's partition, sign-off `electrical` |
| clock slew | 60 ps | pass at both levels | nineteenth pass's top, thirteenth pass's partition, sign-off `clocks` |
| static IR drop | 3% (0.5% partition, 2.5% top) | partition VDD 0.30%, VSS 0.35%; top VDD 1.52%, VSS 1.40%, at the bumps whose pads lie on the die | nineteenth pass's top, thirteenth pass's partition, sign-off `ir` |
| routing, DRC, LVS | clean | partition: all pass; top: 0 router markers, LVS trace passes, the kit's deck on 304 of 1,519 windows passes | nineteenth pass's top, thirteenth pass's partition, sign-off `routing`, `drc`, `lvs` |
| power, sustained workload, typical corner | estimate | partition 16.38 mW; top with eight partitions 152.43 mW | nineteenth pass's top, thirteenth pass's partition, sign-off `power` |
| SLVT share of cells | at most 28% | 13.3% over both levels (partition 13.8%, top's own cells 11.6%) | nineteenth pass, `scripts/vt_share.py` on the final netlists |
| scan | every chain shifts | the top's 37 chains with the partition's netlist linked in (32 of 1,378 or 1,379, four of 2,162, the ring chain of 155), 52,923 flip-flops: pass; the partition's four chains: pass | nineteenth pass, `make scan-top` and `make scan-bank` on the final databases |
| hand-off views | every view written | 27 views of both levels, each timing model in a session of its own corner: VIEWS PASS | nineteenth pass, `make views` |
| partition utilization | 54% | 53.9% synthesized, 57.3% placed, 60.7% of the core after the slew round | release run, `make check-floorplan`, sign-off `placement` |
| channels between partitions | at most 12 um | 10.368 um | `make check-top-floorplan` |
| spine height | confirmed by the top's global route | 79.92 um, no overflow in the top's global route | eighth pass, `runs/layout-eighth-pass.rst` |
| port budgets (issue 530, write 470, texture 640, setup 590 ps, ring 40%) | locked | constrained; the top's sign-off `slack` and `sdc` items judge them | release run |
| code coverage | 90% of lines and branches | 100% and 100% at both levels | release run, sign-off `coverage` |
| cells | about 225,000 planned (estimate) | 394,224 placed over the top and eight partitions (partition 38,553, top's own 85,800) | nineteenth pass, `scripts/vt_share.py` |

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
| scan shift through every chain (Verilator, from the layout database) | `make scan-bank`, `make scan-top` | passes on the nineteenth pass's final top, its 37 chains with the partition's netlist linked in, and on its partition, four chains (record: Nineteenth layout pass) |
| four-state reset simulation in Icarus, no control output unknown | `make four-state` | passes in the release run (`runs/four-state.rst`, `runs/release-1.0.rst`) |
| flat timing of the top with every partition's netlist and parasitics, both modes, SS and FF, with clock insertion and skew at every flop and SRAM clock pin of every placement, failing on any driver with loads and no parasitics, on a clock pin without a clock arrival and on an unconstrained endpoint; shift mode holds scan_en at the flops' SE pins and leaves the clock gates' free | `scripts/flat_timing.py`, in `make signoff`; `make flat-shift-case` | fails on the nineteenth pass's top on setup alone, -33.5 ps at SS in the functional mode (the top's miss); hold, the fast corner, the shift mode and the clock tree pass, with no unclocked sink or unconstrained endpoint (record: Nineteenth layout pass); fails on its bad inputs (`runs/clock-and-vt-checks.rst`, `tests/cases/own_checks`; record: Shift mode behind clock gates) |
| SLVT share of the top and eight partitions | `scripts/vt_share.py`, in `make signoff` | passes on the nineteenth pass's final netlists, 13.3% (record: Nineteenth layout pass); fails on its bad inputs |
| partition utilization, channel widths and spine | `make check-floorplan check-top-floorplan`, in CI and `make signoff` | pass |
| equivalence of a changed unit to the commit before the change: the reciprocal's operand register (yosys-abc, four steps from reset), the issue queue's write select (Yosys `equiv_*`, register by register) and the sample builder's sub-core selects (SymbiYosys k-induction from reset, under the sample protocol as assumptions, in nine tasks whose mutual reliance is argued by hand) | `make prove-reciprocal-operand`, `make prove-issue-queue`, `make prove-sample-builder` | all three pass; each fails on two planted bugs (records: Reciprocal operand register; Issue-port capture: write select and capture clocks; Sample builder sub-core selects); not in CI |

Clock-pin slew is not measured by an own script, since the constraints set no
clock-path transition limit. Each check that the project wrote was seen to
fail on a bad input. The interpolation latency of every bank is measured by
the bench (`test=latency`).

`build/` is scratch and can be a link to a cache folder. The reference model
and the bench vectors are regenerated with `python3 tests/cases/generate.py`.
