Allocator stall in the synthesized netlist
==========================================

The first mutant run of ``lisr_top`` stopped before any mutant, because every
bench run failed on the design as Yosys reads it while all passed on the RTL in
Verilator::

   error run: with no mutant on, run test=workload of lisr_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL: 9 errors in test workload
   stalled: setup 256/256, issue 7/96 8/96 4/96 4/96, writes 24/768 32/768 0/768 0/768

The request crossbar's unit bench was run on Yosys netlists of one submodule at
a time with the rest as RTL. Only ``lisr_allocator`` failed (56 dispatches,
then a stall). Its internal signals matched the RTL until the position token
at cycle 3, where the RTL gave sub-core 3 and the netlist sub-core 0 from the
same requests. The rotating priority function wrote its result with an indexed
assignment inside a loop, ``pick[2'(int'(start) + i)] = 1'b1``, and Yosys's
SystemVerilog reader elaborated it to a different bit than Verilator did.
Synthesis reads the RTL the same way, so the silicon would have stalled too.

The function now rotates the request vector, takes the lowest set bit and
rotates back, using shifts only. The unit bench passes on both the RTL and the
Yosys netlist (throughput, random, credits and case3, seed 1).

The mutant run repeats the whole bench on the Yosys reading of every unit, so it
also checks the other units for a difference of this kind.
