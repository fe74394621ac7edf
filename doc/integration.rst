Lenticular-ISR integration
==========================

Lenticular-ISR is handed to the shader core as one hard macro, ``lisr_top``,
of 480.384 x 304.560 um. It contains eight placements of the hardened
partition ``lisr_bank`` and the top's own logic in a horizontal spine between
them. The shader core sees only the top's pins on the four edges of the
outline and its supply pins on M9. The partition's views are handed over as
well, since the top's timing and layout rest on them.

The design is not signed off. The views and the figures in the sections below
come from the final databases of the nineteenth layout pass, unless a figure
names another run: ``make signoff`` from empty build folders with the flow at
this commit (record: Nineteenth layout pass: make signoff from empty build
folders). Its partition is built from the same RTL and flow as the
thirteenth pass's and reads the same figures, SIGNOFF PASS (record:
Thirteenth layout pass: the top with the allocator's bank order). Its top is
built from today's RTL (the allocator's position and sample tokens given
after the pick, commit 94647f5). That top misses setup at the slow corner,
one output port budget and the slew limit at one port buffer's input (see
Estimates and open items). Figures that name an earlier pass come from an
earlier top and were not measured again. Every figure that involves the SRAMs
rests on the abstract ``fakeram_256x64`` model and is an estimate (see
Estimates and open items).

Views
-----

``make views`` writes the views from the final databases of both levels
(``6_final.odb`` with its GDS and SPEF) into ``build/views``, or into
``VIEWS_DIR`` when it is given. It reads the build folders and writes nothing
into them. It checks with KLayout that the top's GDS holds the partition's
own layout in eight placements, four at R0 and four mirrored, and that every
view below exists and is not empty, and it fails otherwise, as it does when a
database is missing. ``make signoff`` runs it after the sign-off runs and the
project's own checks. Each level's folder also keeps the sessions' logs and
the constraints that its timing models were written from
(``lisr_bank.views.sdc``, ``lisr_top.views.sdc``). Each timing model is
written in a session with its corner alone. On the final databases of the
nineteenth pass ``make views`` wrote all 27 views and read VIEWS PASS. On the
seventeenth pass's views, the top's fast model gave ``texreq_valid`` 473 to
597 ps of clock-to-output against 708 to 1,003 ps in its slow one; these were
not read again.

.. list-table:: Hand-off views in ``build/views``
   :header-rows: 1

   * - view
     - partition (``lisr_bank/``)
     - top (``lisr_top/``)
     - written by
   * - GDS
     - ``lisr_bank.gds``
     - ``lisr_top.gds``, with the partition's own layout in all eight
       placements
     - the flow's ``bank-gds`` and ``top-gds`` stages, copied
   * - LEF abstract
     - ``lisr_bank.lef``, with every obstruction over the whole outline,
       and ``lisr_bank.top.lef`` without the M6 obstruction, which the top
       was placed and routed with
     - ``lisr_top.lef``
     - ``write_abstract_lef``
   * - Liberty, one corner each
     - ``lisr_bank_slow.lib``, ``lisr_bank_typical.lib``,
       ``lisr_bank_fast.lib``
     - ``lisr_top_slow.lib``, ``lisr_top_typical.lib``, ``lisr_top_fast.lib``
     - ``write_timing_model``
   * - Verilog
     - ``lisr_bank.v`` (logic cells), ``lisr_bank.pg.v`` (every cell, with
       supply connections)
     - ``lisr_top.v``, ``lisr_top.pg.v``
     - ``write_verilog``
   * - SPEF
     - ``lisr_bank.spef``
     - ``lisr_top.spef``
     - the final stage's extraction, copied
   * - SDC
     - ``lisr_bank.func.sdc``, ``lisr_bank.shift.sdc``, and the
       constraints as written in ``constraints/``
     - ``lisr_top.func.sdc``, ``lisr_top.shift.sdc``, and ``constraints/``
     - ``write_sdc`` after reading the constraints on the routed clock tree
   * - pin order
     - ``lisr_bank.pins.rst``
     - ``lisr_top.pins.rst``
     - ``make pin-order``

