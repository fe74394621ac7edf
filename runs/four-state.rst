Four-state reset simulation
===========================

``make four-state`` runs ``scripts/four_state.sh``, which simulates
``lisr_top`` in Icarus Verilog 13 with the bench ``tests/four_state_tb.sv``.
Every input except ``scan_en`` is x for twelve core cycles. Then ``rst_n``
is held low for 64 ``clk`` cycles and ``ring_rst_n`` for four ``ring_clk``
cycles inside it, the minimum lengths of the interface document's Resets
section, with the valids low and the data inputs random. The bench checks
the twelve handshake outputs (``issue0_ready`` to ``issue3_ready``,
``rfwrite0_valid`` to ``rfwrite3_valid``, ``texreq_valid``,
``texret_ready``, ``setup_ready`` and ``ring_out_valid``) at every edge of
their clock. The core outputs are checked from the eighth cycle of the core
reset, once the synchronized reset has acted, and ``ring_out_valid`` from the
first ring edge of the ring reset. The checks go on through 40 idle cycles
after reset and a setup write, a position request that reads it and a ring
read, about 290 core cycles in all. The request's register-file write is
compared with its expected word.

Icarus could not compile the RTL
--------------------------------

Icarus rejects the RTL as written, first for the clock gate's kit cell and
then for variable indices into multi-dimensional packed arrays, and aborts::

   rtl/lisr_clock_gate.sv:8: error: Unknown module type: ICGx1_ASAP7_75t_R
   rtl/lisr_issue_queue.sv:78: error: A reference to a net or variable (`i') is not allowed in a constant expression.
   rtl/lisr_issue_queue.sv:78: error: Array index expressions must be constant here.
   rtl/lisr_allocator.sv:462: error: A reference to a net or variable (`p') is not allowed in a constant expression.
   rtl/lisr_allocator.sv:478: assert: ../elab_lval.cc:868: failed assertion rc
   Aborted

The clock gate is resolved by reading the kit's Verilog model of
``ICGx1_ASAP7_75t_R`` from ``$FLOW_HOME/platforms/asap7`` as a library. The
packed-array errors stay the same with ``-g2009`` and ``-g2005-sv``, so the
script elaborates the RTL
of ``designs/lisr_top.json`` with Yosys (``read_slang``, ``proc``,
``write_verilog``) into plain Verilog under the output folder. The kit's
Liberty declares the clock gate and the SRAM as black boxes there, and
Icarus then takes the kit's clock-gate model and the bench's SRAM model
``tb/fakeram_256x64.sv``. ``read_slang`` flattens the hierarchy. The
netlist's muxes give x for an unknown select where the RTL's ``if`` would
take its else branch, so the check is, if anything, stricter than an event
simulation of the RTL. RTL assertions that fail print ``ERROR`` lines in
``vvp``, and the script fails on any of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - RTL as committed
     - ``FOUR-STATE PASS``, 287 core-cycle and 33 ring-cycle checks, one register-file write as expected, no assertion failure
   * - copy of the RTL with ``entry_valid <= '0`` removed from the issue queue's reset
     - ``FOUR-STATE FAIL``, exit 1
   * - copy of the RTL with a syntax error in ``lisr_sync.sv``
     - ``FOUR-STATE FAIL: yosys could not elaborate the rtl``, exit 1

The failing copy was made under ``build/verif-four-state-bad/rtl`` and run
with ``RTL_DIR=build/verif-four-state-bad/rtl scripts/four_state.sh
build/verif-four-state-bad/out``::

   unknown issue0_ready = x at 94.668 ns
   issue0_ready unknown in 328 checks
   rfwrite0_valid unknown in 265 checks
   the request after reset gave 0 register-file writes, expected 1
   FOUR-STATE FAIL: 1578 unknown control values or wrong writes
   FOUR-STATE FAIL: 7164 rtl assertion failures, see build/verif-four-state-bad/out/four_state.log

All four ``issueN_ready`` outputs turn unknown as the synchronized reset ends,
since every queue's entries stay unknown. A whole run (Yosys, Icarus compile
and simulation) takes about 15 s on one thread.

Not checked
-----------

Data outputs (``rfwriteN_data``, ``texreq_data``, ``ring_out_data``) and
``scan_out`` are not checked. Only one order of the resets is simulated
(the ring reset inside the core reset), and only from all-x inputs, not from
a random register state. The bench's own runs under the sign-off command
cover resets from a random start state in two-state simulation.
