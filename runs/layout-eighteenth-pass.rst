Eighteenth layout pass: far clock loads split, stopped after routing
======================================================================

Both levels were built from empty build folders on 30 December, from the RTL
of commit 94647f5. The partition ran with ``THREADS=8`` and the top with
``THREADS=12``. The top's clock-tree stage had a new step that split far
buffer loads (commit c3d1666), and its ECO rounds kept the input ports'
buffers (commit 5285c23). The routed clock tree was worse than the
seventeenth pass's, so the pass was stopped during the repair round's route.
Three trials of the clock-tree stage then ran to the global route. None of
them made a finished layout, so the seventeenth pass stays the top's last
finished layout.

The partition
-------------

- ``make bank-gds THREADS=8``: 53 minutes from synthesis to GDS.
- ``make bank-views``: the abstract is byte for byte the same as the one
  written from the placed partition, and the insertion runs from 219.4 to
  284.2 ps, with a median of 242.0 ps.
- ``signoff run signoff/lisr_bank.toml --record --out build/signoff/lisr_bank -j 4``:
  SIGNOFF PASS, 28 checks passed. Setup is +16.96 ps and hold +1.59 ps,
  the same figures as the thirteenth pass.

The top's synthesis, floorplan and power grid ran while the partition was
still being built, against the partition's abstract from its placement. A
second synthesis with the final views (``TOP_DIR=build/scratch_synth``) wrote
the same netlist, byte for byte.

The first tree (commit c3d1666)
-------------------------------

The clock-tree stage gained a step that groups far buffer loads. For every
buffer that drives only buffers and clock gates, each group of two or more
loads lying over 40 um away got a BUFx12 at the group's centre, fed from the
far driver's own input. The step inserted 21 buffers:

- two for ``wire26927``, over six and two of its leaves;
- four in the merge's port-0 write tree;
- the rest on the upper levels of the ungated tree.

A second step moved a driver to the centre of its loads. It kept 2 of 39
candidates.

The stage met the plan's window on its estimates: 474.4 to 548.6 ps, 74.2 ps
wide. The other stages ran as follows:

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - result
   * - placement (15:22 to 15:49)
     - as in the flow
   * - clock tree (15:53 to 16:32)
     - window 474.4 to 548.6 ps on placement estimates; setup -3.7 ps,
       hold +9.5 ps
   * - global route (16:59 to 17:09)
     - no overflow; setup -63.0 ps, hold -31.6 ps, TNS -4.54 ns; the clock
       window on its parasitics 477.7 to 621.6 ps, the latest sink
       ``u_merge/g_port[0].rfwrite[47]``
   * - detailed route (17:13 to 17:57)
     - 0 violations, 42.4 min at 12 threads, peak 14.9 GB
   * - repair round on its estimates (17:58 to 18:07)
     - routed extraction before the round: setup -98.3 ps, hold -35.7 ps;
       after it: setup +4.9 ps, hold +9.6 ps; 3,557 cells changed, 85,268
       locked for the legalisation; 733 port buffers kept as routed
       (``eco: 733 port buffers kept as routed``)
   * - repair round's route
     - stopped at 18:07, unfinished

The global-route stage at that time only printed the window and did not
check it (commit 42c4b54). The routed extraction
(``build/lisr_top/reports/5_4_eco.routed.spef``) was read in a probe session
with the partition's views and the functional constraints:

- sinks of both levels from 451.8 ps to 629.5 ps, 177.7 ps wide;
- the latest sink is ``u_merge/g_port[0].rfwrite[47]``, at 541.0 ps on the
  stage's placement estimates and 580.5 ps in a probe's global route
  without the stage's repair;
- 33 of the top's 8,648 sinks come after 575 ps;
- the partitions' clock pins come at 232.4 to 253.9 ps.

Against the placement estimates, the routed sinks come a median 14.4 ps
later (90th percentile 43.9 ps). Against the global route's parasitics
they come a median 10.5 ps earlier.

The cause lies in the upper nets. The new buffers hang long wires on the
upper nets of their trees, so every sink under those nets comes later. This
is worst in the merge's port-0 write tree, which gained four such buffers.
That tree was the latest branch on the estimates, and it got later still on
the global route and once routed. The seventeenth pass's routed tree,
without the step, ended at 594.4 ps.

The picture of the routed database (``lisr_top-eighteenth-route.png``,
written by ``flow/scripts/layout_picture.tcl`` with ``PICTURE_DB`` set to
``build/lisr_top/5_3_route.odb``):

.. image:: lisr_top-eighteenth-route.png

Trials to the global route
--------------------------

Each trial ran from the same placed database, with ``THREADS=5``, in a
folder of its own under ``build/``. It ran a copy of the clock-tree stage
and then the global-route stage, which from commit a59f2f2 on checks the
window of both levels on its own parasitics against the requirements'
limits (100 ps, by 595 ps).

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - window on placement estimates
     - window on the global route's parasitics
     - setup, hold, TNS at the global route
   * - the seventeenth pass's stage, with late branches re-fed 15 ps inside
       the window's end
     - 475.1 to 548.6 ps
     - 477.9 to 611.9 ps (``rfwrite[33]``): stopped
     - -113.1 ps, -30.7 ps, -19.69 ns
   * - far loads split only behind the builder's wire-repair buffers (two
       buffers, both on ``wire26927``; commit fdb2915)
     - 475.1 to 548.6 ps
     - 483.0 to 589.0 ps (``rfwrite[47]``), 106.0 ps wide: stopped
     - -59.8 ps, -17.1 ps, -4.37 ns
   * - the wire-repair split, with late gated branches re-fed 40 ps inside
       the window's end (the flow after commit 6864e9e)
     - 473.9 to 548.6 ps
     - 478.4 to 565.1 ps (``u_offer/same_quad[17]``), 86.7 ps wide: passes
     - -54.1 ps, +3.2 ps, -3.28 ns
   * - the first tree above (commit c3d1666)
     - 474.4 to 548.6 ps
     - 477.7 to 621.6 ps
     - -63.0 ps, -31.6 ps, -4.54 ns

These results set the flow at commit fdb2915:

- Splitting far loads behind the builder's wire-repair buffers alone gives
  the best tree of the three. It takes 23 ps off the latest sink and halves
  the setup miss at the global route.
- The split is therefore limited to the wire-repair buffers, and the driver
  move is taken out.
- The latest sink is still on the merge's port-0 write tree. The stage's
  estimates put it at about 541 ps, and the global route and the routed
  extraction put it 40 to 90 ps later.
- Re-feeding late gated branches 40 ps inside the window's end, rather than
  15, brings the write tree in, and the tree passes the global-route check.
  The flow now does this. It has not been routed.

The checks
----------

- The clock window check, seen failing on a bad input: a copy of the stage
  on a placement made with the partition's early views (the window is
  444.4 to 548.8 ps, 104.4 ps wide) stopped with ``clock window: 444.4 to
  548.8 ps leaves the window of 80 ps ending by 560 ps``. The same check in
  the global-route stage stopped both trials above.
- The partition's sign-off run passed, as given above. The top's sign-off
  run, flat timing, scan shift, views and the SLVT share were not run,
  since the top has no final database from this pass.
- ``.ci/run`` on a clean clone of commit 5285c23: passed, 28.7 min, beside
  the partition's build and the top's synthesis.
