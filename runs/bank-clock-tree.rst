Partition clock tree and scan order
===================================

The partition's tree is built by ``clock_tree_synthesis`` on the placed
database (``flow/lisr_bank/cts.tcl``), with LVT buffers, clusters of 20
sinks and the clock wire resistance of M5. Setup is then repaired at the slow
corner and hold at the fast one, with 12 ps of hold margin and ``scan_en``
free, so that the shift paths are repaired too. Latencies below are slow-corner
arrivals at the clock pins with estimated parasitics.

SRAM clock pins
---------------

The first trial took the two SRAM clock pins off the net before the tree was
built and hung each on the nearest leaf of the ungated registers' tree
afterwards. The SRAMs then came 412 and 434 ps after the clock port, 80 to
100 ps after the latest flip-flop (335 ps). Left on the root net, they are
sinks at the same level as the 82 clock gates and arrive at 270 and 300 ps,
against a flip-flop median of 317 ps. They now stay on the root.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - flip-flops, min / median / max (ps)
     - SRAMs (ps)
     - worst hold before repair (ps)
   * - hung on a register leaf after the tree
     - 131 / 285 / 335
     - 412, 434
     - -145.6
   * - on the root with the clock gates
     - 153 / 317 / 345
     - 271, 301
     - -47.9

Scan order and hold buffers
---------------------------

With the chains stitched by location alone, hold repair added 6,325 buffers
and took the utilization from 57% to 63%. Of 6,163 hold buffers traced to
their loads, 3,761 sat on scan inputs in the w table: a chain passed from one
clock gate's flip-flops to another's every few stages, and the gated branches
lie up to 50 ps apart (293 to 343 ps by gate). The stitch now keeps each
clock gate's flip-flops together and changes branch only 82 times a
partition.

.. list-table::
   :header-rows: 1

   * - scan order
     - hold buffers
     - utilization
     - WNS after repair (ps)
     - worst hold (ps)
   * - by location
     - 6,325
     - 63%
     - -14.0
     - +9.4
   * - by clock gate, then location
     - 532
     - 59%
     - +18.4
     - +11.1

Gated branches
--------------

Read at one corner, the tree's spread is smaller than ``report_clock_skew``
suggests, since with both corners loaded that report sets the slow arrival of
one register against the fast arrival of another (186 to 244 ps). At the slow
corner alone, with estimated parasitics, the 5,517 register and SRAM clock
pins arrived between 262.1 and 335.4 ps. Within each clock gate's branch the
spread was 5 to 19 ps, but the 85 branches stood 73 ps apart: the big gated
groups of the w multiply and the plane evaluation came first
(``u_w_multiply/u_operands`` at 264.6 ps on average) and the w table's groups
last (``g_group[24]`` at 332.1 ps). That alone would use most of the 100 ps of
skew across both levels.

The clock-tree stage now lifts every branch whose mean lies more than 8 ps
below the median of all sinks by a delay buffer ahead of its clock gate's
clock pin (BUFx2, or BUFx8 ahead of an SRAM, since a BUFx2 into the SRAM's
clock pin stepped it by 95 ps), and repeats until no branch is early. A
late branch and the ungated registers keep their tree::

   clock branches: pass 0, 85 branches, median 313.0 ps, from 265.3 to 338.7 ps, 21 early
   clock branches: pass 5, 85 branches, median 317.8 ps, from 305.7 to 336.6 ps, 0 early
   clock branches: 42 delay buffers

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - sinks, slow corner (ps)
     - hold buffers
     - WNS after repair (ps)
     - worst hold (ps)
   * - builder's tree
     - 262.1 to 335.4
     - 532
     - +18.4
     - +11.1
   * - gated branches lifted
     - 305.7 to 336.6
     - 588
     - +13.4
     - +11.2

Global and detailed route
-------------------------

The global route on M2 to M6 ended without overflow (M2 40.7%, M3 40.3%,
M4 26.6% used). After repair on its parasitics the stage reported::

   worst slack max 1.0
   worst slack min -71.4
   tns max 0.0

The hold figure comes from one gated branch, ``clkbuf_2_2_0`` of
``u_w_table/g_group[52]``, whose estimated delay rose to 122.7 ps at the fast
corner, and the same report lists input slews of 700 to 830 ps on a few
hundred pins against the 320 ps limit. Both appeared only after the
incremental route that follows the repairs, and neither was traced further.

Detailed routing placed the filler and decap cells first and then ran the
router at eight threads. It did not finish in this session::

   iteration     0      1      2     3     4     5    6    7    8
   markers   18370   3607   2779   707   234   123   94   28   28
   minutes      18     26     21    23    15    16   18   40   23

The load average stayed between one and two for most of the run, so the
router worked on very few regions at a time. The ninth iteration was stopped
with the session, and the stage now ends after ten iterations, leaving any
markers to the sign-off routing check. Whether the fill placed ahead of the
router slows it, as against fill after routing, has not been tried.

Second pass
-----------

The stages were run again on a new machine from a clean build folder, with
the gated branches lifted and the scan outputs' tie buffers removed. The
first global route of this pass ended as before (WNS -3.1 ps, hold -50.0 ps,
estimated). With the lower layers derated more (0.5 on M2, 0.4 on M3, 0.2
above, against a flat 0.25), M2 and M3 lost a fifth of their demand to M4 to
M6, but the route took nets on long detours around the densest part of the
placement. ``setup_accept`` ran through 192 routing cells from an inverter at
the partition's edge to the clock gate of ``u_setup`` 60 um away, and the
stage ended at WNS -256.9 ps. That derating was dropped.

The placement's density map after the tree showed why. In a 10 x 10 grid of
bins, the middle of the partition held 79 to 86% of cell area while the
average outside the SRAMs was about 55%, since the global placer ran
timing-driven at a target density of 0.66 without routability. It now runs
routability-driven at 0.6::

   densest bin after the tree     86%  ->  79%
   WNS after placement          +24.6  ->  -7.4 ps
   after the tree (WNS, hold)   +13.5, +11.2  ->  +14.2, +4.8 ps
   global route, M2 / M3 used   41.6 / 41.4%  ->  46.2 / 44.7%
   global route (WNS, hold)     -3.1, -50.0  ->  -1.4, -36.2 ps

The net ``setup_accept`` then took 12 routing cells. The partition's mean
insertion at the slow corner on the global-route estimate is 311.2 ps, which
is the figure that the top's trunk balances to.

Detailed routing of this placement (eight threads, fill first) took 47
minutes for its first iteration and left 17,948 markers, nearly all on M2 to
M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    297      0    205      0     24      0
   EOL                  0    830      0    235      0    138      0     28      0      0
   Metal Spacing       36    462      0   1397      0    640      0    201      0     21
   Recheck             15   2279      0   1335      0    487      0     60      0      0
   Short                0   1505     86    654     24    510     26     83      0     34
   eolKeepOut           0   4638      0    805      0    758      0    132      0      3

The second iteration took 59 minutes and left 3,226 markers (807 of them
end-of-line keep-outs on M2 and 611 spacing markers on M3). The third had
reached 30% with 3,056 when the run was stopped, so this pass has no routed
partition either.

A trial with the fill placed after routing in place of before (six threads,
on the first global route of this pass) was no faster, with 60% of its first
iteration done after 20 minutes, and was stopped.

Not checked here: the tree after detailed routing, the extracted slack at
either corner, the clock slew, the GDS and every sign-off check that needs the
routed layout.
