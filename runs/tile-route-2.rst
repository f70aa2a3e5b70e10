Tile rebuilt with nine M6 strap pairs
=====================================

The tile was rebuilt from synthesis with ``make tile-views`` at commit fd025bb. The rebuild was due anyway,
since the tile's SDC (3 fF on ``hv_out`` in shift) and the clock-tree script had changed after tile-route-1.
The grid change is the M6 pitch, 10.4 um in place of 10.8 um, which gives nine strap pairs with the last
2.1 um under the north edge of the core. At 10.8 um the eighth pair ended 11 um under that edge and the rows
there read 1.60% and 1.65% of drop (tile-signoff-1).

The router converged in seven iterations, in 63 minutes on 8 threads and 13 GB::

   [INFO DRT-0199]   Number of violations = 11698.
   [INFO DRT-0199]   Number of violations = 1921.
   [INFO DRT-0199]   Number of violations = 1500.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Global route had no overflow, with M2 at 61% and M6 at 6% of its capacity. The flow's own reports, both
corners in one session:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - Hold WNS, ps
     - Insertion, slow, ps
     - Skew, slow, ps
   * - Clock tree and repair
     - -6.4
     - +8.5
     - 233.5 to 271.8
     - 38.2
   * - Global route and repair
     - -14.1
     - +10.0
     - 240.7 to 284.8
     - 44.0
   * - Final, extracted
     - +56.0
     - -32.9 (84 endpoints)
     - 177.7 to 228.1
     - 50.4

As in tile-route-1, the final report's hold differs from sign-off, which times one corner a session and met
hold by 0.7 ps (tile-signoff-4). The views were written one corner a session: their clock tree paths are
201.3 to 249.8 ps at the slow corner and 118.8 to 149.4 ps at the fast corner. The tile has 35,925 placed
cells (26,125 at synthesis), of which about 9,000 are hold buffers on paths from the header ports.
