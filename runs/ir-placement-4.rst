Static drop at each tile placement on the final databases, with maps
=====================================================================

``make ir-placement`` at commit bd124f0 (drawing code of commit 765b237) on the final top of fabric-signoff-8
(``build/fabric/final.odb``, after the ECO's fourth round) and the signed-off tile of tile-signoff-9, at 1.25
times the peak workload's traced power, against 3% of the 0.7 V supply (21 mV) for top and tile together.

The workload ran on the netlists of both levels (window 7,409.704 to 9,426.290 ns), and every cell pin took
its activity from the trace or the clock::

   activity on 139318 cell pins from the trace and 2458 from the clock, 0 without
   total power 6.918 mW
   activity on 121134 cell pins from the trace and 141 from the clock, 0 without
   total power 31.257 mW
   [INFO FLW-0931] tile: 35875 cells, 39.072 mW at 1.25 times the workload
   [INFO FLW-0933] top: 38726 cells, 8.647 mW at 1.25 times the workload
   [INFO FLW-0934] tiles: 1368 feed points, 312.574 mW on each rail at 1.25 times the workload

The tile's own drop, fed at the crossings of the top's M7 straps over its M6 straps, is 7.99 mV on VDD and
8.11 mV on VSS. ``totals.txt``, as written (the top's drop is its worst at the tile's feed points)::

   placement rail   top (mV)  tile (mV) total (mV)        %
   tile0     VDD       10.59       7.99      18.58     2.65
   tile0     VSS       10.62       8.11      18.73     2.68
   tile1     VDD        9.54       7.99      17.53     2.50
   tile1     VSS        9.48       8.11      17.60     2.51
   tile2     VDD        9.54       7.99      17.53     2.50
   tile2     VSS        9.50       8.11      17.61     2.52
   tile3     VDD        9.56       7.99      17.55     2.51
   tile3     VSS        9.48       8.11      17.59     2.51
   tile4     VDD        9.55       7.99      17.54     2.51
   tile4     VSS        9.48       8.11      17.60     2.51
   tile5     VDD        9.54       7.99      17.53     2.50
   tile5     VSS        9.50       8.11      17.61     2.52
   tile6     VDD        9.52       7.99      17.51     2.50
   tile6     VSS        9.48       8.11      17.59     2.51
   tile7     VDD        9.47       7.99      17.46     2.49
   tile7     VSS        9.85       8.11      17.96     2.57
   top       VDD        9.44       0.00       9.44     1.35
   top       VSS        9.19       0.00       9.19     1.31
   ir_placement: PASS

The worst placement is tile 0 on VSS, 18.73 mV or 2.68%, the same worst figure as ir-placement-3 (routed top
of fabric-route-3); the top's grid is the same in both builds.

Maps
----

The maps are drawn by the drop analyses themselves (``save_drop_map`` in ``flow/fabric/ir_common.tcl``) and
copied here from ``build/ir/maps``:

- ``ir-placement-4-fabric-VDD.png``, ``ir-placement-4-fabric-VSS.png``: the top's drop on its M7 straps,
  which feed the tiles, over the whole die. Each tile placement is outlined by rulers (95 by 90.72 um) and
  labelled with the top's worst drop at its feed points. The dark squares are the bump landings.
- ``ir-placement-4-tile-VDD.png``, ``ir-placement-4-tile-VSS.png``: the tile's own drop on its M1 rails,
  fed at its feed points, the same in every placement.

.. image:: ir-placement-4-fabric-VSS.png

.. image:: ir-placement-4-tile-VSS.png
   :width: 40%
