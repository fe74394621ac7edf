Allocator bank order
====================

The second allocation stage ordered the bidders of a bank that its owner did
not take by the cycle alone, the same order at every bank. At an even ``t``
bank 1 has no owner, and the order started at ``t mod 4``, so sub-core 0 came
before sub-core 1 at every even ``t``, took bank 1 there, and left it busy at
every odd ``t``, including sub-core 1's own cycle. Sub-core 1 then waited for as
long as sub-core 0 kept issuing. The same held for every pair of sub-cores on
some bank.

Each bank now offers itself in turn from sub-core ``((t - b + 1) div 2) mod
4``, which is its owner where ``t - b`` is even and otherwise the owner of bank
``b - 1``, whose turn at bank ``b`` comes next. The blocking terms of the grant
come from the registered owners alone (``lead = own[b] | own[b - 1]``), and an
assertion checks that exactly one sub-core leads each bank.

With the banks' order alone the sustained workload fell into the rotation
about 50 cycles later than before, because the position token still followed
the cycle, and its throughput window read 15.81 pixel-components per cycle::

   throughput window: cycles 481 to 1102, 2454 writes, 22 cycles without four writes
   FIGURE components_per_cycle 15.81
   ERROR test=workload cycle=1480 time=1740106: 15.81 pixel-components per cycle, below 16.0

The position token now goes first to a position on its owner's bank, then to
one whose sub-core leads its bank, and only then to any position that fits::

   throughput window: cycles 458 to 1073, 2460 writes, 0 cycles without four writes
   FIGURE components_per_cycle 16.00

The sample token and the reserved position still follow the cycle. Neither
decides a bank against the bound: no bound is given for a sample's s, and a
reserved position is one of the bound's exceptions.

Runs
----

The bench's ``test=starvation`` run times every component while it is its
sub-core's oldest eligible one, at the ports, from the first cycle in which it
could be dispatched, and allows eight cycles plus eight for each exception
cycle. It runs three cases in turn, each with its own line of figures. Before
and after the change (the bench of this commit on the allocator of 84b9b3f and
on the mended one, Verilator; the old allocator gives 54 errors in the run):

.. list-table::
   :header-rows: 1

   * - case
     - 84b9b3f
     - mended
   * - two sub-cores on bank 1, one-component requests, released at two
       phases
     - fails at one phase, longest wait 128 cycles (sub-core 1)
     - passes, longest wait 7
   * - four sub-cores, two-component requests on banks 1 and 2, eight release
       offsets
     - fails at four offsets (1, 24, 24 and 1 late), waits up to 39 cycles
     - passes
   * - four sub-cores, random attribute-only requests after w
     - fails, 3 late, longest 15
     - passes, longest 8
   * - sustained workload, bound armed
     - passes, longest 7
     - passes, longest 6
   * - sustained workload, throughput
     - 16.00
     - 16.00

Not shown
---------

The sustained workload does not break the bound before the change when the
bound is read as the interface states it: its oldest eligible attribute always
went within seven cycles. Waits of up to 15 cycles appear there only when each
attribute is timed from its own eligibility, behind older components of its
own sub-core.

On the random attribute-only traffic the mended design meets the bound with no
cycle to spare (eight cycles, four times in one run). In one of them bank 3 was
free and first offered to sub-core 3, which took its own older component on
bank 4, so bank 3 stayed unused while sub-core 0's oldest component waited for
it. The interface now states that a bank goes to one sub-core in a cycle.

Mutants
-------

The top's mutant run on the mended design (``signoff run signoff/lisr_top.toml
--only lock,design,bench,mutants,coverage``, before the bench changes of this
record) passed with two new survivors beside the known 25, 29 and 96, both in
the texel-return buffer's age order: 94 (an older waiting return no longer
stops a younger one from being chosen) and 104 (an older finished return no
longer stops a younger one from being released). The ``test=sample`` run now
includes ``texel_returns``, which holds a round's returns and releases them at
set distances while one sub-core's port is busy every cycle. Applied by hand to
a copy of the RTL, mutant 94 writes two returns' words ORed into one write, and
mutant 104 loses a ticket credit, which the run finds with every return held
(31 texture requests outstanding, not 32). On the new bench (clean-checkout CI
of 60c6d24) the top's survivors are 25, 29 and 96 again, 28 of 30 caught and
19 of 20 in control logic.

The same bench change left the partition's mutant 91 uncaught (a held setup
write dropped when a read comes in the cycle after the bank takes it). The
``test=setup`` run now includes ``setup_traffic``, which rewrites entries at
the setup port's full rate while the banks read, and the partition's mutant
run catches 30 of 30 (control 20 of 20). ``make four-state`` passes on the
mended RTL::

   FOUR-STATE PASS: no control output of lisr_top unknown after reset
