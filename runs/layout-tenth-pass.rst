Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed
==========================================================================================

The ninth pass's top read -52.8 ps at global route, with the worst path in the
reciprocal's first stage (record: Ninth layout pass). This pass moved the
reciprocal's position select ahead of a new operand register (record:
Reciprocal operand register). It also lifted the clock of the reciprocal's third
stage, and built the top again from synthesis up to its global route
(``build/lisr_top_r10``). It also routed the ninth pass's top
(``build/lisr_top_n2``) and ran its first repair round. Every figure on layout
rests on the abstract SRAM model (``fakeram_256x64``), so each is an estimate.
The partition was not built again; its views are the release run's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - commit
   * - the reciprocal takes each position half from the banks' result ports
       into an operand register, in the cycle in which the lanes load it
     - the first stage's lane select and table lookup (-52.8 ps at the ninth
       pass's global route)
     - b15e1e6
   * - the clock branch of the reciprocal's third stage is lifted to 35 ps
       after the partitions' median register (useful skew); the stage
       launches only into the broadcast register
     - -38.5 ps into ``result`` and +866.1 ps out of it on the ninth pass's
       global-route database (placement estimates), with the capture clock
       89 ps ahead of the launch clock
     - 1bffa49

Placement
---------

``make top-synth top-floorplan top-pdn top-place TOP_DIR=build/lisr_top_r10
THREADS=5`` (54 minutes) placed the new top at -17.7 ps (TNS -24.8 ps, 8
failing endpoints), against -3.6 ps (TNS -14.8 ps, 20 endpoints) for the
ninth pass. The spine holds 83,064 cells (28.2%), against 82,554. The worst
path runs from the port ``issue2_valid`` into the offer stage's
``entry_has_w[11]``. The reciprocal's groups, timed on the placement
database with ideal clocks, are in the record Reciprocal operand register:
its first stage went from +86.4 to +397.6 ps.

.. figure:: lisr_top-tenth-placed.png

   Placement density of ``build/lisr_top_r10`` (the placement stage's
   picture): the spine's cells gather between about a quarter and four
   fifths of the die's width, and both ends of the spine stay almost empty.

Clock tree
----------

``make top-cts top-groute TOP_DIR=build/lisr_top_r10 THREADS=5``. The clock
tree stage took 2 h 9 min (slow corner, estimated)::

   clock balance: top's latest branch 513.3 ps, partitions' median register 507.4 ps
   clock branches: pass 0, 197 branches, median 459.5 ps, from 395.0 to 542.6 ps, 153 early of 497.4 ps
   clock branches: pass 3, 197 branches, median 500.3 ps, from 482.7 to 545.7 ps, 0 early of 497.4 ps
   clock branches: 368 delay buffers

.. list-table::
   :header-rows: 1

   * - clock tree stage, slow corner, estimated
     - ``build/lisr_top_n2``
     - ``build/lisr_top_r10``
   * - branches after the balance
     - 483.2 to 558.5 ps
     - 482.7 to 545.7 ps
   * - delay buffers
     - 440
     - 368
   * - setup after the stage's repair at the worst endpoint
     - -12.0 ps
     - -64.2 ps
   * - stage's end: setup, TNS, hold
     - -9.3 ps, -18.1 ps, +1.9 ps
     - -60.8 ps, -831.3 ps, +9.8 ps
   * - hold endpoints before repair, hold buffers
     - 1,131
     - 1,527, 1,841

The stage's worst path is the port path of the placement. It has about
578 ps of port wire, buffers and logic against a budget of about 589 ps. The
input delay refers to a queue-entry register whose clock arrives late, while
the offer stage's register arrives early. The two clocks share only the
trunk, so both the skew and the 5% derate count in full.