The partition's abstract and timing models are those of ``make bank-views``,
which the top's synthesis and layout read. Each timing model is written in a
session with its corner alone, from the functional constraints without the
input driving cell, because the model would otherwise count the driver's
delay into every arc. The top's models read the partition's model of the same
corner. The constraints in ``constraints/`` source a procedure of the sign-off
command that places each budget at the register nearest the mean clock
arrival. The written SDC names that register with ``-reference_pin``, so it
can be read without the procedure.

The kit has one extraction model, so a single SPEF per level serves the SS,
TT and FF corners. The sign-off command extracts the same layout again. In
the release run its SPEF of either level had the same values as the one
handed over (not compared again since). The two differed
only in the names of some clock-tree nets (1,528 at the top), in which
the sign-off command removes the escape before a slash. The SPEF handed over
keeps the names of the netlists handed over.

Floorplan
---------

The outline is 480.384 x 304.560 um (0.1463 mm2). It was fixed at RTL freeze
from the partition's outline of 110.592 x 110.160 um. The partitions form two
rows of four. The upper row runs west to east at R0 and the lower row is
mirrored about the x axis (MX), so that every partition's pins face the
spine. The table gives the lower left corner of each placed outline, as the
top's final database and GDS hold it.

.. list-table:: Partition placements
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_bank0``
     - 3.456
     - 192.240
     - R0
   * - ``u_bank1``
     - 124.416
     - 192.240
     - R0
   * - ``u_bank2``
     - 245.376
     - 192.240
     - R0
   * - ``u_bank3``
     - 366.336
     - 192.240
     - R0
   * - ``u_bank4``
     - 3.456
     - 2.160
     - MX
   * - ``u_bank5``
     - 124.416
     - 2.160
     - MX
   * - ``u_bank6``
     - 245.376
     - 2.160
     - MX
   * - ``u_bank7``
     - 366.336
     - 2.160
     - MX

A pin at (x, y) in the partition's own frame lies at (X + x, Y + y) in an
upper placement and at (X + x, Y + 110.160 - y) in a lower one, where (X, Y)
is the corner above. The channels between the partitions of a row are
10.368 um wide, and the margins are 3.456 um at the west and east edges and
2.16 um at the north and south edges. The spine runs from y = 112.32 um to
192.24 um (79.92 um), and the die centre is at x = 240.192 um. Standard-cell
rows exist only in the spine. The sizes are derived in the Lenticular-ISR
plan, sections Partition outline, Spine, and Channels and die.

.. list-table:: Layers by level
   :header-rows: 1

   * - use
     - partition
     - top
   * - signal routing
     - M2 to M6
     - M2 to M7, over the partitions M7 only
   * - clock routing
     - M4 to M6
     - M4 to M7
   * - supply
     - M1 and M2 rails, M5 and M6 straps
     - M1 and M2 rails in the spine, M7 straps, M8 and M9 straps
   * - signal pins
     - M5, on the spine edge
     - M7 north and south, M4 and M6 east, M4 west
   * - supply pins
     - M6 straps
     - M9 straps

Above a partition the top uses M7 for its straps and for the north and south
port wires, which run straight to the spine, and M8 and M9 for its grid. It
blocks M6 over every partition itself, because the global router would
otherwise also block M7 above the partition's own M6 obstruction. No layer
above a partition is left free for the shader core. The top's abstract
obstructs M1 to M9 over the whole outline, so the shader core connects to
``lisr_top`` only at its pins.

Pins
----

``make pin-order`` writes the pin order of both levels from their final
databases, every signal pin with its edge, layer, position and interface.
Interfaces are named by the ports' prefix (``issue0``, ``rfwrite0``,
``texreq``, ``scan``, and so on). Each edge is listed from its lower
coordinate up, west to east on the north and south edges and south to north
on the east and west edges. A port without a pin stops the script. On the
east edge the request bus lies below the return bus, and because the two
alternate between M4 and M6 tracks, a few pins of each interleave where they
meet (``texreq_data[330]`` to ``texreq_data[334]`` among the first return
pins). The tables below were generated by ``make pin-order PIN_ORDER_DIR=doc``
from the final databases named at the start of this document, and must not
be edited by hand.

