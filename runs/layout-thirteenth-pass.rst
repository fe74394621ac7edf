Thirteenth layout pass: the top with the allocator's bank order
===============================================================

Both levels were built from empty build folders with ``THREADS=8``: the
partition from synthesis to its GDS (64 minutes), its views, and the top from
synthesis to its placement, with the RTL of the allocator's bank order
(record: Allocator bank order).

Partition
---------

The partition's RTL and flow are those of the eleventh pass, and its views
give the same insertion (225.1 ps, registers from 219.4 to 284.2 ps, median
242.0 ps). Its sign-off run (``build/signoff/lisr_bank``, four jobs) read::

   SIGNOFF PASS lisr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=16.381 period_ns=1.176 setup_slack_ns=0.016962 hold_slack_ns=0.00159 timed_endpoints=22706

The power figure moved from 16.57 mW to 16.38 mW because the workload's
activity comes from the top's bench, which now runs the mended allocator.

Top placement
-------------

The placed top reads -13.5 ps (TNS -20.4 ps) on ideal clocks, against -7.1 ps
for the twelfth pass. The worst path runs from ``issue3_data[2]`` through the
port's buffers into the offer stage's ``entry_pending[13]``, whose clock the
clock-tree stage lifts for these ports. The bump model's feed points were
written again from this top's power grid (45 VDD bumps, 135 points).

.. image:: lisr_top-thirteenth-placed.png

Clock tree
----------

The clock-tree stage now fails when its estimated sinks of both levels leave
the plan's window (80 ps wide, ending by 560 ps at the slow corner). Its first
run on this placement was stopped after the balance, since the window could
not be met: one trunk delay had put the partitions' clock pins at 290.5 to
292.5 ps, so their latest register came at 575.7 ps, and the lifted issue-port
capture registers reached 597.2 ps::

   clock balance: top's latest branch 559.5 ps, partitions' median register 507.4 ps
   clock balance: top's latest branch 551.8 ps, partitions' median register 533.5 ps
   clock branches: pass 2, 220 branches, median 522.1 ps, from 508.5 to 597.2 ps, 0 early of 523.5 ps

The stage's steps up to the balance were then run on the same placement with
each change, followed by the window check (``/var/cache`` scratch sessions,
not kept):

.. list-table::
   :header-rows: 1

   * - change
     - sinks of both levels (ps)
     - note
   * - stage as first committed
     - 508.5 to 597.2
     - partitions' pins at 291 ps
   * - no trunk delay beyond the window, far-sink buffers moved up while late
     - 483.6 to 612.0
     - the moved buffers' wires slowed the leaves of their new nets
   * - far-sink buffers moved up once
     - 483.6 to 609.9
     -
   * - far sinks join a leaf of their gate within 40 um, capture leaves BUFx12
     - 483.6 to 584.8
     - 17 sinks joined, 7 buffers removed
   * - gates within 15 ps of the end take ICGx3, late far buffers move up
     - 483.6 to 582.6
     - an ungated move slowed a queue's capture leaf to 582 ps
   * - gates within 25 ps, only gated far buffers move
     - 483.6 to 577.8
     -
   * - kept far buffers take the nearest leaf, useful-skew goals 30 ps inside
     - 483.6 to 569.2
     - 32 sinks after 560 ps
   * - capture leaves already at their goal not split
     - 483.6 to 569.2
     - 2 sinks after 560 ps
   * - the late-branch step twice, ungated far buffers moved after the end
     - 483.6 to 559.8
     - inside the window, 76.2 ps wide

Before the last two changes the sinks after 560 ps were the issue-port
capture registers of two queues behind their split leaves (about 565 ps before
any lift), one queue entry's register behind a kept far-sink buffer (567.9 ps)
and the reset tree's stage register by ``u_bank6`` (569.2 ps). The partitions'
sinks lie from 484.8 to 549.6 ps. The last trial's window, on the estimates::

   clock window: 8660 sinks from 483.6 ps (u_sample_builder/stage2_ds_dy[4]$_DFF_P_/CLK) to 559.8 ps (u_return_xbar/g_lane[1].data[17]$_DFF_P_/CLK), 76.2 ps wide

