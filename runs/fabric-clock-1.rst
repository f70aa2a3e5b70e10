Fabric clock tree and global route
==================================

The top was taken from placement to global route on the tile views of tile-route-2, with the scan chains of
fabric-scan-1. Figures are from the flow's own reports, with both corners in one session and parasitics
estimated from placement or global routing, so they guide but do not decide.

Stock tree
----------

The first tree used the stock builder on all clk sinks (an uncommitted trial on the views of tile-route-1).
It put the eight tile pins and the 316 clock gates on one tree and the ungated flops on another::

   [INFO CTS-0011]  Clock net "clk" for macros has 324 sinks.

The tile pins came at 312 to 346 ps and the strip's flops spread from 328 to 758 ps, 430 ps of skew. Tile
flops would have been clocked at up to 612 ps, above the 595 ps limit.

Trunk
-----

``flow/fabric/clock_trunk.tcl`` builds a buffered binary tree from the ``clk`` pin along the middle of the
strip to four quarter buffers, each driving two tile pins and two strip roots, and gives the builder only
the strip roots, ``hclk`` and the gated clocks (commit 5490f4f). With a tap buffer between quarter and strip
root the tile pins came at 270 ps and the strip's mean at 487 ps. With the tile pins on the quarter buffers
they came within 3 ps of each other at about 232 ps, and the strip's mean at 507 ps, against 457 ps for the
tiles' own flops (pin plus the mean clock tree path of the rebuilt tile's view).

Once the chains were stitched, hold repair after the tree stopped at the resizer's bound::

   [INFO RSZ-0046] Found 7443 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7140 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint was a chain hop, ``reg_bus.gen_side[1].far_data[25]/SI`` at -79 ps. The builder balances
each clock gate's pin against the ungated flops beside it, so the ungated flops were 58 to 99 ps early
against the gated ones, and the chains join both. ``flow/fabric/clock_balance.tcl`` now puts BUFx2 buffers in
front of each early branch of a strip root (31 buffers), and the strip roots hang on the quarter buffers
(commit 62b15e7). With a hold margin of 5 ps after the tree::

   [INFO RSZ-0046] Found 3646 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4066 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - Hold WNS, ps
     - Notes
   * - Placement, before repair
     - -145.0
     - -32.9
     - 56 failing setup endpoints
   * - Clock tree and repair
     - -0.3
     - +2.9
     - 4,066 hold buffers
   * - Global route and repair
     - -1.5
     - +4.5
     - no overflow, 700 more hold buffers, 80 buffers for slew

Global route used 36% of M2, 20% of M3, 43% of M4, 4% of M5, 23% of M6 and none of M7.

Detailed route
--------------

Detailed route on ten threads was slow. Its first iteration took 57 minutes and ended with 18,397 violations,
against 11,698 for the tile on eight threads, and the second took 76 minutes and left 3,346.
The run was stopped before it converged, so the top has no final database, GDS, views or sign-off run yet. The
global-routed database is kept, and the route restarts from it. Where the violations lie was not examined.
