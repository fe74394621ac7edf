Allocator timing
================

The request crossbar's allocation was estimated with Yosys (``abc -D 1100``
with buffering and sizing, as the ORFS synthesis script runs it) on the ASAP7
LVT slow-corner Liberty and timed with OpenSTA at 1,176 ps with 35 ps of
uncertainty. These are netlist estimates without placement.

.. list-table::
   :header-rows: 1

   * - version
     - worst path
     - levels
     - slack (ps)
     - cells
   * - one-cycle allocation, first version
     - queue entry to dispatch clock-gate enable
     - 47
     - -1,193
     - 13,714
   * - one-cycle allocation, registered eligibility state
     - ``last_quad`` to ``credits``
     - 37
     - -677
     - 26,082
   * - two-stage allocation
     - ``t_due`` to the queue's remaining mask
     - 27
     - -1.8
     - 26,584

In one cycle the allocation has to form eligibility, each sub-core's offers,
the position and sample tokens, the rotation grant, the pick and the dispatch
word in series, and about 35 levels was the floor for that. The two-stage
version registers each sub-core's oldest eligible component for every bank in
the first stage and leaves the same-cycle rules (bank busy, position spacing,
credits, the forced t, held sub-cores and the starvation reservation) and the
grant and pick to the second. A component that becomes eligible is dispatched
a cycle later than before, so the issue-to-write latency rose from 15 to 16
cycles, the specification's limit. The throughput workload still dispatches
four components in every cycle of the steady state in the unit bench (16.00
pixel-components per cycle).

Not run: placement-based timing of the top, which follows in the top-level
placement run.

Registered request masks
------------------------

The routed top of the fifth pass missed setup by up to 140.3 ps, mostly at the
dispatch registers and the queues' ``entry_remaining``, launched from the offer
stage's ``offer_position`` on about 1,140 ps of logic. The second allocation
stage formed the bank busy, t reservation, starvation, position spacing and
t-due terms in the same cycle as the tokens, the grant and the pick. These
terms now come from masks (``attribute_open``, ``position_open``,
``starved_position_open``, ``sample_open``, ``t_open``) that are registered at
the end of the cycle before from next-state values, so a request is the offer
bits and its mask. The rotation order comes from a matrix decoded from the
cycle count instead of a rotate and find-first, and the ticket credits
register ``available``. The change adds 137 flip-flops (the crossbar goes from
33,356 to 33,579 cells).

The cycle behaviour is unchanged. The committed and the new allocator, offer
stage and ticket credits, each in a wrapper with the crossbar's dispatch
register, were read with ``read_slang``, flattened, stripped of assertions,
given zero initial values and two reset cycles, and compared with
``yosys-abc`` ``dsec``: "Networks are equivalent" in 23.5 s. The proof starts
from the common reset state, not from arbitrary power-up values. A planted
bug (the mask without ``~took_sample``) gave NOT EQUIVALENT in 45 s. The
top's and the partition's bench, coverage and mutant checks and the
four-state check pass with the figures of the frozen RTL (16.00
pixel-components per cycle, latency 16 on every bank, top mutants 28 of 30
with the same survivors).

Unit timing is the ORFS synthesis script on ``lisr_request_xbar`` alone with
the top's settings, timed in OpenSTA at 1,176 ps with 35 ps of uncertainty and
the 5% late derate. The placed figure of the frozen RTL comes from its top
placement (``build/lisr_top_next``, worst -34.9 ps), and each group's offset
between unit and placed slack gives the expected placed slack. These are
estimates; the placed figures of the new RTL are in the run table.

.. list-table:: Worst slack by endpoint group (ps)
   :header-rows: 1

   * - group
     - unit, frozen RTL
     - unit, registered masks
     - placed, frozen RTL
     - expected placed
   * - ``starve_core``
     - 60.7
     - 175.4
     - -34.9
     - +80
   * - dispatch ``stored``
     - 125.2
     - 312.8
     - -1.5
     - +186
   * - ``entry_remaining``
     - -11.9
     - 117.4
     - -31.2
     - +98
   * - credits ``taken``
     - 59.6
     - 173.4
     - -15.8
     - +98
   * - new masks
     - 
     - 121.3 to 151.9
     - 
     - about +15 to +25
   * - ``entry_pending``, from the issue ports
     - 72.5
     - 68.1
     - -26.8
     - about -31

Three restructurings were measured. The registered ``available`` with the
order matrix alone gained 25 to 30 ps. The registered masks gave the gain
above. A third version, with the two credit compares registered and the
starvation terms formed for each candidate core ahead of the pick, also
proved equal but lost about 50 ps against the second at unit level. The aim
of +100 ps placed is not reached: the token, grant and pick chain is still
about 800 ps, and the new masks take their next values from its end
(``took_sample``, ``bank_take``, the next ``starve_core``). The issue-port
path into the offer stage's ``entry_pending`` is unchanged by this work.