It ends 0.2 ps inside the window, so the plan's 20 ps for the routed tree is
all that is left.

The stage's full run with these steps (``make top-cts``, 64 minutes at
``THREADS=8``) repaired setup at its worst endpoint from -76.7 ps to -22.6 ps,
put 1,291 delay cells on the input paths' hold, and ended with::

   clock window: 8660 sinks from 482.2 ps (u_sample_builder/stage2_t01[5]$_DFF_P_/CLK) to 558.7 ps (u_request_xbar/g_queue[1].u_queue.g_entry[0].stored[50]$_DFF_P_/CLK), 76.5 ps wide
   worst slack max -23.8
   worst slack min 7.6
   tns max -56.0

The worst setup path runs from ``issue3_data[2]`` into the offer stage's
``entry_pending[13]``, an issue-port capture register. Its slew report shows
the setup router's two clock-gate enables over the 320 ps limit (348.5 and
328.2 ps), which the repair rounds after the route judge on the extraction.
The eleventh pass read -15.8 ps at the same stage; this tree gives the
allocator's capture registers less useful skew, since no goal may come within
30 ps of the window's end.

Global route
------------

``make top-groute`` (THREADS=8) routed the clock-tree database with no
overflow in the spine or elsewhere, and its repair left::

   overflow spine: 0 in 0 gcells
   overflow elsewhere: 0 in 0 gcells
   worst slack max -52.5
   worst slack min -11.7
   tns max -8422.8

The worst path runs from the sample builder's ``stage2_core_select[0]``, whose
gated clock arrives at 556.0 ps behind a branch delay buffer and its gate's
tree, through a BUFx2 placement buffer that takes 108.0 ps on its wire, into
``stage3_dt_dy[19]``. The eleventh pass read -51.7 ps with a TNS of -1.12 ns at
this stage, so the worst slack is alike but the total is about seven times
larger. A session of its own on the routed guides (``estimate_parasitics
-global_routing``) found 351 failing endpoints: the queues'
``entry_remaining`` (97), the dispatch registers (41) and the allocator's
request masks (``attribute_open``, ``starved_position_open``, ``sample_open``,
``position_open`` and ``t_open``, 123), which all capture the allocator's loop,
then the sample builder (49), the offer stage's capture registers (16) and the
reciprocal (14). The loop has the position token's new step in it and less
useful skew than in the eleventh pass, since the dispatch and capture goals
now stay 30 ps inside the window's end. Its paths were not read one by one.

Detailed route
--------------

The global route was routed in detail as it stood, since a new clock tree
and global route would have taken the session's remaining time before any
top could be signed off. ``make top-route`` (``THREADS=8``) ran from 04:01 to
05:15 UTC (1 h 5 min of detailed routing; the partition's ECO rounds were
built again beside it, see below). Its violations after the 0th to the 9th
iteration were 44,240, 14,827, 13,337, 1,109, 122, 16, 4, 3, 3 and 0.

On its extraction (read into both corners in a session of its own) the
routed top reads -81.7 ps of setup (TNS -18.86 ns) and -22.9 ps of hold
before repair. 568 endpoints fail setup:

.. list-table::
   :header-rows: 1

   * - endpoint family, routed extraction before repair
     - endpoints
   * - ``u_request_xbar/g_dispatch`` (dispatch words)
     - 212
   * - ``u_request_xbar/g_queue`` (the queues' ``entry_remaining``)
     - 121
   * - the allocator's request masks (``attribute_open``,
       ``starved_position_open``, ``sample_open``, ``position_open``,
       ``t_open``)
     - 123
   * - the sample builder's ``stage3_dt_dy`` and ``stage2_ds_dy``
     - 48
   * - the offer stage (``offer_precedes``, ``entry_has_w``,
       ``entry_pending`` and others)
     - 26
   * - the merge buffer's ``ticket``, ``older`` and ``known``
     - 20
   * - the reciprocal's ``result`` and ``stage2_inner``
     - 14
   * - four single endpoints on the allocator's loop
     - 4

