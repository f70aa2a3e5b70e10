Top of the present RTL and SDC, floorplan to ECO (fabric-route-7)
=================================================================

``make fabric-route`` and then ``make fabric-eco`` at commit 328a4af: the RTL of commit a4cd302 (``hresetn``
through one register), the SDC of commit ce024bc, which names the ``hresetn`` register as synthesis keeps it
(``hresetn_register.*``) and so holds its paths into registers to 1,333 ps, the flow of commit 65b06df, and the
ECO's swap round with its SLVT step (commit 328a4af, margin 28 ps). The top starts from synthesis, since the
SDC is an input of the synthesis stage. Tile views: those of tile-signoff-14, copied aside
(``FABRIC_TILE_VIEWS``) so that the top's stages do not ask the tile's stages to be checked again; they equal
``build/tile/views``. Fixed thread counts: 4 to placement, 10 for the tree and global route, 14 for detailed
route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - placement (ideal clocks)
     - -112.1 ps, 33 endpoints
     - -24.6 ps (before the tree)
     - as fabric-route-6
   * - tree stage (estimate)
     - +6.3 ps
     - +1.6 ps
     - 3,826 HB hold cells, as fabric-route-6
   * - global route
     - +12.7 ps
     - +5.3 ps
     - no overflow after 4 extra iterations (M2 34.6%, M4 42.8%, M6 21.1%); 808 hold cells (the pass's bound
       of 2% of the cells, RSZ-0060)
   * - detailed route
     - -14.2 ps, 4 endpoints, TNS -30.4 ps
     - +2.3 ps
     - 0 violations after 7 passes (17,559, 2,831, 2,311, 49, 1, 1, 0), 45 min 29 s on 14 threads;
       389,852 um of signal wire
   * - ECO, first round (both corners)
     - -2.2 ps, 5 endpoints (slow corner alone, after it)
     - +19.2 ps
     - 21 cells added or resized (13 hold buffers, 7 resized, 1 slew buffer), 33 nets routed again
   * - ECO, setup round (slow corner)
     - +5.2 ps
     - +19.2 ps
     - no cell changed
   * - ECO, swap round (both corners, after the second round's extraction)
     - +0.3 ps before; +13.9 ps after 84 cells to LVT; +28.5 ps after 23 cells to SLVT
     - +4.2 ps
     - 107 cells swapped, no wire changed
   * - ECO, move round, final database
     - +28.5 ps
     - +4.2 ps
     - no repeater moved; final report on each corner's extraction: +28.5 / +4.2 ps, 0 endpoints failing

Worst setup path of the final database: ``gen_tile[3].staging.select[3]`` to
``gen_tile[3].staging.read_data[31]``, +28.5 ps. Threshold flavours over the fabric's 269,018 placed cells
(top 38,354, eight tiles of 28,833): RVT 70.040%, LVT 29.952%, SLVT 0.009% (23 cells, all at the top), by
``make vt-share``'s script on the final netlists.
