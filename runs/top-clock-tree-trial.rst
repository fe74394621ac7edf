Top level: scan, port buffers, clock trunk and second global route
==================================================================

This trial took the top through scan, port buffering, its clock tree and a
global route. It ran in ``build/top-trial`` from the placement of
``build/lisr_top`` (the placement scripts of this commit), with partition views written from the partition's global-routed
database (``build/bank-trial-views``, clock tree built, parasitics estimated).
Those views put the partition's insertion delay at 255 ps; the flow itself
takes it from the routed partition.

Placement
---------

The flops were swapped for scan flops (8,631) before global placement and
stitched after it, 2,119 in each of chains 32 to 35 on ``clk`` and 155 in
chain 36 on ``ring_clk``. Every port got a buffer (237 inputs, 993 outputs),
and the 697 buffers of the north and south M7 ports were moved into the spine
under their pins::

   worst slack max -56.7
   tns max -179.6
   cells SL   8349    9.0%
   spine: 79.92 um high, 81097 cells, 10406.9 um2 of 38392.3 um2, utilization 27.1%

The worst path runs from the core reset register ``u_reset_tree.u_core_stage``
through its fan-out tree to ``issue1_ready``, which the issue queue forms as
``~rst & ~(&entry_valid)`` and which has 611 ps inside the 530 ps output
budget. One reset register drives every core unit, so this port path shares
a tree of thousands of loads.

Clock tree
----------

The builder made the tree of the top's own registers with the eight partition
clock pins taken off the net, and the script then added the partition trunk:
a root buffer in the middle of the spine, one buffer for each half and one tap
for each column. The top's registers were then delayed by buffers at their
tree's root until both sides met::

   clock balance: top registers 473.7 ps, partition registers 553.2 ps
   clock balance: top registers 552.9 ps, partition registers 550.2 ps

That is 550 ps of insertion to the registers of both levels, within the
595 ps of the plan's budget. The builder's own tree for the top is deep:
88 clock gates at the fourth level with an average sink wire of 348 um, and
five of its own delay buffers in front of the ungated registers.

After repair, at the slow corner with estimated parasitics::

   hold buffers 2,855
   worst slack max -85.0
   worst slack min 8.5
   tns max -10041.2
   design area 109080 um2, 75% utilization (partitions included)

Setup repair started from -169.9 ps at the clock gates of the texel return
buffer (``u_merge/u_buffer/g_texel[*].u_gate``), whose enables come
combinationally from the ``texret_*`` input ports. A clock gate's clock pin is
early by its own subtree, about 150 ps here, so such an enable has that much
less time than a register would have. It ended at -85.0 ps on
``issue1_ready``, with 625 endpoints still failing.

Global route
------------

The full global route did not converge: after 30 extra iterations the router
took the non-default rules off the clock nets and began another 30, and the run
was stopped. A short route of the same database (two iterations) showed where
the overflow lies::

   M3   1731459   635415   36.70%   0 / 12 / 167298
   M5   1294694   332212   25.66%   0 /  5 /  49110
   M7   1261695    88113    6.98%   0 /  5 /   8671
   overflow spine: 50 in 37 gcells
   overflow elsewhere: 47249 in 19665 gcells

Of the overflowing gcells, 9,809 lie over ``u_bank2`` and 9,151 over
``u_bank1``, and 869 nets make them up, nearly all wires between the merge's
register-file outputs and their buffers. The merge's output registers had been
placed up to 80 um up the centre channel (``u_merge/g_port[1].rfwrite[59]`` at
242.4, 274.6 um), pulled toward the north pins during global placement, which
ran before the port buffers existed. Their wires then cross the partitions
sideways, where no horizontal layer is free.

A first fix put two hard placement blockages over everything outside the
spine before global placement (``build/lisr_top``). The global placer did not
keep to them, and detailed placement then failed on 397 instances, among them
the ring node's flip-flops, that it could not move into the spine within its
displacement limit::

   [INFO DPL-0034] Detailed placement failed on the following 397 instances:
   [INFO DPL-0035]  u_ring/u_node.word\[11\]$_SDFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

Its setup repair had reached -43.6 ps (from -325.3 ps) before that. The
blockages were taken out again. The global placer already leaves the areas
under the partitions alone, because no rows lie there, so the next fix is to
cut the rows of the channels and edge margins in the floorplan as well, and
to place their taps only where rows remain.

Not run: the top's placement and global route after that fix, detailed
routing, the final database, GDS and the top's sign-off run. The clock-gate enables from input
ports and the reset path to the issue ports are RTL depth that the next RTL
change should register.