Top pins
~~~~~~~~

.. include:: lisr_top.pins.rst

Partition pins
~~~~~~~~~~~~~~

In the partition's own frame the spine edge is the south edge.

.. include:: lisr_bank.pins.rst

Port budgets
------------

The top's port delays are the specification's limits, counted from the mean
clock arrival at the top's registers (Lenticular-ISR plan, section Top-level
port delays). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF, in both modes and at both levels.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - ports
     - edge
     - direction
     - clock
     - func max
     - shift max
     - min
   * - ``issueN_valid``, ``issueN_data``
     - north
     - input
     - ``clk``
     - 530
     - 4,000
     - 0
   * - ``issueN_ready``
     - north
     - output
     - ``clk``
     - 530
     - 4,000
     - 0
   * - ``rfwriteN_valid``, ``rfwriteN_data``
     - north
     - output
     - ``clk``
     - 470
     - 4,000
     - 0
   * - ``texreq_valid``, ``texreq_data``, ``texret_ready``
     - east
     - output
     - ``clk``
     - 640
     - 4,000
     - 0
   * - ``texret_valid``, ``texret_data``
     - east
     - input
     - ``clk``
     - 640
     - 4,000
     - 0
   * - ``setup_valid``, ``setup_slot``, ``setup_data``
     - west
     - input
     - ``clk``
     - 590
     - 4,000
     - 0
   * - ``setup_ready``
     - west
     - output
     - ``clk``
     - 590
     - 4,000
     - 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - south
     - input
     - ``ring_clk``
     - 4,000
     - 4,000
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - south
     - output
     - ``ring_clk``
     - 4,000
     - 4,000
     - 0
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - south
     - both
     - ``clk``
     - 470
     - 4,000
     - 0
   * - ``scan_in[36]``, ``scan_out[36]``
     - south
     - both
     - ``ring_clk``
     - 470
     - 4,000
     - 0
   * - ``rst_n``
     - south
     - input
     - ``clk``
     - 1,176 (maximum delay)
     - 1,176
     - no hold check

``rst_n`` is asynchronous and passes a two-stage synchronizer, so it is bound
by one core period and has no hold check. Paths between ``clk`` and
``ring_clk`` are bound by one core period in each direction and have no hold
check, because every crossing is a synchronized request or acknowledge or a
word held until its acknowledge returns.

The partition's budgets are one set for all eight placements, counted from
the mean clock arrival at the partition's registers. Each maximum comes from
the corner bank's spine hop at SS. Each minimum comes from the shortest
measured hop at SS or FF, less the 80 ps clock window and the derates on the
unshared clock paths, so a negative minimum lets the pin change before the
partition's mean clock edge. The derivation is in the Lenticular-ISR plan,
sections Port budgets and Minimum delays.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1

   * - ports
     - direction
     - mode
     - max
     - min
     - shortest measured hop
   * - ``rst``
     - input
     - func and shift
     - 550
     - -35
     - 44.7 at FF
   * - ``req_valid``, ``req_data``
     - input
     - func and shift
     - 550
     - -25
     - 55.0 at FF
   * - ``w_valid``, ``w_quad``, ``w_half``, ``w_data``
     - input
     - func and shift
     - 580
     - -25
     - 52.2 at FF
   * - ``setup_valid``, ``setup_entry``, ``setup_data``
     - input
     - func and shift
     - 550
     - -30
     - 47.6 at FF
   * - ``setup_ready``
     - output
     - func and shift
     - 480
     - -95
     - 43.5 at SS
   * - ``res_valid``, ``res_data``, ``err_parity``, ``err_tag``
     - output
     - func and shift
     - 480
     - -100
     - 44.1 at SS
   * - ``scan_en``, ``scan_in``
     - input
     - func
     - 550
     - -25
     - 53.8 at FF
   * - ``scan_out``
     - output
     - func
     - 480
     - -25
     - 
   * - ``scan_en``, ``scan_in``
     - input
     - shift
     - 4,600
     - -25
     - 
   * - ``scan_out``
     - output
     - shift
     - 4,600
     - 0
     - 

