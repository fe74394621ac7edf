Shift mode behind clock gates
=============================

The shift constraints hold ``scan_en`` at 1 on its port. In the standalone
sta that the flat timing uses, an ``ICGx1`` whose SE pin is held at 1 passes
no rising edge, since the condition of its falling-only arc from CLK to GCLK
is then true and the timer drops the arc without a condition. Every register
behind a clock gate then has no clock, and the paths into and out of it are
not timed. ``scripts/flat_timing.py`` checked neither clock arrivals nor
unconstrained endpoints in shift mode, so it passed on the ungated registers
alone wherever its Liberty list was the kit's own. The list comes from the
sign-off folders' timing scripts, and the sign-off command times these
registers by its own means, so whether the shift figures of the release run
covered the gated registers cannot be told now: its folders are no longer on
this machine.

The script now moves the case analysis on ``scan_en`` to the SE pins of the
registers that it reaches, at the moment the shift constraints set it, and
leaves the clock gates' SE pins free. The port budgets' mean clock arrival
(``at_mean_arrival``, later in the same constraints) then counts the gated
registers, as in sign-off. The constraint files are unchanged. The clock
gates' SE pins are now timed from ``scan_en`` as clock gating checks, under
the shift budget of the port. In both modes each session fails on a register
clock pin without a clock (``check_setup -no_clock``), on an unconstrained
endpoint (``check_setup -unconstrained_endpoints``) and on a register or SRAM
clock pin without an arrival at its active edge. The last one is needed
because ``check_setup -no_clock`` counts a register behind a held gate as
clocked, since the falling edge still reaches it.

Runs
----

The three-cell case (``tests/cases/own_checks/shift_clock_gate``, ``make
flat-shift-case``), first with ``--scan-enable-at port``::

   shift SS  setup   8926.8 ps (TNS 0.0)  hold    997.5 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 1  FAIL
   shift SS  clk sinks 1, other clocks 0, sequential instances 2
   FAIL shift SS: 1 unconstrained endpoint: u_ungated/SI
   FAIL shift SS: 1 sink not measured: u_gated/CLK (SDFHx1_ASAP7_75t_R, no clock arrival)
   FLAT TIMING FAIL

and then as ``make signoff`` runs it::

   shift SS  setup   8922.7 ps (TNS 0.0)  hold    107.8 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  PASS
         scan_en held at 2 registers and left free at 1 clock gate, 0 registers with an SE pin not held
   shift SS  clk sinks 2, other clocks 0, sequential instances 2
   FLAT TIMING PASS

The partition after its clock tree (``build/lisr_bank/5_1_cts.odb`` of the
build in progress, parasitics estimated from placement, the same SPEF at both
corners, the kit's Liberty of all three flavours) was timed both ways with
``--level partition``. With the case analysis on the port, 18 of the 5,517
sinks had a clock in shift mode::

   shift SS  setup   8949.0 ps (TNS 0.0)  hold     44.8 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 10823  FAIL
   FAIL shift SS: 5,499 sinks not measured: u_entry.q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, no clock arrival), ...

With it on the flops' SE pins::

   shift SS  setup   4444.9 ps (TNS 0.0)  hold     25.6 ps (TNS 0.0)  unannotated drivers 0  unclocked 0  unconstrained 0  PASS
         scan_en held at 5,515 registers and left free at 82 clock gates, 0 registers with an SE pin not held

.. list-table::
   :header-rows: 1

   * - shift mode, partition after the clock tree
     - scan_en held at the port
     - scan_en held at the flops
   * - sinks with a clock
     - 18 of 5,517
     - 5,517 of 5,517
   * - unconstrained endpoints
     - 10,823
     - 0
   * - setup at SS, FF (ps)
     - 8,949.0, 9,184.7
     - 4,444.9, 4,795.0
   * - hold at SS, FF (ps)
     - 44.8, 1.3
     - 25.6, -0.4

The worst shift setup is now from ``scan_en`` to a clock gate's SE pin,
against the partition's 4,600 ps input budget. The worst shift hold is now
the functional mode's worst path (``product_valid`` to ``u_result.q[0]``,
-0.4 ps at FF on the estimate), which the port method left untimed.
Functional mode found no unclocked register and no unconstrained endpoint at
either corner, so no endpoint is exempted.

The partition cases in ``tests/cases/own_checks`` had undriven outputs and
flops without SE, so the new checks failed every one of them on six
unconstrained endpoints in both modes, and in shift mode because no
register's SE pin was held. Their outputs are now tied low and their flops
are SDFH with SE on ``scan_en`` and SI on their own output (the flop of a
cell that the Liberty does not hold in ``clock_hidden_flop`` is left as it
was). Each now fails on its own fault alone::

   clock_late              FAIL func SS: insertion 1004.4 ps is above 595 ps
   clock_skewed            FAIL func SS: skew 306.0 ps is above 100 ps
                           FAIL func FF: skew 146.9 ps is above 100 ps
   clock_unclocked         FAIL func SS: 1 register clock pin without a clock: u_tied/CLK
                           FAIL func SS: 2 unconstrained endpoints: u_tied/D, u_tied/SI
                           FAIL func SS: 1 sink not measured: u_tied/CLK (SDFHx1_ASAP7_75t_R, no clock arrival)
   clock_hidden_flop       FAIL func SS: sinks found 1, sequential instances in the netlists 2
   annotation_missing_net  func  SS  setup    989.3 ps (TNS 0.0)  hold     59.5 ps (TNS 0.0)  unannotated drivers 1  unclocked 0  unconstrained 0  FAIL

``clock_unclocked`` gives the same three lines at FF and in shift mode, and
``clock_hidden_flop`` its line at every corner and mode. The setup and hold
verdicts of ``clock_late``, ``clock_skewed`` and ``clock_hidden_flop`` pass
in every session, and the clock check passes on ``annotation_missing_net``.

Not run: the top, and both levels on routed parasitics, since no sign-off
output exists on this machine while the builds are redone.
