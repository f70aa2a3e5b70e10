Flat timing and clock report on the globally routed top
=======================================================

``make -j 4 flat-timing clock-insertion`` ran at commit f43652d with ``FLAT_TOP_ODB`` naming the top's
global-routed database of fabric-grt-1 (its trunk and balance nets renamed as ``flow/fabric/net_names.tcl``
does for the final database) and ``FLAT_TILE_VIEWS`` the routed tile of tile-route-2. The top's wires are
estimated from placement, clock wires on M5 and M6 as in the fabric's flow, so the figures are estimates of
the routed top and not results. The tiles' netlists and SPEF are final.

A first run estimated the top's clock wires at the platform's default resistance. It put the tile flops at
583 to 629 ps of insertion at the slow corner, above the 595 ps limit, and missed hold at the fast corner by
13 ps on 423 endpoints. With the clock wires on M5 and M6, as the flow estimates and routes them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, ps
     - Hold WNS, ps
     - Tile flops, insertion, ps
     - Skew over the tiles' flops, ps
     - Top's own flops, insertion, ps
   * - ``func``, slow
     - +0.8
     - +18.9
     - 482.8 to 523.3
     - 40.4
     - 432.2 to 546.3
   * - ``func``, fast
     - +121.9
     - +2.3
     - 288.6 to 317.7
     - 29.1
     - 257.7 to 329.3
   * - ``shift``, slow
     - +2,572.0
     - +18.9
     - 482.8 to 523.3
     - 40.4
     - 432.2 to 546.3
   * - ``shift``, fast
     - +4,325.2
     - -2.0 (46 endpoints)
     - 288.6 to 317.7
     - 29.1
     - 257.7 to 329.3

The shift hold miss runs from ``result_data[43]``, with its minimum input delay of 0, to
``gen_tile[0].tile/result_bytes[43]``. Insertion to the tiles' flops is within the limit by 72 ps at the slow
corner on this estimate, and the skew over all eight tiles is 40 ps, of which the tile pins take about 3 ps.
The margin to 595 ps depends on the trunk's routed wires, which only the final database will show.
