Seventeenth layout pass: ECO rounds that legalise only their own cells
======================================================================

The top's two ECO rounds were run again from the sixteenth pass's routed
database (``build/lisr_top/5_3_route.odb``: RTL of commit 94647f5, clock-tree
stage of commit 6fb04cd), with ``THREADS=8``, after two changes to the
rounds. The stages before the rounds were not run again.

What the sixteenth pass showed
------------------------------

A sign-off run of the timing group alone
(``signoff run signoff/lisr_top.toml --only timing -j 4``, 16.4 min) on the
sixteenth pass's top read:

- setup -113.9 ps at SS, 328 of 19,803 endpoints, TNS -9.53 ns;
- hold -60.9 ps at FF (-38.2 ps at SS), four endpoints, all in the return
  crossbar's lane 7;
- output setup -67.9 ps on ``issue3_ready``, from
  ``u_reset_tree.u_core_stage/q``;
- 150 pins over the 320 ps slew limit at SS, the worst at 921.8 ps on the
  reciprocal's operand select (``u_reciprocal/net21393``);
- a port register's clock 61.4 ps from the mean arrival, against 58.8 ps
  (``u_merge/g_port[0].rfwrite[55]``, 559.6 ps).

The global-route guides that each round wrote were compared with those of the
first global route, net by net (the bounding box of each net's guide):

- In the repair round, 117 nets that both routes hold grew by more than
  5 um, and 38 of them grew by more than 40 um. The reciprocal's operand
  select (29 loads within 54 um) grew from 56 to 128 um. Its route ran from
  y = 117 to 192 um, across the whole height of the spine, and its loads
  read 925.8 ps of slew after that route.
- In the slew round, 66 nets grew by more than 5 um. Among them was the
  root net of the return crossbar's lane-7 gated clock
  (``clknet_0_u_return_xbar/g_lane[7].lane_clk``), which grew from 50 to
  104 um. The hold miss of -60.9 ps came with that route.
- The rounds had legalised the whole top. Every net on a cell that the
  legaliser moved lost its wires: the slew round changed 1,084 cells and
  routed 3,391 nets again.
- The incremental global route counts the routed wires as they lie, but it
  still applied the first route's derating (0.25 on M2 to M6). In the
  crowded spine, that left the changed nets no room.

The changes
-----------

- Commit 9a65beb (``flow/lisr_top/eco_estimates.tcl``):

  - While a round legalises, it locks the cells that it left as they were,
    so only the cells that it added or resized move.
  - Its incremental global route runs with no derating on M2 to M6.
  - Both are in the top's own file, so the partition's rounds are unchanged.

- Commit 6d81981 (``flow/lisr_top/eco_slew.tcl``): the slew round repairs
  setup again, on the extraction of the repair round's route, before its hold
  and slew steps.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (UTC, 29 and 30 December)
     - result
   * - repair round on its estimates (21:58 to 22:10)
     - setup +5.1 ps, hold +9.7 ps (as on the sixteenth pass); 85,131
       unchanged cells locked for the legalisation; 3,189 cells changed,
       7,630 nets to route again (sixteenth pass: 4,119 and 9,394)
   * - repair round's guides
     - 10 nets grew by more than 5 um against the first global route, none
       by more than 40 um (sixteenth pass: 117 and 38)
   * - repair round's route (22:10 to 23:14)
     - 0 violations; DRT-1231 once, on the same scan input as on the
       sixteenth pass (``u_sample_builder/stage1_s01[48]``), met by the
       round's own retry (31.4 min); routed extraction: setup -66.8 ps,
       TNS -9.0 ns, hold +4.9 ps
   * - slew round with commit 9a65beb alone (23:14 to 23:53)
     - 84 pins over 304 ps on 10 nets before the round (sixteenth pass: 536
       on 71); 264 cells changed; after its route: setup -66.2 ps, hold
       +5.0 ps
   * - slew round with commit 6d81981 (23:47 to 00:24)
     - setup repair to +5.4 ps on its estimates; 457 cells changed, 1,758
       nets to route again, no guide grown by more than 5 um; after its
       route, 0 violations: setup -33.8 ps, TNS -2.78 ns, hold +4.7 ps
   * - final report and GDS (00:24 to 00:34)
     - the same figures (``build/lisr_top/logs/6_final.log``); design area
       108,972 um2

The second slew round ran in a copy of the build folder, from the same
``5_4_eco.odb``. Its databases, logs and stage signatures were then copied
into ``build/lisr_top``, and ``make top-gds`` wrote only the GDS.

A timing-group sign-off run of the first slew round's top (commit 9a65beb
alone) read:

- hold passes at every corner and in both modes;
- setup -66.2 ps at SS, 296 endpoints, TNS -8.83 ns;
- output setup -18.5 ps on ``setup_ready``, from ``u_reset_tree.u_core_stage/q``;
- two pins over the slew limit: ``wire14969/A`` at 446.0 ps and
  ``wire14964/A`` at 370.9 ps at SS;
- the port skew passes.

The layout picture of the final database (``lisr_top-seventeenth-final.png``,
written by ``flow/scripts/layout_picture.tcl`` with ``PICTURE_DB`` set to
``build/lisr_top/6_final.odb``):

.. image:: lisr_top-seventeenth-final.png

What is left
------------

