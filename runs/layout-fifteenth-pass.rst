Fifteenth layout pass: the top built again from empty build folders, and a useful-skew trial
=============================================================================================

The build folders were empty at the start of this run, so both levels were
built again from the committed flow (commit bfd01fd) with ``THREADS=8``:
``make bank-gds``, ``make bank-views``, then ``make top-place``,
``top-cts``, ``top-groute``, ``top-route`` and ``top-eco``. The RTL, the
constraints and every flow script are those of the fourteenth pass (record:
Fourteenth layout pass: delay cells off the setup paths and the clock
columns balanced).

Partition
---------

``make bank-gds`` ran from 20:29 to 21:25 UTC (56 minutes from synthesis to
GDS). Its views give the same insertion as the thirteenth pass's (225.1 ps,
registers from 219.4 to 284.2 ps, median 242.0 ps). Its sign-off run
(``signoff run signoff/lisr_bank.toml --record --out build/signoff/lisr_bank
-j 4``, 21:26 to 22:19 UTC) read::

   SIGNOFF PASS lisr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=16.381 period_ns=1.176 setup_slack_ns=0.016962 hold_slack_ns=0.00159 timed_endpoints=22706

The figures are those of the thirteenth pass, and ``runs/signoff.csv`` was
left unchanged by the run's ``--record``.

Top, stage by stage
-------------------

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - result
     - against the thirteenth pass
   * - synthesis to placement (21:26 to 21:50)
     - -13.5 ps, TNS -20.4 ps on ideal clocks
     - the same
   * - clock tree (21:51 to 22:42)
     - window 482.2 to 558.7 ps (76.5 ps) on its estimates; setup -23.8 ps,
       hold +7.6 ps
     - the same
   * - global route (22:42 to 22:49)
     - no overflow; setup -44.7 ps, TNS -6,937.1 ps; hold -10.9 ps
     - -52.5 ps, TNS -8,422.8 ps; hold -11.7 ps
   * - detailed route (22:49 to 23:41)
     - 0 violations, 46.8 min of detailed routing
     - 0 violations, 65 min
   * - routed extraction, before repair
     - setup -79.1 ps, hold -18.5 ps
     - -81.7 ps, hold -22.9 ps
   * - repair round on its estimates (23:42 to 00:09)
     - setup -25.6 ps, hold +10.0 ps; 3,811 cells changed, 8,447 nets to
       route again
     - -24.7 ps, hold +9.9 ps
   * - repair round's route (from 00:09)
     - not finished: DRT-1231 twice (pins of
       ``g_queue[3].u_queue.entry_remaining[8]`` and
       ``u_reciprocal/u_upper/stage2_remainder[15]``), each met by the
       round's own retry with the cell's nets released; the third attempt
       was killed by the kernel for memory at 01:03, with a clean-checkout
       CI run and the trial below beside it
     - 0 violations after 10 iterations, 37 min

The stages up to the clock tree came out as in the thirteenth pass. From the
global route on the figures differ; the global-route stage's script has not
changed since that pass, and the cause of the difference was not looked
into. So this top is not the fourteenth pass's, and the fourteenth pass
stays the signed-off layout of the README. ``build/lisr_top`` holds this
pass's databases up to ``5_4_1_eco_groute``; ``make top-eco`` takes it on
from there.

Useful-skew trial on the routed extraction
------------------------------------------

The fourteenth pass's misses come from clocks: the sample builder's
``stage3_dt_dy`` captured at 435.2 ps what ``stage2_core_select`` launched
at 538.5 ps, and the dispatch words captured what the offer stage launched
about 100 ps later. Two mends were written for the top's slew round and
tried before being put into it (``flow/lisr_top/skew.tcl``, run by
``scripts/skew_trial.tcl``, which reads the database and writes nothing):

- ``lift_capture_clocks``: a failing register endpoint whose capture clock
  comes before its launch clock gets a buffer (BUFx2, RVT) of its own on
  its clock, shared with the other such registers of its clock net, when the
  paths that it launches, its own hold (fast corner) and the latest clock
  sink of the top each leave at least the buffer's delay; up to two passes.
- ``advance_launch_clocks``: a late launch register moves from its leaf
  buffer's output to its input, when its data pins, the hold of the paths
  that it launches and the earliest clock sink of the top allow it.

On ideal clocks (placement database) the sample builder leaves neither
side room: ``stage3_dt_dy`` launches with 6.1 ps of setup slack and
``stage2_core_select`` captures with 890.5 ps, while the dispatch words
launch with 301.6 ps and the offer stage's ``offer_sample`` with -0.3 ps.

On the clock-tree database (placement estimates, arguments ``5 10
BUFx2_ASAP7_75t_R 25``), four buffers went in and the latest sink of the
top moved from 558.7 to 566.5 ps: a lift of one buffer exceeded the 25 ps
allowed, so the smallest gain must be at least one buffer's delay (35 ps was
used below).

On this pass's routed database with the repair round's extraction
(``5_3_route``, ``reports/5_4_eco.routed.spef``; arguments ``5 10
BUFx2_ASAP7_75t_R 35 trial_lift 2``, advance reserve 10 ps):

.. list-table::
   :header-rows: 1

   * - step
     - failing endpoints
     - TNS (ps)
     - worst (ps)
   * - before
     - 509
     - -17,001.6
     - -79.1
   * - 11 lift buffers (two passes)
     - 504
     - -16,791.9
     - -79.1
   * - one launch register moved up a stage
     - 497
     - -16,738.2
     - -79.1

Of the 509 registers with an early capture clock, 500 could not take a later
one in the first pass and 503 of 505 in the second. In 953 of those 1,003
refusals their own hold bounded the lift: their data pins had 6.4 to 133.7
ps of hold at the fast corner (median 16.8 ps), less the 10 ps reserve,
against a buffer of about 30 ps, while the paths that they launch mostly had
hundreds of picoseconds of setup (median 317.7 ps). The setup of those paths
bounded 42 refusals and the latest sink 8. The refused registers are the
dispatch words (357 refusals), the queues' ``entry_remaining`` (186), the
allocator's ``attribute_open``, ``starved_position_open``, ``sample_open``
and ``position_open`` (229) and the sample builder's ``dt_dy`` and ``ds_dy``
stages (93), among others.

Of the eleven late launch registers, ten could not move: ``offer_sample[29]`` would gain 50.8 ps and
has 15.9 ps of hold on the paths that it launches; ``stage2_core_select[3]``
would gain 38.9 ps and has 22.8 ps. Hold, not setup, bounds the skew on
both sides, so neither mend went into the slew round, and the procedures
stay outside the flow with this result. The hold slack of these registers
lies near the margin of the repair round's hold repair (10 ps), so a lift
would first need that much more hold repair at those pins, with delay cells
on their short paths; no round does that, and it was not tried.

Not run on this pass
--------------------

The repair round's route, the slew round, the final stage, the top's
sign-off, flat timing, scan shift and the views. The README and the
integration notes still give the fourteenth pass's figures.
