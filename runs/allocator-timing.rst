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
