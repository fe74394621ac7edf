Texel buffer clock-gate enables
===============================

On the routed top at the slow corner, the input port ``texret_valid`` missed
setup at ``u_merge/u_buffer/g_texel[0].u_gate.u_icg/ENA`` by -37.7 ps. Each
entry's texel gate was enabled by ``accept && accept_onehot[entry]``, where
``accept = texret_valid && texret_ready`` and ``texret_ready = ready && !rst``.
The port's 640 ps budget and the wire from the east edge therefore ended at a
clock gate whose clock pin arrives about 96 ps before the registers' mean,
and the core reset's stage register reached the same pin.

Change
------

Each entry's gate is now enabled by ``accept_onehot[entry]`` alone, which is
decoded from the buffer's four ``busy`` registers. The lowest free entry
loads ``texret_data[255:0]`` in every cycle in which an entry is free, whether
a return is taken or not, and also during reset. The candidate that kept
``ready`` in the enable was not used. Except at power-up, in reset and in the
cycle after it, ``ready`` equals ``|~busy``, which ``accept_onehot`` already
implies, and its reset term was the slow path. The change is one line of
``rtl/lisr_texret_buffer.sv`` and a comment.

The change cannot be seen at the buffer's ports. An entry's texels reach
``write_data`` only through ``entry_word[entry] & chosen[port][entry]``, and
``chosen`` requires ``busy && known && !done``. An entry turns busy only in a
cycle with ``accept && accept_onehot[entry]``, in which both versions load the
same word. While an entry is busy, ``accept_onehot[entry]`` is low and neither
version loads it. Reset clears ``busy``, and with ``scan_en`` high both
versions load every entry.

The input cone of each texel gate's ENA pin was listed with Yosys on the
elaborated top (``read_slang``, ``proc``, cone through combinational cells up
to registers).

.. list-table::
   :header-rows: 1

   * - texel gate enable
     - committed RTL
     - new RTL
   * - ports in the cone
     - ``texret_valid``
     - none
   * - registers in the cone
     - ``u_merge.u_buffer.busy``, ``u_merge.u_buffer.ready``, ``u_reset_tree.u_core_stage.q``
     - ``u_merge.u_buffer.busy``
   * - texel flip-flops clocked in a cycle without a return
     - none
     - 256 while an entry is free
   * - top mutants
     - 28 of 30 (survivors 25, 29, 96)
     - 28 of 30 (survivors 25, 29, 96)

Equivalence
-----------

The committed and the new buffer were read with ``read_slang``, flattened,
stripped of assertions and given zero initial values, and each was placed in
a wrapper that holds ``rst`` for two cycles. The texel registers sit on gated
clocks, and ``write_aiger`` would clock them in every step, which would hide
any difference in the enables. For the proofs the clock gate was therefore
replaced by its cycle model (the register loads at a rising edge when
``enable || test_enable`` was high before it). A second model kept the ICG's
latch and AND gate and went through ``clk2fflogic``.

``yosys-abc`` ``dsec`` cannot prove the change, since the free entries hold
different data in the two versions and its induction finds only equal
signals. The proof was instead made with ``sby`` (``smtbmc yices``,
``mode prove``, depth 2) on a miter of both versions with free inputs, in the
cycle model. Its assertions are the equality of every output, the equality of
every control register of the two versions, and equal texels in every busy
entry, so the property is inductive. A planted bug (the gate enable tied to 1,
so that a busy entry is overwritten) was run through the same harnesses.

.. list-table::
   :header-rows: 1

   * - run
     - clock gate
     - result
   * - ``dsec``, new RTL
     - cycle model
     - ``Networks are UNDECIDED.   Time =   117.90 sec``
   * - ``dsec``, new RTL
     - latch model
     - ``Networks are UNDECIDED.   Time =   108.33 sec``
   * - ``sby`` k-induction, new RTL
     - cycle model
     - ``summary: successful proof by k-induction.`` and ``DONE (PASS, rc=0)``, 528 s
   * - ``dsec``, planted bug
     - cycle model
     - ``Networks are NOT EQUIVALENT after simulation.   Time =     3.21 sec``
   * - ``dsec``, planted bug
     - latch model
     - ``Networks are NOT EQUIVALENT after simulation.   Time =     3.37 sec``
   * - ``sby`` k-induction, planted bug
     - cycle model
     - ``failed assertion miter_inductive._witness_.check_1541 at miter_inductive.sv:80.5-80.22 step 5`` (the outputs) and ``DONE (FAIL, rc=2)``

A bounded check of the latch model (``sby`` BMC with ``multiclock on``,
``abc bmc3``) reached step 15, about seven clock cycles, without a failure
and was stopped, since each step took about twice as long as the one before.
It is not counted as a result. ``dprove`` with a strengthened miter also
ended undecided, after 254 s with the latch model and 412 s with the cycle
model.

Checks
------

The top's function checks were run on the new RTL::

   signoff run signoff/lisr_top.toml --only lock,design,bench,mutants,coverage --out build/fn-top -j 2
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 1354 s
   figures: bench_components_per_cycle=16 bench_latency_cycles=16

Mutants read 28 of 30 (all) and 19 of 20 (control). The lock item was not
applicable in the scratch checkout, which had no locked copy beside it. The
same mutant run on the
committed RTL draws the same 30 and 20 mutants with the same verdicts and
survivors (25, 29 and 96), so there is no new survivor. Some mutants were
caught by a different test of the bench. Survivor 25 sticks the status
counters' gate enable on. The counters then reload ``sum``, which equals
``count`` whenever the enable would have been low, so it is an equivalent
mutant. No mutant of the draw lies on the changed enable.

The same checks passed again with the allocator's change and its new bench
case, in the test command of a clean checkout, with the same survivors
(record: Allocator timing, Credit mask and flat grant).

The four-state check passes::

   make four-state FOUR_STATE_DIR=build/four-state
   287 core-cycle checks of 11 outputs, 33 ring-cycle checks of ring_out_valid, 1 register-file writes
   FOUR-STATE PASS: no control output of lisr_top unknown after reset

Power
-----

The estimate uses the typical library at 0.7 V. An SDFHx1 takes about
0.57 fJ at its clock pin for each clock cycle (internal power at 20 ps of
slew). About 0.48 fF of pin and an assumed 0.5 fF of clock wire add
0.48 fJ, and the gate and leaf buffers about 0.15 fJ more, about 1.2 fJ for
each flip-flop. 256 flip-flops at 850 MHz then take about 0.26 mW in every
cycle with a free entry and no return, which is every cycle of an
interpolation-only workload. If ``texret_data`` changes while
``texret_valid`` is low, the data outputs toggle as well and add up to about
0.15 mW. Against the workload run's 4.48 mW of clock power and 19.5 mW in
all for the top's own cells, that is about 6% and 1.3% (0.2% of the
151 mW design). These are estimates, not a power run.

Not run
-------

Synthesis, placement, routing and timing of the new RTL were not run, so the
new enable's slack is not measured. Its cone is the four ``busy`` registers
and the lowest-free decode, with no port or reset in it. The sign-off
command's gate-level, equivalence and timing checks, the partition's checks
(the partition has no texel buffer) and ``make signoff`` were not run. The
proof covers the cycle model of the clock gate, and the gate itself is left
to static timing. The ``pdr`` engine was not run on the inductive miter.