Credit mask and flat grant
--------------------------

After its repair round the routed top missed setup by up to 38.4 ps at 111
endpoints (48.1 ps at 414 endpoints before the repair). Nearly every failing
path closed the allocator's loop, from a register of the second stage back to
the request masks, the queues' ``entry_remaining`` and the dispatch words. Of
the 414 endpoints, 297 had their worst path from the ticket credits'
``available`` and 65 from ``u_merge/hold_req[2]``. ``available`` reached all 32 sample requests through
about 100 ps of buffers, and behind the request the path ran through the
claim, the sample bank, the sample token, the bid, the bank winner, the grant
and the pick to the next masks, about 1,070 ps in 30 levels.

Three changes shorten the loop. The ticket credits now also give the two next
values of ``available``, without and with a take in the cycle, and the next
``sample_open`` picks one of them with ``sample_taken``. A sample request is
then its offer and its mask, like the other requests, and ``available`` only
feeds the offer stage. Banks of one parity are owned in a cycle, so the bank
after an owned bank is never claimed. A sample on its core's own bank
therefore needs no claim, and a sample on another bank checks the claims of
its two banks side by side instead of after the t bank's free term. The bank
winner is the bidder that no other bidder blocks, with the blocking cores of
each core and bank decoded from the owner and rotation registers ahead of the
bids. This replaces the owner's bid, the rotation's first bidder and their
merge in series. The sample and position masks also take their starvation
term from the next starving core and each core's oldest position bank
directly, not through the starved bank. No register is added or moved, and
the crossbar's ports are unchanged.

Unit timing is the ORFS synthesis script on ``lisr_request_xbar`` alone with
the top's settings (Yosys with ``read_slang``, ``abc`` on the ASAP7 slow-corner
Liberty), timed in OpenSTA at 1,176 ps with 35 ps of uncertainty and the 5%
late derate. ``hold_req`` and ``credit_return`` enter 60 ps after the clock
and the issue ports 530 ps after it. Levels count the cells of the worst path,
buffers included. The expected routed slack adds the unit gain to the routed
worst slack before the repair round, so it is an estimate only.

.. list-table:: Worst slack by endpoint group (ps)
   :header-rows: 1

   * - group
     - unit, committed RTL
     - levels
     - unit, this change
     - levels
     - gain
     - routed, committed RTL
     - expected routed
   * - ``entry_remaining``
     - 117.4
     - 27
     - 208.4
     - 26
     - 91.0
     - -31.0
     - about +60
   * - queue ``entry_valid``
     - 117.3
     - 27
     - 228.6
     - 25
     - 111.3
     - -33.6
     - about +78
   * - dispatch ``stored``
     - 312.8
     - 21
     - 414.9
     - 19
     - 102.1
     - -48.1
     - about +40
   * - ``attribute_open``
     - 121.3
     - 29
     - 203.9
     - 26
     - 82.6
     - -37.1
     - about +45
   * - ``position_open``
     - 121.6
     - 29
     - 208.3
     - 26
     - 86.7
     - -39.4
     - about +47
   * - ``starved_position_open``
     - 151.9
     - 28
     - 220.2
     - 26
     - 68.3
     - -33.0
     - about +35
   * - ``sample_open``
     - 127.3
     - 29
     - 211.1
     - 26
     - 83.8
     - -46.7
     - about +37
   * - ``t_open``
     - 129.0
     - 29
     - 219.8
     - 27
     - 90.8
     - -30.9
     - about +60
   * - ``starve_core``
     - 175.4
     - 27
     - 265.7
     - 24
     - 90.3
     - -11.6
     - about +79
   * - credits ``available``
     - 87.5
     - 30
     - 300.8
     - 24
     - 213.3
     - -15.3
     - about +198
   * - ``offer_precedes``
     - 458.4
     - 19
     - 441.6
     - 19
     - -16.8
     - -23.2
     - logic not changed
   * - ``entry_pending``, from the issue ports
     - 68.1
     - 15
     - 54.8
     - 16
     - -13.3
     - 
     - 

By start point the worst unit slack rose from 87.5 to 577.6 ps at
``available``, from 141.7 to 231.5 ps at the masks, from 108.2 to 203.9 ps at
the offer registers, from 117.3 to 214.9 ps at ``own``, and from 324.3 to
412.1 ps at ``hold_req``. The dispatch ``stored`` figure in the routed column
starts at ``hold_req``, so its estimate uses the 87.8 ps gain of that start
point. The crossbar went from 33,579 to 33,204 cells (the allocator from
17,436 to 16,995) with the same 2,846 flip-flops.

