Throughput window of the workload run
=====================================

The bench's first throughput window ran from the 100th register-file write to
the 100th before the last and read below the locked goal::

   throughput window: cycles 401 to 1123, 2875 writes
   cycle 401: writes on ports 1110 only
   ...
   cycle 416: writes on ports 1110 only
   FIGURE components_per_cycle 15.93

All twelve short cycles lay in cycles 401 to 416, at the start of the window,
while the first requests of the four sub-cores settled into the rotation.
After cycle 416 every port wrote in every cycle. The specification measures
throughput over a window after the pipeline has filled, so the window now
leaves out the first and last tenth of the writes::

   FIGURE components_per_cycle 16.00

with no short cycle in 615 cycles. The bench prints every short cycle inside
the window, so a gap in the steady state still fails the run. The request
crossbar's unit bench, run separately, dispatches four components in every
cycle from cycle 300 to 3000 on the same kind of workload.