Clocks
------

``clk`` (1.176 ns) enters at x = 240.144 um on the south edge, rises through
the centre channel to the middle of the spine and is carried by a balanced
trunk to the eight partition clock pins and the top's registers. The
partition's clock pin is at x = 55.308 um on its spine edge. The
specification's limits are 595 ps of insertion from the ``clk`` pin to every
flip-flop and SRAM clock pin in every placement, and 100 ps of skew across
both levels.

The figures below were measured by flat timing of both routed levels
(``scripts/flat_timing.py``, parasitics of each level from its sign-off
extraction) on the nineteenth pass (record: Nineteenth layout pass: make
signoff from empty build folders). Insertion is the late arrival
and includes the trunk.

.. list-table:: ``clk`` insertion by placement (ps)
   :header-rows: 1

   * - sinks
     - count
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - ``u_bank0``
     - 5,517
     - 477.2
     - 542.1
     - 315.1
     - 362.1
   * - ``u_bank1``
     - 5,517
     - 481.9
     - 546.7
     - 318.7
     - 365.7
   * - ``u_bank2``
     - 5,517
     - 487.1
     - 551.9
     - 330.6
     - 377.6
   * - ``u_bank3``
     - 5,517
     - 481.9
     - 546.7
     - 326.4
     - 373.5
   * - ``u_bank4``
     - 5,517
     - 479.8
     - 544.6
     - 317.4
     - 364.4
   * - ``u_bank5``
     - 5,517
     - 481.8
     - 546.6
     - 318.7
     - 365.7
   * - ``u_bank6``
     - 5,517
     - 491.5
     - 556.4
     - 334.7
     - 381.7
   * - ``u_bank7``
     - 5,517
     - 481.7
     - 546.5
     - 326.3
     - 373.3
   * - top's own registers
     - 8,648
     - 468.1
     - 557.6
     - 306.2
     - 380.0
   * - all
     - 52,784
     - 468.1
     - 557.6
     - 306.2
     - 381.7

The skew is 89.5 ps at SS and 75.5 ps at FF, within the 100 ps limit, both
from the late analysis (76.9 ps and 65.7 ps from the early one), and
insertion stays within 595 ps by 37.4 ps at SS. The latest sink is the top's
``u_merge/g_port[0].rfwrite[47]``, on the merge's register-file write tree,
and the earliest are the top's own registers. The slew round sets the trunk's
column buffers to the slowest flavour that keeps each column at or before the
latest; their flavours and arrivals were read on the seventeenth pass and not
again. A
partition's sinks are its 5,515 flip-flops and two SRAMs, and each
partition's latest sink is ``u_setup.q[84]``, which has a clock buffer of its
own. Within the partition alone, its sign-off run reads a mean clock arrival
of 255.6 ps at SS and 160.8 ps at FF from its own clock pin, with 61.1 ps of
skew.

``ring_clk`` (10 ns, asynchronous to ``clk``) enters on the south edge and
reaches only the top's ring node, its control registers and the ring side
of the crossings, 155 flip-flops in all. On the seventeenth pass, flat timing
read their mean insertion as 183.0 ps at SS and 116.4 ps at FF (late
analysis). In the shift mode both
clocks run at 10 ns.

Resets
------