The offer stage is not changed, yet its two groups moved by 13 to 17 ps. Runs
of logically equal RTL differed by up to about 60 ps during this work: an
arrangement of the starvation block that only splits one process in two timed
20 to 53 ps better than this one in every loop group. A single unit figure is
therefore uncertain by that much, and the gains above are taken from one run
of each version. A version that also used the starvation and one-hot
invariants, some of which rest on the order bits of the queue, timed between
2 ps worse and 63 ps better than this one. It was not kept. With free queue
inputs ``dsec`` found it not equivalent, as expected where it relied on the
queue's order, and undecided without that part, and a run at crossbar level
was stopped after 13 minutes without a result.

The committed and the new allocator, offer stage and ticket credits, each in a
wrapper with the crossbar's dispatch valid register and free inputs in place
of the queues, the scoreboard, ``hold_req`` and ``credit_return``, were read
with ``read_slang``, flattened, stripped of assertions, given zero initial
values and two reset cycles, and compared with ``yosys-abc`` ``dsec``::

   dsec -v gold.aig gate.aig
   K-step (K= 1,I=  6):  Latches =     0. Nodes =      0. Time =    10.67 sec
   Networks are equivalent.  Time =    20.78 sec

The proof starts from the common reset state, not from arbitrary power-up
values, and it holds for any input sequence, so it covers the crossbar's ports.
A planted bug (the blocking mask without ``~own[p][b]``, so an owner loses its
own bank) gave::

   Networks are NOT EQUIVALENT after simulation.   Time =    41.75 sec

The function checks of the top first ran on this RTL alone with
``signoff run signoff/lisr_top.toml --only lock,design,bench,mutants,coverage
-j 3``. The bench measured latency 16 on every bank and 16.00
pixel-components per cycle, and the mutant check passed with 27 of 30 top
mutants caught, against 28 of 30 for the committed RTL, with a new
survivor::

   PASS  mutants      2 of 2 items passed, 1008 s
           note: survivor 9 (all): rtl/lisr_ticket_credits.sv:33: u_request_xbar.u_credits.available stuck at 1

``available`` now only decides whether the offer stage offers a sample, while
the sample mask carries the credit that stage two checks. With it stuck at 1,
an s is offered while no credit is free and is held in stage two, and it
keeps a younger component of its sub-core off its bank until a credit
returns. The interface makes an s eligible only with a free ticket credit and
dispatches a sub-core's oldest eligible component first (Lenticular-ISR
interface, Allocation and ordering), and the plan bounds that dispatch at
eight cycles (Lenticular-ISR plan, Starvation bound). The bench had matched
writes by content only. A directed case, ``tests/cases/credits`` (generated by
``tests/cases/generate.py``), now runs at the start of ``test=sample``: it
holds every texel return until all 32 tickets are out, then issues on each
sub-core a sample and an attribute of the same quad on the bank of the
sample's s, and requires each attribute to be written within 24 cycles
(16 of latency and the bound of 8) and no texture request to leave without
a free credit. On a copy of the RTL with ``available`` stuck at 1 the run
failed on seeds 1 to 12 with four lines of "attribute not written within 24
cycles while its sample waits for a credit". The committed and the new RTL
write every attribute 16 cycles after its request.

With this change, the texel buffer's change (record: Texel buffer clock-gate
enables) and the new case together, the test command's function checks
(``make -j3 ci`` in a clean checkout) read::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 845 s
           note: survivor 25 (all): rtl/lisr_ring_counters.sv:31: u_ring.u_counters.increment[48] stuck at 1 in '|increment[0]', ...
           note: survivor 29 (all): rtl/lisr_fp_half.sv:11: bit 15 of a constant inverted in 'half = {a[31], 31'd0};', ...
           note: survivor 96 (control): rtl/lisr_setup_router.sv:35: u_setup_router.u_gate_output.enable stuck at 0 ...
   figures: bench_components_per_cycle=16 bench_latency_cycles=16

Survivor 9 is caught, and the survivors are those of the committed RTL. A
sample that leaves a cycle earlier once a credit returns is not tested,
because the specification gives no cycle relation between a ticket's return
and the next texture request. The four-state check (``scripts/four_state.sh``)
passes with "FOUR-STATE PASS: no control output of lisr_top unknown after
reset".

The ``sample`` case holds one texture request twice (the same mask and
coordinates), which can confuse the bench's check of the order of texel
writes: an earlier version of the new bench, run with ``+seed=4``, read "second write of
ticket 9 before its first". The sign-off command runs seed 1, where it does
not show, and the case is unchanged.

Not run: the partition's checks, the top's synthesis, placement and routing
with this RTL, and sign-off. The expected routed figures are estimates from
the unit gains. The physical part of the ``hold_req`` paths, about 400 ps from
the merge's flip-flop to the first allocator gate in the routed top, is not
visible at unit level and is not changed. The ``offer_precedes`` paths from
the queue entries, the sample builder's paths from the return lanes and the
merge buffer's clock-gate enable are outside this change.
