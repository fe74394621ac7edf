Sample builder sub-core selects
===============================

The eleventh pass's worst setup path runs from the return crossbar's
``lane1_valid`` through the sample builder's lane selection into
``u_dt_dy_align`` and ``stage3_dt_dy`` (-51.7 ps at global route, -66.0 ps on
the routed extraction; record: Eleventh layout pass). The selection decoded
each lane's valid and kind, then steered the lane's data by that decode, so
about 320 ps of the 1,056 ps data path lay ahead of the alignment.

Change
------

A sample's halves arrive on one sub-core in consecutive cycles: its s first
half on ``lane0``, then its s second half on ``lane1`` and its t first half on
``lane0``, then its t second half on ``lane1``. Only the s first half is now
found by its kind. Its one-hot hit is loaded into ``stage1_core_select`` with
the first stage and passed on to ``stage2_core_select``, and these two
registers select the later halves:

.. list-table::
   :header-rows: 1

   * - half
     - selected by, before
     - selected by, now
   * - s second (``lane1``), t first (``lane0``)
     - the lane's valid and kind
     - ``stage1_core_select``
   * - t second (``lane1``)
     - the lane's valid and kind
     - ``stage2_core_select``

Every register that the new selects reach loads only while its stage is
valid (``stage2_*`` with ``stage1_valid``, ``stage3_t23`` and
``stage3_dt_dy`` with ``stage2_valid``), so the selects' value in other
cycles does not matter. The kind decodes stay for the module's checks, and
two checks are added: the s second and t first halves must hit exactly the
lanes in ``stage1_core_select``, and the t second half exactly the lane in
``stage2_core_select``.

Proof
-----

``make prove-sample-builder`` (``scripts/prove_sample_builder.sh``, against
fe02906) puts both modules in ``tests/proofs/sample_builder_miter.sv`` on the
same inputs, with each clock gate made the enable of its registers
(``tests/proofs/ungate.py``, whose enable pattern now takes one level of
parentheses), ``scan_en`` held low and the protocol above assumed outside
reset. SymbiYosys proves every output equal by k-induction from reset (depth
5, Yices). One task with every invariant did not finish in 900 s, so the
invariants are proved in nine tasks, each of which assumes the other groups
as they held in the cycle before. That the nine together prove every group
is argued by hand and not checked by a tool.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - the change
     - PROOF PASS, nine tasks
     - 149 s
   * - planted bug: ``t_second`` selected by ``stage1_core_select``
     - PROOF FAIL (``stage3``, ``stage3_dt_dy``, base case at step 4)
     - 125 s
   * - planted bug: the t second half's assumption removed
     - PROOF FAIL (``stage3``, ``stage3_dt_dy``, base case at step 4)
     - 117 s

The proofs of the reciprocal's operand register and the issue queue's write
select were run again after the edit to ``ungate.py`` and pass.

Does the top keep the protocol
------------------------------

The return crossbar registers each bank's result into lane ``4*half + core``
from the half, sub-core and kind that it carries. Every bank has the same
latency. The allocator issues at most one sample a cycle, and its t
component always follows on the next bank in the next cycle for the same
sub-core. The new select therefore reads exactly the lanes that the old
decode found.

The new design relies on lane placement more than the old one did. With the
sub-cores 0 and 1 of ``lane1`` swapped at the sample builder's inputs (a
scratch Verilator build of the bench), the old RTL passed ``sample``,
``special`` and ``workload``, since it found each half by kind and its checks
compared only the data's core field. The new RTL stopped ``sample`` and
``special`` with "sample halves from different sub-cores". A failed
assertion stops the bench with a non-zero exit, which the bench item of the
sign-off fails.

Unit timing
-----------

Both modules were synthesised alone with the top's synthesis settings and
timed in OpenSTA at the slow corner with an ideal 1,176 ps clock, 35 ps of
uncertainty, the 5% late derate, 100 ps of input delay on every lane input
and no wires. Times are after the input delay:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - lanes into ``stage2_ds_dy``
     - 28 cells, 938.1 ps (from a kind bit)
     - 27 cells, 775.7 ps
   * - lanes into ``stage3_dt_dy``
     - 27 cells, 926.5 ps (from ``lane1_valid[0]``)
     - 27 cells, 775.7 ps
   * - worst path in the module, arrival
     - 1,038.1 ps (the lane path)
     - 954.7 ps, from ``stage1_core_select[1]`` into ``stage2_ds_dy[25]``
   * - area
     - 1,865 um2, 14,554 cells
     - 1,832 um2, 14,419 cells

Each bit of ``stage1_core_select`` drives about 135 gates, and its buffer
tree (about 177 ps) makes the select register the module's new worst start,
so the worst path gains about 83 ps rather than 160 ps. These figures have
no wires and no clock tree.

Twelfth pass, placement
-----------------------

``make top-place TOP_DIR=build/lisr_top_r12 THREADS=4`` built the top from
synthesis with this change (cdfd0ae) and the partition's views of
``build/signoff-bank-s5``. Its placement reads -7.1 ps (TNS -17.0 ps), worst
from the offer stage's ``offer_position[3]`` into ``g_dispatch[2].stored[31]``,
against -3.6 ps for the eleventh pass. The sample builder's endpoints, timed
again on each pass's ``4_place.odb`` in a session of their own (placement
estimates, ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - endpoints
     - eleventh pass
     - twelfth pass
   * - ``stage3_dt_dy``
     - -3.5 ps, from ``u_return_xbar/lane1_valid[1]``
     - +28.0 ps, from ``stage2_core_select[1]``
   * - ``stage2_ds_dy``
     - -0.7 ps, from ``u_return_xbar/lane1_valid[0]``
     - +21.6 ps, from ``stage1_core_select[1]``

The twelfth pass has not gone past placement.