``rst_n`` is the shader core's reset, asynchronous and active low. It must be
held low for at least 64 ``clk`` cycles while both clocks run. It is
synchronized in two stages in the top and reaches every partition and the top's
units through a pipelined tree, so the whole core enters and leaves reset in
the same cycle, four ``clk`` cycles after ``rst_n`` changes, counting the first
rising edge of ``clk`` that samples the change as the first. It clears the
issue queues, the allocator, the w scoreboard, the ticket credits and table,
the bank pipelines, the reciprocal and the merge, and the core's status
counters. The plane-equation entries and the w tables keep their contents. A
setup write accepted in the 16 cycles before ``rst_n`` falls can be lost. The
sub-cores, triangle setup and the texture unit must be reset with it, because
no texture request or accepted transfer may outlive it.

``ring_rst_n`` is synchronous to ``ring_clk``, active low, and common to the
whole ring chain. It must be held low for at least four ``ring_clk`` cycles.
It resets the ring node and returns CONTROL to 0x00000007. It does not
clear the counter values that the ring reads. An access in the first ring
cycle after it rises is taken.

Neither reset touches the other domain. After either ends, the ring side
sends every control value to the core again, and the core uses the
registers' defaults until they arrive. No valid/ready port accepts a transfer
while the logic behind it is in reset, and ``issueN_ready``, ``setup_ready``
and ``texret_ready`` are low for the whole synchronized reset. The rules are
specified in the Lenticular-ISR interface, section Resets, and the minimum
lengths are derived in the Lenticular-ISR plan, section Resets.

Scan
----

Scan uses SDFH flip-flops in 37 chains, each from ``scan_in[k]`` to
``scan_out[k]`` on the south edge. ``scan_en`` high selects shift and also
enables every clock gate, so every gated register shifts. Both clocks run at
100 MHz in the shift mode, and no chain mixes clocks. The chains of a
partition run straight between the top's scan ports and the partition's, so
chain ``4b + k`` is chain ``k`` of ``u_bank<b>``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - place
     - clock
     - flip-flops in each
     - output
   * - ``4b``
     - ``u_bank<b>``
     - ``clk``
     - 1,378
     - true
   * - ``4b + 1`` to ``4b + 3``
     - ``u_bank<b>``
     - ``clk``
     - 1,379
     - inverted
   * - 32 to 35
     - top
     - ``clk``
     - 2,162
     - true
   * - 36
     - top
     - ``ring_clk``
     - 155
     - inverted

SDFHx1 has only an inverted output, so a chain of odd length delivers its
input inverted. The longest chain shifts in 2,162 cycles, 21.6 us at 100 MHz.
The chains hold 52,923 flip-flops in all. ``make scan-top`` and ``make
scan-bank`` shifted a pattern through every chain of the final databases
(the nineteenth pass's top and partition) and passed. The partition's chains were stitched by clock gate and location in
its placement stage (record Scan shift through the placed partition).

Power
-----

The supply pins are ``VDD`` and ``VSS``. The top's are its M9 straps, 48 for
each rail, 1.6 um wide at a pitch of 10 um, the two rails 5 um apart. The
top's database and abstract also carry small supply pin shapes where the M1
and M2 rails and the M8 straps end at the west and east edges, which the
shader core should leave unconnected. The partition's supply pins are its M6
straps, 20 for each rail, and they connect only to the top's M7 straps above
them.

The specification allows 3% of static drop per rail, shared as 0.5% inside a
partition and 2.5% in the top. The plan's supply model is a bump on a 50 um
grid for each rail, each bump a 16 um pad over the M9 straps (Lenticular-ISR
plan, section Power grid and IR drop), and only bumps whose pads lie inside
the die with 8 um to spare. The top's sign-off run feeds each rail at the
points where the bumps land on its M9 straps, three on each strap under a pad
(135 for VDD, 180 for VSS, ``signoff/lisr_top.bumps.toml``, written by ``make
bump-sources``). The partition's run feeds its rails along
its M6 strap pins.

.. list-table:: Static IR drop, sign-off runs of the final databases, typical corner, 0.7 V
   :header-rows: 1

   * - level
     - supply sources
     - VDD
     - VSS
     - limit
   * - partition
     - its M6 strap pins
     - 0.30% (2.1 mV)
     - 0.35% (2.5 mV)
     - 0.5%
   * - top
     - the plan's bumps on its M9 straps
     - 1.52% (10.7 mV)
     - 1.40% (9.8 mV)
     - 2.5%

Power was estimated by the sign-off command at the typical corner, 0.7 V,
with the activity of the testbench's sustained workload run
(``test=workload``, 1,700.1 ns at the 1.176 ns clock), in the sign-off runs
of the final databases. It adds 2.5 mW to the
Liberty power of each SRAM, as the specification counts it. The nineteenth
pass's top reads 152.43 mW in all; the split of the top's row below was read
on an earlier pass's run (152.41 mW) and not again.

.. list-table:: Power estimate (mW)
   :header-rows: 1

   * - level
     - total
     - macros
     - clock, own cells
     - leakage, own cells
   * - partition, one placement
     - 16.38
     - 9.88 (two SRAMs)
     - 1.61
     - 0.39
   * - top, with eight partitions
     - 152.41
     - 131.05 (eight partitions)
     - 5.28
     - 0.24

Latency and throughput
----------------------

The testbench measures the interpolation latency from an issue port to a
register-file write port on an idle core, for a position and an attribute
on each of the eight banks (``test=latency``). Every bank reads 16 cycles,
the specification's limit, as the pipeline is built to give (Lenticular-ISR
plan, section Pipeline and latency). A sample's texture request leaves 19
cycles after its issue transfer. The sustained workload (``test=workload``)
writes 16.00 pixel-components per cycle, with four writes in every cycle from
cycle 458 to cycle 1,073. These are RTL runs of the bench in the fourteenth
pass's sign-off run of the top, in which the gate-level runs of the bench on
the synthesized and final netlists passed too.