Both clock-tree databases were timed again in one session each, on placement
estimates with propagated clocks (``report_worst_slack`` and the worst slack
of each group's D pins):

.. list-table::
   :header-rows: 1

   * - group
     - ``build/lisr_top_n2``
     - ``build/lisr_top_r10``
   * - whole top (TNS)
     - -12.8 ps (-146.3 ps)
     - -89.1 ps (-1,774.1 ps)
   * - offer stage
     - -9.9 ps, 17 failing
     - -89.1 ps, 51 failing
   * - dispatch registers
     - +21.0 ps
     - +17.9 ps
   * - reciprocal operand register
     - (none)
     - +103.7 ps
   * - reciprocal first stage
     - +38.0 ps
     - +354.2 ps
   * - reciprocal second stage
     - +13.4 ps
     - -0.9 ps, 1 failing
   * - reciprocal result
     - -9.3 ps, 5 failing
     - +16.8 ps
   * - merge
     - -12.8 ps, 5 failing
     - -6.1 ps, 5 failing

The reciprocal's paths are repaired: its first stage gained 316 ps and its
result 26 ps. In their place the offer stage's port paths lost 79 ps, which
the RTL change did not touch.

Global route
------------

The global route took 25 minutes and left no overflow (``overflow spine: 0
in 0 gcells``). After its slew repair it read::

   worst slack max -95.4
   worst slack min -6.9
   tns max -3607.6

The worst path is the same port path. Its input delay now refers to
``g_queue[0].u_queue.g_entry[2].stored[1]``, at 565.5 ps (late arrival),
while the capture register ``entry_has_w[11]`` is at 451.7 ps (early
arrival). The 114 ps between them decide the path. The ninth pass read
-52.8 ps here.

The clock-tree database was timed again in a session of its own (placement
estimates, propagated clocks). Of the issue ports' endpoints, 53 fail setup.
The table gives each group's clock arrival (late, slow corner) and the worst
setup slack of the paths that leave the group:

.. list-table::
   :header-rows: 1

   * - capture group
     - failing
     - worst setup in
     - clock
     - worst setup out
   * - offer stage ``entry_has_w[*]``
     - 15
     - -89.1 ps
     - 492.2 ps
     - +654.0 ps
   * - offer stage ``entry_pending[*]``
     - 16
     - -89.1 ps
     - 493.5 ps
     - +279.5 ps
   * - offer stage ``same_quad[*]``
     - 8
     - -14.5 ps
     - 496.0 ps
     - +326.4 ps
   * - queues' entry clock gates (``g_entry[*].u_gate``, enable pin)
     - 7
     - -65.6 ps
     - 387.6 to 389.7 ps
     - (a gate)
   * - queues' ``entry_remaining[25..31]``
     - 7
     - -14.8 ps
     - 490.0 to 500.0 ps
     - +351.7 ps

The offer stage's groups leave with 279 to 654 ps of setup slack. A later
clock at those registers alone would therefore cost no setup. Their 14 leaf
buffers also drive other registers: the allocator's open masks, ``wait_count``,
and the offer stage's ``oldest_bank``, ``offer_valid`` and ``offer_precedes``
(``clknet_leaf_39_clk_regs`` and ``clknet_leaf_43_clk_regs``, for example).
Those launch the allocator's paths, so the branch balance cannot lift the
port paths' registers alone. They would need a delay buffer of their own on
each leaf net (``insert_buffer -load_pins`` after the tree). The
queues' entry gates take their enable from the issue ports through logic. A
gate's clock pin stands ahead of its branch, about 100 ps before the
registers, so a lifted clock does not help there. An enable that no longer
depends on the port would, as it did for the texel buffer's gates. Neither
was tried in this pass.

The ninth pass routed
---------------------

``make top-route TOP_DIR=build/lisr_top_n2 THREADS=10`` took 1 h 31 min of
detailed routing and ended with 0 violations. The repair round
(``flow/scripts/eco.tcl``) then ran by hand on it, at THREADS=8 (54
minutes). It ran by hand because the working tree's RTL had changed, and
``make top-eco`` began to build the whole top again, from synthesis. That
run was stopped at its global placement. It had written new synthesis,
floorplan and power-grid databases over the ninth pass's. Its placement and
later databases are the ninth pass's own. On the routed extraction:

.. list-table::
   :header-rows: 1

   * - repair round on ``build/lisr_top_n2``, slow corner
     - setup
     - hold
   * - before repair
     - -169.6 ps
     - -38.3 ps
   * - after ``repair_design`` (59 nets) and setup repair
     - -8.3 ps at ``u_reciprocal/u_upper/result[19]``
     -
   * - after the hold steps
     - -8.3 ps
     - -38.3 ps at ``u_merge/u_buffer/ticket[3][1]``

The hold steps put 739, 4 and 213 delay cells at register pins and 302 hold
buffers elsewhere. They left 17 pins whose setup slack could not take a cell,
and the worst of these, at the texel-return ports' ticket registers, kept
-38.3 ps. The load-pin step found 460 pins over 304 ps on 183 nets, buffered
all 183, and left 48 nets to the port buffers.

The round's detailed route (``flow/scripts/eco_route.tcl``) reached
DRT-1231 after 17 minutes (``Pin
u_request_xbar/u_allocator/u_offer/offer_component[223]$_DFF_P_/SE does not
have access point``). As written, it then released every signal net and
began a full route again. That route was stopped after its 0th iteration, so
the CPU could go to the tenth pass's route. The ninth pass's top has no
routed repair round.

Tenth pass routed
-----------------

``make top-route TOP_DIR=build/lisr_top_r10 THREADS=14`` started at 00:28
UTC. Its violations after the 0th to the 9th
iteration were 50,907, 14,905, 14,164, 1,271, 287, 44, 16, 15, 15 and 1; the
ninth pass's were 51,202, ..., 13,386, 1,217, 232, 21, 6, 3, 3 and 0. The
route ended at its iteration limit after 1 h 37 min of detailed routing
(1 h 48 min for the stage) with one violation left, a short on M3 between
``u_return_xbar/_2185_`` and VSS at (307.37, 161.44) um
(``reports/route_drc.rpt``). The stage wrote ``5_3_route.odb``. The repair
round routes its changed nets again, and the sign-off command's routing item
judges what is left. The next steps are the repair and slew
rounds, final, GDS and the sign-off run.

Tenth pass's repair round
-------------------------

``make top-eco top-slew top-final top-gds TOP_DIR=build/lisr_top_r10
THREADS=10`` ran the repair round on the routed top. Slow corner, the flow's
extraction::

   before repair           worst slack max -68.3   worst slack min -18.9
   repair_design           68 slew violations, 65 buffers, 2 resized
   setup repair            359 endpoints, 663 resized (252 up, 411 VT), 35 cloned, 1 buffer
                           -68.3 to -32.3 ps, 16 endpoints left, worst at u_offer/entry_has_w[11]
   hold                    1,255 delay cells at register pins from the input ports, 281 hold buffers,
                           then 158 and 1 delay cells; 1 pin left for its setup slack
   load-pin slew           356 pins over 304 ps on 148 nets, 148 buffers, 41 nets left to the port buffers
   changed                 5,224 cells, wires of 8,901 nets destroyed
   route of the changed nets, violations by iteration
                           37,822  4,570  3,053  351  64  4  4  0, 1 h 2 min at 10 threads
   after the route         worst slack max -250.8  worst slack min -19.8  tns max -9,650.2

The repair's own estimate was -32.3 ps. The route of the changed nets cost
218.5 ps of it. Timed again on the round's extraction
(``reports/5_4_eco.rerouted.spef``), 91 endpoints fail: 1 below -250 ps, 20
from -250 to -200 ps, 16 from -200 to -150 ps, 7 from -150 to -100 ps, 8 from
-100 to -50 ps and 39 above -50 ps. The worst path runs from
``u_return_xbar/lane1_valid[0]`` into ``u_sample_builder/stage2_ds_dy[25]``.
A BUFx2 clone that the setup repair added (``clone28326``) takes 179.2 ps
there, and a BUFx2 further on takes 89.7 ps.

The slow nets are nets that the round routed again, with long detours in
the crowded middle of the spine. The global route's guides of four of them
(``reports/5_4_eco.rerouted.spef`` and the guides in ``5_4_eco.odb``):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - driver to loads
     - guide length
     - slowest wire stage on the 400 worst paths
   * - ``net3533`` (a port wire into four delay cells)
     - 5
     - (433, 176) to (298, 180) um
     - 412 um, M2 to M7
     - 127.4 ps
   * - ``u_return_xbar/net28287``
     - 48
     - x = 268 to 276 um
     - 576 um, M1 to M7
     - 128.1 ps
   * - ``u_merge/u_buffer/net28241``
     - 5
     - (345, 178) to (268, 179) um
     - 341 um, M1 to M6
     - 107.8 ps
   * - ``net28320`` (the clone's output)
     - 7
     - x = 284 to 317 um
     - 221 um, M1 to M7
     - 23.2 ps, with 179.2 ps in its BUFx2 driver

The global route of the tenth pass had left the middle of the spine red in
its congestion map (``reports/spine_congestion.png``), with no overflow. The
round then added 1,843 cells there, most of them delay cells at the texel
buffer's data registers.

**Why so many delay cells.** The input paths' hold slack at the clock-tree
stage, on placement estimates, and on the routed extraction before the
repair round (fast corner, ``scan_en`` free, every endpoint of a path from an
input port under +120 ps at the clock-tree stage):

.. list-table::
   :header-rows: 1

   * - 
     - clock-tree stage
     - routed
   * - register pins under +10 ps
     - 0
     - 583 (513 ``u_merge/u_buffer/g_texel[*].data``, 53 queue entries'
       ``stored``, 14 ``ticket``, 2 ``lookup_ticket``, 1 other)
   * - register pins under 0 ps
     - 0
     - 177

For the 583 pins the slack fell by 41.1 ps at the median, 30.3 ps at the
tenth percentile of the fall and 51.3 ps at the ninetieth, from 19.8 to
61.9 ps. On ``g_texel[2].data[222]`` (+53.6 ps to -7.6 ps) the fall of
61.2 ps splits into 9.2 ps of an earlier reference register (the routed
tree's register nearest the mean arrival is another one), 26.8 ps of faster
data (the port's net, its buffer and the wire to the D pin read 82.3 ps on
placement estimates and 55.5 ps routed), and 23.7 ps of a later capture
clock (325.3 ps estimated, 349.0 ps routed). Placement estimates therefore
miss hold on the input paths by about 40 ps, on both the data and the clock
side. Covering the median fall in the clock-tree stage's hold margin would
put a delay cell at 1,048 pins (margin 50 ps) and still leave 320 under
+10 ps after the route; a margin of 70 ps would leave 4, for 2,043 pins.

**Clock arrivals, estimated and routed.** The same two databases, at the
8,644 register clock pins of the top (late arrival at the slow corner, early
at the fast):

.. list-table::
   :header-rows: 1

   * - 
     - late, estimated
     - late, routed
     - early, estimated
     - early, routed
   * - tenth to ninetieth percentile
     - 488.3 to 506.3 ps
     - 494.0 to 532.4 ps
     - 278.9 to 292.7 ps
     - 285.2 to 313.4 ps
   * - median
     - 498.1 ps
     - 511.7 ps
     - 283.8 ps
     - 297.7 ps

The routed clock comes later by 11.6 ps at the median (late; from -20.4 to
46.0 ps) and spreads twice as wide. By group (late, median): the texel
buffer's data registers +23.0 ps, the return crossbar +30.1 ps, the sample
builder +11.5 ps, the reciprocal +11.7 ps, the queues +7.5 ps and the offer
stage +3.8 ps. The branch balance works on the estimates, so the groups
in the crowded middle of the spine end up late once routed.

**Slew round.** ``repair_design`` found 69 slew violations (17 resized, 30
buffers), many at the delay cells behind the detoured port wires (387.7 ps
at ``hold_mend_15828503/A``). Its route stopped on DRT-1231 at
``u_reciprocal/operand_value[19]$_DFF_P_/SE``, and the retry of commit
bf094a7 stopped too: the caught message is the bare id, so the pin was not
found (``eco: no pin in 'DRT-1231'``). Commit 13efb4b reads the pin from the
router's line in the stage's log. The slew round's route was started again
by hand with that script, to run the retry once. It was stopped after about
35 minutes, before it reached DRT-1231 again, so that the eleventh pass's
route had the cores, and the retry has still not run end to end. The tenth
pass's top is not taken to sign-off, since its setup stands at -250.8 ps.

Noticed
-------

- The ninth pass's record says that the global-route database was timed again
  "from the stage's database and guides". ``read_guides`` gives the timer no
  parasitics (``GRT-0008 The read_guides command does not allow parasitics
  estimation from the guides file``). That figure (-38.5 ps) rests on
  placement estimates of the routed database, so it shows no disagreement
  with the stage's -52.8 ps.
- A routed repair round costs more than its repair. On the ninth pass's top,
  DRT-1231 sent the round's route back to a full route of every net (about
  1.5 hours at THREADS=14). Routing, two repair rounds, final, GDS and the
  sign-off run then take about seven hours, more than one session.
- A make target on one top redoes every stage whose sources changed, even
  when the stage that was asked for is a later one. Changing the RTL while a
  top from the older RTL waits for its later stages ties that top to stage
  runs by hand.
