Top level: rows in the spine only, partition views and clock trunk
=================================================================

This pass took the top again from synthesis on a new machine, in
``build/lisr_top``, with the partition of the same pass (``build/lisr_bank``).

Rows
----

The floorplan now keeps rows only in the spine. Of 1,124 rows, the 828
outside it were removed, so the channels and the edge margins hold no cells,
and the M7 strap pieces north of the upper partitions, which no longer met a
rail, were dropped from the north band. Global placement could then put no
register up the centre channel. After placement, at the slow corner with
estimated parasitics::

   port buffers moved into the spine: 697
   worst slack max -41.1
   tns max -749.6
   cells SL   9439   11.3%
   spine: 79.92 um high, 83523 cells, 10745.4 um2 of 38392.3 um2, utilization 28.0%

The trial placement of the previous pass, with rows in the channels, had
reached WNS -56.7 ps and TNS -179.6 ps.

Partition views
---------------

The first clock-tree run of this pass read partition views written from the
placed partition, whose clock pin carries the load of every register
(several pF). The trunk's column taps then reached the partition pins at
about 620 ps. The views are now written from the newest partition database
with a clock tree, and the clock-tree stage stops on views from before it.
With views from the partition's global-routed database the clock pin is
11 fF, and the trunk alone, built on the placed top with the top's own
registers taken off the clock net, reached every partition pin at 296.5 to
297.5 ps (slow corner, estimated parasitics, ``clk_trunk`` at 81.0 ps with a
slew of 177.5 ps after the unbuffered wire from the south pin).

Clock branch balance at the top
-------------------------------

The second clock-tree run then read 800.2 ps for the partitions' registers
(their pins plus the partition's own 311.2 ps). The top's own tree, built
the same way, still put the pins at 302.8 ps, so the 190 ps came from the
branch balance. The timer counts the partitions among the registers, since
their timing model has setup and hold checks on ``clk``, so each partition's
clock pin was taken for an early branch and got a delay buffer in each of
eight passes. The balance now leaves the partitions out. Both runs were
stopped.

A third run, with the partitions left out of the balance, lifted the top's
own gated branches and then delayed its tree's root to meet the
partitions::

   clock branches: pass 0, 89 branches, median 473.9 ps, from 415.5 to 542.0 ps, 13 early
   clock branches: pass 7, 89 branches, median 499.0 ps, from 453.0 to 542.0 ps, 4 early
   clock balance: top registers 467.9 ps, partition registers 613.8 ps
   clock balance: top registers 614.9 ps, partition registers 610.1 ps

Setup repair after that tree started at -128.3 ps with 792 failing endpoints,
the worst at the allocator's starvation registers
(``u_request_xbar/u_allocator/starve_core[1]``), and had not ended when the
session closed. With the trunk at about 300 ps and
the partition's insertion at 311.2 ps on its global-route estimate, the
registers of both levels come to 610 ps, above the 595 ps limit, so the
trunk, the partition's tree or both need to be shorter. The partition's own
ungated registers sit behind nine delay buffers (220 ps) that the tree
builder added to match its gated branches, and its gated branches have
three buffer levels behind ``ICGx1`` clock gates.

Not run in this pass: a completed clock tree with repair, global and
detailed route, the final database, GDS and the top's sign-off run.