The setup misses follow one clock branch. On the repair round's routed
extraction, 281 of the 297 failing endpoints (TNS -8.93 of -9.00 ns) were
launched by registers behind ``wire26927``. That is the wire-repair buffer
which the clock-tree stage re-feeds from ``clkbuf_leaf_6_clk`` and which
drives ten leaf buffers of the east half:

- ``wire26927`` is a BUFx16f at (310, 181) um. Its leaves lie at x = 348 to
  418 um, and their inputs come at 485 to 517 ps: the net alone takes 44 to
  75 ps.
- The median launch is 78.5 ps after the capture on the failing paths.

On the final database, each leaf's registers were timed as launch and as
capture (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - leaf
     - registers
     - input (ps)
     - worst setup, launched
     - worst setup, captured
     - worst hold, launched
   * - ``clkbuf_leaf_79_clk_regs``
     - 12
     - 485.1
     - -30.0
     - +278.9
     - +13.3
   * - ``clkbuf_leaf_78_clk_regs``
     - 20
     - 494.5
     - -33.8
     - +307.4
     - +9.6
   * - ``clkbuf_leaf_76_clk_regs``
     - 20
     - 498.7
     - -3.8
     - +58.1
     - +12.8
   * - ``clkbuf_leaf_73_clk_regs``
     - 29
     - 500.7
     - +114.1
     - +35.2
     - +16.0

The launch-side hold of leaves 78 and 79 (9.6 and 13.3 ps) is to registers
of other leaves: ``u_sample_builder/u_tickets/busy[20]`` and
``u_merge/hold_pipe[0][44]``. Re-feeding those two leaves alone, earlier,
would break that hold. Moving the whole branch earlier trades the launch
misses against leaf 73's +35.2 ps of capture setup. The remedy belongs in the
clock-tree stage: the branch's leaves need a driver near them. It needs the
whole layout again from the clock tree (about four hours to GDS), which this
pass did not run.

The two slew pins are the port buffers of ``issue1_data[0]`` and
``issue1_data[21]``:

- The repair round changed the buffers (BUFx16f at the spine's north edge,
  y = 190 um, below their ports at y = 304.3 um), so their port nets were
  routed again.
- The port's own M7 track was not taken. Its guide ran east along the top
  margin on M6 to x = 233 um, and the wire went down the channel at
  x = 235.6 um on M3 for 108 um.
- Their neighbours ``issue1_data[1]`` and ``issue1_data[20]`` run straight
  down M7.
- No row lies outside the spine, so no buffer can stand nearer the port.
- The remedy is to keep the port buffers out of the rounds' changes, so
  that their nets keep the first route.

Sign-off and the project's checks
---------------------------------

- ``signoff run signoff/lisr_top.toml --record --out build/signoff/lisr_top -j 8``
  (72.4 min, beside ``make scan-top``, ``make views`` and flat timing):
  SIGNOFF FAIL, 25 checks passed. The failed checks were:

  - slack: setup -33.8 ps at SS at 204 of 19,803 endpoints (TNS -2.77 ns),
    and output setup -0.6 ps on ``setup_ready``;
  - clocks: the port skew at SS, 61.2 ps against 58.8 ps, at three of 3,399
    port registers;
  - electrical: the two port buffers' inputs above, at SS, TT and FF;
  - levels: the partition's sign-off run predates the allocator's RTL
    change.

- Passed: hold at every corner and in both modes (+5.3 ps), clock slew
  (57.6 ps at TT), routing, DRC (304 windows), LVS, IR drop (VDD 1.52%,
  VSS 1.57%), power (152.48 mW), the bench (16.00 pixel-components per
  cycle, latency 16), coverage, mutants and gate-level simulation.
- The rows of ``signoff/pending`` were written again from these figures
  after the run. The run itself judged them against the rows of the
  fourteenth pass.
- ``scripts/flat_timing.py`` on both levels' sign-off extractions: FLAT
  TIMING FAIL and CLOCK TREE FAIL.

  - Setup -33.8 ps at SS in the functional mode.
  - Hold -2.9 ps at SS in both modes, from ``texret_data[144]`` into
    ``u_merge/u_buffer/g_texel[1].data[144]``. The input budget counts from
    a register clocked at 457.4 ps, and the capture register comes at
    559.7 ps.
  - Skew 114.8 ps at SS and 100.1 ps at FF against 100 ps. Insertion is
    479.6 to 594.4 ps at SS, the latest sink
    ``u_reset_tree.g_bank[3].u_stage``.
  - The fast corner passes in both modes.

- ``signoff run signoff/lisr_top.toml --only timing -j 4`` with the new
  rows (out ``build/signoff/top-pending17``): SIGNOFF PARTIAL. Slack,
  clocks and electrical are open, and every failing item is on the list.
- The partition's sign-off run again on today's RTL
  (``signoff run signoff/lisr_bank.toml --record --out build/signoff/lisr_bank -j 6``,
  42 min): SIGNOFF PASS, the same figures as the thirteenth pass (setup
  +16.96 ps, hold +1.59 ps at FF). After it, the top's ``levels`` check
  passes (``--only levels``).
- ``make scan-top``: SCAN PASS, 37 chains, 52,923 flip-flops, 7.0 min.
- ``make views``: VIEWS PASS, 27 views, 12.8 min.
- ``scripts/vt_share.py``: VT SHARE PASS, 13.2% SLVT over 394,718 cells.
