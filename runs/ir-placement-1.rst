Static drop at each tile placement, first run
=============================================

``make ir-placement`` was run on the placed top of fabric-place-1 and the routed tile of tile-route-1, with
``IR_FABRIC_ODB`` and ``IR_TILE_ODB`` pointing at those databases, since the top is not routed yet. It took
16 minutes on four threads, ten of them for the gate-level simulation of the workload.

The workload passed on the netlists (``BENCH PASS``, window 6,449.742 to 8,466.328 ns, as in the RTL bench).
Every cell pin took its activity from the trace::

   activity on 106955 cell pins from the trace and 1615 from the clock, 0 without
   total power 3.106 mW
   activity on 121999 cell pins from the trace and 151 from the clock, 0 without
   total power 31.529 mW

The tile's power agrees with sign-off's 31.6 mW (tile-signoff-2), and its own drop lands on the same cells.
At the workload's power it is 11.27 mV on VDD and 11.62 mV on VSS, where sign-off measured 11.2 and 11.5 mV.

The report ended::

   tile0     VDD       15.61      14.09      29.69     4.24
   tile0     VSS       18.70      14.52      33.22     4.75
   tile1     VDD       10.22      14.09      24.30     3.47
   tile7     VSS       14.19      14.52      28.72     4.10
   top       VSS       13.93       0.00      13.93     1.99
   ir_placement: FAIL, 16 failures

Every tile placement fails on both rails, from 3.46% at the inner tiles to 4.75% at tile 0 on VSS. Two causes
add up. The tile's own drop at 1.25 times its power is 2.01% and 2.07% against its share of 1.5%, from the
missing M6 strap pair under its north edge that stands in signoff/pending. The top's drop is within its share
at tiles 1 to 6 (1.46% and 1.48%) but not at the end tiles, where it reaches 2.23% and 2.67% at tile 0. The
workload's power of 255.3 mW for the whole fabric is 1.46 times the estimate on which M7 to M9 were sized,
so the closed-form margin of the first sizing is gone.

.. list-table::
   :header-rows: 1

   * - Figure, at 1.25 times the workload
     - VDD
     - VSS
   * - Tile's own drop
     - 14.09 mV, 2.01%
     - 14.52 mV, 2.07%
   * - Top's drop, tiles 1 to 6
     - 10.15 to 10.22 mV
     - 10.31 to 10.33 mV
   * - Top's drop, tile 0 and tile 7
     - 15.61 and 12.52 mV
     - 18.70 and 14.19 mV
   * - Worst total
     - 29.69 mV, 4.24% (tile 0)
     - 33.22 mV, 4.75% (tile 0)

.. image:: ir-placement-1-VDD.png

.. image:: ir-placement-1-VSS.png

Not covered: the top has no clock tree, repair buffers or routing yet, so its own power and the grid's
vias to its signal routing will change. All tiles take the power of tile 0. The run is to be repeated on the
routed top.