.. list-table:: Measured latency (cycles)
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - position and attribute
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16

Estimates and open items
------------------------

``fakeram_256x64`` is an abstract: its LEF has pins and obstructions only,
its GDS cell is empty, and its Liberty has one typical view, which every
corner reads under a 10% derate in place of 5%. Every figure that depends on
the SRAMs is therefore an estimate: timing at every corner, insertion and
skew at the SRAM clock pins, the partitions' and top's timing models, power,
IR drop, and DRC and LVS inside the macros' outlines.

Not run on these views: timing of the top with the partitions' timing models
against flat timing, and an LVS of the hand-off GDS apart from the sign-off
run's. The views were written from the final databases of the nineteenth
pass.

These items are open in the nineteenth pass's sign-off run of the top and
stand in the pending list with the figures below. The setup misses lie in
two places: the reciprocal's tables, where the stage-2 registers are clocked
behind their gate 83.6 ps after the stage-3 gate clocks the registers that
capture them, and the paths from the merge's ``hold_req`` into the allocator
and the request crossbar, whose clocks differ by less than the miss. The
``setup_ready`` budget is missed on wire delay from one reset-tree register.
The slew miss is one port net that the global route took down a channel on
M5 and back, where its neighbours run straight down M7 (why the router
chose the detour was not traced); the ECO rounds keep port nets as routed, and the slew round cannot
mend a net that a port drives.

.. list-table:: Open items
   :header-rows: 1

   * - item
     - figure
   * - top setup, slow corner
     - -30.5 ps at 65 of 19,803 endpoints (TNS -0.51 ns): nine in the
       reciprocal's tables (worst ``u_reciprocal/u_lower/result[19]``), 52
       from the merge's ``hold_req[3]`` and ``hold_req[2]`` (worst
       -18.8 ps), four more within 6.7 ps
   * - top output port budget, slow corner
     - -12.7 ps on ``setup_ready``, from ``u_reset_tree.u_core_stage``
   * - top slew
     - ``input24591/A`` (``issue1_data[9]``) at 380.2 ps at SS, 340.6 ps at
       TT and 320.1 ps at FF; both modes; limit 320 ps
   * - flat timing, both levels
     - setup -33.5 ps at SS in the functional mode (TNS -0.58 ns), the
       top's miss above; hold, the fast corner, the shift mode and the clock
       tree pass