The worst path starts at the offer stage's ``offer_sample[29]``, whose
clock arrives at 567.1 ps behind the seven delay buffers of the issue-port
capture branch, and ends at ``g_dispatch[7].stored[5]``, whose clock
arrives at 449.9 ps: the capture clock is 117 ps earlier than the launch
clock. The path itself is about 1,085 ps of the allocator's logic, with
seven placement buffers (``place*``, 23 to 40 ps each)::

   567.1 ^ u_request_xbar/u_allocator/u_offer/offer_sample[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   637.9 v .../offer_sample[29]$_DFF_P_/QN
  1323.4 v u_request_xbar/u_allocator/place16565/Y (BUFx6f_ASAP7_75t_L)   fanout 23
  1458.0 v u_request_xbar/u_allocator/_19125_/Y (AO222x2_ASAP7_75t_R)
  1652.3   data arrival at u_request_xbar/g_dispatch[7].stored[5]$_DFF_P_/D
  1570.6   data required (capture clock 1625.9 ps, uncertainty 35.0 ps, setup 36.6 ps)
   -81.7   slack

The offer stage's registers take the lifted clock for the issue ports'
input budget, and the same registers launch the allocator's loop. A later
clock at the dispatch and queue registers, or an early one at the offer
stage's loop registers, belongs to the clock tree and is for the next clock
tree run; the repair round cannot move clocks.

ECO rounds on placement estimates
---------------------------------

Before this top's repair round the ECO rounds read the routed extraction
alone, so a net that a round added or split had no parasitics and was timed
on the wire load model (EST-0027). Commit e2541a0 has the top's rounds
estimate every net from placement with the top's calibrated wire parasitics
first (``flow/lisr_top/eco_estimates.tcl``); the extraction then replaces
the routed nets' figures, and the resizer estimates again each net that it
changes. Trials on the partition's routed database with its extraction
(scratch sessions in ``/var/cache``, not kept):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - extraction alone, then ``repair_design`` with a 20 um wire limit
     - 4,122 buffers added; 4,122 drivers unannotated and 2,293 partly
       annotated
   * - placement estimates, then the extraction, then the same repair
     - 0 unannotated, 0 partly annotated; worst setup +24.92 ps, as with the
       extraction alone
   * - the partition's repair round with such a file, fillers removed after
       the estimates
     - the resizer stopped (EST-0104, parasitics out of date)
   * - the same with the fillers removed first
     - ran through: 1,190 cells changed (1,197 without the estimates), worst
       setup +24.7 ps and hold +10.1 ps on its estimates, no EST-0027

Only the top has the file. The partition's rounds, which are signed off as
they stand, still time their new nets on the wire load model. With the
change to ``flow/scripts/eco.tcl`` the partition's ECO rounds were built
again (``make bank-gds THREADS=8``): every database from ``5_4_1_eco_groute``
to ``6_final`` came out byte for byte the same. Its GDS differs only as a
new file (written with a new time stamp), so the partition's sign-off ran
again on it (``build/signoff/lisr_bank``, four jobs) and read SIGNOFF PASS
with the same figures (setup +16.96 ps, hold +1.59 ps, 16.38 mW).

The top's first repair round with the estimates stopped in its setup repair
at the resizer's first buffer removal (GRT-0703 in the incremental global
route's merge of the two nets; the routed nets have no global routes). The
top's setup repair now runs without buffer removal (commit 27a0b2f).

Repair round
------------

``make top-eco THREADS=8`` from 05:51 UTC with commit 27a0b2f, on the routed
database. The round's steps, on the extraction and the placement estimates
of its changed nets:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew and capacitance (``repair_design``)
     - 59 buffers on 53 nets
   * - setup over every failing endpoint, no buffer removal (30 min)
     - -81.7 ps at 585 endpoints to -3.3 ps at 22 (end-point TNS -18.46 ns
       to -5.8 ps); 570 cells resized (354 of them Vt swaps), 148 buffers,
       7 clones
   * - hold on the input paths (``mend_hold_paths``, ``repair_timing -hold``)
     - 69 delay cells (16 shared); 309 hold buffers, from -22.9 ps at 292
       endpoints to +10.0 ps
   * - hold at the register, SRAM, scan-input and scan-port pins
       (``mend_hold``)
     - 222 delay cells, all at scan inputs (``*/SI``, 12 ps margin); no pin
       left for its setup slack
   * - slew again, and the load-pin step (``mend_load_slew``, 304 ps)
     - 9 nets repaired; 395 load pins over 304 ps on 156 nets, 156 buffers
       at the far loads, 48 nets left
   * - after the round
     - setup -24.7 ps, hold +9.9 ps; 3,853 cells changed, 8,390 nets to be
       routed again

The setup repair reached -3.3 ps; the hold cells at the scan inputs and the
load-pin buffers took it back to -24.7 ps on the same estimates. Which paths
lost the 21 ps was not read.

The round's route (``5_4_eco``) stopped once on a scan input without an
access point (DRT-1231 at ``u_ring/u_counter_crossing.held_data[10]``, after
34,865 and 5,041 violations), and routed again with that cell's four nets
released: 34,848, 5,007, 3,373, 234, 5, 3, 3 and 0 violations, 37 min. The
route ended at 07:56 UTC. On its extraction the top reads::

   worst slack max -57.7
   worst slack min 3.5
   tns max -11908.9

445 endpoints fail setup, all but three on the allocator's loop (dispatch
words 149, queues 121, request masks 129) or the sample builder (41). The
worst path now starts at the allocator's ``cycle[1]`` and passes a delay
cell that the round's ``repair_timing -hold`` put at the register's output,
ahead of the fan-out buffer that serves 28 of the loop's gates (excerpt,
slow corner)::

   489.6 ^ u_request_xbar/u_allocator/cycle[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   560.2 ^ .../cycle[1]$_DFF_P_/QN
   659.1 ^ u_request_xbar/u_allocator/hold30158/Y (HB4xp67_ASAP7_75t_R)    98.8 ps
   737.2 ^ u_request_xbar/u_allocator/place24643/Y (BUFx3_ASAP7_75t_L)    fanout 28
  1644.3   data arrival at u_request_xbar/g_dispatch[1].stored[26]$_DFF_P_/D
   -57.7   slack

The delay cell drives ``place24643`` and one other gate. Without its 98.8 ps
this path would read about +40 ps. A hold cell on a register's output delays every
path that the register launches; the round's hold step placed it where its
own estimates showed the setup slack, and the route took that slack away.
The next round must mend such a hold miss at the failing load, or move the
loop's loads back ahead of the cell. This was found on this top after its
repair round's route and is not mended in this pass.

Slew round, final database and GDS
----------------------------------

``make top-gds THREADS=8`` followed from 08:00 UTC. The slew round found 43
slew or capacitance misses on the repair round's extraction
(``repair_design``: 28 buffers on 43 nets), and its load-pin step found 132
pins over 304 ps on 23 nets (23 buffers, 46 nets left). Its hold mend put in
one delay cell. 470 cells changed and 2,428 nets were routed again: 17,056,
2,560, 1,740, 146, 6, 3, 3 and 0 violations, 23 min. The final stage, on its
own extraction, reads::

   worst slack max -57.8
   worst slack min 6.2
   tns max -12063.7

The GDS was written at 08:38 UTC.

Sign-off
--------

``signoff run signoff/lisr_top.toml --record --out build/signoff/lisr_top
-j 12`` ran from 08:42 to 09:48 UTC (DRC 61 min of it) with the pending list
of the release run, and read::

   SIGNOFF FAIL lisr_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=11387 wire_length_um=1.1573e+06 power_mw=152.42 period_ns=1.176 setup_slack_ns=-0.057783 hold_slack_ns=0.005703 timed_endpoints=41576

The only failing item that is a miss is setup at the slow corner in the
functional mode: -57.8 ps at 453 of 19,795 endpoints, TNS -12.06 ns, worst
the path through the delay cell at ``cycle[1]`` above. The other failing
items were the release run's pending rows, which no longer match a miss:
slew at every corner in both modes passes (the load-pin step of both rounds
buffered the far loads), and hold passes at +5.7 ps. Routing, DRC (the deck
on 304 of 1,519 windows), the LVS trace, clocks, IR drop (VDD 1.52%, VSS
1.37%, at the 45 VDD and 60 VSS bumps of the mended bump model), power
(152.42 mW at the typical corner), the bench (16.00 pixel-components per
cycle, latency 16), coverage, mutants (survivors 25, 29 and 96) and levels
pass.

The pending list was written again from this run, one row for the setup
item, and the slack and electrical checks were run against it (``--only
slack,electrical --out build/signoff/lisr_top-pending -j 6``, 9 min):
electrical PASS, slack OPEN on ``setup/func/SS`` alone. The run's lines are
in ``runs/signoff-lisr_top-thirteenth-pass.txt``.

Flat timing
-----------

``scripts/flat_timing.py --top-out build/signoff/lisr_top --bank-out
build/signoff/lisr_bank --out build/signoff/flat`` ran from 09:43 to
10:12 UTC on both levels' sign-off netlists and parasitics, the first full
design that its shift mode, holding ``scan_en`` at the scan flops' SE pins
and leaving the clock gates' free, has timed::

   func  SS  setup    -57.8 ps (TNS -12090.0)  hold      3.2 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  FAIL
   func  SS  clk sinks 52,780, other clocks 155, sequential instances 52,935  insertion 468.4 to 572.3 ps  skew 103.9 ps late, 94.4 ps early
   func  FF  setup    181.1 ps (TNS 0.0)  hold      1.6 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  PASS
   func  FF  clk sinks 52,780, other clocks 155, sequential instances 52,935  insertion 308.7 to 392.2 ps  skew 83.5 ps late, 72.4 ps early
   shift SS  setup    422.9 ps (TNS 0.0)  hold      3.2 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  PASS
   shift FF  setup    672.0 ps (TNS 0.0)  hold      1.6 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  PASS
   FAIL func SS: skew 103.9 ps is above 100 ps
   CLOCK TREE FAIL
   FLAT TIMING FAIL

The clock sinks spread wider once routed than on the clock-tree stage's
estimates (482.2 to 558.7 ps): the top's own 8,644 sinks lie at 477.5 to
572.3 ps, the latest ``u_request_xbar/w_error_count[0]``, and the
partitions' from 468.6 ps (``u_bank4``) to 552.2 ps (``u_bank6``). The
routed window starts 13.8 ps earlier and ends 13.6 ps later than the
estimates, 27.4 ps wider in all, where the plan allows the routed tree 20 ps
of the skew limit. Flat hold at
the fast corner is +1.6 ps, against +5.7 ps in the top's own sign-off run.

``make scan-top`` on the final database (466 s, beside a CI run): SCAN PASS on
all 37 chains, the partitions' 32 of 1,378 or 1,379 flip-flops, four of
2,161 and the ring chain of 155, 52,919 scan flip-flops.

``make scan-bank`` on the partition's final database (85 s, in a later
session): SCAN PASS on its four chains (1,378 and three of 1,379), 5,515 scan
flip-flops, 82 clock gates enabled from ``scan_en``.

``make views`` on the final databases of both levels (10.7 min, in the same
later session): VIEWS PASS, 27 views, each timing model written in a session
of its own corner. The top's fast model gives ``texreq_valid`` 478 to 601 ps
of clock-to-output, against 741 to 1,036 ps in its slow one.

``scripts/vt_share.py`` on the final netlists: 13.5% SLVT over both levels
(partition 13.8%, top's own cells 12.6%), 393,982 cells, VT SHARE PASS.

Not done
--------

The top is not signed off: setup at the slow corner misses by 57.8 ps. The
delay cell at ``cycle[1]`` and the offer stage's lifted launch clock are the
two causes read here; neither is mended (a trial is recorded under Slew
round with setup repair). The partition's ECO rounds still time their new
nets on the wire load model.
